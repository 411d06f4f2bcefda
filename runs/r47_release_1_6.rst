Run r47: release 1.6
====================

``make signoff`` ran from clean checkouts with the lock beside them, on 15
cores beside other runs, and built all three levels from synthesis to the
hand-off sets side by side, with the whole sign-off and our own checks on
each. The first run, of commit 3528fa8, took 63 min 56 s. Commit 6008038 then
added two own checks for the derivative's mutant survivors, the per-level
rehearsal trim and the DRC window fix, and the second run, of that commit (the
release commit), took 55 min 51 s. In both runs every routed DEF equals its
working build's byte for byte, and those of the eight-channel levels equal
release 1.5's.

.. code-block:: text

   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jawfish_ind_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jawfish_ind_6ch: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS
   own checks: PASS
   own checks: PASS

CI (``.ci/run``) passed from a clean clone of 6008038 with an empty HOME in 19
min 37 s, beside the second release run and the DRC draws. The new checks passed on every level in the
release run (``check-average``: 3,937 average updates, 1,399 or 1,370 cycles
near the threshold; ``check-hold-clear``: 24,024 reset edges at six aligners,
32,032 and 33,056 at eight).

The eight-channel levels' synthesized netlists equal release 1.5's
(``cmp`` of ``build/synth/jawfish_ind.v`` and ``build/1g2/synth/jawfish_ind.v``
against release 1.5's clean build), so their function and layouts are
release 1.5's, and their sign-off figures repeat those of run r44 (setup +83.8
and +65.8 ps, hold +11.1 and +10.5 ps, 37.27 and 42.06 mW). The bench differs
from release 1.5's in three lines: its channel count comes from the level
package, and the widths of two vector arrays follow it.

The derivative
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jawfish_ind_6ch``
   * - setup SS, ``func`` / ``capture`` / ``shift`` (ps)
     - +83.2 / +83.2 / +509.9
   * - hold FF and SS, every mode (ps)
     - +10.8, +29.1
   * - power, TT workload (mW)
     - 30.81 (17.87 in the SRAMs)
   * - cell area (um2), cells
     - 4,507.2, 23,310 synthesized
   * - static drop VDD / VSS
     - 0.62% / 0.91%
   * - SRAM clock leads at SS (ps)
     - 86.8 to 93.7
   * - ``core_clk`` insertion SS / FF (ps), skew SS
     - 238.4 / 135.3, 23.0
   * - hold buffers, of them after routing
     - 1,052, 27 (2.6%)
   * - kurtosis stage spread, flag fanout
     - 72.5 ps, 7 loads (no clone)
   * - spares, share, reach (inv, NAND2, NOR2, BUFx2; aligners)
     - 645 in 29 clusters, 1.95%; 25.3, 24.0, 24.0, 25.1 um; 23.7 um
   * - scan chains
     - 20 chains of 344 to 416 flops, 6,954 flops, 86 of them spares
   * - test power at TT (run of ``make report-test-power``)
     - shift 6.97 mW, capture 39.15 mW, func by the same method 21.57 mW (propagated activity, random scan loads; high side)
   * - map SRAM shadow, stuck-at sites
     - 5,732 of 207,792 (2.76%), 954 to 962 a map

``signoff run --release`` on the derivative's working build gave SIGNOFF PASS,
30 passed, nothing pending, beside the first clean run and the DRC draws; its
``rtl`` check passed (7 of 7 items).

Spare rehearsal
---------------

``make eco-rehearsal LEVEL=jawfish_ind_6ch`` first stopped in the router with
``[ERROR DRT-0073] No access point for spare_c07_oa21_0/A2``: the rehearsal
keeps the changed nets' wires less the branches to the pins they lost, as the
1.2 GHz grade needed (run r38), and here the kept wire of the OA21's old tie net
shut its input in. With whole wires kept it took 33 spares of all 11 kinds in
clusters c07, c02 and c17, with 99 changed nets, 0 router markers, 0 open
nets, 0 untouched nets rerouted, changed layers M2, V1, V2, M3, V3 and M4 only,
and ``frozen``, ``drc`` and ``lvs`` PASS, in 22 min 49 s. The trim is now a
per-level setting (``REHEARSAL_TRIM``).

DRC draws
---------

``make drc-draws LEVEL=jawfish_ind_6ch`` ran seeds two at a time at 3 threads
each after the derivative's whole sign-off run. The union after each draw is in
``build/6ch/signoff/drc_draws/union.txt``; the die has 181 windows that hold
part of the L.

.. code-block:: text

   default draw and seeds 1 and 2, beside the first release run: 91 windows judged, 90 never drawn
   seed 3: 97 windows judged (+6), 84 never drawn
   seed 4: 103 windows judged (+6), 78 never drawn
   seed 5: 110 windows judged (+7), 71 never drawn
   seed 6: 113 windows judged (+3), 68 never drawn
   seed 7: 117 windows judged (+4), 64 never drawn
   seed 8: 120 windows judged (+3), 61 never drawn
   union of 9 runs: 120 windows on the die, share of the die 66.11%, 68.35% with the margins

Every draw had 0 violations. The draws were stopped for time after seed 8, not
at a stall: the last four added 3 to 7 windows each. The default draw alone
judged 47 windows on the die; seeds 1 and 2, beside the first release run, took
the union to 91; seeds 3 and 4, after it, to 103; seeds 5 to 8 to 120. A
draw of seeds 1 and 2 that was stopped and started again judged the same
windows, since a seed fixes its draw. The 61 windows never drawn lie over the
SRAMs and their pair gaps:

.. code-block:: text

   row    y0_um  columns never drawn
     0    0.000  0 7 8 9 10 11 12 13 14 15 16 17 18 19
     1    9.900  8 12 13 14 15 16 17 18 19
     2   19.800  6 8 9 10 12 13 14 15 16 17 19
     3   29.700  8 11 13 14 15 16 17 18 19
     4   39.600  9
     5   49.500  19
     6   59.400  6 8
     7   69.300  6 7 8 9
     8   79.200  6 7 8 9
     9   89.100  6 8 9
    10   99.000  9
    11  108.900  8 9

Rows 0 to 3 from column 7 east hold the south pairs, and columns 6 to 9 of rows
6 to 11 the upper pair, as on the eight-channel layouts (run r42), where the
draw seemed to favour windows with more shapes. No window was shown
undrawable. The script that places the windows on the die
(``scripts/drc_windows.py``) first failed on the derivative: a window off the
die beside the notch holds only the shapes within its margin, whose vias
placed it on the tile below; it now tries each voted tile's neighbours, and
gives the eight-channel placement unchanged.

Not run
-------

- ``--release`` on the eight-channel levels: their layouts did not change, and
  run r44 signed them off with ``--release``.
- A drop analysis with test activity and any dynamic drop analysis.

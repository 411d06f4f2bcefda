Run r44: release 1.5
====================

``make signoff`` ran from a clean checkout of commit 44c6ba0, with the lock
beside it, on 15 cores beside other runs (the DRC draws of run r42, the
``--release`` runs and the spare rehearsal below). It built both levels from
synthesis to the hand-off sets side by side and ran the whole sign-off and our
own checks on each, in 61 min 33 s. Both DEFs equal those of the working
builds byte for byte, on which the runs below were made.

.. code-block:: text

   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS jawfish_ind_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS
   own checks: PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jawfish_ind_1g2``, 833 ps
     - ``jawfish_ind``, 941 ps
   * - setup SS, ``func`` / ``capture`` / ``shift`` (ps)
     - +65.8 / +65.8 / +431.6
     - +83.8 / +83.8 / +405.8
   * - hold FF and SS, every mode (ps)
     - +10.5, +21.2
     - +11.1, +23.6
   * - power, TT workload (mW)
     - 42.06
     - 37.27
   * - cell area (um2)
     - 5,242.97
     - 5,186.15
   * - static drop VDD / VSS
     - 0.75% / 1.07%
     - 0.68% / 0.97%
   * - ``core_clk`` skew at SS, clock-pin slew at TT (ps)
     - 24.8, 31.2
     - 19.0, 30.8
   * - hold buffers, of them after routing
     - 937, 33 (3.5%)
     - 807, 17 (2.1%)
   * - kurtosis stage spread, flag fanout
     - 56.2 ps, 11 loads
     - 26.1 ps, 13 loads
   * - spares, share of the cell area, aligner reach
     - 735, 1.91%, 24.6 um
     - 735, 1.93%, 26.7 um
   * - scan chains
     - 20 chains, 8,149 flops
     - 20 chains, 8,148 flops

Both levels' own checks passed: the scan shift, the reset check with
``test_mode`` at 0 and at 1, the exit from test, the latencies (6 and 10
cycles), the history gate, the map clock, the gate reset, the assertions from a
random start, the mutant proofs, the stage spread, the flag fanout, the hold
buffers, the spares and their reach, the floorplan and scan targets and the
routed netlist's equivalence.

Release runs on the working builds
----------------------------------

``signoff run --record`` on each working build renewed ``runs/signoff.csv``
(SIGNOFF PASS, 29 passed each). ``signoff run --release`` then gave SIGNOFF
PASS for ``jawfish_ind`` (30 passed, nothing pending). Its first run on
``jawfish_ind_1g2`` failed one check, ``rtl``, which had passed on the same
database in the record run and in the clean build:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3748 s
         fail registers: 76 of 8131 registers' next states differ from the RTL: g_channel[4].u_aligner.widened, ...
         note: 16 registers of the RTL have no partner: g_channel[7].u_aligner.widened[2], ...
         note: 17 registers of the final netlist have no partner: g_channel[4].u_aligner.widened[0], ...

That run paired 8,131 registers against the 8,152 of the other runs, and lost
the pairs of the ``widened`` and ``hold_count`` registers of channels 4 to 7.
Its inputs were the same files, unchanged since the back end wrote them. It
ran with the machine's load at up to three times its cores. A second ``--release`` run of the same
files, with the load below the core count, paired 8,152 registers as the
other runs did and gave SIGNOFF PASS (30 passed, nothing pending; ``rtl`` 7 of
7 items, its random runs included). We found no cause on our side. The README lists
the failed run among the open items.

``make eco-rehearsal`` took one spare of every kind (11 kinds) in three
clusters on each grade's new routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jawfish_ind_1g2``
     - ``jawfish_ind``
   * - spares taken, changed nets
     - 33, 99
     - 33, 99
   * - router markers, open nets, untouched nets rerouted
     - 0, 0, 0
     - 0, 0, 0
   * - layers changed
     - V1 to M4
     - V1 to M4
   * - ``frozen``, ``drc``, ``lvs``
     - PASS
     - PASS
   * - run time
     - 23 min 10 s
     - 24 min 23 s

The spare rules of release 1.4 hold (``make check-spares`` above).

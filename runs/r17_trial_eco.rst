Run r17: trial metal-only ECO
=============================

Release 1.2 adds spare-cell clusters and revision cells so that a late fix can
be made in the wires alone. Run r17 tried the metal-only ECO flow (``make eco
ECO=trial``) on a change that is not released: the revision goes from 0x01 to
0x02, and the KURTOSIS register's reset value K from 3.0 to 3.5 (0x030 to
0x038), in the ring register and in its core shadow, which must agree after
reset. The final trial ran on a clean build of commit af34926, whose layout
inputs equal those of the release commit b6dad0e (which adds only the renewed
``runs/signoff.csv``).

The change
----------

The RTL patch sets ``REVISION`` to 8'h02 and K's reset value to 12'h038 in
``rtl/ind_ring.sv`` and ``rtl/ind_shadow.sv``. Synthesis of the patched copy
took 16 s (26,214 cells). The database patch swaps the nets of the tie-high
and tie-low cells of revision bits 0 and 1. K's bit 3 resets to 1 now, in
``ring_config[30]`` (``ring_clk``) and ``u_shadow.cfg_k[3]`` (``core_clk``).
Both flops fold their synchronous reset into D, which is 0 while the reset is
high, so the new D is the old D or the reset. The patch finds each reset by
tracing the D cone back to its domain's reset (``u_ring.file_reset`` and the
core synchronizer's bypass cell), and builds the OR from a spare NOR2 and a
spare inverter:

.. code-block:: text

   spare spare_c00_nor2_4 (NOR2x1_ASAP7_75t_L), 7.9 um from (59.4, 48.2)
   spare spare_c00_inv_4 (INVx2_ASAP7_75t_L), 3.6 um from (59.8, 55.8)
   spare spare_c11_nor2_3 (NOR2x1_ASAP7_75t_L), 10.1 um from (24.4, 51.2)
   spare spare_c11_inv_2 (INVx2_ASAP7_75t_L), 1.8 um from (23.0, 42.5)
   nets rerouted 16
   router markers 0
   open nets 0

Cause and fix
-------------

The first trial ran on the development build of 05:29 (RTL of d70ef53), with
an AO21 for each OR and shared tie nets in packed clusters. Its first session
left six nets open at the AO21 pins with no router marker, which only the
stock final report's extraction showed (``RCX-0570``, ``RCX-0577``). Routing
every tie net of the used clusters again closed it, and that trial passed the
same 22 sign-off checks, with 341 nets rerouted.

On the rehearsal build of the release (3460a47) the same patch ended with 493
router markers, all around the two used clusters, and the AO21 pins again
had ``more nets than tracks``. The shared tie nets crossed each packed
cluster on M2, and the router moves no wire of a net it was not given. Two
ways round it in the ECO session were tried and dropped: routing again every
net with a wire within 0.5 or 1 um of a touched cell (184 and 307 nets) left
7,612 and 9,690 markers, and routing the whole block again left 59,584. The
fix went into the spares themselves (run r18): each spare has its own tie
cell, spares stand 1 um apart on every other row, and the session routes only
the nets whose pins changed. The AO21 still found no track to its four pins,
so the patch takes a NOR2 and an inverter, which routed in 9 s.

Results
-------

``signoff run signoff/jawfish_ind_eco.toml -D eco=trial --only
logic,timing,layout,decks --out build/signoff/eco_trial`` passed all 22 checks
that it ran (``SIGNOFF PARTIAL``, as ``--only`` leaves checks out). The whole
``make eco`` took 24 min 19 s on 4 cores, the sign-off most of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - release build
     - r17
   * - setup, ``func`` SS / FF (ps)
     - +65.6 / +278.8
     - +67.1 / +279.7
   * - hold, ``func`` SS / FF (ps)
     - +34.3 / +12.8
     - +34.3 / +12.8
   * - setup, ``shift`` SS / FF (ps)
     - +543.4 / +714.7
     - +544.1 / +715.6
   * - hold, ``shift`` SS / FF (ps)
     - +34.3 / +12.8
     - +34.3 / +12.8
   * - placed cells, cell area (um2)
     - 31,165, 5,167.0
     - 31,165, 5,167.0
   * - wire length (um)
     - 186,598
     - 186,712
   * - DRC violations (stock markers not judged)
     - 0 (42,992)
     - 0 (43,004)
   * - power, TT workload (mW)
     - 36.98
     - 36.98

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 199
   base_layers, pins, pin_order, outline, ports, clock_tree, layers V7 M8 V8 M9: 0 changes
   PASS  lvs          0 shorts, 0 of 212 ports lack their label on their pin
   PASS  equiv        7956 of 7956 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7488 of 7956 registers' next states proved equal to the RTL, the rest on random runs
   PASS  drc          ran 258 rules

The session rerouted 16 nets, and the router moved 183 more around them, so
sign-off counts 199. ``make eco-layers`` found V1 to M6 changed and nothing
below V1 or above M6:

.. code-block:: text

   changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6
   base layers changed: none
   compare_layers: PASS

Damaged runs
------------

- ``make eco-damage ECO=trial`` (the wires of ``eco_ring_k3_d`` taken off
  after routing): ``router markers 0``, then ``[ERROR FLW-1010] metal_eco:
  the routed nets are not all connected (RCX-0577)``.
- ``make eco-layers ECO=trial LAYERS_DAMAGE=m1`` (first trial): ``base layers
  changed: 19/0 M1``, ``compare_layers: FAIL``.
- The unpatched release layout against the first trial's netlist failed
  ``equiv`` on exactly the four changed registers (``held_word[8]``,
  ``held_word[9]``, ``ring_config[30]`` and ``cfg_k[3]``).

Not run or open
---------------

- The bench, gate-level simulation, coverage and mutants were not run, since
  the bench expects ID 0x4A460108 and K = 0x030 after reset. No simulation
  has seen the new ID or reset value. The netlist rests on ``equiv`` against
  the resynthesized RTL and on ``rtl``, where 468 of 24,512 compare points
  rest on random runs, as in the release.
- Our own checks of the release (scan shift, reset from an unknown start and
  the rest) were not run on the ECO's netlist.
- The router moved wires of 183 nets that the patch did not touch, on V1 to
  M6, so this fix would take new masks for those layers. Holding the upper
  layers was not tried.
- The new paths were timed by sign-off in both modes at SS, TT and FF, but
  not by our own stage checks.

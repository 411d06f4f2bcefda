Run r17: trial metal-only ECO
=============================

Release 1.2 adds spare-cell clusters and revision cells so that a late fix can
be made in the wires alone. Run r17 tried the metal-only ECO flow once (``make
eco ECO=trial``, flow of commit 3a53ab9, which holds the fixes below), on a
change that is not released: the revision goes from 0x01 to 0x02, and the
KURTOSIS register's reset value K from 3.0 to 3.5 (0x030 to 0x038), in the
ring register and in its core shadow.

The base is the release 1.2 build as it stood at 05:29, not a rebuild of ours.
Its RTL, constraints and ``design.json`` equal those of commit d70ef53 of
``main``, and that build's own sign-off (05:51) read the same netlist, DEF and
GDS as r17. It gave ``SIGNOFF FAIL`` on ``rebuilt`` and ``record`` alone,
since the committed views were still those of 1.1. The final database, SDC,
SPEF, DEF, GDS, synthesized netlist and floorplan files were copied into our
build, and ``ECO_RELEASE`` pointed at a checkout of d70ef53, whose synthesis
rule reads the revision cells' RVT library.

The change
----------

The RTL patch sets ``REVISION`` to 8'h02 and K's reset value to 12'h038 in
``rtl/ind_ring.sv`` and ``rtl/ind_shadow.sv``. Synthesis of the patched copy
took 16 s (26,214 cells).

The database patch swapped the nets of the tie-high and tie-low cells of
revision bits 0 and 1. K's bit 3 resets to 1 now, in ``ring_config[30]``
(ring_clk) and ``u_shadow.cfg_k[3]`` (core_clk). Both flops fold their
synchronous reset into D, and the patch found that reset by tracing each D
cone back to its domain's reset: ``u_ring.file_reset`` for the ring register
and the core synchronizer's bypass cell for the shadow. Each flop got a spare
AO21 whose A1 and A2 take the old D and whose B takes a high-active copy of
the reset:

.. list-table::
   :header-rows: 1

   * - Flop
     - Spare
     - Distance
     - Reset copy
   * - ``u_ring.ring_config[30]``
     - ``spare_c00_ao21_1``
     - 9.4 um
     - ``_09599_``
   * - ``u_shadow.cfg_k[3]``
     - ``spare_c11_ao21_1``
     - 9.2 um
     - ``net1248``

Cause and fix
-------------

The first session routed without a router marker, but the extraction of the
stock final report found six open nets and stopped, with no parasitics kept.
Every net on the two AO21 cells was open, and the router's last round had
left them as opens for want of tracks (the router's messages are in the tool
layer's findings). Trials from the same base showed two causes:

- A spare's output joined alone to the flop's D routed clean, but an AO21
  with its three inputs on their own nets did not. The clusters are dense,
  and their tie nets cross them on M2, so no track was left to the spare's
  pins. Routing the eight tie nets of cluster 0 again with the ring change
  alone routed clean in 16 s.
- The reset copy was the one whose driver stood nearest. For the shadow that
  was ``net1265``, whose seven pins spread over 37 um, and routing it again
  tore up the crowded region around the flop. With the tie nets routed again
  but this reset copy, the router ended with 1,077 markers, and two more calls
  of the router raised them to 2,816.

Fixes, in ``flow/metal_eco.tcl`` and ``eco/trial/database.tcl``:

- Every tie net of a cluster that gives a spare is routed again.
- The reset copy is the one that adds the least wire (half perimeter of its
  pins and the spare): ``net1248``, three pins over 3.4 um, in place of
  ``net1265``.
- The session extracts the routed database and fails on an open net, which
  the router's markers do not show.

The session then routed 26 nets again in 115 s with no marker and no open
net, and the whole make, from the patched RTL to the checked views, took
under 4 minutes.

Results
-------

``signoff run signoff/jawfish_ind_eco.toml -D eco=trial --only
logic,timing,layout,decks --out build/signoff/eco_trial`` passed all 22 checks
it ran in 21 min 18 s (``SIGNOFF PARTIAL``, as ``--only`` leaves checks out).
The figures of the base are those of its build's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 base
     - r17
   * - setup, ``func`` SS (ps)
     - +58.4
     - +58.4
   * - hold, ``func`` SS (ps)
     - +30.6
     - +30.6
   * - setup, ``func`` FF (ps)
     - +277.3
     - +277.3
   * - hold, ``func`` FF (ps)
     - +12.6
     - +12.6
   * - setup, ``shift`` SS / FF (ps)
     - +539.0 / +718.2
     - +539.0 / +718.2
   * - hold, ``shift`` SS / FF (ps)
     - +30.6 / +12.6
     - +30.6 / +12.6
   * - placed cells, cell area (um2)
     - 30,959, 5,160.8
     - 30,959, 5,160.8
   * - wire length (um), vias
     - 188,449, 280,173
     - 188,621, 280,452
   * - DRC violations (stock markers not judged)
     - 0 (41,572)
     - 0 (41,560)
   * - power, TT workload (mW)
     - 37.06
     - 37.06
   * - static IR drop
     - 0.90%
     - 0.90%

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 237 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 341
   base_layers, pins, pin_order, outline, ports, clock_tree: 0 changes
   layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   PASS  lvs          7 of 7 items passed, 441 s
   lvs pass opens 0 of 32271 nets open, shorts 0 shorts
   PASS  equiv        6 of 6 items passed, 586 s
   equiv pass registers 7956 of 7956 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 1266 s
   rtl pass registers 7485 of 7956 registers' next states proved equal to the RTL
   rtl pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  drc          3 of 3 items passed, 1233 s

The session changed 26 nets (the eight tie nets of each used cluster among
them), and the router rewired 315 more around them, so sign-off counts 341.
``make eco-layers`` found every layer from V1 to M7 changed and none below
V1. M1 holds 28 more shapes, as many as the new V1 cuts, all inside existing
M1 (XOR area 0). V7, M8, V8 and M9 are unchanged.

.. code-block:: text

   changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   base layers changed: none
   compare_layers: PASS

Our own timing of the new paths, on the ECO's database at SS in ``func``:
``ring_config[30]`` D setup +4,442.7 ps and hold +125.7 ps, ``cfg_k[3]`` D
setup +470.0 ps and hold +195.8 ps, and the core reset through the shadow's
AO21 +538.7 ps.

Run times on 4 cores: synthesis 16 s, ECO session 115 s, final database,
parasitics and GDS with the views 57 s, layer comparison 5 min 26 s, sign-off
21 min 18 s.

The steps above ran one at a time. ``make eco ECO=trial
ECO_RELEASE=build/release_1_2`` then ran them all from an empty ECO folder, in
22 min. It gave the same netlist and DEF byte for byte, a GDS that differs
only in its date records, and the same sign-off verdict and figures.

Damaged runs
------------

- ``make eco-damage ECO=trial`` (tie nets of the used clusters left as they
  were): ``router markers 0`` in the session's report, then ``metal_eco: the
  routed nets are not all connected``, after extraction found six open nets.
- ``make eco-layers ECO=trial LAYERS_DAMAGE=m1``: ``base layers changed:
  19/0 M1``, ``compare_layers: FAIL``.
- The release's DEF and GDS without the database patch, against the trial's
  resynthesized netlist (``signoff run signoff/jawfish_ind_eco.toml -D
  eco=nopatch --only equiv``): ``FAIL equiv``, ``4 of 7956 registers' next
  states differ from the synthesised netlist: u_ring.held_word[8],
  u_ring.held_word[9], u_ring.ring_config[30], u_shadow.cfg_k[3]``. These are
  the two revision bits as the ID read captures them and the two flops whose
  reset value changed, so ``equiv`` holds the database patch to the RTL patch.

Before the base existed, the flow was developed on the release 1.1 database,
with a patch that swapped the nets of two tie-low cells and a copy that had
two small spare clusters added. The sign-off of the first passed the same 22
checks, with 21 nets rerouted.

Not run or open
---------------

- The bench, gate-level simulation, coverage and mutants were not run, since
  the bench expects ID 0x4A460108 and K = 0x030 after reset. No simulation
  has seen the new ID or reset value. The netlist rests on ``equiv`` against
  the resynthesized RTL and on ``rtl``, where 471 of 24,512 compare points
  rest on random runs, as in the release.
- Our own checks of the release (scan shift, reset from an unknown start and
  the rest) were not run on the ECO's netlist.
- The base was not rebuilt from its commit by us.
- The router rewired 341 nets for 26, on every layer from V1 to M7, so a
  change of this kind needs new masks for all of them. Holding the upper
  layers was not tried.
- Hold of the new paths was timed at SS only. At FF they lie within sign-off's
  worst hold of +12.6 ps, which did not move.

Metal-only ECOs
===============

``jawfish_ind`` carries 38 clusters of spare cells and eight revision cells,
so that a late fix can be made in the wires alone, on the release's routed
database, without moving or adding a cell. Each change lives in a folder of
its own below ``eco/``, and ``make eco ECO=NAME`` takes it from the release to
a GDS, views, our own checks and its sign-off. Release 1.3 is the base that
later changes start from, with revision 0x10 in its revision cells, so its
first metal-only change makes revision 0x11.

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - Status
   * - ``rehearsal``
     - one spare of every kind taken in three clusters, chained on new nets
     - not for release; shows that every kind can be reached and routed on
       the release's database (``make eco-rehearsal``; run r44 on both
       grades of release 1.5, r38 on release 1.4's 1.2 GHz grade, r31 on
       release 1.3, r22 on release 1.2)

The two changes released on release 1.2, ``erase_unknown`` (revision 0x02,
release 1.2.1) and ``unwritten_after_reset`` (revision 0x03, release 1.2.2),
are part of release 1.3's RTL. Their patches apply to release 1.2's RTL, so
they stay in the commits of those releases (dec968f and 1be4a6b), whose
``make signoff`` rebuilds release 1.2 and applies them in turn.

From release 1.3 the spare flops are on the scan chains. A spare counts as
free while its output drives nothing but its chain's next scan input and
each input but its clock and scan pins hangs on its own tie cell. A change
that takes a spare flop connects its ``D`` and its output and leaves its scan
pins, so the chains keep their order and length.

A change
--------

A released change has these parts, each applied to a copy in the build, so
that ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay the release's:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the change of the release's RTL (``patch -p1`` from the project's
       root)
   * - ``model.patch``
     - the change of the reference model, and of its vector generator where
       the change needs runs of its own
   * - ``bench.patch``
     - the change of the testbench: only what the change moves, and the new
       runs
   * - ``database.tcl``
     - the same change in the routed database. It connects spare and revision
       cells and moves pins between nets, and adds, removes, moves or resizes
       no cell.
   * - ``settings.mk`` (optional)
     - ``ECO_BASE``, the change whose layout this one is made on, and the
       change's own session settings

A change made on an earlier change names it as ``ECO_BASE``. Its patches then
apply after those of the base and of the base's own base, down to the
release, and its session starts from the base's final database, DEF, GDS and
scan chain files, which ``make eco`` builds first. Revision 0x03 was made on
revision 0x02 in this way, so that it carried 0x02's change.

``eco/bench.mk`` copies the release's RTL, testbench and model into
``build/eco/NAME``, applies the patches, lets the patched model write every
bench run again, and writes ``build/eco/NAME/design.json``, which names the
copies, the runs and their vectors.

The database patch runs in the session of ``eco/metal_eco.tcl`` and can use
its commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``eco_register PATTERN``
     - the one instance whose name matches, with ``*`` as the only wildcard
       (``g_channel[0].u_aligner.miss_event*``)
   * - ``eco_inst NAME``, ``eco_pin INST PIN``, ``eco_output INST``
     - an instance by its database name, and its pins
   * - ``eco_net NAME``
     - a new signal net
   * - ``eco_connect INST PIN NET``
     - moves a pin to a net, or leaves it open with ``NULL``, through the
       dont_touch flags of spare and revision cells
   * - ``eco_spare KIND X Y [CLUSTER]``
     - the free spare of a kind nearest to a point, from any cluster or from
       the one named; its inputs stay on their tie cell until the patch moves
       them
   * - ``eco_revision VALUE``
     - drives each revision bit from the tie-high or the tie-low cell of its
       pair
   * - ``eco_cone NET LEVELS``, ``eco_copies NET PARITY``, ``eco_driver NET``
     - a fan-in cone, a net's copies through buffers and inverters with their
       parity, and a net's driver

Spare kinds are ``inv``, ``buf2``, ``buf4``, ``nand2``, ``nor2``, ``ao21``,
``oa21``, ``xor2``, ``xnor2``, ``ao22`` and ``dff``. A spare is free while its
output drives nothing but its scan chain and every input but a flop's clock
and scan pins hangs on its own tie cell. A patch names registers and cells,
never the nets that synthesis made up, so that it still serves a rebuild of
the release. It finds those nets by tracing from the named cells. The spare
placement numbers its clusters in the order of its anchors (the report
``spare_cells.rpt`` of the flow lists them): in release 1.3 ``spare_c00`` ring
node, ``c01`` register file, ``c02`` shadow registers, ``c03`` impulse flag,
``c04`` burst flag, ``c05`` to ``c19`` the aligners' clusters (one for
channel 0, then two for each other channel), and ``c20`` to ``c37`` the
covering clusters. A patch should find its cluster by place, as the
rehearsal does, since a new layout numbers them anew.

Every spare flop stands on a leaf of its clock's tree, so a change that takes
one keeps the tree's cells and sinks, and from release 1.3 it is on a scan
chain with ``D`` tied low. A change connects its ``D`` and its ``QN`` net, which
also feeds the chain's next scan input, so the chains keep their order and the
patterns stay valid. The session still copies the base's chain report and
listing into ``build/eco/NAME/scan``, where a patch can rewrite them, and the
views carry them.

Routing
-------

The session routes only the nets whose pins the patch changed. Every other
signal and clock net is held: its wire is set aside, and the router sees its
shapes as special wiring, which it never moves. After routing each held wire
goes back to its net unchanged. The changed nets get fresh guides from a
global route that sees every held shape, and they route on ``ECO_LAYERS``. A
net that only gained pins keeps its wire, and the router adds the branches.
Where the router leaves markers, the held nets that the markers name are
released, and the round is routed again. The session report names each
released net, and each untouched net whose wire the router changed.

Revision 0x02 routed on M2 to M4 and took its other defaults. Revision 0x03
needs more, because its long nets cross the SRAM row between the aligners and
their clusters, where M2 to M4 have no room (run r25). Its ``settings.mk``
routes on M2 to M7, keeps each changed net's wire less the branches to the
pins it lost (``ECO_TRIM=lost``), gives a marked changed net its kept wire back
for the next round (``ECO_MARKED=restore``), releases every held net within
0.5 um of a marker too (``ECO_NEAR_UM``), and allows six rounds.

Release 1.2's session let the router move any wire near a marker that it was
fixing, and its neighbours kept the guides of the release's global route.
Most final wires have left those guides, so rerouting a neighbour inside them
met the wires of other nets (run r22).

Running it
----------

.. code-block:: sh

   make eco ECO=erase_unknown

The steps, each rerun only when the content of its inputs changes:

#. The release's sources are copied to ``build/eco/NAME`` and patched, and
   the patched model writes the vectors (``eco/bench.mk``).
#. The release's synthesis rule resynthesizes the patched copy into
   ``build/eco/NAME/synth``.
#. The ECO session reads the release's final database, sources the database
   patch, routes the changed nets as above and runs the router checks of
   ``flow/route.tcl``. It fails on any cell that was added, moved, resized or
   removed, on a marker left after the last round, and on an open net found
   by extraction. ``build/eco/NAME/metal_eco.txt`` lists every connection,
   spare, changed, extended and released net.
#. The session's database is the filled database of the flow variant
   ``eco_NAME`` of ``build/backend``, from which the stock flow writes the
   final database, DEF, netlist, parasitics and GDS.
#. The views rule writes the hand-off views into ``build/eco/NAME/views``.
#. ``scripts/compare_layers.py`` compares the GDS with the base's, layer by
   layer (``build/eco/NAME/layers.txt``), and fails on any change below V1.
   A change made on an earlier change is also compared with the release
   (``layers_release.txt``).
#. Our own checks run on the ECO's netlist and database: scan shift through
   all 20 chains, the four-state reset simulation, decision latencies,
   kurtosis stage spread, routed flag fanout, hold-buffer count, spares (with
   the revision and the spares taken), the clone fold and the routed
   netlist's equivalence with the patched RTL (``make eco-checks``).
#. The sign-off command runs ``signoff/jawfish_ind_NAME.toml`` in full.

``make signoff`` builds the release and then every released change in order
(``RELEASED_ECOS`` in the Makefile), and fails where any fails.

The inputs are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``ECO_RELEASE``
     - the project's root, whose sources and synthesis rule the change starts
       from
   * - ``ECO_BASE_ODB``, ``ECO_BASE_SDC``
     - ``build/backend/results/asap7/jawfish_ind/base/6_final.odb`` and its
       ``.sdc``, or the base change's ``eco_NAME/6_final.odb``
   * - ``ECO_BASE_DEF``, ``ECO_BASE_GDS``
     - ``build/views/jawfish_ind.def`` and ``.gds``, or the base change's
       ``build/eco/NAME/views``
   * - ``ECO_BASE``
     - none (the release); set in the change's ``settings.mk``
   * - ``ECO_LAYERS``
     - ``M2-M4``
   * - ``ECO_HOLD``
     - ``all``; ``none`` lets the router move any wire, as release 1.2 did
   * - ``ECO_TRIM``
     - ``none``; ``lost`` keeps a changed net's wire less the branches to the
       pins that it lost, where it keeps its driver
   * - ``ECO_MARKED``
     - ``destroy`` takes a marked net's wire off; ``keep`` leaves it;
       ``released`` keeps released nets' wires and takes off changed nets';
       ``restore`` does the same, but gives a changed net that kept its wire
       that wire back as it was
   * - ``ECO_ROUNDS``, ``ECO_NEAR_UM``
     - 3 and 0; a distance above 0 also releases the held nets that come
       that close to a marker
   * - ``ECO_CORES``
     - 4
   * - ``ECO_SIGNOFF_ARGS``
     - empty; ``--only frozen,drc,lvs`` for the rehearsal

The base must be the release rebuilt from its commit by ``make signoff``, or
a copy of such a build with its ``build/synth`` and ``build/phys``, because
the stock flow's final steps read the floorplan files of that build.

The rehearsal runs as ``make eco-rehearsal``, which is

.. code-block:: sh

   make eco-layers eco-signoff ECO=rehearsal ECO_SIGNOFF_ARGS=--only=frozen,drc,lvs

Each speed grade has its own routed database, so a change is made on the
grade that it is for: ``make eco ECO=NAME LEVEL=jawfish_ind_1g2`` starts from
``build/1g2`` and runs ``signoff/jawfish_ind_1g2_NAME.toml``. The rehearsal's
``settings.mk`` sets ``ECO_TRIM=lost``: on the 1.2 GHz grade's layout a changed
net that kept its whole wire stayed shorted on M2 beside two registers through
all three rounds, and the trimmed net routed clean in the first (run r38).

Checks
------

Two checks of our own guard the layout of an ECO, besides the router checks
of ``flow/route.tcl``:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ECO session, open nets
     - extraction of the routed database finds a pin that its net's metal does
       not reach. The router's markers do not show such an open.
   * - ``make eco-layers``
     - the ECO's GDS differs from the release's on any layer below V1 (wells,
       fins, gates, diffusion, local interconnect, V0, implant and Vt layers,
       M1, the boundary and the outline), by the area of the XOR or by a count
       of labels.

Each was seen to fail on a damaged input (run r23, on a copy of the release
build):

.. list-table::
   :header-rows: 1

   * - Command
     - Damage
     - Result
   * - ``make eco-damage``
     - the wires of one changed net taken off after routing
       (``ECO_DAMAGE=open``)
     - FAIL, with no router marker
   * - ``make eco-layers LAYERS_DAMAGE=m1``
     - a 0.1 um square added on M1 to the ECO's GDS
     - FAIL, ``base layers changed: 19/0 M1``

Sign-off
--------

Each change has its own configuration, ``signoff/LEVEL_NAME.toml``,
which shares the limits, the power sources,
``signoff/jawfish_ind.common.toml`` (the SRAM, ports, crossings and scan) and
the level's modes file with the release, and keeps the release's goals. Its design is the
patched copy with the patched bench and vectors, its netlist for ``equiv`` is
the resynthesized patched RTL, and its ``[frozen]`` section holds the cells,
fill, pins, pin order, outline, ports and clock tree to the release's DEF, and
the layers that the change leaves alone to their shapes. Its ``[[rebuilt]]``
entries hold the rebuilt abstract and pin order to the release's committed
files. The released configurations of revisions 0x02 and 0x03 stand in the
commits of releases 1.2.1 and 1.2.2 as examples.
``signoff/jawfish_ind_rehearsal.toml`` and ``jawfish_ind_1g2_rehearsal.toml``
run only ``frozen``, ``drc`` and ``lvs``, since the rehearsal's logic is no
function of the RTL. Each level's modes file (``signoff/LEVEL.modes.toml``)
gives the modes and the core period.

How the chip takes a metal-only revision
----------------------------------------

A metal-only revision has the outline, pins, pin order and abstract of its
release, so the chip's floorplan and routing do not change. The chip takes
the GDS, DEF, netlist, parasitics, timing views and scan chain files that
``make eco`` builds in ``build/eco/NAME/views`` in place of the release's,
runs its timing again with the new views, and reads the new revision in
``ID``.

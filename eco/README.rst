Metal-only ECOs
===============

From release 1.2 on, ``jawfish_ind`` carries 23 clusters of spare cells and
eight revision cells, so that a late fix can be made in the wires alone, on
the release's routed database, without moving or adding a cell. Each change
lives in a folder of its own below ``eco/``, and ``make eco ECO=NAME`` takes
it from the release to a GDS, views and their sign-off. The first, ``trial``,
was made to try the flow and is not released (run r17).

A change
--------

A change has two parts:

- ``rtl.patch``, a patch against the release's RTL (``patch -p1`` from the
  project's root). It is applied to a copy in the build, so ``rtl/`` stays the
  release's.
- ``database.tcl``, the same change in the routed database. It connects spare
  and revision cells and moves pins between nets, and must add, remove, move
  or resize no cell.

The database patch runs in the ECO session of ``flow/metal_eco.tcl`` and can
use its commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``eco_register PATTERN``
     - the one instance whose name matches, with ``*`` as the only wildcard
       (``u_shadow.cfg_k[3]*``)
   * - ``eco_inst NAME``, ``eco_pin INST PIN``, ``eco_output INST``
     - an instance by its database name, and its pins
   * - ``eco_net NAME``
     - a new signal net
   * - ``eco_connect INST PIN NET``
     - moves a pin to a net, or leaves it open with ``NULL``, through the
       dont_touch flags of spare and revision cells
   * - ``eco_spare KIND X Y``
     - the free spare of a kind nearest to a point, with its inputs taken off
       their tie cell
   * - ``eco_revision VALUE``
     - drives each revision bit from the tie-high or the tie-low cell of its
       pair
   * - ``eco_cone NET LEVELS``, ``eco_copies NET PARITY``, ``eco_driver NET``
     - a fan-in cone, a net's copies through buffers and inverters with their
       parity, and a net's driver

Spare kinds are ``inv``, ``buf2``, ``buf4``, ``nand2``, ``nor2``, ``ao21``,
``oa21``, ``xor2``, ``xnor2``, ``ao22`` and ``dff``. A spare is free while its
output drives nothing and every input hangs on its own tie cell. A patch
names registers and cells, never the nets that synthesis made up, so that it
still serves a rebuild of the release. It finds those nets by tracing from the
named cells.

Prefer spares with few pins. The router moves no wire of a net that the
patch left alone, and in the trial an ``AO21x1`` with four pins on three nets
found no track to its pins among the wires passing over it, while a
``NOR2x1`` and an inverter in its place routed at once (run r17).

A spare flop joins the clock tree, so a change that takes one must drop
``clock_tree`` from ``keep`` in the sign-off configuration, with a reason.

Running it
----------

.. code-block:: sh

   make eco ECO=trial

The steps, each rerun only when the content of its inputs changes:

#. The release's ``rtl/`` is copied to ``build/eco/NAME/rtl`` and patched,
   and ``build/eco/NAME/design.json`` names the patched files.
#. The release's synthesis rule resynthesizes the patched copy into
   ``build/eco/NAME/synth``.
#. The ECO session reads the release's final database, sources the database
   patch, routes every net whose pins changed again (incremental global
   route and detailed route) and runs the router checks of ``flow/route.tcl``.
   Fill is left as it is. It fails on any cell that was added, moved, resized
   or removed. ``build/eco/NAME/metal_eco.txt`` lists every connection,
   spare and rerouted net.
#. The session's database is the filled database of the flow variant
   ``eco_NAME`` of ``build/backend``, from which the stock flow writes the
   final database, DEF, netlist, parasitics and GDS.
#. The views rule writes the hand-off views into ``build/eco/NAME/views``.
#. ``scripts/compare_layers.py`` compares the GDS with the release's, layer
   by layer (``build/eco/NAME/layers.txt``), and fails on any change below
   V1.
#. The sign-off command checks the result.

The inputs are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``ECO_RELEASE``
     - the project's root, whose ``rtl/``, ``design.json`` and synthesis rule
       the change starts from
   * - ``ECO_BASE_ODB``, ``ECO_BASE_SDC``
     - ``build/backend/results/asap7/jawfish_ind/base/6_final.odb`` and its
       ``.sdc``
   * - ``ECO_BASE_DEF``, ``ECO_BASE_GDS``
     - ``build/views/jawfish_ind.def`` and ``.gds``
   * - ``ECO_CORES``
     - 4

The base must be the release rebuilt from its commit by ``make signoff``, or
a copy of such a build with its ``build/synth`` and ``build/phys``, because
the stock flow's final steps read the floorplan files of that build.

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
       of labels. The router draws nothing below V1, since signals start on M2
       and M1 holds only the cells' own wiring, pins and rails.

Each was seen to fail on a damaged input:

.. list-table::
   :header-rows: 1

   * - Command
     - Damage
     - Result
   * - ``make eco-damage ECO=trial``
     - the wires of the new D net taken off after routing
       (``ECO_DAMAGE=open``)
     - FAIL, ``metal_eco: the routed nets are not all connected
       (RCX-0577)``, with no router marker
   * - ``make eco-layers LAYERS_DAMAGE=m1``
     - a 0.1 um square added on M1 to the ECO's GDS
     - FAIL, ``base layers changed: 19/0 M1``

Sign-off
--------

``signoff/jawfish_ind_eco.toml`` shares the limits, the power sources and
``signoff/jawfish_ind.common.toml`` (modes, the SRAM, ports, crossings and
scan) with the release. Its netlist for ``equiv`` is the resynthesized
changed RTL, and its ``[frozen]`` section holds the cells, fill, pins, pin
order, outline, ports and clock tree to the release's DEF, and the supply
layers V7, M8, V8 and M9 to their shapes. ``make eco`` runs it as

.. code-block:: sh

   signoff run signoff/jawfish_ind_eco.toml -D eco=NAME -D base_def=build/views/jawfish_ind.def \
     --only logic,timing,layout,decks --out build/signoff/eco_NAME

The bench is left out, since it expects the release's ID and reset values,
which a change of the revision or of a reset value alters on purpose. A
change meant for release updates the bench and the model first and then runs
the whole sign-off.

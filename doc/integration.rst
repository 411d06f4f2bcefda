Jawfish-IND integration notes
=============================

``jawfish_ind`` is one flat ASAP7 hard block on an L-shaped outline. It holds
one map SRAM for each of its channels, runs on two clocks (``core_clk`` and
``ring_clk``) and has one supply pair (``VDD`` and ``VSS``). The top feeds
both clocks and both resets, lands bumps on the M9 mesh and uses the notch for
its own memories.
These notes take the block in R0, with the notch at its north-east corner.
Cycle-level behaviour is in the specification and the interface notes.

These notes go with release 1.6 (revision 0x10), which builds three levels
from one RTL. The eight-channel block comes in two speed grades,
``jawfish_ind`` at 1.0625 GHz (941 ps) and ``jawfish_ind_1g2`` at 1.2 GHz
(833 ps). The grades have the same function at the ports, cycle for cycle, and
``ID`` reads 0x4A46_1008 in both, so the chip's top knows the grade from the
block it instantiates (the specification, section Speed grades). Release 1.6
adds the six-channel derivative ``jawfish_ind_6ch`` at 941 ps, with an outline,
pins, grid, abstract and timing views of its own. The other sections describe
the eight-channel levels and hold for the derivative with six channels, except
for what section Six-channel derivative gives. The layouts and committed views
of the eight-channel levels are those of release 1.5 byte for byte, so their
figures below stay those of release 1.5.

Release 1.5 keeps release 1.4's RTL. It adds scan capture
(``capture``) as a third timed mode with its own timing models, and both
grades are laid out again with a new hold repair (run r40). Unless a figure
names another source, it comes from the routed layouts of release 1.5,
rebuilt from a clean checkout in run r44. Both grades have the outline, pins,
pin order, supply grid and abstract of releases 1.0 to 1.4, and they keep
release 1.4's clock tree buffers and scan chain order. The timing views and
the routed layouts are new in both (section Changes from release 1.4). Where
the grades differ, the tables give both.

Outline and notch
-----------------

The die of the eight-channel levels is an L: a 209.952 x 131.220 um bounding
box (1.6:1) with its north-east quarter removed. The polygon, in um from the
block origin, is fixed with the RTL (the specification, section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die polygon
     - (0, 0), (209.952, 0), (209.952, 65.610), (104.976, 65.610),
       (104.976, 131.220), (0, 131.220)
   * - notch
     - x 104.976 to 209.952, y 65.610 to 131.220 (104.976 x 65.610 um)
   * - west leg, south leg
     - 104.976 um wide over the full height, 65.610 um high over the full width
   * - area of the L, of the bounding box
     - 20,662 um2, 27,550 um2
   * - core
     - 2.16 um inside every die edge

The kit's technology LEF has no overlap layer, so the abstract cannot carry
the L itself. ``views/jawfish_ind.lef`` gives the bounding box as ``SIZE
209.952 BY 131.22`` with ``FOREIGN jawfish_ind 0 0``, and its obstructions are
cut to the L: on every layer from the wells and implants through M1 to M9
there are exactly two rectangles, (0, 0) to (209.952, 65.610) and (0, 65.610)
to (104.976, 131.220). The bump layer (``Pad``) carries no obstruction. A placer or checker that takes ``SIZE`` as
the footprint will see the notch as covered, so the notch contents must be
placed as fixed objects and that overlap with the block's box accepted.

The notch is free on every layer. The routed DEF and the GDS have no shape
inside it, so the top may place cells and macros in it and route through it
on M1 to M9 and ``Pad``. Our shapes come close to it. In the routed DEF,
signal wires on M4 to M7 end 0.23 to 0.56 um from its west wall (run r19), the M5 and M6
straps 0.74 um and the M8 and M9 straps 1.18 um from it, and the M9 straps of
the south leg end 1.0 um below its floor. The obstructions reach the die edge,
so a router that keeps its spacing to them keeps it to our shapes.

Over the L itself the top must not place or route anything. We route signals
on M2 to M7 (187 mm of wire in run r19), and power uses M1, M2 and M5 to M9. The
only ways in are the signal pins on the die edges, the bumps on the M9 straps
and the M8 strap ends on the west and east edges.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on the die edge. West and
east pins are on M4 at a 0.576 um pitch, north and south pins on M5 at a 0.96
um pitch. Index 0 is the southernmost pin of a vertical edge and the
westernmost of a horizontal edge. ``views/pin_order.txt`` gives the edge,
index, layer and position of every port of the eight-channel levels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from index 0
     - Span (um)
   * - west
     - M4
     - ``adc_valid``, ``adc_data[0]`` to ``adc_data[47]``
     - y 18.960 to 46.608
   * - east, below the notch
     - M4
     - ``blk_valid``, ``blk_data[0]`` to ``blk_data[47]``
     - y 18.960 to 46.608
   * - north, west leg
     - M5
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``, ``ring_rst_n``, ``ring_clk``
     - x 4.128 to 37.728
   * - north, west leg
     - M5
     - ``test_mode``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` in
       pairs for c = 0 to 19, ``core_rst_n``, ``core_clk``
     - x 59.520 to 100.800
   * - south
     - M5
     - four groups of two channels. In a group each channel c has
       ``ch_strobe[c]``, ``ch_erasure[2c]``, ``ch_erasure[2c+1]``,
       ``ch_erasure_valid[c]``. West to east the groups are channels 6 and 7,
       4 and 5, 0 and 1, 2 and 3.
     - x 21.456 to 28.176, 69.504 to 76.224, 78.144 to 84.864, 136.944 to
       143.664

``core_clk`` enters 4.2 um west of the inner corner of the L.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the clock port (the interface notes, section Ports, and the sign-off
configuration's port entries). The written SDC states this with
``-reference_pin`` on the register nearest that mean, which differs between
the grades and between layouts:

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.0625 GHz
     - 1.2 GHz
   * - ``core_clk``
     - ``u_envelope.partial_power[0][1]$_DFF_P_/CLK``
     - ``u_kurtosis.stage8_s2_square[10]$_DFF_P_/CLK``
   * - ``ring_clk``
     - ``spare_c00_dff_0/CLK`` (a spare flop)
     - ``u_ring.channel_config[4][15]$_DFFE_PP_/CLK``

The written SDC of every mode uses the same pins.

An input budget is the latest arrival at the pin after that reference edge,
and the block owns the rest of the period. An output budget is the part of the
period that the top gets after the pin. Every minimum is 0, so inputs must
stay stable until the reference edge, and outputs do not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, 1.0625 GHz (max / min)
     - ``func``, 1.2 GHz (max / min)
     - ``shift`` (max / min)
   * - ``adc_valid``, ``adc_data[47:0]``
     - ``core_clk``
     - input 425 / 0 ps
     - input 376 / 0 ps
     - 425 / 0 ps
   * - ``blk_valid``, ``blk_data[47:0]``
     - ``core_clk``
     - output 375 / 0 ps
     - output 332 / 0 ps
     - 375 / 0 ps
   * - ``ch_strobe[7:0]``
     - ``core_clk``
     - input 515 / 0 ps
     - input 456 / 0 ps
     - 515 / 0 ps
   * - ``ch_erasure[15:0]``, ``ch_erasure_valid[7:0]``
     - ``core_clk``
     - output 515 / 0 ps
     - output 456 / 0 ps
     - 515 / 0 ps
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - ``ring_clk``
     - input 5 / 0 ns
     - input 5 / 0 ns
     - as ``func``
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - ``ring_clk``
     - output 5 / 0 ns
     - output 5 / 0 ns
     - as ``func``
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 470 / 0 ps each way
     - 416 / 0 ps each way
     - 2 / 0 ns each way
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 5 / 0 ns each way
     - 5 / 0 ns each way
     - 2 / 0 ns each way
   * - ``core_rst_n``, ``ring_rst_n``
     - own clock
     - asynchronous, at most 941 ps to the synchronizer, hold not checked
     - asynchronous, at most 833 ps to the synchronizer, hold not checked
     - input 2 / 0 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 0
     - held at 1

The budgets were timed with every input driven by ``BUFx4_ASAP7_75t_L``, clock
ports included, and with 5 fF on every output and 10 fF on ``ch_erasure*``
(the sign-off configuration). Each budget of the 1.2 GHz grade is the same
share of its period as the 1.0625 GHz grade's. In ``shift`` both clocks run
at 10 ns in both grades, with the same budgets. ``capture`` keeps every
``func`` budget of its grade (section Test modes). The scan budgets in
``func`` keep the chain ends timed and carry no data.

Seen from the clock port, the reference edge is later by the mean insertion
delay of the next section. The top's clock tree should therefore take each
clock port as a sink with that insertion delay, so that our registers and the
top's registers see the same edge. An input then has to arrive at the pin
within 425 ps of the registers' edge, which is 675.5 ps after the edge at the
``core_clk`` port at SS in the 1.0625 GHz grade (376 ps and 648.5 ps in the
1.2 GHz grade).

Clock insertion delay and skew
------------------------------

``scripts/clock_insertion.tcl`` (``make clock-insertion``) reads the routed
database with one corner's libraries, the ``func`` constraints, propagated
clocks and the extracted parasitics, and writes
``build/views/clock_insertion_slow.txt`` and ``clock_insertion_fast.txt``. A
sink's arrival is taken midway between its early and late arrival (5% OCV),
for the rising edge, from the clock port. The port is driven as by
``BUFx4_ASAP7_75t_L``, and the arrival at the port itself is 0. The slew at
the ``core_clk`` port is 44.4 ps at SS and 22.6 ps at FF in the 1.0625 GHz
grade, and 54.3 ps and 27.2 ps in the 1.2 GHz grade. The figures below are
from those two reports of each grade's release build (run r44).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - 1.0625 GHz: earliest / mean / latest, skew (ps)
     - 1.2 GHz: earliest / mean / latest, skew (ps)
   * - ``core_clk``
     - SS
     - registers
     - 7,630 / 7,631
     - 242.3 / 250.5 / 262.2, 19.9
     - 257.1 / 272.5 / 282.7, 25.6
   * - ``core_clk``
     - SS
     - SRAM clock pins (estimate)
     - 8
     - 155.4 / 158.5 / 161.8, 6.3
     - 168.4 / 175.6 / 181.2, 12.8
   * - ``core_clk``
     - FF
     - registers
     - 7,630 / 7,631
     - 137.6 / 145.0 / 155.6, 18.1
     - 148.7 / 160.0 / 173.3, 24.6
   * - ``core_clk``
     - FF
     - SRAM clock pins (estimate)
     - 8
     - 85.2 / 89.1 / 93.7, 8.5
     - 95.9 / 100.4 / 105.0, 9.1
   * - ``ring_clk``
     - SS
     - registers
     - 541
     - 146.9 / 150.9 / 153.0, 6.1
     - 160.6 / 165.9 / 167.7, 7.1
   * - ``ring_clk``
     - FF
     - registers
     - 541
     - 79.5 / 83.7 / 90.1, 10.6
     - 91.0 / 92.9 / 94.5, 3.5

The mean at the registers is the figure that the port budgets count from. With
the derates applied the register arrivals of ``core_clk`` span 221.9 ps early
to 286.0 ps late at SS and 127.0 to 168.3 ps at FF in the 1.0625 GHz grade,
and 234.5 to 306.5 ps at SS and 136.8 to 186.8 ps at FF in the 1.2 GHz grade.
The register counts include the 98 spare flops. Release 1.4 had a
``core_clk`` mean of 250.7 ps at SS and 145.0 ps at FF in the 1.0625 GHz
grade, and 271.6 ps and 159.4 ps in the 1.2 GHz grade (run r39). A top
balanced to release 1.4 therefore moves its ``core_clk`` sink 0.2 ps earlier
at SS and not at all at FF for the 1.0625 GHz grade, and 0.9 ps later at SS
and 0.6 ps later at FF for the 1.2 GHz grade. The grades' trees differ
because each is built on its own netlist and repaired at its own period.

The SRAM clock pins are hung ahead of the registers on purpose, to pay for the
SRAM's hold time. Each SRAM is clocked through its clock gate in the map
memory wrapper and a clock buffer beside its pin, and the gate hangs on the
tree net, with the buffer size, that puts the pin at least 80 ps ahead in
both grades (run r33 derives the aim at 833 ps). They lead the register mean
by 88.8 to 95.1 ps at SS in the 1.0625 GHz grade and by 91.4 to 104.2 ps in
the 1.2 GHz grade. Their load comes from the SRAM's typical-only model, so the
SRAM rows are estimates. ``ring_clk`` reaches no SRAM. Clock gates are not
counted as sinks, and the registers behind them are.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. In the abstract each is a set of
M9 straps, which are the connection points for the bumps, and short M8 stubs
where the M8 straps meet the west edge and, in the south leg, the east edge.
A ring of the top can meet the M8 stubs there. The north and south edges and
the notch walls have no supply pins.

The grid (``flow/pdn.tcl``) is built for bumps on a 25 um checkerboard.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - row pitch
   * - M5
     - straps, also over every SRAM to its M4 supply pins
     - 0.12 um
     - 2.16 um
   * - M6
     - straps
     - 0.288 um
     - 4.32 um
   * - M7
     - stitches from M6 to M8 under the bump lines, and one pair along the
       notch wall
     - 0.544 um
     - 25 um
   * - M8 (horizontal), M9 (vertical)
     - mesh, a ``VDD`` and a ``VSS`` strap 6 um apart
     - 1.6 um
     - 12.5 um for each rail

``VDD`` straps are centred at 9.5 + 12.5k um and ``VSS`` straps at 15.5 + 12.5k
um, in x on M9 and in y on M8. In the eight-channel levels the M9 straps run
from y 2.151 um to 129.069 um in the west leg and to 64.61 um east of the notch
wall.

The top must connect its bumps to these M9 straps. We assumed bumps on the
lines x = 12.5 + 25i and y = 12.5 + 25j um, ``VDD`` where i + j is even and
``VSS`` where it is odd, so each rail has one bump every 50 um. A 16 um pad
centred on a bump then covers one M9 strap of its own rail, 3 um off the line.
Inside the eight-channel L this gives 16 bumps a rail.

The abstract leaves ``Pad`` unobstructed, so bumps and V9 vias may be placed
over the L. M9 is obstructed over the whole L, the M9 pin shapes included,
since our mesh fills it. A tool that will not let a V9 via land on a pin inside
an obstruction of its own layer must be told to look past the block's M9
obstruction at its supply pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - ``VDD``
     - (12.5, 12.5), (12.5, 62.5), (12.5, 112.5), (37.5, 37.5),
       (37.5, 87.5), (62.5, 12.5), (62.5, 62.5), (62.5, 112.5), (87.5, 37.5),
       (87.5, 87.5), (112.5, 12.5), (112.5, 62.5), (137.5, 37.5),
       (162.5, 12.5), (162.5, 62.5), (187.5, 37.5)
   * - ``VSS``
     - (12.5, 37.5), (12.5, 87.5), (37.5, 12.5), (37.5, 62.5),
       (37.5, 112.5), (62.5, 37.5), (62.5, 87.5), (87.5, 12.5), (87.5, 62.5),
       (87.5, 112.5), (112.5, 37.5), (137.5, 12.5), (137.5, 62.5),
       (162.5, 37.5), (187.5, 12.5), (187.5, 62.5)

The four bumps on y = 62.5 um east of the notch wall overhang the notch by
4.9 um, and they feed the eight-channel block only through the part of their
pad below y = 65.61 um. Sign-off fed each bump as source points 4 um apart on
the M9 straps under its pad, 60 points a rail, and 22 of the bumps sit over
an SRAM with a full M8 and M9 strap pair of their rail under them
(``signoff/jawfish_ind.power.toml``, which ``scripts/bump_sources.py``
reproduces from the routed DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz
     - 1.2 GHz
   * - static IR drop, ``VDD``, typical corner
     - 0.68% (4.79 mV), worst at a clock buffer at (40.18, 4.59) um
     - 0.75% (5.27 mV), worst at a clock buffer at (43.20, 9.45) um
   * - static IR drop, ``VSS``, typical corner
     - 0.97% (6.76 mV), worst at a clock buffer at (25.76, 4.32) um
     - 1.07% (7.47 mV), worst at a clock buffer at (25.27, 4.32) um
   * - power in the sustained workload, TT (estimate)
     - 37.30 mW, 23.81 mW of it in the SRAMs
     - 42.11 mW, 26.78 mW of it in the SRAMs
   * - leakage at TT
     - 1.08 mW, 1.03 mW of it in the SRAMs and 3.9 uW in the 458 SLVT cells
     - 1.08 mW, 1.03 mW of it in the SRAMs and 5.4 uW in the 604 SLVT cells
   * - power of each SRAM assumed for IR
     - 2.5 mW
     - 2.83 mW, 2.5 mW scaled with the clock

The figures of this table are from sign-off's ``ir`` and ``power`` checks on
release 1.4's layouts (run r39). On release 1.5's layouts sign-off gives
37.27 mW and 42.06 mW in the same workload, 20.0 mW and 22.6 mW of it the
fixed allowance for the eight SRAMs, and 0.97% and 1.07% of static drop on
``VSS`` (run r43). The other figures of release 1.5 are in the sign-off
record of run r44.

The limit is 3% a rail, and the drop of the chip's own grid and package from
the bumps comes on top of ours. The SRAM model is typical-only and its power
is assumed, so every figure in this table is an estimate in its SRAM part.
The sustained workload takes four samples a cycle, so its power scales with
the clock: 8.77 pJ a sample at 4.25 GS/s and 8.76 pJ at 4.8 GS/s in release
1.5, against the 9.41 pJ of the goals (40 mW at 4.25 GS/s).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each one passes a two-flop synchronizer on its own clock and then acts
synchronously, so both clocks must run while their reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length (pin low)
     - Clears
   * - ``core_rst_n``
     - 32 rising edges of ``core_clk``, longer at power-up (step 1 below)
     - the sample pipeline, detectors, maps and aligners, the shadows (to
       their defaults, every channel disabled), the commit acknowledge and the
       core status bits
   * - ``ring_rst_n``
     - 4 rising edges of ``ring_clk``
     - the ring node, the ring-side registers, the commit request and the
       ring status bits

If E is the first rising edge at which the synchronizer samples the pin high,
the domain accepts its first input at edge E+2. While a domain is in reset its
inputs are ignored (``adc_valid``, ``ch_strobe`` and ring beats) and its
outputs are all zero. After a ring reset the node forwards and decodes nothing
until it has seen one idle input cycle.

Each reset clears its own domain alone (the specification, section Resets).

- Core reset alone: the shadows return to their defaults and the acknowledge
  drops without a load. A commit whose request is still high when the reset
  ends is loaded then. The ring side sets ``STATUS`` bit 5 (core reset seen),
  which tells software to commit again.
- Ring reset alone: the commit request drops in the first reset cycle and the
  ring-side registers clear one ``ring_clk`` cycle later, so a load already
  under way sees stable values. The core then drops its acknowledge without
  loading.

No order between the two resets is required, and both together act as each
one alone (the interface notes, section Where requests meet). At power-up we
expect this sequence:

1. Start both clocks and hold both resets low: ``ring_rst_n`` for at least 4
   ``ring_clk`` edges, and ``core_rst_n`` for at least 32 ``core_clk`` edges
   and until one ``core_clk`` period after the third ``ring_clk`` edge that
   samples ``ring_rst_n`` low. At the nominal clocks 40 ns covers both.
2. Release the resets in either order. If the core reset ends at least one
   ``ring_clk`` period after the ring reset, bit 5 of ``STATUS`` is set.
3. After one idle ring cycle, write the registers over the ring and commit
   with bit 1 set, which also clears the status bits.
4. Once ``COMMIT`` reads as not busy, the new settings are in force. An
   enabled channel returns the clean code (revision 0x01) or 11 (revision
   0x02) for pairs without history until it has been enabled for its group
   delay plus four frames (the specification, sections Group delay range and
   Pairs without history).

Samples pass from edge E+2 of the core reset on, with the default settings
until the first commit.

In ``test_mode`` both synchronizers are bypassed from the pins. Section Test
modes gives the resets in test and the sequence that leaves it.

Spare cells and revision
------------------------

Each grade's layout carries clusters of spare cells for metal-only fixes, and
the ID register's revision field (``ID[15:8]``, 0x10 in releases 1.4 and
1.5) is set by revision cells that a metal change can move. The specification
(sections Spare cells and Register map) gives the mix and the rules, which
both grades follow. The figures here are from ``spare_cells.txt`` of each
release build (``make check-spares``, run r44).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 38 at 1.0625 GHz and 32 at 1.2 GHz: 15 among the aligners'
       registers (one for channel 0, two for each other channel), 5 at the
       ring node, the register file, the shadow registers and both
       detectors' flags, and the rest to cover the core
   * - spare cells
     - 735 (98 ``INVx2``, 49 ``BUFx2``, 49 ``BUFx4``, 98 ``NAND2x1``, 98
       ``NOR2x1``, 49 ``AO21x1``, 49 ``OA21x2``, 49 ``XOR2x1``, 49
       ``XNOR2x1``, 49 ``AO22x1``, 98 ``SDFHx1``), each with a tie cell of its
       own
   * - spare area
     - 100.0 um2, 1.93% of the standard-cell area at 1.0625 GHz and
       1.91% at 1.2 GHz
   * - farthest standard cell from a free spare (Manhattan)
     - 25.8, 24.8, 24.3 and 25.6 um from an inverter, a NAND2, a NOR2 and a
       ``BUFx2`` at 1.0625 GHz, and 24.5, 24.2, 24.9 and 25.8 um at 1.2 GHz
   * - farthest aligner register from a free spare of each kind
     - 26.7 um at 1.0625 GHz and 24.6 um at 1.2 GHz (frame counter,
       written-word count, map read path and erasure registers of every
       channel)
   * - spare flops
     - on ``ring_clk`` in the ring node and register file clusters, on
       ``core_clk`` elsewhere, all on the ungated tree and all on the scan
       chains with ``D`` tied low

Spare names carry their cluster and kind (``spare_c07_nand2_1``), and tie
nets are ``spare_cNN_low_N``. The revision bit b is driven by
``u_ring.g_revision[b].u_cell.u_tie_high`` (1) or ``u_tie_low`` (0), which
stand side by side, and its net is ``u_ring.g_revision[b].u_cell.value``.

A late fix is made on metal alone, from the routed database of the grade's
release rebuilt from its commit, as ``eco/README.rst`` describes
(``LEVEL=jawfish_ind_1g2`` for the 1.2 GHz grade). ``make eco
ECO=NAME`` patches copies of the RTL, bench and model, resynthesizes,
connects spare and revision cells in the routed database, routes the changed
nets with every other net held, writes the GDS and views, and runs our own
checks and the ECO's own sign-off configuration. A spare flop keeps its scan
connections when a fix takes it, so the chains keep their order and length,
but it adds a functional load to the chain's next scan input.

Changes from release 1.4
------------------------

Release 1.5 keeps release 1.4's RTL and function. It times scan capture
(``capture``) in both grades at their functional clocks, with its own
constraints, timing models and written SDC, and repairs hold in a new way:
on the global routes alone, one mode to a session, with the port paths
mended last against the fast corner alone as sign-off times them (run r40).
Release 1.4 repaired hold after the tree and again on the global routes, in
sessions with both corners loaded, where the budgets' reference register lay
about 7 ps ahead of the FF mean. Every input port path then looked short of
hold and was mended too far, so that the worst setup path of release 1.4 at
833 ps was an input port path, ``ch_strobe[2]`` at +54.4 ps. In release 1.5
the worst setup paths of both grades are register paths (run r41). The top
takes a new GDS, netlist, parasitics and timing views for either grade, while
the outline, pins, pin order, supply grid and abstract stay those of release
1.2 (sign-off compares the rebuilt ``views/jawfish_ind.lef`` and
``views/pin_order.txt`` of each grade with the committed files).

Release 1.5 changed the hold repair after the tree, not the placement or the
clock tree. We compared the routed netlists and DEFs of the two releases:
every clock buffer has the same cell and place, every register the same clock
net, and every scan flop the same predecessor on its chain, buffers aside.
The clock tree and the scan chains of each grade are therefore release 1.4's,
and the insertion delays move by tenths of a picosecond with the routing.
Release 1.4 figures are from run r39 and release 1.5 figures from run r44,
unless a cell names another source.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4, 1.0625 GHz
     - Release 1.4, 1.2 GHz
     - Release 1.5, 1.0625 GHz
     - Release 1.5, 1.2 GHz
   * - ``core_clk`` period
     - 941 ps
     - 833 ps
     - 941 ps
     - 833 ps
   * - ``ID`` after reset
     - 0x4A46_1008
     - 0x4A46_1008
     - 0x4A46_1008
     - 0x4A46_1008
   * - modes timed, with timing models and written SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
     - ``func``, ``shift``, ``capture``
     - ``func``, ``shift``, ``capture``
   * - setup at SS, ``func`` and ``capture`` (sign-off)
     - +83.6 ps, capture not timed
     - +54.4 ps, capture not timed
     - +83.8 ps in both
     - +65.8 ps in both
   * - hold at FF, worst of every mode (sign-off)
     - +11.8 ps
     - +11.4 ps
     - +11.1 ps
     - +10.5 ps
   * - setup at SS, ``shift`` (sign-off)
     - +388.9 ps
     - +530.2 ps
     - +405.8 ps
     - +431.6 ps
   * - hold at FF from ``ch_strobe[2]`` into channel 2's ``strobe_port``
       (sign-off)
     - +22.8 ps
     - +52.0 ps
     - +24.4 ps
     - +33.6 ps
   * - hold-repair buffers, all and after routing
     - 1,092 and 10
     - 1,411 and 15
     - 810 and 13 (1.6%)
     - 937 and 33 (3.5%)
   * - ``core_clk`` insertion, register mean, SS and FF
     - 250.7 ps and 145.0 ps
     - 271.6 ps and 159.4 ps
     - 250.5 ps and 145.0 ps
     - 272.5 ps and 160.0 ps
   * - ``core_clk`` skew at the registers, SS
     - 19.8 ps
     - 25.7 ps
     - 19.9 ps
     - 25.6 ps
   * - ``ring_clk`` insertion, register mean, SS and FF
     - 151.4 ps and 84.0 ps
     - 166.0 ps and 93.0 ps
     - 150.9 ps and 83.7 ps
     - 165.9 ps and 92.9 ps
   * - SRAM clock pins ahead of the register mean, SS
     - 89.0 to 95.1 ps
     - 90.6 to 104.3 ps
     - 88.8 to 95.1 ps
     - 91.4 to 104.2 ps
   * - port budgets in ``func`` (and ``capture``)
     - 425, 375, 515 ps
     - 376, 332, 456 ps
     - 425, 375, 515 ps
     - 376, 332, 456 ps
   * - power, TT workload (estimate)
     - 37.30 mW
     - 42.11 mW
     - 37.27 mW (run r43)
     - 42.06 mW (run r43)
   * - cell area
     - 5,201.4 um2
     - 5,269.1 um2
     - 5,186 um2 (back-end summary)
     - 5,243 um2 (back-end summary)
   * - spare clusters, share of the standard-cell area
     - 38, 1.92%
     - 32, 1.90%
     - 38, 1.93%
     - 32, 1.91%
   * - farthest cell from a free inverter, NAND2, NOR2, ``BUFx2``
     - 25.8, 24.8, 24.3, 25.6 um
     - 24.5, 24.2, 24.9, 25.8 um
     - 25.8, 24.8, 24.3, 25.6 um
     - 24.5, 24.2, 24.9, 25.8 um
   * - scan chains
     - 20 chains, 8,148 flops
     - 20 chains, 8,149 flops
     - as release 1.4, same flop order
     - as release 1.4, same flop order
   * - ``PHASE_INC`` for 204.8 MS/s
     - 21250
     - 24000
     - 21250
     - 24000 (the specification, section Speed grades)

The ``ch_strobe[2]`` row is sign-off's own line for that endpoint, whose
reference register differs from the flow's. The hold repair after routing
grew in the 1.2 GHz grade, but stays within its limit of a tenth of all hold
buffers. A top balanced to release 1.4's ``core_clk`` insertion needs no
change beyond the tenths of a picosecond of section Clock insertion delay and
skew.

Software that runs on both grades must take the core clock, and with it
``PHASE_INC``, from the chip's own identification, since ``ID`` is the same.

Scan
----

Every flop except the first stage of each synchronizer is a scan flop
(``SDFHx1``), the spare flops included (98 in the eight-channel levels),
stitched into 20 chains by
location and again along the clock tree's leaves. ``SDFHx1`` has only QN, so
every flop inverts: a chain of odd length gives its ``scan_out`` inverted with
respect to ``scan_in``, and a chain of even length does not.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Polarity at ``scan_out``
   * - 0, 2, 3, 5, 6, 8, 9, 11, 12
     - ``core_clk``
     - 402
     - true
   * - 1, 4, 7, 10, 13 to 18
     - ``core_clk``
     - 401
     - inverted
   * - 19
     - ``ring_clk``
     - 520
     - true

The lengths are from the scan chain report of the 1.0625 GHz grade's
release 1.5 layout
(``build/backend/reports/asap7/jawfish_ind/base/scan_chains.rpt``, with the
flop order in ``scan_chains.txt`` beside it, both copied into the hand-off
set). The 1.2 GHz grade's netlist, synthesized at 833 ps, has one flop more.
Its 8,149 flops stand in chains of 402 flops (0 to 3, 5 to 8, 10 and 11, true
at ``scan_out``), 401 flops (4, 9 and 12 to 18, inverted) and 520 (19).
``make check-scan`` shifted all 20 chains of each grade in its routed netlist
at 10 ns (8,148 and 8,149 flops compared, run r44). Test patterns must be
made from each grade's own chain report. The chains of release 1.5 keep
release 1.4's lengths and flop order (section Changes from release 1.4).

Clock gates take ``scan_en`` as their test enable, the map SRAM clock gates
included, and the SRAM chip and write enables are held off while ``scan_en``
is high.

Test modes
----------

Release 1.5 times three modes: ``func``, ``shift`` and ``capture``, which is
scan capture at the functional clocks with ``test_mode`` at 1 and ``scan_en``
at 0. Stuck-at patterns capture with one pulse at 10 ns, and at-speed patterns
launch and capture with two pulses at the grade's period. The specification
(section Test modes) gives the reasons. This section is what the chip's test
controller and top must do.

In ``func`` the top ties ``scan_en`` and ``test_mode`` to 0. The ``func``
constraints and timing models assume both at 0 and carry no arcs on them.

.. list-table::
   :header-rows: 1

   * - Item
     - Shift
     - Stuck-at capture
     - At-speed capture
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - 1, 0
     - 1, 0
   * - ``core_clk``
     - 10 ns, rising edges at 0 ns
     - one pulse at 10 ns, ``ring_clk`` held low
     - two pulses at 941 ps (``jawfish_ind`` and ``jawfish_ind_6ch``) or
       833 ps (``jawfish_ind_1g2``), ``ring_clk`` held low
   * - ``ring_clk``
     - 10 ns, rising edges at 5 ns, never with ``core_clk``
     - one pulse at 10 ns, ``core_clk`` held low
     - two pulses at 10 ns, ``core_clk`` held low
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - 1, except the pin under test in a reset pattern (2 ns budget)
     - 1
   * - ``adc_*``, ``ch_strobe``, ``ring_in_*``
     - held
     - held, or from scanned chip flops on the same capture clock
     - held, unless the driving blocks share the controller's pulses
   * - timed by
     - ``shift``
     - ``capture``, and ``shift`` for reset patterns
     - ``capture`` of the grade's own level

Every level shifts at 10 ns. Each level has its own netlist, scan chains and
patterns (section Scan), and its at-speed capture runs at its own period.

Clocks and ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~

- In shift ``ring_clk`` rises 5 ns after ``core_clk``. Every crossing is held
  to one core period, so each synchronizer's first stage, which is not
  scanned, samples a settled value. Pattern generation must simulate the
  shift with that phase and model the first stages as non-scan flops (23 in
  the eight-channel levels, 19 in ``jawfish_ind_6ch``).
- Every capture procedure pulses one clock only. An at-speed procedure has
  exactly two pulses, with no runt or extra pulse, since the capture flops and
  the clock gates take them directly. Stuck-at and reset patterns need a
  single pulse at 10 ns with ``scan_en`` low.
- ``scan_en`` is not timed in any mode. It must change at least 10 ns before
  the next rising edge of either clock, after the last shift edge and after
  the last capture pulse alike. Its arrival and slew at every sink at SS are
  in run r41.
- ``test_mode`` stays at 1 from the first shift to the exit sequence below,
  and the clock sources (the ``ring_clk`` multiplexer in particular, which
  must be glitch-free) are switched only while both resets are asserted.

Port budgets and resets
~~~~~~~~~~~~~~~~~~~~~~~

In ``capture`` every functional port keeps its ``func`` budget of the grade,
and the core scan ports get 470 ps or 416 ps each way and the ring chain 5 ns
(section Port budgets). Both reset pins are held at 1, so they start no timed
path. A reset pattern drives one pin within the 2 ns ``shift`` budget, and
``shift`` times both pins through the bypass into the registers and clock gate
enables.

Map SRAMs
~~~~~~~~~

The map SRAMs are black boxes to pattern generation, with unknown contents.
Shift never writes them. In capture their enables follow the aligners'
scanned registers, so any number of maps can be read or written at one pulse.
Pattern generation must treat ``rd_out`` as unknown and mask what it reaches:
the word buffer entries that load at the launch pulse and what the capture
pulse carries from them. The maps and their write-side logic are covered by a
functional map test through the ring instead (the specification, section Map
SRAMs in test). Its vectors come from the bench's ``aligner`` run, one channel
at a time at the grade's period.

Test power
~~~~~~~~~~

``make report-test-power`` prices shift and at-speed capture at TT on the
routed database with its parasitics, and the functional mode by the same
method so that the method can be set against sign-off (run r43). The timer
propagates activities set on the registers, inputs and clock gates. Shift
runs at 10 ns from random scan loads with every clock gate open. Capture is
one launch-on-capture cycle at the grade's period from a random load, in
which each map SRAM is enabled in half the pulses. The SRAMs carry their
Liberty power here, without the fixed allowance of sign-off's workload.

.. list-table::
   :header-rows: 1

   * - Workload, TT
     - 1.0625 GHz: total, standard cells
     - 1.2 GHz: total, standard cells
   * - ``func``, same method
     - 25.88 mW, 13.36 mW
     - 29.42 mW, 15.41 mW
   * - shift at 10 ns
     - 8.17 mW, 4.99 mW
     - 8.40 mW, 5.22 mW
   * - at-speed capture
     - 43.75 mW, 31.18 mW
     - 50.92 mW, 36.84 mW
   * - sign-off's functional workload
     - 37.27 mW, 13.46 mW
     - 42.06 mW, 15.28 mW

Propagation takes a gate's inputs as independent, so it counts transitions
that cancel in deep arithmetic, and the capture figures are the high side.
Priced from gate-level simulation dumps on release 1.4's layouts, capture
drew 30.4 mW and 34.1 mW (run r43). Between the dumps and propagation, the
standard cells draw 1.4 to 2.4 times their power in sign-off's workload in
capture, and shift draws a fifth to a third of the functional power. Scaling the static drop of section
Power by those factors gives 1.4% to 2.6% against the 3% limit. That is an
estimate, not an IR analysis of capture. Dynamic drop, which matters most in
the launch-to-capture window with several maps accessed at once, is not
checked in any mode.

Leaving test
~~~~~~~~~~~~

A core reset alone does not return the block to function, since the ring side
keeps its scanned commit request and ring node state. The chip must run this
sequence after the last pattern:

1. With ``scan_en`` at 0 and ``test_mode`` at 1, assert both reset pins.
2. With both pins low, set ``test_mode`` to 0 and return ``ring_clk`` to the
   chip's source.
3. Keep both pins low with both clocks running for at least 32 ``core_clk``
   and 4 ``ring_clk`` rising edges.
4. Release both pins, then write the registers over the ring and commit, as
   at power-up (section Resets).

Until the first ``ring_clk`` edge of step 1, ``ring_out_*`` show what the last
pattern left, so the next node on the ring must not take it as a frame. Two
rising edges of each clock in step 1 keep a domain from leaving reset for a
cycle when ``test_mode`` falls (the specification, section Leaving test).
Map words left by the test are never replayed, because the core reset
restarts every channel's word count.

Chip requirements
~~~~~~~~~~~~~~~~~

Nothing at block level checks the following. The chip's design rule check of
pattern generation must.

- The reset ports come from a tester-controlled override, at 1 except in
  reset patterns.
- ``adc_*``, ``ch_strobe`` and ``ring_in_*`` are held constant, or driven from
  scanned chip flops on the same capture clock.
- In at-speed capture, inputs are held and outputs are not measured, unless
  the neighbouring blocks share the controller's pulses.
- Each at-speed procedure has exactly two pulses.
- ``test_mode`` is static through the whole test.
- Clock sources are switched only during reset.

Capture clock insertion
~~~~~~~~~~~~~~~~~~~~~~~

In capture the clock gates follow their functional enables, as in ``func``.
``make clock-insertion`` writes ``clock_insertion_capture_slow.txt`` and
``clock_insertion_capture_fast.txt`` beside the reports of section Clock
insertion delay and skew.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz
     - 1.2 GHz
   * - ``core_clk`` insertion delay in capture, register mean, SS and FF
     - 250.5 ps and 145.0 ps
     - 272.5 ps and 160.0 ps
   * - ``core_clk`` skew at the registers in capture, SS and FF
     - 19.9 ps and 18.1 ps
     - 25.6 ps and 24.6 ps
   * - map SRAM clock pins in capture, mean at SS
     - 158.5 ps (88.8 to 95.1 ps ahead of the register mean)
     - 175.6 ps (91.4 to 104.2 ps ahead)

The capture reports equal the ``func`` reports of section Clock insertion
delay and skew line for line, since no clock gate or tree net depends on
``test_mode`` (runs r41 and r44). The SRAM leads are read from each SRAM's
own line of the reports.

Views
-----

``make handoff`` builds the whole set of the 1.0625 GHz grade into
``build/views``, and ``make handoff LEVEL=jawfish_ind_1g2`` that of the 1.2 GHz
grade into ``build/1g2/views``, with the same file names but for the timing
models. ``make handoff LEVEL=jawfish_ind_6ch`` builds the derivative's set into
``build/6ch/views`` (section Six-channel derivative). The hand-off notes list
each file. The grades share the abstract and the pin order. What the top
needs to know about them:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Limits
   * - ``views/jawfish_ind.lef``
     - abstract, pins, supply straps, obstructions cut to the L
     - ``SIZE`` is the bounding box. M9 is obstructed over the supply pins
       and ``Pad`` is free (see Power). No antenna data, since the kit has no
       antenna rules.
   * - ``views/jawfish_ind_func_slow.lib``, ``jawfish_ind_func_fast.lib``,
       and ``jawfish_ind_1g2_func_slow.lib``, ``jawfish_ind_1g2_func_fast.lib``
       of the 1.2 GHz grade
     - timing models of ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       each from its own corner's libraries, with the insertion delay inside
       every arc
     - No typical corner. SRAM paths are estimates.
   * - ``views/jawfish_ind_shift_slow.lib``, ``jawfish_ind_shift_fast.lib``,
       and the ``jawfish_ind_1g2_shift_*`` pair
     - timing models of ``shift`` at SS and FF: scan ports and both resets
       against their clocks, written like those of ``func``
     - As for ``func``.
   * - ``views/jawfish_ind_capture_slow.lib``,
       ``jawfish_ind_capture_fast.lib``, and the ``jawfish_ind_1g2_capture_*``
       pair
     - timing models of ``capture`` at SS and FF, written from the ``func``
       constraints with ``test_mode`` and both resets at 1
     - As for ``func``. No arc from the reset pins, which ``shift`` times.
   * - ``views/pin_order.txt``
     - edge, index, layer and position of every port
     -
   * - ``build/views/jawfish_ind.v``
     - routed netlist, without tap, filler and decap cells
     -
   * - ``build/views/jawfish_ind_slow.spef``, ``jawfish_ind_fast.spef``
     - extracted parasitics of the routed layout
     - ASAP7 has one set of extraction rules, so both files hold the same
       parasitics.
   * - ``build/views/jawfish_ind.func.sdc``, ``jawfish_ind.shift.sdc``,
       ``jawfish_ind.capture.sdc``
     - written constraints of each mode, with the budgets' reference pins
     - The reference pins are names of this layout.
   * - ``build/views/jawfish_ind.gds``, ``jawfish_ind.def``
     - full layout
     -
   * - ``build/views/database/``
     - routed database with the flow's last constraints and those of the
       three modes
     -
   * - ``build/views/clock_insertion_slow.txt``, ``clock_insertion_fast.txt``,
       and the ``clock_insertion_capture_*`` pair
     - insertion delay and skew of both clocks in ``func`` and in ``capture``
     - SRAM rows are estimates.
   * - ``build/views/kurtosis_stages.txt``, ``flag_fanout.txt``
     - stage slacks of the kurtosis pipeline and the loads of every flag
       register and clone, on the final database
     -

The scan chain files of section Scan are flow reports, copied into the set
beside the views. No power model is written beyond the figures above.

Six-channel derivative
----------------------

``jawfish_ind_6ch`` is the block with six channels and six ``fakeram_256x64``
map SRAMs at 941 ps, built from the RTL and flow of the eight-channel levels
on a smaller L of its own. Its clocks, modes, resets, port budgets, test
sequence and the function of each channel are those of ``jawfish_ind``, and
the sections above hold for it with six channels except where this section
says otherwise. Unless a figure names another source, it comes from the
derivative's routed layout of run r45 in ``build/6ch``.

The derivative's module is ``jawfish_ind`` as well, and so is the ``MACRO`` of
its abstract. A chip therefore holds either the derivative or an eight-channel
level, and its netlist, abstract, parasitics and timing models must all come
from the same level.

Outline and notch
~~~~~~~~~~~~~~~~~

The die is an L of 190.080 x 118.800 um (1.6:1), sized for the derivative's
own netlist (the specification, section Six-channel derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die polygon
     - (0, 0), (190.080, 0), (190.080, 59.400), (95.040, 59.400),
       (95.040, 118.800), (0, 118.800)
   * - notch
     - x 95.040 to 190.080, y 59.400 to 118.800 (95.040 x 59.400 um)
   * - west leg, south leg
     - 95.040 um wide over the full height, 59.400 um high over the full width
   * - area of the L, of the bounding box
     - 16,936 um2, 22,582 um2
   * - core
     - 2.16 um inside every die edge

The notch is 9.9 um narrower and 6.2 um lower than that of the eight-channel
levels. The chip's channelizer memories that the top places in the notch must
fit into 95.040 x 59.400 um.

``views/jawfish_ind_6ch.lef`` gives ``SIZE 190.08 BY 118.8`` with ``FOREIGN
jawfish_ind 0 0``. On every layer from the wells and implants through M1 to M9
its obstructions are the two rectangles (0, 0) to (190.080, 59.400) and
(0, 59.400) to (95.040, 118.800), and ``Pad`` carries none, as in the
eight-channel abstract. The routed DEF places no cell and no wire point inside
the notch.

Pins and ports
~~~~~~~~~~~~~~

The pins have the size, layers and pitches of section Pins.
``views/jawfish_ind_6ch_pin_order.txt`` gives the edge, index, layer and
position of each of the 202 port bits (210 in the eight-channel levels).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from index 0
     - Span (um)
   * - west
     - M4
     - ``adc_valid``, ``adc_data[0]`` to ``adc_data[47]``
     - y 15.840 to 43.488
   * - east, below the notch
     - M4
     - ``blk_valid``, ``blk_data[0]`` to ``blk_data[47]``
     - y 15.840 to 43.488
   * - north, west leg
     - M5
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``, ``ring_rst_n``, ``ring_clk``
     - x 4.128 to 37.728
   * - north, west leg
     - M5
     - ``test_mode``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` in
       pairs for c = 0 to 19, ``core_rst_n``, ``core_clk``
     - x 49.584 to 90.864
   * - south
     - M5
     - three groups of two channels, each channel c with ``ch_strobe[c]``,
       ``ch_erasure[2c]``, ``ch_erasure[2c+1]``, ``ch_erasure_valid[c]``.
       West to east the groups are channels 4 and 5, 0 and 1, 2 and 3.
     - x 51.408 to 58.128, 60.048 to 66.768, 117.936 to 124.656

``core_clk`` enters 4.2 um west of the inner corner of the L, as in the
eight-channel levels. Only the channel ports change width:

.. list-table::
   :header-rows: 1

   * - Port
     - ``jawfish_ind``
     - ``jawfish_ind_6ch``
   * - ``ch_strobe``
     - [7:0]
     - [5:0]
   * - ``ch_erasure``
     - [15:0]
     - [11:0]
   * - ``ch_erasure_valid``
     - [7:0]
     - [5:0]

In each mode every port keeps the budget that section Port budgets gives for
``jawfish_ind``, as the written SDC of ``func``, ``shift`` and ``capture`` in
``build/6ch/views`` shows. In all three the budgets count from
``g_channel[0].u_aligner.g_entry[1].word[0]$_DFF_P_/CLK`` on ``core_clk`` and
``u_ring.channel_config[2][40]$_DFFE_PP_/CLK`` on ``ring_clk``.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

``make clock-insertion LEVEL=jawfish_ind_6ch`` writes the reports of section
Clock insertion delay and skew into ``build/6ch/views``. The slew at the
``core_clk`` port is 46.7 ps at SS and 23.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Earliest / mean / latest, skew (ps)
   * - ``core_clk``
     - SS
     - registers
     - 6,540
     - 230.1 / 238.4 / 253.1, 23.0
   * - ``core_clk``
     - SS
     - SRAM clock pins (estimate)
     - 6
     - 144.7 / 148.1 / 151.6, 6.9
   * - ``core_clk``
     - FF
     - registers
     - 6,540
     - 128.5 / 135.3 / 149.1, 20.6
   * - ``core_clk``
     - FF
     - SRAM clock pins (estimate)
     - 6
     - 80.1 / 84.9 / 90.9, 10.8
   * - ``ring_clk``
     - SS
     - registers
     - 433
     - 129.9 / 132.4 / 134.3, 4.5
   * - ``ring_clk``
     - FF
     - registers
     - 433
     - 71.8 / 72.9 / 74.7, 2.9

``capture`` gives the same figures: its reports equal the ``func`` reports
line for line. No report is written for ``shift``, whose written SDC takes the
reference pins of ``func``, so its budgets count from the same register means.
Sign-off's own clock arrival figures are the same in all three modes:
``core_clk`` at 239.0 ps at SS and 136.1 ps at FF, ``ring_clk`` at 132.6 ps
and 73.2 ps (run r45).
With the derates applied the register arrivals of ``core_clk`` span 211.5 to
273.8 ps at SS and 118.9 to 161.0 ps at FF. The register counts include the
86 spare flops.

The derivative's tree is shallower than that of ``jawfish_ind``. Its
``core_clk`` mean is 12.1 ps earlier at SS and 9.7 ps earlier at FF, and its
``ring_clk`` mean 18.5 ps and 10.8 ps earlier, so a top balanced for one level
must move its clock sinks for the other. An input has to arrive at the pin
within 425 ps of the registers' edge, which is 663.4 ps after the edge at the
``core_clk`` port at SS.

The SRAM clock pins lead the register mean by 86.8 to 93.7 ps at SS and by
44.4 to 55.1 ps at FF. No tree net of the derivative brought them 80 ps ahead
through an RVT clock gate, so its tree step asks for 12 ps of margin and may
take an LVT gate (the specification, section Six-channel derivative). In the
routed layout all six map SRAM clock gates are LVT, ``ICGx3_ASAP7_75t_L`` for
channels 0, 4 and 5 and ``ICGx2_ASAP7_75t_L`` for channels 1 to 3. The other
64 clock gates are ``ICGx1_ASAP7_75t_R``, as all 84 are in the eight-channel
levels. The specification allows these six LVT gates (section Vt and area), so
a Vt audit of the chip must accept them.

Power
~~~~~

The grid is that of section Power, anchored at the die origin. The M9 straps
run from y 2.151 um to 116.649 um in the west leg and to 58.4 um east of the
notch wall, and the M8 supply pins end on the west edge and, in the south leg,
on the east edge. The bumps of the checkerboard that lie inside the L are 14 a
rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - ``VDD``
     - (12.5, 12.5), (12.5, 62.5), (12.5, 112.5), (37.5, 37.5),
       (37.5, 87.5), (62.5, 12.5), (62.5, 62.5), (62.5, 112.5), (87.5, 37.5),
       (87.5, 87.5), (112.5, 12.5), (137.5, 37.5), (162.5, 12.5),
       (187.5, 37.5)
   * - ``VSS``
     - (12.5, 37.5), (12.5, 87.5), (37.5, 12.5), (37.5, 62.5),
       (37.5, 112.5), (62.5, 37.5), (62.5, 87.5), (87.5, 12.5), (87.5, 62.5),
       (87.5, 112.5), (112.5, 37.5), (137.5, 12.5), (162.5, 37.5),
       (187.5, 12.5), not fed

The pads on x = 187.5 um overhang the east edge by 5.4 um, those on
y = 112.5 um the north edge by 1.7 um, and those on x = 87.5 um above the
notch floor the notch wall by 0.5 um.

The ``VSS`` bump at (187.5, 12.5) feeds nothing. The ``VSS`` strap of its line
would lie at x 190.5 um, beyond the die, so the only M9 strap under its pad is
the ``VDD`` strap at x 184.5 um. The top must not drop a V9 via from that
bump onto the block, since it would land on ``VDD``. 13 ``VSS`` bumps feed the
rail, and sign-off's bump sources
(``signoff/jawfish_ind_6ch.power.toml``, from ``scripts/bump_sources.py``)
leave the bump out.

Sign-off's ``ir`` and ``power`` checks give these figures on the routed layout
(run r45), with ``VDD`` fed at 54 source points and ``VSS`` at 50.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop, ``VDD``
     - 0.62% (4.35 mV), worst at a clock buffer at (21.41, 14.31) um
   * - static IR drop, ``VSS``
     - 0.91% (6.40 mV), worst at a clock buffer at (23.22, 8.64) um
   * - power in the sustained workload, TT (estimate)
     - 30.81 mW, 17.87 mW of it in the SRAMs
   * - leakage at TT
     - 0.81 mW

The limit is 3% a rail, as for the eight-channel levels, and the SRAM parts
of these figures are estimates for the same reason. At 4.25 GS/s the workload
power comes to 7.25 pJ a sample, against 8.77 pJ for ``jawfish_ind``, and
the derivative's target is 32.0 mW.

Scan and test
~~~~~~~~~~~~~

The derivative has the 20 chains of section Scan with fewer flops: 6,954 in
all, 86 of them spare flops, and 19 synchronizer first stages outside the
chains. The lengths are from ``scan_chains.txt`` of the hand-off set (run r45).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Polarity at ``scan_out``
   * - 0, 3
     - ``core_clk``
     - 345
     - inverted
   * - 1, 2, 4 to 18
     - ``core_clk``
     - 344
     - true
   * - 19
     - ``ring_clk``
     - 416
     - true

Test patterns must be made from the derivative's own chain report and flop
order (``build/6ch/views/scan_chains.rpt`` and ``scan_chains.txt``), and
pattern generation must model its 19 first stages as non-scan flops. Shift
runs at 10 ns and at-speed capture at 941 ps, with the procedures, chip
requirements and exit sequence of section Test modes. The functional map test
covers channels 0 to 5, one at a time, with vectors from the derivative's own
``aligner`` run (``tests/cases_6ch``).

Registers and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x4A46_1006, with the revision 0x10 in bits [15:8] and the
channel count 6 in bits [7:0], where the eight-channel levels read
0x4A46_1008. Software tells the derivative from the eight-channel levels by
``ID[7:0]``. The two speed grades still read the same ``ID``, so between them
software goes by the chip's own identification. The derivative runs at 941
ps, so its ``PHASE_INC`` for 204.8 MS/s is 21250, as in ``jawfish_ind``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``jawfish_ind``
     - ``jawfish_ind_6ch``
   * - channel registers
     - 0x10 + 4c to 0x12 + 4c, c = 0 to 7
     - c = 0 to 5 (0x10 to 0x26)
   * - ``STATUS`` alignment-miss bits, unwritten-read bits
     - [15:8], [23:16]
     - [13:8], [21:16], and bits 14, 15, 22 and 23 read 0

The registers of channels 6 and 7 (0x28 to 0x2A and 0x2C to 0x2E) are
unlisted addresses in the derivative. They read as zero, and a write to them
is accepted and ignored, or refused while a commit is busy like any other
write.

Differences at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Besides its own views, the derivative asks the following of the chip's
integration and test.

- The block takes six strobes and gives six erasure streams, on the ports of
  section Pins and ports, so the chip serves six demodulators from it.
- The notch is 95.040 x 59.400 um, smaller than the eight-channel one, for the
  channelizer memories.
- The test pins, ``core_rst_n`` and ``core_clk`` stand 9.9 um farther west
  than in the eight-channel levels, and the channel pins come in three
  groups.
- The clock sinks move by the insertion delays of section Clock insertion
  delay, and the budgets refer to registers of this layout.
- The ``VSS`` bump at (187.5, 12.5) is not connected.
- Software reads ``ID[7:0]`` for the channel count, leaves the registers of
  channels 6 and 7 alone and finds ``STATUS`` bits 14, 15, 22 and 23 at 0.
- Test patterns come from the derivative's chain report, with 19 non-scan
  first stages, and at-speed capture runs at 941 ps.

Spare cells
~~~~~~~~~~~

The derivative carries the spare mix and revision cells of section Spare cells
and revision, scaled to its area. The figures are from ``spare_cells.txt`` of
run r45 (``make check-spares LEVEL=jawfish_ind_6ch``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 29, two of them on ``ring_clk``
   * - spare cells
     - 645 (86 ``INVx2``, 43 ``BUFx2``, 43 ``BUFx4``, 86 ``NAND2x1``, 86
       ``NOR2x1``, 43 ``AO21x1``, 43 ``OA21x2``, 43 ``XOR2x1``, 43
       ``XNOR2x1``, 43 ``AO22x1``, 86 ``SDFHx1``), each with a tie cell of its
       own
   * - spare area
     - 87.77 um2, 1.95% of the 4,507.19 um2 standard-cell area
   * - farthest standard cell from a free spare (Manhattan)
     - 25.30, 23.95, 24.00 and 25.06 um from an inverter, a NAND2, a NOR2 and
       a ``BUFx2``
   * - farthest aligner register from a free spare of each kind
     - 23.7 um
   * - revision read off the revision cells
     - 0x10

Views
~~~~~

``make handoff LEVEL=jawfish_ind_6ch`` builds the derivative's hand-off set
into ``build/6ch/views``. Its files have the names of section Views but for
the timing models, which start with ``jawfish_ind_6ch`` (for example
``jawfish_ind_6ch_func_slow.lib``). The abstract and pin order are built as
``jawfish_ind.lef`` and ``pin_order.txt`` and committed as
``views/jawfish_ind_6ch.lef`` and ``views/jawfish_ind_6ch_pin_order.txt``,
beside the six timing models. Sign-off compares the committed files with a
rebuild.

Run r45: the six-channel derivative from synthesis to sign-off
==============================================================

The derivative ``jawfish_ind_6ch`` was synthesized from release 1.5's RTL with
the six-channel level package, floorplanned on its frozen step after the
review of its specification section (design review notes, Six-channel
derivative), judged at placement and global route, and closed in six layout
runs of ``make backend LEVEL=jawfish_ind_6ch``. The eight-channel levels were
rebuilt beside it after every flow change, and their routed DEFs stayed equal
to release 1.5's byte for byte. The picture of the final layout is
``doc/layout_6ch.png``.

Synthesis and floorplan
-----------------------

.. code-block:: text

   cells 23316
   registers 6887
   area 7783.061
   worst slack -17.1914
   channels 6, cells 3655.2 um2 + scan swap 500.7 + scan enable 33.5, SRAM 4213.4 um2
   die 190.08 x 118.80 um, notch from (95.04, 59.40), core L 15620.4 um2, utilization 53.79%
   outline step 220 (frozen), the sizing rule gives 220 for this netlist

The eight-channel netlists at 941 and 833 ps synthesized byte-identical to
release 1.5's with the level package. With the eight-channel floorplan rules the
east pair stood flush with the east edge (10 um free beside the south pairs, 16
needed for the east column), and the 49 ``blk_*`` pins were squeezed into 6.9
um at a 0.144 um pitch. The floorplan script now narrows the gap between the
south pairs to the narrowest that keeps rows (18.1 um) and makes a 16.1 um
column that holds rows; the eight-channel floorplans are unchanged byte for
byte.

Placement and global route
--------------------------

The first placement (no port registers moved) had +53.6 ps of setup and no
overflow after global routing. The placer left the pair gap and the east column
nearly empty and filled the strip over the south pairs, which review finding D1
had feared would overflow: on the final layout the strip holds 722 um2 of
cells, the lower west leg 2,042 um2 and the upper leg 1,743 um2. Aligners 2 and
3 centre in the strip, 0 and 1 in the west leg beside their SRAMs, 4 and 5 in
the upper leg at (46.9, 80.5) and (72.5, 74.6) um.

Three problems showed on that layout:

- The ``blk_*`` output registers stood by the blanker, 125 to 169 um from their
  pins (10.7 to 43.6 um in ``jawfish_ind``).
- The east pair's SRAM clock leads were 75.8 ps after routing, short of 80.
- The open cells of revision bits 3 and 6 stood 1.24 and 1.40 um from their
  drivers (``check-spares`` fails above 1 um), and the floorplan check failed
  pair 0 as west of the notch.

SRAM clock leads
----------------

The east pair lies about 120 um from the root buffer (65.6, 55.9 um). No tree
net brought its pins 80 ps ahead of the register mean: the root net itself
reached the pins at 180 ps against the wanted 170 ps, 78 to 82 ps of it in the
RVT gate and the buffer.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Leads after routing, channels 0 to 5 (ps)
     - Setup SS (ps)
   * - RVT gates, search of release 1.5
     - 82.7, 82.0, 75.8, 75.8, 85.5, 85.1
     - +68.6
   * - gate on the root net ahead of the root buffer
     - 70.0, 62.0, 101.5, 101.5, 112.2, 115.9 (the root slowed the whole tree)
     - +69.9
   * - gate and buffer halfway along the wire
     - not taken: every trial came 4 to 24 ps later at the search
     - +68.6
   * - larger RVT gates (ICGx2 to ICGx5)
     - 85.3, 83.5, 75.4, 75.2, 84.8, 84.7
     - +73.1
   * - LVT gates where a pin misses
     - 92.1, 89.7, 87.4, 88.1, 85.1, 84.9
     - +76.5
   * - final: LVT gates, 12 ps of margin, ``blk_*`` registers moved
     - 90.0, 91.0, 87.1, 86.8, 93.7, 93.4
     - +79.9

Port registers
--------------

Moving the registers of all 79 data ports to their pins after global placement
overflowed global routing on 5 edges, widened the skew to 30.8 ps and brought
the SRAM leads back to 68 to 77 ps, so the level lists ``blk_*`` alone
(``PORT_REGISTERS``). Its 49 registers then lie 8.6 to 42.4 um from their pins
(mean 23.3 um, 41 traced through buffers). A first run with 2 ps of SRAM margin
left channel 1 at 79.2 ps, which the 12 ps margin mended.

Worst paths by class
--------------------

The stage timing's ``*.classes`` files give each end class's worst setup slack
at SS in ``func`` (ps). At placement the kurtosis multipliers lead; after
routing the input-to-squarer hop leads and the kurtosis stages follow, as in
``jawfish_ind``. Both columns are of the final layout's flow, in which the
``blk_*`` ports keep +94.1 ps at placement and +158.6 ps after routing, with
their registers at the pins.

.. code-block:: text

   place                                        final
    51.7  u_kurtosis.stage7_cross[*]              79.9  u_square.sq_q[*]
    58.2  u_kurtosis.stage9_high_product3[*]      82.1  u_envelope.average[*]
    58.4  u_kurtosis.stage10_flag                 85.5  u_kurtosis.stage7_low_square[*]
    64.6  u_envelope.average[*]                   86.3  u_envelope.threshold[*]
    67.0  u_kurtosis.stage7_high_square[*]        88.2  u_kurtosis.stage8_s2_square[*]
    94.1  blk_data[*]                            158.6  blk_data[*]
                                                 165.3  ch_erasure[*]

Final layout and sign-off
-------------------------

.. code-block:: text

   stage  func SS setup  func FF setup  func SS hold  func FF hold  cells  area um2  SLVT %  skew SS  overflow  markers
   grt           75.9          270.9          29.1          12.5   26894      4506    2.05     34.1         0        -
   final         79.9          286.5          29.2          12.1   26921      4507    2.04     23.0         -        0

   SIGNOFF PASS jawfish_ind_6ch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=4507.2 power_mw=30.808 setup_slack_ns=0.083154 hold_slack_ns=0.010781
   PASS  ir   drop/VDD 0.62114 %, drop/VSS 0.91414 %
   own checks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (RVT gates)
     - Final
   * - setup / hold at sign-off (ps)
     - +80.9 / +11.3
     - +83.2 / +10.8
   * - power TT, cell area
     - 30.12 mW, 4,484.5 um2
     - 30.81 mW, 4,507.2 um2
   * - SRAM leads at SS (ps)
     - 75.8 to 85.5
     - 86.8 to 93.7
   * - ``blk_*`` register to pin (um)
     - 125 to 169
     - 8.6 to 42.4
   * - own checks
     - floorplan and spares failed
     - PASS

The sign-off ``--record`` run wrote the derivative's rows into
``runs/signoff.csv``. The ``VSS`` bump at (187.5, 12.5) has no strap under its
pad: an M9 strap of one rail added inside the east core edge was not created by
the grid generator (tried at three positions and with a strap pair), so the
bump sources leave it out and 13 ``VSS`` bumps feed the rail.

Not done here: the release run (r47), the spare rehearsal and the DRC draws,
which the release record gives.

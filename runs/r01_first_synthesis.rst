Run r01: first synthesis and the channel count
==============================================

The first synthesis of the full RTL at 8 channels (flat, LVT cells, 941 ps at
SS, registers kept) gave 25,904 cells and 7,801 registers, with 9,581 um2 of
area of which 5,505 um2 are the eight map SRAMs. The worst slack was -44.7 ps
with ideal clocks and fan-out wires, before any repair.

Registers per unit against the plan
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Registers each
     - Plan
   * - ind_input
     - 1
     - 98
     - 49
     - 49
   * - ind_square
     - 1
     - 699
     - 65
     - about 70
   * - ind_envelope
     - 1
     - 4,458
     - 1,295
     - about 1,450
   * - ind_kurtosis
     - 1
     - 4,973
     - 641
     - about 800
   * - ind_blanker
     - 1
     - 2,263
     - 992
     - about 1,100
   * - ind_code
     - 1
     - 280
     - 132
     - about 250
   * - ind_aligner
     - 8
     - 1,275
     - 475
     - about 450
   * - ind_ring
     - 1
     - 1,852
     - 499
     - about 350
   * - ind_shadow
     - 1
     - 668
     - 324
     - about 350

The registers come within 10% of the plan's total (7,801 against about 8,000
at 8 channels). The kurtosis unit has fewer because S4 is held in its stage 6
register until the compare instead of being carried through stages 7 to 9, and
the code stream because its window buffer is two bits a cycle. The ring holds
50 setting bits a channel on both sides of the commit.

Channel count
-------------

A channel costs about 1,300 cells, so 4 channels give about 20,700 cells, 6
about 23,300 and 8 about 25,900. Eight channels come nearest to the estimate of
about 50,000 cells, so ``NUM_CHANNELS`` stays at 8, as the floorplan was
designed for. The estimate is still off by half: the cells are mostly complex
ASAP7 gates, few buffers are added before placement, and the function needs no
more. The specification now states the corrected planned size, about 26,000
cells after synthesis and 30,000 to 33,000 after scan, clock tree and repair
(see the placement runs for the measured figure). No logic was added to reach a
size.

Consequence for the floorplan
-----------------------------

At this size the eight SRAMs (5,618 um2) are more than half of what fills the L
at 54%, and the L's legs are about 63 um high. The upper west leg cannot hold
two pairs stacked against the notch wall (two pairs and their halos need about
88 um), so the third and fourth pairs stand side by side in one row, the third
against the notch wall. The gap between the two upper pairs narrows from 20 um
to what the leg allows before the outline would have to grow. The review table
lists this change.

Run r04: hold margin
====================

In r03 the repairs added 10,497 hold buffers to 28,172 placed cells. Before
the repair after the tree, 7,044 of the 8,761 ends under the 20 ps margin were
scan inputs (SI), whose QN to SI hop meets hold at FF by about 11 ps with no
buffer. The margin of the flow (``HOLD_SLACK_MARGIN`` = 20) therefore buys one
buffer for nearly every scan link. The SRAM inputs, for which the margin was
set, had no end under 20 ps once the SRAMs were clocked ahead of the registers.

We ran the same placed database again with a margin of 10 ps and nothing else
changed, to see what the margin costs and what it leaves after extraction.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers (tree + global route)
     - Cells
     - Cell area (um2)
     - WNS func SS (ps)
     - Hold func SS / FF (ps)
   * - 20 ps (r03)
     - 6,090 + 4,407
     - 39,343
     - 5,844
     - +38.5
     - +12.1 / +9.1
   * - 10 ps
     - 4,121 + 836
     - 33,803
     - 5,404
     - +36.4
     - +8.4 / +4.3

Hold is from our extracted timing after detailed routing, before the ECO. On
r03's final database our FF hold (+16.4 ps) came within 0.7 ps of sign-off's
(+15.7 ps), so our figures can be trusted to a few picoseconds.

The 10 ps margin saves 5,540 cells (14%) and 440 um2 of area, costs 2 ps of
setup, and leaves 4.3 ps of hold at FF after extraction. We kept the flow's
20 ps, because the extra 5 ps are the only guard against a different
extraction at sign-off, and the area is not short (the block stays well inside
its rows). The choice belongs to the flow settings and is open: 10 to 15 ps is
enough on this evidence if area or leakage matter more.

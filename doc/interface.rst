Jawfish-IND interface
=====================

These notes give what is seen at the ports and registers of ``jawfish_ind``.
The cycle-level rules behind them (stage numbers, cycle numbering, the code,
the map slots and the phase accumulator) are in the specification, and the
testbench is written from both.

Ports
-----

``NUM_CHANNELS`` (N) is 8 and ``SCAN_CHAINS`` (C) is 20. Lane j of a sample bus
is bits [12j+11:12j], two's complement, and the later sample for a larger j.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, near the inner corner
     - core clock, 1.0625 GHz or 1.2 GHz by speed grade
   * - ``ring_clk``
     - in
     - 1
     -
     - north, west leg
     - 100 MHz ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north, west leg
     - core reset, active low, at least 32 ``core_clk`` edges, longer at
       power-up (specification, section Resets)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north, west leg
     - ring reset, active low, at least 4 ``ring_clk`` edges
   * - ``adc_valid``
     - in
     - 1
     - core
     - west
     - the cycle carries four samples
   * - ``adc_data``
     - in
     - 48
     - core
     - west
     - four samples
   * - ``blk_valid``
     - out
     - 1
     - core
     - east, below the notch
     - ``adc_valid`` exactly 20 cycles later
   * - ``blk_data``
     - out
     - 48
     - core
     - east, below the notch
     - the samples 20 cycles later, blanked samples zero, all zero when
       ``blk_valid`` is low
   * - ``ch_strobe``
     - in
     - N
     - core
     - south
     - one pulse per channel sample, at most one per cycle per channel
   * - ``ch_erasure``
     - out
     - 2N
     - core
     - south
     - erasure code of channel c at [2c+1:2c]: bit 0 impulse, bit 1 burst,
       both bits for a pair without history or without a decision (from
       revision 0x02; pairs without a decision from revision 0x10); zero when
       not valid
   * - ``ch_erasure_valid``
     - out
     - N
     - core
     - south
     - high 5 cycles after a strobe of an enabled channel
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - north, west leg
     - ring beats from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - north, west leg
     - ring beats to the next node, one ``ring_clk`` later; data zero when not
       valid
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - north, west leg
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - C, C
     - core, ring
     - north, west leg
     - chains 0 to 18 on ``core_clk``, chain 19 on ``ring_clk``

All outputs are driven straight from registers. Port budgets in ``func`` count
from the mean clock arrival at the registers: ``adc_*`` input 425 ps,
``blk_*`` output 375 ps, ``ch_*`` input and output 515 ps, ``ring_*`` input and
output 5 ns. The drivers are taken as BUFx4 (LVT) and the loads as 5 fF, or
10 fF on the ``ch_*`` outputs.

Registers
---------

The register map, frame format and defaults are in the specification
(Register ring). Each register is reached by a three-beat frame addressed to
node 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write (any register, ``COMMIT`` included) while a commit is busy
     - The write is refused and has no effect. ``STATUS`` bit 4 is set. Reads
       are served.
   * - Commit while samples, strobes and map traffic run
     - Every shadow changes in one ``core_clk`` cycle, the load cycle. Each
       unit uses the new value from the cycle in which the specification says
       it reads it. A channel c whose ``DELAY`` alone changes may report
       alignment misses for the strobes of up to 41 - c cycles from the one
       before the load, and returns 11 for them (00 in revision 0x01).
   * - Commit that changes H (``SPAN`` bits [11:1]), channel enabled or not
     - From revision 0x10 the channel restarts its history: the old words
       read as unwritten, and the first 2H + 2 pairs widened with the new H
       read as 11, so no strobe from the one before the load on returns a
       code widened with the old span. The run of 11s is
       ceil((Q + 1 + Dn) / 2) - L + 1 strobe cycles for a load in cycle L
       (specification, section Pairs without history), at most
       ceil(Dn / 2) + H - 77. A load in the channel's read set-up cycle can
       set the miss bit for up to 16 of those strobes. In revisions 0x01 to
       0x03 words widened with the old span were read as hits for about
       ceil(Dn / 2) - 80 cycles, and the new ``SPAN`` was best committed with
       the channel disabled, which revision 0x10 no longer needs.
   * - Channel enabled by a commit
     - The map is written from the next write slot. Strobes whose pair was not
       written since the enable set the unwritten bit and return 11 (00 in
       revision 0x01), for the strobes of up to ceil(Dn / 2) - 79 - c cycles
       from the one before the load, at most 3,873 inside the group delay
       range. After a core reset, a commit loaded in cycle L gives the run of
       the first-cycle row less L - 1 strobe cycles, or the enable's run if
       that is longer.
   * - Strobe in a map write or read slot
     - No effect on the strobe. Strobes read only the word buffer, never the
       SRAM, and may arrive in any cycle.
   * - Two channels' SRAM accesses
     - Never in one cycle: channel c writes in slot c and reads in slot c+8.
   * - Strobe under way at a core reset
     - A strobe whose erasure has not left by the edge at which the reset
       clears the registers gives no erasure, and the reset clears the status
       bits that its events may have set.
   * - Strobe in the first cycle after a reset
     - After a core reset every channel is disabled and the strobe gives
       nothing, unless a commit pending through the reset enables the channel
       in cycle 0. The strobe then finds an empty word buffer, sets the
       unwritten bit and returns 11. In revision 0x10 it starts a run of
       ceil(Dn / 2) unwritten reads, followed by 81 + H strobe cycles that
       read 11 from the map for the pairs of the envelope's warm-up, the
       longest hold-off after it and one span after them (``adc_valid`` high
       from cycle 0). No later strobe returns
       a code whose filter window reaches back before the reset. The run sets
       only the unwritten bit, so a commit that clears the status must load
       after the run's last event, in cycle ceil(Dn / 2) + 4 or later. (In
       revisions 0x01 and 0x02 strobes after the run read flushed pairs as a
       clean 00, and revision 0x03 set the miss bit as well.) A ring reset
       does not reach the aligners, and the strobe reads the map as before
       it.
   * - Core reset during a commit, before the load
     - The acknowledge stays low and the shadows take their defaults. The
       request is still high when the reset ends, so the commit is loaded then,
       in cycle 0. Its channels give the runs of the row for a strobe in the
       first cycle after a reset, which differ by revision.
   * - Core reset after the load, before the ring has seen the acknowledge
     - The shadows return to defaults and the acknowledge drops. The ring still
       holds the request high, so the same values are loaded again after the
       reset, in cycle 0, with the same runs as in the row above.
   * - Core reset after the ring has dropped the request
     - The shadows return to defaults and no load follows. "Core reset seen"
       tells software to commit again. That commit enables its channels as in
       the row for a channel enabled by a commit.
   * - Ring reset during a commit
     - The request drops first and the ring-side registers clear one
       ``ring_clk`` later. A load already under way sees stable values. After
       the request falls the core drops its acknowledge without a new load.
   * - Ring reset in mid-frame
     - The frame has no effect here and reaches the next node truncated,
       which discards it. After the reset the node waits for one idle input
       cycle before it decodes or forwards.
   * - Both resets together
     - Each domain resets as alone. The ring reset clears the request at its
       edge E'+2 (specification, section Resets). If ``core_rst_n`` rises one
       ``core_clk`` period or more before that edge, a commit whose request is
       high is loaded in cycle 0, as after a core reset alone. If it rises one
       ``core_clk`` period or more after that edge, the shadows hold defaults
       after both end and no commit is pending. Between the two either can
       happen.
   * - Sticky status bit set and cleared in one cycle
     - The event wins: the bit stays set.

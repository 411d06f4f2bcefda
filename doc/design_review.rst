Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. A second reading of the plan added four cases. Each finding below is
fixed in the specification, and each names the bench run, assertion, script or
flow run that covers it. Bench runs are named by their ``+test=`` plusarg.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A toggle handshake read a one-sided reset as a commit: after one
       commit a ring reset loaded ring defaults into every shadow.
     - serious
     - Four-phase level handshake, both sides reset to 0. A ring reset drops
       the request and the core drops its acknowledge without loading. A core
       reset returns the shadows to defaults, loads a pending commit after it
       ends and sets "core reset seen".
     - ``handshake`` (ring reset alone and core reset alone after one and two
       commits, a core reset in each core cycle between request and load)
   * - 2
     - Synchronous reset could not reach clock-gated registers, so shadows
       stayed X and an X address corrupted a whole map. A reset in a burst
       left 16 cycles of q history for the cleared running sum to subtract.
     - serious
     - Every gate's enable is forced on during its domain's reset. The
       sliding sums and their q history start from zero together.
     - Four-state simulation from all X (no X on any control output after
       each reset); ``core_reset`` (reset in a full-scale burst, then quiet
       input, flags compared with the model)
   * - 3
     - After a core reset the maps replayed pre-reset or power-up codes for
       about 3,000 cycles.
     - serious
     - Each channel counts the words written since reset or enable and
       returns the clean code (11 from revision 0x02) for a word not written
       since then, with a sticky status bit. The SRAM is simulated with a model that overwrites.
     - Gate-level bench runs from all-ones memories (sign-off gatesim);
       ``map_history`` (an isolated event checked again 4,096 and 8,192 cycles
       later)
   * - 4
     - The phase accumulator was loaded at the commit and then ran open loop,
       so it left the read buffer within milliseconds or at once after a
       strobe pause.
     - serious
     - At every strobe the cycle part of the accumulator is re-anchored to the
       strobe's write pair index minus the group delay. Only the phase within
       the cycle is carried.
     - ``aligner`` (commits at several offsets before the first strobe, a
       48-cycle pause, a coarse increment); model phase check of 10^9
       strobes per rate
   * - 5
     - With the IIR average at zero after reset every sample was flagged for
       thousands of cycles.
     - serious
     - The average is loaded from the first complete sliding sum and flags
       are held off until then.
     - ``core_reset`` (noise through a core reset, flags and ``blk_data``
       compared with the model)
   * - 6
     - Guard and hold-off samples were zeroed but not marked in the maps.
     - serious
     - The impulse bit of a pair is the OR of its samples' final blank bits.
     - ``blanking`` (one impulse with guard 32 and hold-off 255 on a
       204.8 MS/s channel, first and last marks within one channel sample)
   * - 7
     - Kurtosis stages cut by operator left a slack spread of 220 to 320 ps.
     - serious
     - Stages are cut by delay against the 39-bit accumulate loop, the compare
       is folded into the last multiply stage and the broadcast hops are not
       kurtosis stages.
     - Stage-slack report after synthesis, placement and routing with the
       150 ps spread asserted; ``kurtosis`` (64 and 256 full-scale samples)
   * - 8
     - Three facing SRAM pairs did not fit on the south edge.
     - serious
     - Pin-side halos of about 4 um with a routing-only channel, at most two
       pairs on the south edge, further pairs against the notch's west wall,
       one more register stage on the strobe and erasure paths.
     - Floorplan generator runs for 4, 6 and 8 channels; the CI floorplan
       check; ``signoff run --early`` on the placed design
   * - 9
     - One source point per bump read about 3.2% of IR drop over the SRAMs.
     - serious
     - Each bump feeds source points on the M9 straps under its 16 um pad, with
       a full M8 and M9 strap pair under every bump over an SRAM.
     - Sign-off ``ir`` check on the routed layout, per rail
   * - 10
     - A full clone cluster drove 17 loads with the next flop's scan input.
     - serious
     - Clusters of at most 15 functional sinks, and the fanout report is
       written after stitching and counts every input pin.
     - Fanout report on the stitched netlist, at most 16 loads asserted, and
       again on the final routed database (``make check-fanout``, run r07)
   * - 11
     - Map slots 2c and 2c+8 do not exist for c >= 4.
     - minor
     - Write in slot c, read in slot c+8.
     - Aligner assertions (no write and read in one cycle, enables only in
       the channel's slots); top assertion of at most one SRAM enabled per
       cycle
   * - 12
     - The register table missed the 64-sample q history.
     - minor
     - Counted, and the floorplan is designed for 8 channels.
     - Per-unit register counts of the first synthesis in the run records
   * - 13
     - Setup was planned at SS only.
     - minor
     - Setup and hold at both corners in both modes.
     - Sign-off timing at SS and FF in ``func`` and ``shift``

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Clipping S4 to 36 bits missed strong bursts: 70 samples at -2,048 with
       K = 3.5 must flag, and did not once S4 was clipped.
     - serious
     - All 39 bits of S4 reach the compare. The 39-bit sum cannot reach its
       bound.
     - ``kurtosis`` (the 70-sample case with K = 56)
   * - A2
     - A ring reset in mid-frame left the node out of step with its
       neighbours, since frames had no defined start.
     - serious
     - A frame is exactly three valid beats and an idle cycle. Other runs have
       no effect. After a reset the node waits for an idle cycle.
     - ``ring_reset`` (reset in mid-frame, a frame right after the reset)
   * - A3
     - A ring reset could clear the ring-side registers while the core was
       loading them.
     - serious
     - The request drops in the first ring reset cycle and the registers
       clear one ring cycle later.
     - ``handshake`` (ring reset with a commit pending)
   * - A4
     - The direction of widening was undefined, so erasures could lie half a
       span off.
     - serious
     - Span S marks m-H to m+H with H = S >> 1, by a forward hold of 2H and a
       read position advanced by H. The group delay refers to the filter's
       centre.
     - ``aligner`` (span 0, 255 and 4,095), ``blanking`` (alignment of the first and
       last marks)

Changes after the first synthesis
---------------------------------

The first synthesis came to about 26,000 cells, half the estimate, so the L is
smaller than planned and its legs are about 63 um high. The changed floorplan
was worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Two SRAM pairs stacked against the notch wall need about 88 um of
       height with their halos, and the upper west leg has 63 um at 54%
       utilization. The outline would have to grow by a quarter.
     - serious
     - The third and fourth pairs stand in one row, the third against the
       notch wall and the fourth west of it, with the gap between them
       narrowed to what the leg allows (at least 8 um). The ring, register
       file and shadows take the strip under the north pins. Every channel
       already has the extra register stage on its strobe and erasure paths,
       which covers the longer run from the fourth pair to the south edge.
     - Floorplan generator runs for 4, 6 and 8 channels; the CI floorplan
       check (upper pairs in one row or column, the nearest touching the
       notch wall); placed timing of the ``ch_*`` port paths
   * - B2
     - ``SPAN`` of 8 bits (255 pairs) is less than one SC-QAM channel sample
       (396 to 420 pairs), so a filter span of a few SC-QAM symbols could not
       be programmed.
     - minor
     - ``SPAN`` is 12 bits (up to 4,095 pairs). The hold counters grow to
       12 bits.
     - ``aligner`` (span 4,095), ``workload`` (SC-QAM spans of 600 to 1,200
       pairs)

Map SRAM clock gate
-------------------

Release 1.1 gates each map SRAM clock (see the RTL freeze in the
specification). Before the RTL was changed, the change was reviewed from the
specification and the change alone, and the cases below were worked through
it. For channel c the read slot is cycle t = 16f+9+c and the next write slot is
t+8, so an enabled channel's SRAM sees an edge every 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - No.
     - Case and finding
     - Change
     - Covered by
   * - R1
     - Read data between accesses. The word buffer takes ``rd_out`` only at
       edge t+1. ``rd_out`` now keeps the last word until the next access
       instead of turning unknown in the SRAM model, so behaviour is
       unchanged, but a stray read of ``rd_out`` would no longer show X.
     - none
     - All ten bench runs, unchanged, compared with the model (sign-off
       bench). ``make check-map-clock`` holds every word-buffer load to a
       gated read at the edge before, in all ten runs. The bench alone
       misses a late load, since ``rd_out`` now keeps its word.
   * - R2
     - First access after each reset. From edge E'+2 the chip enable is 0,
       so the gate stays closed for the rest of the reset, and the first
       gated edge after it is the first access, with a clean enable.
     - none
     - ``make check-map-clock`` in all ten bench runs: the gated clock is
       known from edge E'+3, does not rise in reset and rises exactly in the
       cycles with ``ce`` high. ``make check-reset-x`` on the routed netlist.
   * - R3
     - The rule that every gate is forced on in reset does not hold for
       this gate. The rule serves registers behind a gate, and the SRAM has
       no reset.
     - specification: the map SRAM gates are stated as the exception
     - Clock gating in the specification. ``make check-gate-reset`` holds
       all 84 gates to the rule in all ten bench runs, the eight map SRAM
       gates exempt.
   * - R4
     - Shift. The gate is open, the chip and write enables are held off,
       and nothing is written.
     - none
     - ``make check-scan`` on the routed netlist (every chain shifted). No
       assertion on the SRAM enables in shift was added.
   * - R5
     - Capture. With ``scan_en`` low the gate follows the chip enable, and
       a capture can write the map, as before the change. The wrapper
       comment claimed that scan never writes the map.
     - RTL comment: shifting never writes the map
     - Not simulated: capture mode is not modelled (listed in the README).
   * - R6
     - The test enable could act after the gate's latch.
     - none: the cell's Liberty gives ``latch_posedge_precontrol``, so the
       test enable is latched with the enable
     - Sign-off timing of both modes at SS and FF.
   * - R7
     - SRAM inputs. Unless the flow moves the gate's clock pin up the tree,
       the SRAM clock arrives later by the gate's delay, and hold at every
       SRAM input fails. The x1 gate cannot drive the 25 fF clock pin.
     - layout flow: the gate's clock pin is hung after the tree on the net
       that puts the SRAM clock pin nearest 80 ps ahead of the registers'
       mean, by measured arrival (run r14), and the gate drives the pin
       through a clock buffer of its own
     - Clock insertion reports (SRAM arrivals) and sign-off slack at SS and
       FF in both modes, runs r15 and r16. No SRAM input needs a hold buffer.
   * - R8
     - The gate's enable is a new setup end, captured early. The test
       enable is held by case analysis in both modes.
     - none
     - Enable slack in run r15: setup +548 ps or more at SS, hold +120 ps or
       more at FF.
   * - R9
     - Read data path. The SRAM arrival does not change, and hold at
       ``rd_out`` is still timed against edge t+1, which capture can use.
     - none: no exception is added
     - Sign-off slack, run r16. Read data hold at FF was +116 to +134 ps in
       channels 0, 2, 4 and 7, the ones read out (run r14).
   * - R10
     - The gate cannot stand beside the clock pin, which faces the channel.
     - layout flow: the gate and its buffer are put at the pin and
       legalized to the nearest rows
     - Gate positions in run r15. No own check measures the gated clock
       wire.
   * - R11
     - Stuck-at faults on the gate's enable are seen only through the SRAM,
       and a stuck-at-0 would stop every map access.
     - specification (Test): a functional map test covers it
     - Not run: there is no fault simulation with the SRAMs (sign-off's
       fault check is not applicable).
   * - R12
     - Power. 14 idle edges in 16 are removed, about 20 mW for eight
       channels. The 2.5 mW per SRAM that the limits take for IR stays.
     - none
     - Sign-off power, run r16.

Revision cells and spares
-------------------------

Release 1.2 makes the ID register's revision field metal-programmable and adds
spare-cell clusters (see the specification, sections Register map, Spare cells
and RTL freeze). The change was worked through for what could defeat a
metal-only fix.

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Fix
     - Covered by
   * - V1
     - Synthesis knows a tie cell's value and could fold it into the read
       logic, so that the bit's net reads nothing and a metal change of the
       net has no effect.
     - synthesis: both tie cells and the bit's net are ``dont_touch``
     - ``make check-spares`` (each bit's net has a load). The trial ECO of
       run r17, whose routed netlist the equivalence check proves equal to
       the RTL with revision 0x02.
   * - V2
     - The flow's dead-logic removal could drop the open tie cell, and tie
       repair could replace the driving one.
     - layout flow: both cells are ``dont_touch`` before the floorplan's
       first edit, and the stage stops if one is missing
     - ``make check-spares`` on the final database (both cells of each bit,
       at most 1 um apart)
   * - V3
     - The ID value must not change. The bench reads ``ID`` in the ``ring``
       run and compares it with the model's 0x4A46_0108.
     - none
     - ``ring`` bench run, and ``make check-spares`` (revision 0x01 read off
       the database). Revision 0x02 reads 0x4A46_0208 in the patched bench's
       ``ring`` run and 0x02 in ``make eco-checks``.
   * - V4
     - A spare flop on the ungated clock adds sinks to the tree, and a spare
       scan flop with ``SE`` tied low would stop the scan stitch, which
       expects every scan flop on ``scan_en``.
     - layout flow: spares are created before the tree, and the stitch skips
       them by name
     - ``make check-spares`` (every spare flop's clock reaches its port),
       ``make check-floorplan`` (spare flops counted apart from the chains),
       ``make check-scan``
   * - V5
     - Hold-repair buffers are counted by name, and the spare buffers would
       count as buffers of no known origin.
     - hold-buffer check: spare buffers are an origin of their own
     - ``make check-hold-buffers``
   * - V6
     - A spare's tie cell and its net first shared one name, which a Verilog
       reader takes as a clash.
     - layout flow: tie nets are named ``spare_cNN_low_N``
     - every sign-off step that reads the routed netlist

Unknown history marked as erased
--------------------------------

Revision 0x02 (release 1.2.1) returns 11 for a look-up without history (see
the specification, section Pairs without history). Before the change was made
it was reviewed from the requirements and the change alone, by working
concrete cases through the aligner's rules: an enable in mid-traffic, a
``DELAY`` and a ``SPAN`` commit in mid-look-up, a core reset in mid-look-up, a
strobe in the first cycle after each reset, a strobe in the cycle in which a
commit loads, and the status bits. The review ran its cases on copies of the
RTL, bench and model, and in a directed bench of eight aligners of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the RTL change alone every bench run fails, since the model still
       returns 00 for a miss and an unwritten read and reads ``ID`` as
       0x4A46_0108 (``aligner``: ``ch_erasure expected 0x0 got 0xf00``).
     - error
     - The change carries a model patch (11 for both events, ``ID``
       0x4A46_0208) and a bench patch, and the patched model writes every
       run again.
     - all twelve runs of the patched bench on the patched RTL, its
       resynthesized netlist and its routed netlist (sign-off ``bench`` and
       ``gatesim``, run r23)
   * - E2
     - With the model fixed the vector generator stops: on channel 6 every
       trial impulse of the ``aligner`` run lies within 6 samples of a run of
       11s from history not yet written, so the event selector drops all six
       trials (at least four are needed).
     - error
     - The model patch lengthens the ``aligner`` run to 29,500 lines, with
       trials every 3,600 lines and the impulse 1,400 lines after the load,
       so that each impulse's mark comes after the last 11. Checked events
       fall from 421 to 402 over all runs, as new 11s sit near some events.
     - the generator's own expectation (six of six trials aligned on both
       channels)
   * - E3
     - After a core reset with a commit pending, the words written in the
       first frames hold pairs of cycles before the reset, which the reset
       flushed to zero but which count as written. 80 strobes on channel 0
       and 96 on the others return a trusted 00 with no status bit.
     - weakness
     - none in revision 0x02: the change was asked for as it stands, and a
       fix needs a flop per aligner, which the spares could give. The
       specification states the behaviour (section Pairs without history).
       Closed by revision 0x03 for ``SPAN`` = 0 and restated as E3a (section
       Stale history after a core reset, S2 and S3).
     - ``core_reset`` and ``erase_reset``, whose vectors the model writes
       with the same 00s; from revision 0x03 ``erase_reset`` with every step
       of the commit transfer
   * - E4
     - After a ``SPAN`` increase, words widened with the old span are read as
       hits with the new Dn for about ceil(Dn/2) - 80 cycles. An impulse in
       that window got no mark at all, against 200 marked strobes with the
       new span in force. Not caused by the change.
     - weakness
     - none in the RTL. The interface notes advise committing a new ``SPAN``
       with the channel disabled and enabling it in a second commit.
     - ``erase_commit`` from revision 0x03: a wider ``SPAN`` committed with
       the channel disabled and enabled by a second commit, and a ``SPAN``
       widened on an enabled channel with the old-span window checked
   * - E5
     - The interface notes' "misses for up to four frames" after a ``DELAY``
       change understates a change to a larger Dn, which also gives
       unwritten reads: 3,365 consecutive 11s in one case.
     - documentation
     - The specification derives the runs (41 - c strobe cycles after a
       commit with the history held, the enable's bound for older pairs) and
       the interface notes give them.
     - ``erase_commit`` (channel 2 after a ``DELAY`` and a ``SPAN`` commit:
       39 = 41 - 2)
   * - E6
     - Statements that the change makes false: the look-up table, "return the
       clean code" in the group delay range, the ``ID`` reset value, the
       power-up sequence of the integration notes and row 3 and V3 of these
       notes. The FEC cannot tell a genuine 11 from a pair without history.
     - documentation
     - Each document states the behaviour by revision, and the integration
       notes say that 11 is a full erasure whatever its cause, with the
       status bits to tell which.
     - reading of the specification, interface and integration notes
   * - E7
     - An OR placed outside the reset term shows 11 with ``ch_erasure_valid``
       low at the first reset edge. Only one cycle of the ``random`` run
       catches it.
     - weakness of the test
     - The database patch keeps the reset in the erasure register's own D
       gate, outermost.
     - sign-off ``equiv`` and ``rtl`` on the routed netlist (next-state
       functions with the reset), and ``make eco-checks`` (reset from an
       unknown start), run r23

The review also derived the longest runs of 11s (ceil(Dn/2) - 79 - c strobe
cycles after an enable, 41 - c after a commit that changes Dn with the
history held), which the specification's own derivation and the
``erase_commit`` run match. Cases that showed no fault: ``ch_erasure`` is zero
whenever ``ch_erasure_valid`` is low, the timing of the valid bit and the code,
a strobe in the load cycle, a disable while a look-up is in flight, the
sticky status bits and their clear, and X from an unwritten SRAM word in the
four-state simulator.

Stale history after a core reset
--------------------------------

Revision 0x03 never counts the words that an aligner writes up to cycle 96
after a core reset (see the specification, section Pairs without history).
The change was reviewed from the requirements and the change alone, by
working concrete cases through the RTL cycle by cycle: a core reset in each
step of a commit's transfer from ``ring_clk`` to ``core_clk``, a release in
each of the 16 cycles of the map frame, resets of one edge to 100 cycles, both
resets together, a ring reset alone, a strobe in the first cycle after each
reset, enables and ``DELAY`` and ``SPAN`` commits in the first frames, the
status bits, power-up from an unknown state and the wrap of the cycle count.
The review ran its cases in a directed bench of eight aligners on copies of
the RTL of both revisions (3,600 channel cases against the specification's
formulas, 192 reset lengths and phases, 704 second commits, 3,872 cases of
fresh pairs against revision 0x02), in the four-state simulator from an
unknown start, and in the block's bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the RTL change alone, 7 of the 12 bench runs fail: the 0x02 model
       expects the flushed pairs as hits (``core_reset``: ``ch_erasure``
       expected 0x0, got 0x3) and ``ID`` as 0x4A46_0208. E1 again.
     - error
     - The change carries a model patch (wc held at 0 up to cycle 96, ``ID``
       0x4A46_0308) and a bench patch, and the patched model writes every run
       again.
     - all twelve runs of the patched bench on the patched RTL and on its
       resynthesized and routed netlists (sign-off ``bench`` and ``gatesim``)
   * - S2
     - With ``SPAN`` above 0, the first widened pairs after a reset are hits
       whose filter window reaches back before the reset: H strobe cycles on
       channels 1 to 7 (ceil(H/2) of them centred before the reset) and
       H - 16 on channel 0. At Dn = 1,000 and H = 128, 64 strobes centred
       before the reset return a clean 00.
     - weakness (E3a)
     - none in revision 0x03; listed open. Forcing the impulse code into the
       widening while ``history_fresh`` is low would take two more gates an
       aligner.
     - the review's directed bench at H = 1, 16, 32, 128 and 512 (not a bench
       run of the block)
   * - S3
     - The envelope's warm-up leaves pairs 0 to 33 with no impulse decision,
       and channels 1 to 7 return trusted codes for them (17 strobe cycles).
     - weakness (E3a)
     - none; listed open with S2, whose fix would cover it
     - reading of the specification's warm-up rule
   * - S4
     - Channel 0 loses its word 0 (fresh pairs 0 to 31), whose set-up in
       cycle 96 comes before ``history_fresh`` is set: 16 strobe cycles more
       than channels 1 to 7.
     - confirmed
     - The specification states it. The word lies inside the warm-up of S3.
     - ``erase_reset`` (channel 0's run of ceil(Dn/2) + 16 strobe cycles)
   * - S5
     - The runs after a core reset agree with the specification in every
       case worked: 3,968 and 3,952 strobe cycles at Dn = 7,904 with a commit
       pending, the last miss at 16f0 + 31 - floor(s/2), the last event in
       cycle W + 3.
     - confirmed
     - none
     - the review's 3,600 cases; ``erase_reset`` and the generator's bound
       checks in every run
   * - S6
     - The interface notes gave ceil(Dn/2) + 17 - L for a load in cycle L up
       to 96, one too many at L = 0 (the pending commit).
     - documentation
     - The row is limited to 1 <= L <= 96 and points to the pending case.
     - reading of the interface notes
   * - S7
     - After every core reset with a commit pending, each enabled channel now
       sets both the miss and the unwritten bit. The unwritten bit no longer
       means a Dn beyond the written map there, and a status clear only sticks
       if it loads in cycle W + 4 or later (about 3.7 us).
     - documentation
     - The specification and the interface notes say so.
     - ``erase_reset`` (status read after the run)
   * - S8
     - Reset length and release phase make no difference to the aligners:
       ``history_fresh`` needs one reset edge, and every case reduces to a
       load in cycle 0, in cycle 1 or 2, or no load.
     - confirmed
     - none
     - the review's 192 reset cases; ``erase_reset`` (resets at the minimum
       length in each step of the commit transfer)
   * - S9
     - ``DELAY`` and ``SPAN`` commits in the first frames give one unbroken run
       and no stale hit at ``SPAN`` 0 (revision 0x02 gave 29,696 stale hits
       over the same cases).
     - confirmed
     - none
     - the review's 352 cases; ``erase_commit``
   * - S10
     - From an unknown state, ``history_fresh`` and wc are unknown until the
       first reset edge and 0 after it, with no unknown erasure, valid, event
       or SRAM enable after resets of 2 and 32 cycles; the flag stays set
       through four wraps of the cycle count.
     - confirmed
     - The database patch keeps the inverted reset outermost in the flop's
       OA21.
     - ``make eco-checks`` (reset from an unknown start on the routed
       netlist)
   * - S11
     - The routed netlist holds a spare flop where the RTL has
       ``history_fresh``, the first register that a metal change adds.
     - weakness of the check
     - Sign-off's ``equiv`` and ``rtl`` match renamed registers by function,
       and our own ``equiv-final`` proves the routed netlist against the
       patched RTL.
     - sign-off ``equiv`` and ``rtl``, ``make eco-checks`` (``equiv-final``)
   * - S12
     - Each taken spare flop is threaded into a chain on metal, so five chains
       grow and four change parity, and their patterns must be written again.
       The new scan-input hops have no hold buffer.
     - confirmed, checks needed
     - The chain report and listing are rewritten and handed off with the
       views.
     - ``make eco-checks`` (``check-scan`` on the routed netlist), sign-off
       ``slack`` of ``shift`` at SS and FF
   * - S13
     - The layout session releases held nets near its markers, clock leaf nets
       among them, while the sign-off configuration keeps the clock tree and
       names unchanged layers.
     - weakness of the check
     - The session reports every untouched net that it rerouted, and
       ``[frozen]`` lists only the layers that ``make eco-layers`` finds
       unchanged.
     - sign-off ``frozen``, ``make eco-layers``
   * - S14
     - The README, the integration notes, the ECO notes and these notes (E3)
       still describe revision 0x02.
     - documentation
     - Each is brought to revision 0x03.
     - reading

E3 as written is closed by revision 0x03 for ``SPAN`` = 0: no strobe read a
pair from before the reset as a hit in any case that the review ran, where
revision 0x02 gives 80 and 96. It stays open as E3a for the widened pairs
next to the reset (S2) and the warm-up pairs (S3).

Revision 0x10
-------------

Release 1.3 takes revisions 0x02 and 0x03 into the RTL and adds three changes
(see the specification, section Pairs without history): pairs without an
impulse decision are coded 11, a change of H restarts the channel's history,
and a look-up without a present entry counts as an unwritten read. The change
was reviewed from the requirements, the specification and the RTL diff alone,
by working concrete cases through a directed bench of the whole block in
Verilator from a random start state: 561 cases with 1,105 core-reset epochs
and about 56 million strobe look-ups, each compared with the ideal code of its
filter window and with the specification's run lengths. The cases were a core
reset in each step of a commit's crossing (96 cases, lengths 32 to 100), a
release in each of the 16 cycles of the map frame (80 cases), both resets
together, a ring reset alone, a strobe in the first cycle after each reset,
``SPAN`` at 0, 1, 2, 3, 10, 64, 255, 1,023, 2,047 and 4,095 committed with the
channel disabled, enabled, with an enable and with a ``DELAY`` change,
``HOLDOFF`` from 0 to 255 and changed near the warm-up, the input idle for up
to 1,000 cycles after a reset, ``DELAY`` commits in the first frames, the
status bits, and the map slots. 48 more runs in the four-state simulator
started from unknown state. Mutants without the restart and with
``history_fresh`` at cycle 96 were each caught.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``HOLDOFF`` 255 pending at a core reset, the input idle until cycle
       117 (n_a = 135), and ``HOLDOFF`` 0 committed in cycle 212. The blanker
       used h = 255 for cycles up to 194, but the code unit read h = 0 61
       cycles later and took cycles 135 to 194 as decided: channel 0 returned
       00 for 60 strobes whose hold-off reached into the warm-up (11 of 40
       cases that lowered ``HOLDOFF``).
     - weakness (reopened E3a)
     - The code unit takes the longest hold-off (64 cycles) whatever
       ``HOLDOFF`` holds, so a code is known from U = n_a + 64 (commit
       c87a3c4). All 565 cases of the review ran again on the fixed RTL, and
       no strobe returned a code other than 11 for a window without a
       decision (55 such faults on the reviewed RTL).
     - the model's rule and the generator's check of every look-up whose
       window reaches back before the warm-up (``erase_reset``, part
       ``stale_enable``); the review's cases ``hidle``
   * - T2
     - ``HOLDOFF`` raised from 0 to 255 near the warm-up coded some decided
       cycles 11 again, so a ``HOLDOFF`` commit broke the run of 11s.
     - documentation
     - gone with T1's fix, since the code unit no longer reads ``HOLDOFF``
     - as T1
   * - T3
     - ``SPAN`` 0 to 4,095 committed with channel 3 disabled, then enabled
       1,380 cycles later: the run was 778 strobe cycles against the enable's
       105, the last 673 reading 11 from the map with no event. A ``DELAY``
       commit inside a change of H's run gave 1,647 against 41 - c.
     - documentation
     - The specification ends such runs at the later of their own end and
       the change of H's forced pairs, and gives the run of an enable that
       changes H (every commit of ``SPAN`` 2 or more after a core reset).
     - ``erase_commit``, parts ``span_two_commits`` and ``commit``, and the
       generator's window checks
   * - T4
     - A change of H during the warm-up after an idle input (U = 599) gave
       1,088 strobe cycles against ceil(Dn / 2) + H - 77 = 623.
     - documentation
     - Q takes 2U - 1 + 2H as well, and the maximum is stated for a change
       after cycle U + 78.
     - the generator's window checks
   * - T5
     - ``SPAN`` changed in channel 2's read set-up cycle: the read set up
       there with the old Dn lands after the clear, and 16 strobes set the
       miss bit beside 2,983 unwritten reads (48 of 105 such loads).
     - documentation
     - The specification and the interface notes say so. The code is 11
       either way.
     - ``erase_commit``, parts ``commit`` (channel 2) and ``span_widen``
       (channel 3), with their status reads
   * - T6
     - A ``DELAY`` change of one word returned 11, seven hits and 16 more 11s
       within its 24 strobe cycles.
     - documentation
     - The specification says that the 11s after a ``DELAY`` commit lie
       within W and may be broken by hits.
     - ``erase_commit``, part ``frame_slots``
   * - T7
     - "11 for both pairs of every other cycle" reads as alternate cycles.
     - documentation
     - reworded
     - reading
   * - T8
     - From a random start state with the reset synchronizer at 0, the RTL's
       own assertions fire before the first reset (25 of 41 first runs).
       Present since release 1.0.
     - weakness of the checks
     - Closed in release 1.4. Each assertion that reads registers waits for a
       simulation-only bit that the first reset edge of its clock sets, and
       the gate checks, which hold from any state, are unchanged. The
       synthesized netlist is the same, byte for byte. On release 1.3's RTL
       the review's 41 first runs failed in 26 and its 573 cases in 352, all
       before the first reset. On the new RTL none of 3,346 runs from random
       start states (15.7 million core cycles), 1,000 seeds of the new check
       and two four-state runs from an unknown start fired an assertion.
     - ``make check-assertions-start`` (1,000 seeds, 1,000 cycles without a
       reset, then both resets and 4,000 cycles); the review's Verilator runs
       from a random start state
   * - T9
     - With a constant ``HOLDOFF``, no strobe returned anything but 11 for a
       window that reaches back before the reset or the warm-up, at every
       ``SPAN``, hold-off, idle length and strobe rate tried; the run after
       a reset equalled ceil(Dn / 2) + U + H in 846 cases.
     - confirmed
     - none
     - ``erase_reset``, parts ``reset``, ``stale_commit`` and
       ``reset_frame``, and the generator's checks (109,127 such look-ups
       in the bench's runs, all 11)
   * - T10
     - No code widened with the old span came back after any change of H;
       ``span_changed`` is high exactly in the cycle after the load.
     - confirmed
     - none
     - ``erase_commit``, part ``span_widen``
   * - T11
     - After a reset, unwritten reads are exactly ceil(Dn / 2) on every
       channel (channel 0 keeps word 0), and no miss follows a reset or an
       enable inside the range.
     - confirmed
     - none
     - ``erase_reset``, parts ``reset_frame`` and ``fresh_word``, with their
       status reads
   * - T12
     - The largest runs were met exactly: 3,873 (enable), 5,200 (reset,
       ``DELAY`` 8,191, ``SPAN`` 4,095) and 5,042 (change of H).
     - confirmed
     - none
     - the review's bound cases

E3a is closed: no strobe after a core reset returns a code other than 11 for
a pair whose window reaches back before the reset, the warm-up or the longest
hold-off after it. E4 is closed: a change of H never returns a code widened
with the old span. S4 and S7 are closed in the same way. The review found no
fault in the map slots, the erasure timing, the reset of the new registers
from an unknown state, the saturation of the armed count or the wrap of the
cycle count.

Test modes
----------

Release 1.5 adds the capture mode (see the specification, section Test modes).
The test-mode section was reviewed from the requirements, the plan and that
section alone, by working concrete cases through it. The constraints of the
three modes had been drafted before the review and were checked against it
afterwards. The requirements allow full scan and clock gating only, so every
fix below is in the specification or the integration notes, and no test logic
is added to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The last scan load leaves the ring-side commit request at 1 in about
       half of all patterns. After a core reset alone the core loads that
       pending commit, so every channel comes up enabled with random
       settings, and the unreset ring node can send a scanned beat on
       ``ring_out_*``. When ``test_mode`` falls, a second synchronizer stage
       that still holds a scanned value can take a domain out of reset for a
       cycle.
     - serious
     - The specification gives the exit sequence: with ``scan_en`` at 0
       assert both reset pins (the reset acts at once through the bypass),
       set ``test_mode`` to 0 and return ``ring_clk`` to the chip's source,
       hold both pins low with both clocks running for each reset's minimum
       length (32 and 4 edges), then release both and commit. Two edges of
       each clock before ``test_mode`` falls keep the second stages from
       releasing a domain for a cycle. A core reset alone is not an exit.
       Map words left by the test are harmless because the word counts
       restart.
     - ``make check-test-exit``: a four-state simulation of the exit sequence
       from an unknown state, on the RTL and the routed netlist. The shadows
       hold their defaults, ``ring_out_valid`` stays low until a frame
       arrives, ``blk_data`` equals ``adc_data`` delayed by 20 cycles and no
       erasure is marked. Its damage mode, a core reset alone, fails.
   * - C2
     - A stuck-at-0 on the enable of channel 3's map clock gate, a stuck bit
       cell or a slow map read passes every scan pattern, since the gate
       enable ends only at the SRAM and the SRAM is a black box. In function
       the map is never written or read again.
     - serious
     - A functional map test at the chip, through the ring: one channel
       programmed at a time, a known impulse pattern on ``adc_data``,
       ``ch_erasure`` compared with the model at the grade's period. Its
       vectors are built from the bench's ``aligner`` run. Memory BIST is not
       in the requirements.
     - Run r41: the ``aligner`` bench run on a copy of the RTL with channel
       3's map clock gate enable tied low, which must fail.
   * - C3
     - With no phase between the two shift clocks, a synchronizer's first
       stage holds the last or the next-to-last shifted value of its source,
       depending on which clock's last edge came first. The 335 shadow
       registers can then capture an unknown load, and patterns that assume
       one edge order fail good parts.
     - weakness
     - The test controller gives the shift clocks a fixed phase, ``ring_clk``
       rising 5 ns after ``core_clk``. Every crossing is bounded at one core
       period, so each first stage samples a settled value, and pattern
       generation simulates the shift waveform with that phase. The first
       stages are modelled as non-scan flops, and no mask is needed.
     - Sign-off timing of ``shift``: the crossings' bound of one core period,
       below the 5 ns phase (run r44).
   * - C4
     - In capture the map enables follow the scanned aligner registers, so a
       pulse accesses about half the maps and now and then all eight. The
       power grid assumes at most one access a cycle. ``rd_out`` is unknown
       and reaches the word buffer and the erasure registers behind it.
     - weakness
     - Any number of maps can be accessed in capture. Pattern generation
       treats ``rd_out`` as unknown and masks what it reaches: the word
       buffer entries loaded at the launch pulse and what the capture pulse
       carries from them. The integration notes give the power of capture
       with random loads (every map enable at 0.5): about 0.8 to 1.2 times
       the functional total, the standard cells 1.4 to 2.4 times sign-off's
       IR workload, and a static drop of 1.4% to 2.6% against the 3% limit,
       estimated by scaling.
     - Run r43 (test power of both grades). The static drop is estimated,
       not checked, and dynamic drop is not checked in any mode. Listed open.
   * - C5
     - A reset pattern (one 10 ns pulse with the reset pin driven low) fits no
       timed mode, and whether ``shift`` still times the D and gate enable
       arcs with ``scan_en`` at 1 was asserted without a check. The clock
       controller's needs named no 10 ns capture pulse, and the table gave
       no clock for stuck-at capture.
     - weakness
     - The table has a stuck-at capture column: one pulse at 10 ns,
       ``scan_en`` low, ``test_mode`` at 1. Reset patterns are stuck-at
       captures at 10 ns with the pin under test driven by the tester
       (2 ns budget) and the other at 1, timed by ``shift`` through the
       bypass into the D inputs and clock gate enables. The clock controller
       gives a single 10 ns capture pulse with ``scan_en`` low.
     - Run r41: the endpoints reached from each reset pin in ``shift``,
       counted against those reached from the synchronizer output in
       ``func``.
   * - C6
     - ``scan_en`` is a constant in every mode, so no report shows its delay
       or slew to its 8,148 scan flops, 84 clock gates and the map enable
       gates. A late fall at the far end of the south leg leaves flops
       shifting at the launch pulse.
     - weakness
     - ``scan_en`` is a static mode signal in each timed mode. The
       specification requires at least one shift period (10 ns) between a
       change of ``scan_en``, in either direction, and the next clock edge.
     - Run r41: arrival time and slew of ``scan_en`` at every sink at SS.
   * - C7
     - At chip level the reset pins come from the chip's reset logic, and
       ``adc_*`` from the ADC front end. A scanned reset source can toggle at
       the launch pulse, and an unscanned input fills the input registers
       with unknowns in every pattern.
     - weakness
     - The integration notes list the chip's requirements in test mode:
       reset ports from a tester-controlled override, at 1 except in reset
       patterns; ``adc_*``, ``ch_strobe`` and ``ring_in_*`` held or driven
       from scanned chip flops on the same capture clock; in at-speed capture
       inputs held and outputs not measured unless the neighbours share the
       controller's pulses; exactly two pulses per at-speed procedure;
       ``test_mode`` static through the whole test; clock sources switched
       only during reset.
     - Nothing at block level. The chip-level design rule check of pattern
       generation covers it. Listed open.
   * - C8
     - The section timed capture at "the grade's period (941 ps or 833 ps)",
       but the clock list gave only 941 ps, so a capture constraint set for
       ``jawfish_ind_1g2`` written from it would get a 470 ps scan budget.
       Whether the grade is a separate build or a sort bin was not said.
     - weakness
     - The specification's Speed grades section defines ``jawfish_ind_1g2``
       as a layout of its own (build, netlist, views and patterns) at 833 ps,
       and the test text gives both grades' figures: scan budgets of 470 ps
       and 416 ps.
     - Sign-off timing of ``capture`` in both levels (run r44).
   * - C9
     - The section counted the map SRAM sites alone, and did not say whether
       ``rd_out`` and the word buffer inputs were in that count. The first
       stages, the blocked bypass leg, the spare flops and the transition
       faults on crossings, reset paths and ports were not counted.
     - documentation
     - The specification has a table of the untestable and unobserved
       classes in capture, with what the 954 sites per map hold. The stuck-at
       classes come to 11,902 of 238,658 sites and the transition classes
       add 6,604. The requirements give no coverage target, and no pattern
       generation was run.
     - The map SRAM shadow report, which counts every class, on release
       1.4's routed netlist (``make report-sram-shadow``). Its damage modes
       read the SRAMs as flops (shadow to zero) and fail on a missing SRAM,
       an unparsed line and a flop without a clock.
   * - C10
     - The section departs from the plan without saying so: three modes
       where the plan and the requirements list two, map SRAM clocks gated
       and not forced on in reset, and chains stitched again after the tree,
       which moves the scan input that the fanout count includes.
     - documentation
     - The specification lists the departures. The fanout check and the
       chain check run on the final routed database, after the last stitch.
     - Reading of the specification; ``make check-fanout`` and ``make
       check-scan`` read the final routed database.

Six-channel derivative
----------------------

Release 1.6 adds ``jawfish_ind_6ch`` (see the specification, section Six-channel
derivative). The section was reviewed before its floorplan was built, from the
requirements, the plan and that section alone, by working concrete cases:
ports and pin slots on every edge, rows in each leg, the channel paths at
941 ps, the flag fanout, the bump count and drop, and registers, resets and
modes at six channels. The floorplan script and the section were fixed before
the first placement. The findings that turn on where placement puts the logic
were then judged on the placed and routed layout (run r45).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The south leg east of pair 0 offers 1,738 um2 of rows (the 11.1 um
       strip over the pairs and the slot between them) for aligners 1 to 3,
       the east part of the delay line, the code unit and pair 1's port
       registers, an estimated 1,379 to 1,855 um2, while the upper west leg
       holds the ring at about 12%. The section quoted only the mean fill.
     - serious
     - No change of outline is possible (the die area is locked). Placement
       puts the code unit and aligners 0 and 1 in the west leg and aligners 2
       and 3 in the strip: the strip holds 722 um2 of cells, the lower west
       leg 2,042 um2 and the upper leg 1,743 um2. Global routing has no
       overflow and detailed routing no marker.
     - Run r45: cells by region on the final layout, congestion at global
       route, layout picture, routed setup slack.
   * - D2
     - The section gave the aligners of channels 4 and 5 no region and
       claimed 100 to 170 um from the code stream without a basis.
     - weakness
     - The section places them beside their SRAMs in the upper leg and
       drops the distance claim. On the final layout their registers centre
       at (46.9, 80.5) and (72.5, 74.6) um and the code unit at (41.4, 62.2)
       um.
     - Run r45: aligner and code unit centres on the final layout; the
       flag fanout check on the routed database.
   * - D3
     - 7,783.1 um2 less the SRAMs is 3,569.7 um2 of cells, not the 3,655.2
       um2 of the size table. With 3,569.7 um2 the rule would give step 219.
     - documentation
     - The rule counts LEF footprints, which take row space (3,655.2 um2);
       the synthesis report gives Liberty area (3,569.7 um2). The section
       says so, and the step stays 220, which the floorplan script reports
       as the rule's step for this netlist.
     - ``scripts/floorplan.py`` prints the rule's step beside the frozen one.
   * - D4
     - The ``blk_*`` pins face pair 1's halo and the east column. Their
       registers sat at y 46 um or above, 20 to 48 um away, against the plan's
       register within a few microns of each pin.
     - weakness
     - The east column is 16.1 um wide and keeps rows. On the first placement
       the registers stood by the blanker in the west leg, 125 to 169 um from
       their pins, so the flow moves the registers of the ports that
       ``PORT_REGISTERS`` lists to their pins after global placement. After
       routing they lie 8.6 to 42.4 um from their pins (mean 23.3 um), as in
       ``jawfish_ind`` (10.7 to 43.6 um, mean 25.1 um). A few microns is not
       reached in any level.
     - Run r45: register-to-pin distances of the ports on the final layouts.
       Listed open in the README.
   * - D5
     - The section dropped pair 2's own stage while its own table put channel
       5 farther from its pins than in ``jawfish_ind``, and gave no latency.
     - weakness
     - Every channel has the stages of section Floorplan, one more than the
       logic needs, and the strobe-to-erasure latency is five cycles on every
       channel. The farthest SRAM corner lies 1.7 um farther than in
       ``jawfish_ind``, which closed with the same stages.
     - The bench's erasure latency check on ``tests/cases_6ch``; routed
       setup slack of the channel paths (run r45).
   * - D6
     - Power was scaled with cell area (30.0 mW). The detectors and the delay
       line do not shrink with the channel count, and without any saving the
       total would be 32.27 mW, over the 32.0 mW target.
     - weakness
     - The estimate is marked as such; sign-off measures the derivative's own
       workload power.
     - Sign-off power of the derivative (run r45 and the release run).
   * - D7
     - The drop estimate took the lower west leg as unchanged, while its rows
       shrink from about 5,195 to 3,676 um2 and its logic is 1.41 times as
       dense, about 1.4% on ``VSS``.
     - documentation
     - The section gives both estimates; sign-off's static analysis with the
       derivative's bump sources gives the figure.
     - Sign-off ``ir`` of the derivative.
   * - D8
     - The SRAM clock lead had an aim and a target but no accepted window.
     - documentation
     - At least 80 ps at SS; the SRAM inputs' setup slack bounds it from
       above.
     - The backend summary's SRAM clock leads and ``make clock-insertion``
       on the final layout.
   * - D9
     - 43 spare sets over about 31 clusters cannot give every aligner two
       sets, and the section gave no rule for sharing them.
     - documentation
     - The section states the rule of section Spare cells (one set each,
       the rest in cluster order) and drops the claim.
     - ``make check-spares`` on the final layout (every spare kind within
       reach of every aligner register).
   * - D10
     - The section placed ``core_clk`` and ``core_rst_n`` but not ``ring_clk``
       and ``ring_rst_n``.
     - documentation
     - The section names them with the ring pins (x 4.128 to 37.728 um).
     - The written pin order (``views/jawfish_ind_6ch_pin_order.txt``).
   * - D11
     - Figure slips: the pair gap, the spare area product, the hop's wire
       budget, the claim that no leg holds two pairs stacked, and where
       ``core_clk`` stands.
     - documentation
     - Corrected in the section.
     - Reading of the specification.

Cases that were worked and found sound: 202 port bits; 49 pins on each of the
west and east edges at 0.576 um and 8 for each pair on the south edge at 0.96
um; the outline, die and core areas and the step arithmetic; the pair and strip
sizes; every distance of the channel table; the 398 ps port path; 14 bumps a
rail; the scan chain split (19 x 340 + 408 flops, under 600); the register
addresses, ``ID``, status fields and map slots at six channels. Routing tracks
per edge, reset lengths and test-port budgets in shift were not worked.

Jawfish-IND specification
=========================

Jawfish-IND is the impulse and burst-noise detector of the full-band capture
modem. It takes four 12-bit two's-complement samples per cycle from the ADC
front end at 1.0625 GHz (4.25 GS/s), delays them by exactly 20 cycles, zeroes
the samples that an impulse decision covers, and hands them to the
channelizer. In parallel it marks every pair of samples with a 2-bit code,
keeps 4,096 cycles (3.855 us) of those codes for every downstream channel in
its own map SRAM, and replays the map to each channel's demodulator as one
2-bit erasure code per channel sample.

The block is one flat ASAP7 level, ``jawfish_ind``, with ``NUM_CHANNELS``
aligners and as many 256x64 single-port map SRAMs (``fakeram_256x64``).
``NUM_CHANNELS`` is 8 (see Size).

This document is the specification. Every rule that the reference model and
the testbench check is given here once. The plan's review and its tests are in
the design review notes, and the ports and registers as seen from outside are
tabled in the interface notes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, and 833 ps (1.2 GHz) in the
       faster grade (see Speed grades)
     - datapath, maps, aligners, shadow registers
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - ring node and ring-side register file

- Uncertainty is 28 ps for setup and 10 ps for hold on both clocks in every
  mode. Timing uses 5% OCV on cells and nets and 10% on the SRAMs, whose
  Liberty is a single typical view. Setup and hold are met at SS and FF in
  every mode.
- ``func`` is the functional mode (``scan_en`` = 0, ``test_mode`` = 0).
  ``shift`` is scan shift with both clocks at 10 ns, ``scan_en`` = 1 and
  ``test_mode`` = 1. ``capture`` is scan capture at the functional clocks,
  with ``scan_en`` = 0 and ``test_mode`` = 1 (see Test modes).

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each passes through its own two-flop synchronizer clocked by its own domain
and then acts synchronously on both edges, because the ASAP7 scan flops have
no asynchronous reset. In ``test_mode`` the synchronizer is bypassed from the
pin.

Let E be the first rising edge of a domain's clock at which the first
synchronizer flop samples the pin high. The domain's internal reset is then
deasserted in the cycle that ends with edge E+2, and edge E+2 is the first edge
at which the domain accepts an input. Assertion takes the same path: if edge
E' is the first edge that samples the pin low, the registers are cleared at
edge E'+2 and the outputs are idle from the cycle after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length (pin low)
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` rising edges. At power-up also until one ``core_clk``
       period after edge E'+2 of the ring reset, because the commit request
       and the ring-side registers have no defined value until the ring reset
       clears them.
     - every core register: sample pipeline, detectors, code stream, aligners,
       shadows (to their defaults), commit acknowledge, core status
   * - ``ring_rst_n``
     - 4 ``ring_clk`` rising edges
     - ring node, commit request, ring-side register file, ring status

The core minimum covers the 20-stage delay line and the 16-cycle q history,
which are flushed with zeros while reset is held (their clock gates are forced
on during reset), with margin. Registers without a reset term are never read
before they are written after a reset. The synchronizers between the domains
have no reset and keep sampling through a reset, so that a pending commit is
loaded in the first cycle after a core reset. Both clocks must run during their
own reset.

While a domain is in reset its ports accept nothing: ``adc_valid``,
``ch_strobe`` and ring beats are ignored, and its outputs are idle (all zero).
A reset of one domain alone does the following.

- Core reset alone: the shadows return to their defaults (every channel
  disabled), the commit acknowledge drops without a load, and every pipeline
  and map pointer restarts. A commit whose request is still high when the reset
  ends is loaded after it. The ring side sets its sticky "core reset seen" bit
  from the synchronized core reset, which tells software to commit again.
- Ring reset alone: the commit request drops in the first reset cycle and the
  ring-side registers return to their defaults one ``ring_clk`` cycle later, so
  that a core load that is already under way still sees stable values. The
  core sees the request fall and drops its acknowledge without loading.

Cycle numbering
~~~~~~~~~~~~~~~

Cycle n is the ``core_clk`` period that ends with rising edge n. Inputs driven
in cycle n are sampled at edge n, and an output shown in cycle m is sampled by
the receiver at edge m. After a core reset, n = 0 is the cycle whose inputs
are sampled at edge E+2, and n counts every cycle from there whether or not
``adc_valid`` is high. A register "at stage k" holds the data of cycle n during
cycle n+k. The input register is stage 1.

Samples of cycle n have sample indices 4n+j for lane j (bits [12j+11:12j]) and
pair indices 2n and 2n+1. Pair indices are 13 bits and wrap at 8,192 (4,096
cycles). A cycle in which ``adc_valid`` is low carries four zero samples
through every unit.

Sample path
-----------

Input and delay line
~~~~~~~~~~~~~~~~~~~~

The input register (stage 1) captures ``adc_valid`` and ``adc_data``. When
``adc_valid`` is low, it loads zero data. The delay line carries each cycle's
valid bit and four samples from stage 1 to the output register at stage 20,
which drives ``blk_valid`` and ``blk_data`` directly. A sample therefore
leaves exactly 20 cycles after it enters. ``blk_data`` is zero whenever
``blk_valid`` is low.

Squarer
~~~~~~~

For every sample x (stage 1), q = (x * x) >> 7 is registered at stage 2. x^2 is
at most 2^22, a 23-bit value, and q keeps its top 16 bits (q = 32,768 for
x = -2,048). Both detectors share q.

Envelope detector
~~~~~~~~~~~~~~~~~

The envelope detector keeps a 64-sample sliding power for every lane position
and compares it with a slow IIR average of itself.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register contents for cycle n
   * - 3
     - d_j = q_j(n) - q_j(n-16) and the prefix sums D_j = d_0 + ... + d_j
   * - 4
     - P_j(n) = R(n-1) + D_j for j = 0..3, and R(n) = P_3(n)
   * - 4
     - T, loaded every cycle with ``RATIO`` x (A_full >> 16)
   * - 5
     - A_full(n), and the raw flags 16 x P_j(n) > T
   * - 6
     - flag root: one register for each lane's impulse flag

- The q history holds 16 cycles x 4 lanes x 16 bits, and q of a cycle before the
  last reset is 0. P_j(n) is the sum of q over the 64 samples 4n+j-63 to 4n+j,
  at most 2^21 (22 bits).
- A_full is 38 bits, an unsigned value with 16 fraction bits. While A is not
  loaded, A_full is 0. Let v(n) count the cycles with ``adc_valid`` high from
  cycle 0 to cycle n. In the cycle n at which v(n) reaches 16, A_full(n) =
  R(n) << 16 and A is loaded. In every later cycle, A_full(n) = A_full(n-1) +
  floor(((R(n) << 16) - A_full(n-1)) / 2^s), with an arithmetic shift of the
  39-bit signed difference and s = min(``IIR_SHIFT``, 16) as read in cycle n+4.
- T in cycle n+4 is ``RATIO`` (u4.4, read in cycle n+3) times A_full(n-2) >> 16,
  and the raw flag of sample 4n+j is 16 x P_j(n) > T. Flags are held at zero
  unless A was loaded at or before cycle n-2, so that a reset never blanks the
  band while the average warms up.
- ``impulse_flag[j]`` is the stage 6 register of lane j, a plain copy of the
  raw flag with no reset term, which the layout flow clones. It is zero one
  cycle after the raw flags are reset. A sample's own decision therefore reaches
  the blanker at stage 6, within the 12-cycle bound.
- The impulse status event is the OR of the stage 5 raw flags.
- T is held as T >> 4 (26 bits), which is exact since 16 x P > T exactly when
  P > T >> 4.

Kurtosis detector
~~~~~~~~~~~~~~~~~

Window w covers cycles 64w to 64w+63 (samples 256w to 256w+255). For each
window

- S2 = sum of q, 24 bits, at most 2^23, so it cannot overflow.
- S4 = sum of q^2, 39 bits, at most 256 x 2^30 = 2^38. The 39-bit sum is the
  saturating sum of the requirements, whose bound can never be reached, and
  all 39 bits reach the compare.
- The burst flag is (S4 << 12) > ``K`` x S2^2, with ``K`` unsigned 8.4 (12 bits).
  S4 << 12 has 51 bits, S2^2 48 bits and K x S2^2 60 bits. This is 256 x S4 >
  (K/16) x S2^2 in integers.

The stages are cut by delay against the S4 accumulate loop, a plain 39-bit add.
Each kurtosis stage register carries its stage number in its name
(``stage<N>_``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work (for the window's last cycle n = 64w+63 where it matters)
   * - 3
     - q^2 for the four lanes, and the per-cycle sum of q
   * - 4
     - per-cycle sums of q (18 bits) and q^2 (33 bits)
   * - 5
     - S2 and S4 of the window up to the previous cycle (the 39-bit loop), and
       copies of this cycle's sums
   * - 6
     - window totals, captured at the window's last cycle from the stage 5
       adder; S4 is held here until the compare
   * - 7, 8
     - S2^2, as partial products of 12-bit digits and their sum
   * - 9
     - ``K`` (read in cycle n+8, split into two 6-bit halves) times the digits
       of S2^2
   * - 10
     - the sum of those products inside the compare with S4 << 12, registered
       as ``burst_flag`` with ``burst_flag_valid`` high for one cycle

The burst flag of window w is therefore known in cycle 64w+73, ten cycles after
the window's last sample entered, within the 16-cycle bound. ``burst_flag``
holds its value between windows, and the burst status event is the flag while
it is valid. The per-stage slacks of the first synthesis are in the run
records.

Blanker
~~~~~~~

Sample s is blanked when any sample f with s - h <= f <= s + g has a raw
impulse flag, where g = min(``GUARD``, 32) is the pre-trigger guard and
h = ``HOLDOFF`` (0 to 255) the hold-off, both read in cycle n+18 for a sample
of cycle n. Samples before the last core reset never count. The blank bits are
final at stage 19, and the output register at stage 20 loads zero for each
blanked sample. The flag of sample s+32 is at stage 6 when sample s is at stage
14, so the decision is complete before the blank bits are set.

``final_blank`` is the four stage-19 blank bits, which the code stream uses.

Code stream
-----------

Each sample pair p (samples 2p and 2p+1) gets a 2-bit code.

- Bit 0 (impulse) is the OR of the two samples' final blank bits, so the guard
  and hold-off are marked as well as the flagged samples.
- Bit 1 (burst) is the burst flag of the pair's window, p >> 7.

The code of cycle u, pairs 2u (bits [1:0]) and 2u+1 (bits [3:2]), is presented
to every aligner as ``code_pair`` in cycle u+80. That is 61 cycles after the
final blank bits and late enough for the burst flag of the window's first
cycle (64w+73 < 64w+80). The ``code_pair`` register is one register per bit,
cloned by the layout flow.

The code of a cycle before the core reset, of the envelope's warm-up or within
the hold-off of a warm-up sample is presented as 11 on both pairs (see Pairs
without history).

Channel aligners
----------------

Each aligner c (0 to ``NUM_CHANNELS`` - 1) widens the code stream by its
channel's filter span, writes it into its map, reads the map back at the
channel's group delay and returns one erasure code per strobe.

Widening
~~~~~~~~

With span S (``SPAN``, 12 bits, pairs) let H = S >> 1. Each code bit has a hold counter.
For each pair in order (2u before 2u+1): if the pair's bit is set, the counter
is loaded with 2H and the widened bit is 1; otherwise, if the counter is above
zero, the widened bit is 1 and the counter decrements; otherwise the widened
bit is 0. H is read in cycle u+80 and the widened code is registered for cycle
u+81. The counters reset to zero. In the first cycle with a new H both pairs
are taken as 11 (see Pairs without history).

Widening runs forward from the event, so an event at pair p marks p to p+2H.
The read side adds H to its position (Dn below), so that a channel
sample centred on pair m is marked for an event anywhere in m-H to m+H. The
group delay refers to the filter's centre.

Map write
~~~~~~~~~

- Map word k (address k mod 256) holds the widened pairs 32k to 32k+31, pair p
  in bits [2(p mod 32)+1 : 2(p mod 32)].
- Word k is complete in cycle 16k+97 and channel c writes it in cycle 16k+97+c,
  that is in cycles with n mod 16 = c+1 (write slot c). The SRAM inputs come
  straight from registers, which are set up in the cycle before: a write
  happens only if the channel is enabled in cycle 16k+96+c.
- The channel counts the words written since its last reset or enable in wc,
  which saturates at 256, and keeps the address lw of the last word written.
  Both clear while the channel is disabled and in the first cycle with a new
  H. A write is not counted while ``history_fresh`` is low (up to cycle 88
  after a core reset) or in the 16 + c cycles from a change of H (see Pairs
  without history).

Map read and word buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Frame f is cycles 16f+1 to 16f+16. Channel c reads in slot c+8, the cycle
t = 16f+9+c, if enabled in the set-up cycle t-1. Let Dn = (``DELAY`` - H) mod
8192, both read in cycle t-1. The word read is

  a = (((32(f+1) - Dn) mod 8192) >> 5) + 1, modulo 256.

The word enters buffer entry a mod 4 (four entries) for use from cycle t+2,
with its tag a, a present bit, and a valid bit that is set when word a was
written since the last reset or enable: wc = 256 is not enough for that, so
valid = ((lw - a) mod 256) < min(wc, 240), with wc and lw as they stand in
cycle t+1. The present bit is set only if the channel is still enabled in
cycle t+1, and every entry's present bit clears while the channel is
disabled and at the end of the first cycle with a new H.

Write slot c and read slot c+8 give at most one SRAM access in any cycle for up
to 8 channels, and each channel one write and one read per frame.

Strobes and the phase accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ch_strobe[c]`` is sampled at edge n. If the channel is enabled in cycle n+2,
its 24-bit phase accumulator (13 pair bits and 11 fraction bits) is updated in
that cycle:

  sum = acc + ``PHASE_INC``, modulo 2^24

  acc = { ((2n - Dn) mod 8192) >> 1, sum[11:0] }

The cycle part, bits [23:12], is re-anchored at every strobe to the write pair
index of the strobe's cycle minus the group delay, and only the phase within
the cycle, bits [11:0], is carried from strobe to strobe. The accumulator
therefore never drifts from the map, whatever the strobe rate, a pause in the
strobes or a rounded increment. The read pair is r = acc[23:11]. The
increment is the channel's sample period in pairs times 2^11; only its bits
[11:0] affect r. The anchor (2n - Dn) keeps only its cycle part, so for an odd
Dn the read lies up to three pairs from the exact position, well inside one
channel sample at every DOCSIS rate. ``Dn`` and ``PHASE_INC`` are read in cycle n+2. The
accumulator is zero while the channel is disabled.

In cycle n+3 entry r[6:5] of the word buffer is looked up.

.. list-table::
   :header-rows: 1

   * - Entry state
     - Erasure code, revision 0x01
     - Erasure code, from revision 0x02
     - Event (revision 0x10)
   * - not present
     - 00
     - 11
     - unwritten read
   * - present, tag differs from r[12:5]
     - 00
     - 11
     - alignment miss
   * - present, tag matches, not valid
     - 00
     - 11
     - unwritten read
   * - present, tag matches, valid
     - bits [2(r mod 32)+1 : 2(r mod 32)] of the word
     - the same
     - none

``ch_erasure_valid[c]`` is high in cycle n+5 for a strobe sampled at edge n,
with the code on ``ch_erasure[2c+1:2c]``; otherwise both are zero. The miss
and unwritten events of that strobe occur in cycle n+4. A strobe of
a disabled channel gives no erasure and no event. Strobes may come in every
cycle.

Group delay range
~~~~~~~~~~~~~~~~~

With a constant Dn the buffer always holds the word that a strobe needs. The
words read are written before they are read and not yet overwritten when

  225 <= ``DELAY`` - H <= 7,904 pairs.

Inside this range a channel that has been enabled for longer than its delay
plus four frames never reports an alignment miss or an unwritten read.
Outside it, or in the first frames after an enable, a commit that changes Dn,
or a reset, the strobes find no history for their pairs and set the status
bits (see Pairs without history).

Pairs without history
~~~~~~~~~~~~~~~~~~~~~

A strobe can meet a pair that the block knows nothing about: a pair without
history, which the map does not hold as written since the channel's last
enable, core reset or change of H, or a pair without a decision, whose code
the detectors could not form. The FEC takes 00 as a trusted symbol, so such a
pair is returned as 11, impulse and burst both marked. The revisions differ
as follows.

.. list-table::
   :header-rows: 1

   * - Revision
     - Code without history
     - Words never counted as written
     - Pairs coded 11 without a decision
   * - 0x01
     - 00
     - those set up before the enable
     - none
   * - 0x02
     - 11
     - as 0x01
     - none
   * - 0x03
     - 11
     - as 0x01, and those set up up to cycle 96 after a core reset
     - none
   * - 0x10
     - 11
     - as 0x01, those set up up to cycle 88 after a core reset, and those
       holding a pair widened with an earlier H
     - pairs before a core reset, of the envelope's warm-up and within the
       longest hold-off after it, and the first 2H + 2 pairs widened with a
       new H

In every revision ``ch_erasure_valid`` keeps its timing and ``ch_erasure`` is
zero while it is low. The rules below are those of revision 0x10, the
release 1.3 base.

Pairs without a decision
^^^^^^^^^^^^^^^^^^^^^^^^

Let n_a be the first cycle whose samples the envelope can flag, that is the
first cycle n for which the raw flags are formed with A loaded at or before
cycle n-2 (n_a = 17 when ``adc_valid`` is high from cycle 0). Samples of
earlier cycles carry no impulse decision, and a sample s is also blanked by
flags up to h samples before it (h = ``HOLDOFF``, at most 255). The code of
cycle u is taken as known only when u >= n_a + 64, so that the longest
hold-off never reaches back into the warm-up. The longest hold-off is used
whatever ``HOLDOFF`` holds, because a ``HOLDOFF`` commit can load while these
codes are formed, and the blanker reads h 61 cycles before the code unit sees
the code.

The code unit presents 11 for both pairs of every cycle whose code is not
known, and of every cycle before the core reset (the codes presented in cycles
0 to 79). The envelope is armed from cycle n_a + 4, in which it forms the raw
flags of cycle n_a, and it arms once after each core reset. The code unit
counts the cycles in which the envelope is armed, in 8 bits that saturate at
255, and the code of cycle u is known when the count, as it stands in cycle
u+79 (the armed cycles before it), is at least 139. The burst bit is known
from cycle 0, but is marked with the impulse bit, since 11 is the only code
that the FEC takes as unknown.

The widening then holds both bits for 2H more pairs. With
U = n_a + 64 the first cycle with a known code (81 with ``adc_valid`` high
from cycle 0), every pair up to

  P = 2U - 1 + 2H

is widened to 11, which covers each pair whose filter window reaches back
before U.

Change of H
^^^^^^^^^^^

When H as read in cycle t differs from H in cycle t-1, which happens in the
cycle after a commit that changes ``SPAN`` bits [11:1] is loaded, the aligner
restarts its history, whether the channel is enabled or not:

- The widening takes both pairs presented in cycle t (pairs 2(t-80) and
  2(t-80)+1) as 11, so both counters load the new 2H, and every pair up to
  2(t-80) + 1 + 2H is widened to 11. Each later pair is widened with the new H
  from events that came after the change.
- At the end of cycle t, wc, lw and every present bit clear, as a disable
  clears them.
- No write whose set-up cycle lies in t to t + 15 + c is counted. Word k holds
  the pairs presented in cycles 16k+80 to 16k+95 and is set up in cycle
  16k+96+c, so these are exactly the words that hold a pair widened with the
  old H.

A ``SPAN`` commit that leaves bits [11:1] alone, and a ``DELAY`` commit, do not
restart the history. A change of H therefore never returns a code widened with
the old H: the old history reads as unwritten, and the new history begins with
a span of 11s.

Words counted after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The words that a channel sets up in its first six frames after a core reset
(words -6 to -1, modulo 256) hold pairs of cycles before the reset, whose
samples the reset flushed. Each aligner has a register ``history_fresh``,
which is cleared while the core reset is asserted and set at the end of cycle
88, the first cycle after the reset in which the aligner's cycle count has
bits 6, 4 and 3 all set. It stays set until the next core reset, whatever the
enable, ``DELAY``, ``SPAN`` or commits, and the wrap of the cycle count does
not clear it. A ring reset alone does not reach it. A write set up while
``history_fresh`` is low is not counted, so words -6 to -1 are never valid on
any channel, and word 0, set up in cycle 96 + c, is the first word counted.
(Revision 0x03 set the register at the end of cycle 96, so channel 0 lost word
0 as well.)

Status events
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Buffer entry r[6:5] at the look-up
     - Event in revision 0x10
     - Event in revisions 0x01 to 0x03
   * - not present
     - unwritten read
     - alignment miss
   * - present, tag differs from r[12:5]
     - alignment miss
     - alignment miss
   * - present, tag matches, not valid
     - unwritten read
     - unwritten read

The alignment miss thus means that the word buffer held another word for the
strobe's pair, because the strobes and the reads are out of step (after a
``DELAY`` commit, or outside the group delay range). The unwritten read means
that the pair has no history in the map: it was not written since the last
enable, core reset or change of H, or it is older than the map. Inside the
group delay range an enable and a core reset set only the unwritten bit.

Runs of 11
^^^^^^^^^^

Inside the group delay range a channel returns 11 without a genuine mark only
after an enable, a commit that changes Dn, or a core reset, and its strobes
then return one unbroken run of 11s, whose length in strobe cycles W is
derived below. A strobe comes at most once per cycle, so a channel whose
sample period is P cycles has at most ceil(W / P) channel samples marked in
that run. The strobe of edge n reads pair r = 2 floor((2n - Dn) / 2) plus the
phase bit, so the last strobe whose pair is at most an odd pair Q is that of
edge ceil((Q + 1 + Dn) / 2) - 1.

After an enable, with E the first cycle in which the channel is enabled and H
unchanged:

#. The first word counted is k0 = ceil((max(E, 89) - 96 - c) / 16), the first
   whose write set-up cycle lies at or after E and after cycle 88 of the last
   core reset. Every older word has an age (lw - a) of at least wc and is never
   valid.
#. Word k0 and every later word are valid when read, since their age is below
   wc and the range keeps it below 240, and each is read into the buffer
   before the first strobe that needs it. A strobe finds history exactly when
   its pair lies in word k0 or later, and its pair lies before word k0 at most
   up to edge n = 16k0 + ceil(Dn / 2) - 1.
#. The first strobe that the enable serves is that of edge E - 2, so
   W = 16k0 + ceil(Dn / 2) - E + 2. For E > 96 + c that is at most
   ceil(Dn / 2) - 79 - c, reached when the commit loads in the channel's write
   set-up cycle.
#. Every strobe of the run sets the unwritten bit, since the buffer's entries
   are not present until the first reads land and the words read are not
   valid.
#. If H changed at most about H + ceil(Dn / 2) cycles before, the run ends at
   the later of this end and the last strobe whose pair is at most
   2(t - 80) + 1 + 2H, with t the first cycle with the new H, which reads 11
   from the map with no event. The same holds after a core reset for the
   pairs up to P.

After a core reset every channel is disabled, and a commit still pending is
loaded in cycle 0, so that its channels are enabled with E = 1. Strobes under
way at the reset edge give no erasure, and the first strobe served is that of
cycle 0. With a commit pending:

#. k0 = 0 on every channel, so the strobes of edges 0 to ceil(Dn / 2) - 1 read
   pairs before word 0 and set the unwritten bit.
#. The strobes whose pair is at most P read 11 from the map, with no event.
#. W = ceil((P + 1 + Dn) / 2) = ceil(Dn / 2) + U + H, which is
   ceil(Dn / 2) + 81 + H with ``adc_valid`` high from cycle 0.
#. Without a pending commit, a commit loaded in cycle L enables the channel
   with E = L + 1, the first strobe served is that of edge L - 1, and the run
   ends at the later of the enable's last strobe and the last strobe whose
   pair is at most P, so W = max(16k0 + ceil(Dn / 2), ceil((P + 1 + Dn) / 2))
   - L + 1.
#. The reset returns ``SPAN`` to 0, so that commit also changes H when its
   ``SPAN`` is 2 or more, and the enable and the change of H come together.
   With t = L + 1, k0 = ceil((max(t + 16 + c, 89) - 96 - c) / 16),
   Q = max(32k0 - 1, P, 2L - 157 + 2H) and W = ceil((Q + 1 + Dn) / 2) - L + 1.
   The same holds for any enable whose commit changes H.

After a change of H on an enabled channel, with the commit loaded in cycle L
(t = L + 1), which may also change ``DELAY``:

#. The new Dn serves the strobes from edge L - 1 on. Their look-ups find no
   present entry until the first read set up after t lands, and every read
   after t fetches a word that is not valid until word
   k1 = ceil((L - 79) / 16), the first word counted after the change.
#. The strobes whose pair lies before word k1 set the unwritten bit, and those
   whose pair lies in word k1 and up to 2L - 157 + 2H read 11 from the map.
#. With Q = max(32k1 - 1, 2L - 157 + 2H, 2U - 1 + 2H), where the last term
   counts only while the pairs after the last core reset are still being
   widened from the warm-up, W = ceil((Q + 1 + Dn) / 2) - L + 1. For a change
   loaded after cycle U + 78 that is at most ceil(Dn / 2) + H - 77 for H >= 14
   and at most ceil(Dn / 2) - 63 below.
#. A change of H also moves Dn. When it loads in the channel's read set-up
   cycle (L = 16f + 8 + c), the read set up in that cycle still uses the old
   Dn and lands after the clear, so its entry is present with a tag that the
   new strobes do not match, and up to 16 strobes set the miss bit instead of
   the unwritten bit. Their code is 11 either way.

After a commit that changes ``DELAY`` alone on a channel that stays enabled,
loaded in cycle L, the history is kept:

#. The new Dn serves the strobes from edge L - 1 on, and the reads whose
   set-up cycle lies after L. The first of those is in frame f1, with
   16f1 + 8 + c >= L + 1, and fetches word a1 = f1 + 2 - ceil(Dn / 32).
#. Every later frame fetches the next word, each before the strobes that need
   it, so every strobe whose pair lies in word a1 or later finds history. An
   older word is found only if it is still in the buffer from the old Dn, and
   a strobe whose entry holds another word sets the miss bit.
#. A strobe's pair lies before word a1 at most up to n = 16f1 + 31, reached
   when Dn is a multiple of 32. f1 is latest when the commit loads in the
   channel's read set-up cycle (L = 16f + 8 + c), whose read still uses the
   old Dn: f1 = f + 1.
#. W = 16f1 + 31 - (L - 1) + 1, at most 41 - c strobe cycles (2.6 frames).
   The 11s lie within these W strobe cycles, and a strobe whose word is still
   in the buffer from the old Dn can return its code between them, so the
   run may be broken. A commit that moves Dn to older pairs than the channel
   has written since its enable also gives unwritten reads, and its run then
   ends where the run of an enable with the new Dn would end. Within a change
   of H's run of 11s from the map, the run ends no earlier than that run.

The longest runs inside the group delay range follow from these bounds. The
enable's W is largest at Dn = 7,904 on channel 0, 3,873 strobe cycles. After a
core reset W = ceil((``DELAY`` + H) / 2) + 81 with ``adc_valid`` high from
cycle 0, largest at ``DELAY`` = 8,191 and H = 2,047: 5,200 strobe cycles
(4.89 us). After a change of H loaded after cycle U + 78 it is
ceil((``DELAY`` + H) / 2) - 77 at most, 5,042 strobe cycles. An input that
stays idle after a core reset moves n_a, and with it U and these runs, later. The last event of a run comes in cycle W + 3
after its first strobe, so a status clear that should outlast the run must
load after it.

Every aligner keeps its one map write and one map read in each 16-cycle frame,
in the same slots, whatever the restarts.

The bench runs ``erase_reset`` and ``erase_commit`` and the vector generator's
bound checks hold these runs in every case that they draw (verification
notes).

Register ring
-------------

Frames
~~~~~~

The ring is a 16-bit bus with a valid bit on ``ring_clk``. A frame is exactly
three consecutive valid beats followed by at least one idle cycle (valid low).

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - [15:12]
     - node address (this node: ``RING_NODE``, 1)
   * - 0
     - [11]
     - 1 for a write, 0 for a read
   * - 0
     - [10:8]
     - reserved, ignored
   * - 0
     - [7:0]
     - register address
   * - 1
     - [15:0]
     - data [31:16]
   * - 2
     - [15:0]
     - data [15:0]

- Every input beat is forwarded on ``ring_out_*`` one ``ring_clk`` cycle later,
  unchanged. ``ring_out_data`` is zero when ``ring_out_valid`` is low.
- For a run of valid beats whose beat 0 is a read addressed to this node, beats
  1 and 2 leave with the register's value in place of their data. The whole
  32-bit value is taken in the cycle in which beat 1 arrives.
- A write addressed to this node takes effect at the edge that samples the idle
  cycle after beat 2. A run of any other length changes no register and is
  forwarded as it came, except that beats 1 and 2 of a read addressed to this
  node carry the register's value whatever the run's length.
- During a ring reset the output is idle and input is ignored. After the reset
  ends the node neither decodes nor forwards any beat until it has sampled one
  idle input cycle, so that a frame cut by the reset is never taken in part.
  A reset in mid-frame truncates the frame for the next node, which discards it.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Unlisted addresses read as zero and ignore writes.
Read-only registers ignore writes. Bits outside the listed fields read as zero
and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
   * - 0x00
     - ``ID`` (read-only)
     - [31:16] 0x4A46, [15:8] revision, [7:0] ``NUM_CHANNELS``
     - 0x4A46_1008 (revision 0x10, release 1.3)
   * - 0x01
     - ``COMMIT``
     - write: [0] start a commit, [1] clear status with it. Read: [0] busy
     - 0
   * - 0x02
     - ``STATUS`` (read-only)
     - [0] impulse seen, [1] burst seen, [4] write refused, [5] core reset
       seen, [8+c] alignment miss on channel c, [16+c] unwritten read on
       channel c
     - 0
   * - 0x04
     - ``BLANK``
     - [5:0] ``GUARD`` (samples, values above 32 act as 32), [15:8]
       ``HOLDOFF`` (samples)
     - 0
   * - 0x05
     - ``ENVELOPE``
     - [7:0] ``RATIO`` (u4.4), [12:8] ``IIR_SHIFT`` (values above 16 act as 16)
     - 0x0C40 (ratio 4.0, shift 12)
   * - 0x06
     - ``KURTOSIS``
     - [11:0] ``K`` (u8.4)
     - 0x030 (3.0)
   * - 0x10 + 4c
     - ``CH_CONTROL`` of channel c
     - [0] ``ENABLE``, [19:8] ``SPAN`` (pairs, 0 to 4,095)
     - 0
   * - 0x11 + 4c
     - ``CH_DELAY`` of channel c
     - [12:0] ``DELAY`` (pairs, group delay to the filter centre)
     - 1024
   * - 0x12 + 4c
     - ``CH_PHASE_INC`` of channel c
     - [23:0] ``PHASE_INC`` (pairs per channel sample x 2^11)
     - 0

The revision field counts revisions: the upper digit counts full-layer
bases and the lower digit the metal-only revisions on each.

.. list-table::
   :header-rows: 1

   * - Revision
     - Made as
     - Change
   * - 0x01
     - release 1.2
     - the base, whose field comes from revision cells
   * - 0x02
     - release 1.2.1, metal only on 0x01
     - pairs without history are marked as erased (11)
   * - 0x03
     - release 1.2.2, metal only on 0x02
     - the words written up to cycle 96 after a core reset never count as
       history
   * - 0x10
     - release 1.3, all layers
     - 0x03 in the RTL, pairs without a decision coded 11, history restarted
       by a change of H, a look-up without a present entry counted as
       unwritten (see Pairs without history)

Each bit of the field is driven by a revision cell, a tie-high and a tie-low
cell placed side by side, of which one drives the bit and the other has an open
output. Both cells are kept through synthesis and layout. A metal change moves
the bit's net from one cell's output to the other's, so the field changes with
no cell added, moved or removed. The cells' outputs are on M1 inside the cells,
and signals are routed from M2 up, so the change lies in V1 and above and never
in a base layer or a cell's own M1. The ECO session holds every wire that a
change leaves alone and routes the changed nets on M2 to M4, so a change takes
new masks for V1 to M4, and for M5 to M7 only where a changed net already ran
there (revision 0x02: V1 to M7, run r23). Revision 0x03 routes its changed nets
on M2 to M7, because its long nets cross the SRAM row, where M2 to M4 have no
room, and also changes V1 to M7 (run r25). M8 and M9 carry only supply and
stay.

Commit and shadow registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings that the core uses are shadow copies, loaded all together in one
``core_clk`` cycle by a four-phase level handshake.

- A write of ``COMMIT`` with bit 0 set raises the request. Bit 1 alone does
  nothing. The ring side is busy
  from then until the synchronized acknowledge has returned low. While busy,
  the ring-side registers hold their values and every write addressed to this
  node, to any address, is refused and sets the "write refused" status bit.
- The core synchronizes the request with two flops. In a cycle in which the
  synchronized request is high and the acknowledge is low, the core loads every
  shadow register and raises the acknowledge. In a cycle in which the
  synchronized request is low and the acknowledge is high, it drops the
  acknowledge.
- The ring side synchronizes the acknowledge with two flops and drops the
  request when the synchronized acknowledge is high.
- Both request and acknowledge reset to 0. The new settings act from the cycle
  after the load, each at the stage where this document says it is read.

Status
~~~~~~

Impulse, burst, alignment-miss and unwritten-read events set sticky bits in
the core, which reach the ring through two-flop synchronizers. "Write
refused" and "core reset seen" are sticky bits of the ring side. A commit with
bit 1 set clears the ring-side bits when its write is accepted and the core
bits at its load (an event in the load cycle still sets its bit). The clear bit
is held with the other ring-side settings, so a ring reset clears it one
``ring_clk`` cycle after the request. A reset clears its own domain's bits.
"Core reset seen" is set in every ``ring_clk`` cycle out of reset in which the
core's internal reset, through a two-flop synchronizer on ``ring_clk``, is
high. At power-up it is set if ``core_rst_n`` rises at least one ``ring_clk``
period after ``ring_rst_n``, and stays clear if it rises two ``core_clk``
periods or more before it. Between the two either can happen.

Test
----

Every flop except the first stage of each synchronizer is a scan flop (SDFH,
which has only QN, so chains invert). The RTL has the scan ports with outputs
tied low, and the layout flow swaps and stitches the flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - ``scan_in[18:0]`` to ``scan_out[18:0]``
     - ``core_clk``
     - at most 600 flops each
   * - ``scan_in[19]`` to ``scan_out[19]``
     - ``ring_clk``
     - at most 600 flops

Chains are stitched by location after the first global placement, and again
along the leaves of the clock tree once it is built, and none ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test enable.
SRAM chip and write enables are held off while ``scan_en`` is high.

Spare flops (see Spare cells) are on the scan chains like every other flop:
``SI`` from the chain, ``SE`` on ``scan_en``, and ``D`` tied low. Their faults
on ``D`` are untestable while they are unused. A metal ECO that takes a spare
flop connects its ``D`` and its output and leaves the scan pins, so the chains
keep their order and length. (In revisions 0x02 and 0x03 the spare flops were
on no chain, and revision 0x03 threaded the eight that it took into chains on
metal.)

Port budgets of the test ports are our own, since the requirements give none.

- In ``shift`` the scan ports and both reset pins have 2 ns input and output
  budgets at 10 ns, and the functional ports keep their ``func`` budgets.
- In ``func`` and ``capture`` the scan ports carry no data, and get half a
  period of their chain's clock each way, so that the chain ends stay timed
  for setup and hold: 470 ps in the 1.0625 GHz grade and 416 ps in the
  1.2 GHz grade for the core chains, 5 ns for the ring chain.
- ``capture`` keeps the ``func`` budgets of its grade on the ``adc_*``,
  ``blk_*``, ``ch_*`` and ``ring_*`` ports. Both reset pins are held at 1, so
  they start no timed path.
- In ``func`` each reset pin has a zero input delay on its own clock and a
  bound of one core period into its synchronizer, with hold not checked.
- The crossings between the clocks are bounded at one core period of the
  grade (941 ps or 833 ps) with ``set_max_delay -ignore_clock_latency`` in
  ``func``, ``capture`` and ``shift``, with hold not checked. A setting is
  stable for the two core cycles that the request spends in its
  synchronizer, and every other crossing is a level into a synchronizer. In
  ``shift`` the core reset pin also reaches the ring side's core-reset
  synchronizer through the bypass, and that path is bounded at the 2 ns
  input budget plus one core period (2,941 ps or 2,833 ps).
- ``scan_en`` and ``test_mode`` are constant in each mode and are not timed.
  Between a change of ``scan_en``, in either direction, and the next rising
  edge of either clock there must be at least one shift period (10 ns).
  ``test_mode`` stays at 1 through the whole test and falls only as Leaving
  test describes.

Clock gating uses the ICG cell behind one wrapper. Gated groups: the datapath
stages on the valid pipeline, the kurtosis end-of-window stages (one window in
64 cycles), the aligner word registers (one write and one read in 16 cycles),
the map SRAM clocks (the same two access cycles in 16), the shadow registers
and the ring registers. Every gate's enable is forced on while its domain's
reset is asserted, so that the registers behind it are cleared. The map SRAM
gates are the exception. Their enable is the SRAM chip enable alone, because
the SRAM has no reset, so they stay closed during reset.

The q history's gate stays open in every cycle with a valid squarer output or
the core reset, and for 16 cycles after the last of them. It is closed from the
17th such idle cycle on, when every row holds zero, and opens again in the next
cycle with a valid squarer output. Like every gate, it is open while
``scan_en`` is high.

Test modes
~~~~~~~~~~

Scan capture comes in two kinds of procedure. A stuck-at capture gives one
pulse at the shift period (10 ns), and an at-speed capture gives a launch and
a capture pulse at the clock's functional period (launch on capture). Both
are timed with the functional constraints and ``test_mode`` at 1 (mode
``capture``), since a pulse at 10 ns only adds setup margin and hold does not
depend on the period.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
     - stuck-at capture
     - at-speed capture
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
     - 1, 0
     - 1, 0
   * - ``core_clk``
     - the grade's period from the chip's clock controller
     - 10 ns from the tester, through the chip's clock controller
     - one pulse at 10 ns from the clock controller
     - two pulses at the grade's period (941 ps or 833 ps) from the clock
       controller
   * - ``ring_clk``
     - 10 ns from the chip, asynchronous to ``core_clk``
     - 10 ns from the tester, rising 5 ns after ``core_clk``
     - one pulse at 10 ns, in procedures of its own
     - two pulses at 10 ns, in procedures of its own
   * - Clock gates
     - follow their enables, forced on in their domain's reset (map SRAM
       gates excepted)
     - open
     - follow their enables as loaded by the shift
     - as stuck-at capture
   * - Map SRAMs
     - one write and one read per channel in 16 cycles, at most one access
       in any cycle
     - gate open, chip and write enables held off, nothing read or written
     - gate and enables follow each aligner's registers as loaded, so any
       number of maps can be accessed at a pulse
     - as stuck-at capture
   * - Resets
     - pins through the two-flop synchronizers
     - pins through the bypass, 2 ns budget
     - through the bypass: both at 1, or in a reset pattern the pin under
       test driven by the tester (2 ns budget) and the other at 1
     - both pins held at 1
   * - Crossings
     - bounded at one core period, hold not checked
     - as in ``func``; every first stage samples 5 ns after the other
       clock's edge
     - one clock pulsed in each procedure
     - one clock pulsed in each procedure
   * - Timed by
     - ``func``
     - ``shift``
     - ``capture``, and ``shift`` for the reset paths
     - ``capture``, in each grade's own level

Clocks in test
^^^^^^^^^^^^^^

In shift both clocks run at 10 ns, with ``ring_clk`` rising 5 ns (half a
period) after ``core_clk`` and never together with it. Every crossing is
bounded at one core period, well inside those 5 ns, so each synchronizer's
first stage samples a settled value at every shift edge. Pattern generation
simulates the shift waveform with that phase and models the first stages as
non-scan flops. They then hold known values when the shift ends, and no
capture needs a mask for them.

Each capture procedure pulses one clock: ``ring_clk`` stays low in every
procedure that pulses ``core_clk``, and ``core_clk`` stays low in every
procedure that pulses ``ring_clk``. Every crossing then starts from a register
that holds its shifted value, which a first stage loads at the first pulse of
its own clock and passes to the scanned second stage at the second. The shadow
registers and the core status bits, which take ring-side values without a
synchronizer, see a stable source in the same way. Transition faults on the
crossings are therefore never launched and captured in one procedure (see
Coverage). The ring domain captures at 10 ns, which is its functional period.

Of the chip's clock controller the block needs the following:

- shift clocks at 10 ns with ``ring_clk`` rising 5 ns after ``core_clk``,
- a single capture pulse at 10 ns with ``scan_en`` low, for stuck-at and reset
  patterns,
- exactly two clean pulses at the grade's period for each at-speed
  procedure, with no runt or extra pulse, since the capture flops and the
  clock gates take them directly,
- the other clock held low in every capture procedure,
- at least 10 ns between a change of ``scan_en`` and the next rising edge of
  either clock, after the last shift edge and after the last capture pulse
  alike.

Resets in test
^^^^^^^^^^^^^^

In ``test_mode`` each reset comes from its pin through the bypass, and the
second synchronizer stage drives it only with ``test_mode`` at 0, so no scan
pattern sees that path. The tester holds both pins at 1 through every at-speed
capture. An at-speed capture could only launch a reset from the pin, between
the two pulses, which would need a pin-to-register budget well inside one core
period that the chip cannot give an asynchronous reset. A reset asserted in a
capture would also clear every register with a reset term, and the capture
would test little else.

Reset patterns are therefore stuck-at captures at 10 ns. The tester drives the
pin under test within its 2 ns budget and holds the other at 1. Their paths are
timed by ``shift``, whose constraints time both pins through the bypass into
the registers' D inputs and the clock gate enables.

Map SRAMs in test
^^^^^^^^^^^^^^^^^

The map SRAMs are not scanned and have no reset, so pattern generation takes
them as black boxes with unknown contents. Their chip and write enables are
held off only while ``scan_en`` is high. In capture each aligner's slot state
comes from the scan load, so any number of maps can be read or written at one
pulse, and the rule of at most one map access in any cycle (see Map read and
word buffer) holds in ``func`` only. The integration notes give the power of
capture. Pattern generation treats ``rd_out`` as unknown and masks what it
reaches: the word buffer entries that load at the launch pulse, and whatever
the capture pulse carries from them.

The requirements allow full scan and clock gating only, so the maps have no
memory BIST and no bypass. The maps and their write-side logic are tested by a
functional map test at the chip, through the ring. It programs one channel at a
time, drives a known impulse pattern on ``adc_data`` and compares
``ch_erasure`` with the model at the grade's period. Its vectors are built
from those of the bench's ``aligner`` run. A stuck-at-0 on the enable of a
map's clock gate stops every access to that map, and the map test must fail on
it.

A capture can change any map word. The words left by the test are harmless
after the exit sequence below, since the core reset restarts every channel's
word count and no word written before it is replayed (see Pairs without
history).

Leaving test
^^^^^^^^^^^^

The last scan load leaves every register with a random value, the ring-side
commit request and the ring node's beats included. The chip returns the block
to function as follows:

1. With ``scan_en`` at 0 and ``test_mode`` still at 1, assert ``core_rst_n``
   and ``ring_rst_n``. Through the bypass the reset acts at once, and each
   domain's registers clear at its next clock edge.
2. With both pins low, set ``test_mode`` to 0 and return ``ring_clk`` to the
   chip's source.
3. Keep both pins low, with both clocks running, for at least each reset's
   minimum length (32 ``core_clk`` and 4 ``ring_clk`` rising edges, see
   Resets), counted once ``test_mode`` is 0 and ``ring_clk`` comes from the
   chip's source.
4. Release both pins, in either order. Software then writes the registers and
   commits.

When ``test_mode`` falls, each reset moves from the pin to the second
synchronizer stage. If that stage has not sampled the low pin by then, it
still holds a scanned value, and the domain can leave reset for up to two
cycles. The minimum length of step 3 then clears it again, but a scanned beat
can leave on ``ring_out_*`` in that window. The test controller should give
each clock at least two rising edges in step 1 to avoid it.

A core reset alone is not an exit. The ring side keeps its scanned commit
request, register file and ring node state, so the core would load random
settings into the shadows after the reset, and the ring node could send a
scanned beat on to the next node.

Coverage
^^^^^^^^

The requirements give no coverage target, and no pattern generation has been
run. The classes below are not detected by the block's scan patterns, or, for
the first stages, only by patterns that pulse their clock twice. They are
counted on release 1.4's routed netlist by the map SRAM shadow report
(``make report-sram-shadow``), two sites per connected pin, clock tree
buffers not counted, out of 238,658. Each site is counted in the first row
that holds it.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Sites
     - Reason
   * - map SRAM shadow
     - stuck-at
     - 7,632 (954 per map, run r41)
     - Per map, the 139 SRAM pins (278 sites), the D inputs of the 256
       word buffer flops that load ``rd_out`` (512), and 39 write-side cells
       that end only at the SRAM (164): its clock gate, the two gates that
       hold chip and write enable off with ``scan_en``, and 36 write data
       inverters after the word hold registers.
   * - synchronizer first stages
     - stuck-at
     - 138 (23 flops)
     - Not scanned. The value comes from the shift waveform and is observed
       only through the second stage, after two pulses of its clock.
   * - functional leg of the reset bypass
     - stuck-at
     - 16
     - ``test_mode`` at 1 blocks the second stage's reset output: both
       bypass cells, their ``test_mode`` inverters and the inverter after the
       core's second stage.
   * - spare flops
     - stuck-at
     - 98
     - ``D`` tied low, while unused.
   * - spare logic and tie cells
     - stuck-at
     - 3,920 (1,372 cells)
     - Inputs tied low and outputs open, while unused.
   * - other tie cells
     - stuck-at
     - 98 (45 cells)
     - Constant by design: the ID revision bits and the read logic that they
       fix, and six kurtosis stage bits that synthesis ties low.
   * - crossings
     - transition
     - 2,012 (671 cells)
     - Never launched and captured in one procedure: the D inputs of the
       shadow registers and of the first stages, and the logic that only
       these paths use.
   * - reset paths
     - transition
     - 2,448 (1,100 cells)
     - From each reset pin through the bypass. Tested at 10 ns only.
   * - port paths
     - transition
     - 2,144 (596 cells)
     - Inputs held and outputs not measured in at-speed capture (see the
       integration notes).

The stuck-at classes come to 11,902 sites (5.0%), 4,018 of them in unused
spare cells. The transition classes add 6,604 sites (2.8%).

Departures from the plan
^^^^^^^^^^^^^^^^^^^^^^^^

- The plan and the requirements list two modes. Capture is a third, so that
  the chip's at-speed test times every path as the function does, and every
  timing target holds in three modes at both corners in each grade.
- The map SRAM clocks are gated (release 1.1, see RTL freeze), and their
  gates are not forced on in reset, since the SRAM has no reset.
- The chains are stitched a second time, along the leaves of the clock tree.
  The fanout check, which counts the next flop's scan input as a clone's
  16th load, and the chain check therefore run on the final routed database,
  after the last stitch.

Speed grades
------------

``jawfish_ind`` is hardened in two speed grades from the same RTL. Both take
four samples per cycle, and the function at the ports is the same cycle for
cycle. Every rule of this document that counts samples, pairs or cycles holds
in both grades. Only the time that those counts stand for differs.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Sample rate
     - Sign-off level
   * - 1.0625 GHz
     - 941 ps
     - 4.25 GS/s
     - ``jawfish_ind``
   * - 1.2 GHz
     - 833 ps
     - 4.8 GS/s
     - ``jawfish_ind_1g2``

``ring_clk`` stays at 10 ns and asynchronous in both grades, and the corners,
modes, uncertainties, outline and floorplan are the same. The periods are the
nominal ones rounded to the picosecond, and the times below are taken from
the nominal clocks.

Each grade is a layout of its own, with its own build, netlist, timing views,
scan chains and test patterns. Parts are not sorted between the grades. Each
grade's at-speed capture runs at its own period and is signed off in its own
level.

Figures in time
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - 1.0625 GHz
     - 1.2 GHz
   * - one sample
     - 1/4 cycle
     - 235.3 ps
     - 208.3 ps
   * - sample path, ``adc_data`` to ``blk_data``
     - 20 cycles
     - 18.82 ns
     - 16.67 ns
   * - impulse decision at the blanker (bound)
     - 6 cycles (12)
     - 5.65 ns (11.29 ns)
     - 5.00 ns (10.00 ns)
   * - envelope sliding window
     - 64 samples
     - 15.06 ns
     - 13.33 ns
   * - pre-trigger guard, largest
     - 32 samples
     - 7.53 ns
     - 6.67 ns
   * - hold-off, largest
     - 255 samples
     - 60.00 ns
     - 53.13 ns
   * - kurtosis window
     - 256 samples
     - 60.24 ns
     - 53.33 ns
   * - burst flag after the window's last sample (bound)
     - 10 cycles (16)
     - 9.41 ns (15.06 ns)
     - 8.33 ns (13.33 ns)
   * - code presented to the aligners
     - 80 cycles
     - 75.29 ns
     - 66.67 ns
   * - map frame, one write and one read per channel
     - 16 cycles
     - 15.06 ns
     - 13.33 ns
   * - map depth
     - 16,384 samples (4,096 cycles)
     - 3.855 us
     - 3.413 us
   * - group delay range, ``DELAY`` - H
     - 225 to 7,904 pairs
     - 105.9 ns to 3.720 us
     - 93.75 ns to 3.293 us
   * - erasure after its strobe
     - 5 cycles
     - 4.71 ns
     - 4.17 ns
   * - longest run of 11 after a core reset
     - 5,200 strobe cycles
     - 4.89 us
     - 4.33 us
   * - ``history_fresh`` set after a core reset
     - 88 cycles
     - 82.82 ns
     - 73.33 ns

Channel strobes
~~~~~~~~~~~~~~~

The channel rates are fixed in time by DOCSIS, so a channel sample spans more
core cycles in the faster grade. ``PHASE_INC`` is the channel's sample period
in pairs times 2^11, with two pairs per core cycle, so software must program
it for the grade of the part. The same settings on the other grade read the
map at the wrong pairs.

.. list-table::
   :header-rows: 1

   * - Channel rate
     - Cycles per sample, 1.0625 GHz
     - ``PHASE_INC``, 1.0625 GHz
     - Cycles per sample, 1.2 GHz
     - ``PHASE_INC``, 1.2 GHz
   * - 204.8 MS/s
     - 5.188
     - 21250
     - 5.859
     - 24000
   * - 5.360537 MS/s
     - 198.2
     - 811859
     - 223.9
     - 916923
   * - 5.056941 MS/s
     - 210.1
     - 860599
     - 237.3
     - 971971

Strobes may still come in every cycle, and the read position stays within
three pairs of the exact one at every rate of both grades.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The reset lengths are counted in edges of each domain's own clock, so they
hold in both grades. A minimum core reset alone, of 32 ``core_clk`` edges,
lasts 30.1 ns or 26.7 ns, longer than one ``ring_clk`` cycle, so the ring side
always samples it and sets "core reset seen". A minimum ring reset of 4
``ring_clk`` edges lasts 40 ns in both grades, which is 42.5 or 48 core
cycles. When both pins fall together at power-up, edge E'+2 of the ring reset
comes up to 30 ns after the fall, so the power-up rule of section Resets can
hold ``core_rst_n`` low for up to 30.9 ns or 30.8 ns, longer than 32
``core_clk`` edges in both grades.

A ``ring_clk`` cycle is 10.6 core cycles in the slower grade and 12.0 in the
faster one. A commit loads on the third core edge after the ring edge that
raises the request, 1.88 ns to 2.82 ns or 1.67 ns to 2.50 ns after it. That
is well inside the ``ring_clk`` cycle by which a ring reset delays the return
of the ring-side registers to their defaults, in both grades. Because the ring
edges fall in other core cycles, the bench runs of the 1.2 GHz grade have
vectors of their own, made by the model at 833 ps (see the notes on the bench
vectors of the 1.2 GHz grade).

The timing bounds that this document gives as one core period scale with the
grade: each reset pin's bound into its synchronizer and the bound on the
crossings between the clocks are 941 ps or 833 ps, and the scan ports of the
core chains get half of it in ``func`` and ``capture`` (470 ps or 416 ps). The
ring chain keeps 5 ns.

Port budgets
~~~~~~~~~~~~

The functional budgets of the faster grade are the same shares of its shorter
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - 1.0625 GHz
     - 1.2 GHz
   * - ``adc_*``
     - input
     - 425 ps
     - 376 ps
   * - ``blk_*``
     - output
     - 375 ps
     - 332 ps
   * - ``ch_*``
     - input and output
     - 515 ps
     - 456 ps
   * - ``ring_*``
     - input and output
     - 5 ns
     - 5 ns

In ``shift`` both grades run at 10 ns with the same budgets. For IR analysis
each SRAM counts 2.83 mW in the faster grade, the 2.5 mW of the slower grade
scaled with the clock and rounded up.

Telling the grades apart
~~~~~~~~~~~~~~~~~~~~~~~~

No register of this block tells the grades apart. ``ID`` gives the revision of
the function, and the function is the same, so ``ID`` reads 0x4A46_1008 in
both grades. The grade is a property of the part. It is fixed by which
hardened block the chip's top instantiates and clocks at that block's period,
and the chip reports it through its own part identification or straps. Software
must take the core clock, and with it ``PHASE_INC``, from the chip's
identification and never from ``ID``.

Size
----

The first synthesis sets ``NUM_CHANNELS`` within 4 to 8 to come nearest to
about 50,000 cells. A channel costs about 1,300 cells, and the block came to
25,904 cells at 8 channels (20,700 at 4, 23,300 at 6), so ``NUM_CHANNELS`` is
8. The planned size is corrected to about 27,000 cells after synthesis and
about 32,000 after scan, clock tree and repair. The estimate of 50,000 assumed
simpler cells and more buffering than the ASAP7 mapping gives, and no logic is
added to reach it. The six-channel derivative has a size and outline of its own
(see Six-channel derivative).

Floorplan
---------

The outline is an L: a 1.6:1 bounding box with its north-east quarter notched
out for the channelizer's coefficient memories, drawn as a polygon die. The
core is sized so that the standard cells after the scan swap and the SRAMs fill
54% of the L.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 4,108 um2
   * - scan swap (SDFH over DFFHQN)
     - 576 um2
   * - eight SRAMs (16.72 x 42 um each)
     - 5,618 um2
   * - L needed at 54%
     - 19,078 um2
   * - die bounding box (1.6:1, in 0.864 by 0.54 um steps)
     - 209.952 x 131.220 um
   * - notch corner
     - (104.976, 65.610) um
   * - die L
     - 20,662 um2
   * - core L (2.16 um inside the die)
     - 19,207 um2, 53.8% filled

The generator (``scripts/floorplan.py``) reads the synthesized netlist and
writes the outline, the macros, rows, keep-outs and pins, and the written pin
order. These numbers are from the synthesis of commit 944501f, the die steps
up to the next 1.6:1 size that holds the area, and the outline is fixed at RTL
freeze.

- Data runs from the west pins to the east pins along the south leg. The input
  registers, squarers and both detectors sit in the lower west leg, and the
  delay line runs east along the south leg to the east pins.
- SRAM pairs face each other (MY on the left, R0 on the right) across a
  routing-only channel of twice the 4 um pin-side halo. A pair is 41.4 um wide.
  Other sides have 2 um halos, and row pieces under 14 um beside a macro are
  removed.
- Pairs 0 and 1 (channels 0 to 3) stand on the south edge under the notch.
  Pairs 2 and 3 (channels 4 to 7) stand in one row in the upper west leg, pair
  2 against the notch wall and pair 3 west of it, at least 8 um apart. The legs are
  66 um high, too low for two pairs stacked (about 88 um with halos).
- The ``ch_*`` pins of a pair sit on the south edge beside it. Every channel
  has one register stage more on its strobe and erasure paths than the logic
  needs, which the erasure latency of five cycles already holds.
- The ring, the register file and the shadows take the strip under the north
  pins of the west leg. ``core_clk`` enters on the north edge near the inner
  corner.
- Signals use M1 to M7. M8 and M9 carry only power.

Spare cells
-----------

Clusters of spare cells carry metal-only fixes after tape-out. They take about
2% of the standard-cell area and are created after the first global placement,
so that their places follow the logic.

- Each aligner gets a cluster among the registers that its fixes touch: the
  frame counter, the written-word count, the map read path (address and word
  buffer) and the erasure registers. The cluster stands at the point nearest,
  in Manhattan distance, to the farthest of them. Where that point leaves a
  register farther than 24 um, the aligner gets two clusters, one for each
  part of its registers. Channels 4 to 7 have one on each side of the SRAM
  row, since their erasure outputs sit by the south pins.
- The ring node, the register file, the shadow registers and the flag
  registers of both detectors each get a cluster at the centre of their
  registers.
- Further clusters are added until every cell lies within 24 um (Manhattan)
  of a cluster. That leaves 6 um for a spare's place in its cluster and for
  legalization within the 30 um rule below.
- The area is shared out in whole sets of the mix below: one set for each
  cluster, and the rest to the first clusters in turn.
- Every spare stands beside a tie cell of its own, which ties its inputs low,
  and its output is open. Spares stand 1 um apart, on every other row, in
  clusters 6 um wide, with the inverters, NAND2, NOR2 and BUFx2 in the middle
  rows. Logic spares and tie cells are ``dont_touch``. Spare flops stay free
  for the tree builder, which hangs their clock pins on the local leaf:
  ``ring_clk`` in the ring node and register file clusters, ``core_clk``
  elsewhere. Spare flops are on the scan chains (see Test).

Every standard cell must lie within 30 um (Manhattan, centre to centre) of a
free inverter, NAND2, NOR2 and BUFx2, and every register of the four aligner
groups within 30 um of a free spare of every kind of the mix.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a set
     - Serves
   * - ``INVx2``
     - 2
     - inversion, and the select's inverted input
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - rebuffering, delay for hold
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating a term, and any function in two levels
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - forcing a value under a condition (a reset value, a mask)
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - flipping a bit, comparators
   * - ``AO22x1``
     - 1
     - 2:1 select with one of the inverters, since ASAP7 has no multiplexer
   * - ``SDFHx1``
     - 2
     - a new register or a register stage

The mix is that of release 1.2. Revisions 0x02 and 0x03 took one NAND2, three
inverters, three NOR2, one OA21, one AO21 and one flop per channel between
them, and the two to four sets in each aligner's own clusters hold more than
that.

Power
-----

- Rails on M1 and M2, straps on M5 (2.16 um pitch) and M6 (4.32 um pitch), and a
  mesh of 1.6 um straps on M8 and M9 with M7 stitching only.
- The block is fed from bumps on a 25 um checkerboard, so each rail has one every
  50 um. Every bump line has a VDD strap 3 um to one side and a VSS strap 3 um to
  the other, so a 16 um pad always sits over an M8 and an M9 strap of its own
  rail, including every bump over an SRAM. A second strap pair lies halfway
  between the lines.
- M5 straps over each SRAM reach its M4 supply pins.
- Static IR drop is at most 3% per rail at the typical corner, with 2.5 mW for
  each SRAM. Sign-off feeds each bump as source points on the M9 straps under
  its pad.

Vt and area
-----------

LVT is the base Vt. SLVT is left to repair where placed timing needs it and
must stay at or below 28% of the cells. The instantiated clock gates and reset
bypass cells are RVT, but for the map SRAM clock gates of the six-channel
derivative that miss their lead with an RVT gate, which the tree step makes
LVT (see Six-channel derivative).

Six-channel derivative
----------------------

``jawfish_ind_6ch`` is a third level built from the same RTL and flow: six
channels and six map SRAMs at 941 ps, on a smaller L of its own. Its edges,
layers, clocks, modes, port budgets and per-channel function are those of
``jawfish_ind``, and every rule of this document holds for it with six
channels. This section gives what differs. Its limits are locked in
``signoff/jawfish_ind_6ch.limits.toml`` and its targets in
``signoff/jawfish_ind_6ch.toml``. Of the release targets, those that differ
from ``jawfish_ind`` are a bounding box of at most 22,582 um2, at most 54,000
cells, at most 32.0 mW in the TT workload and at most 4,600 um2 of cell area
with the spares. The bench must pass all 12 tests on the derivative's own
vectors (``tests/cases_6ch``).

Channel count and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's design file lists one level package.
``rtl/levels/ind_level_8ch.sv`` (``jawfish_ind`` and ``jawfish_ind_1g2``) and
``rtl/levels/ind_level_6ch.sv`` (``jawfish_ind_6ch``) both define
``ind_level_pkg`` with its ``NUM_CHANNELS``, and the top takes that as its
default. The count must come from the file list because neither the sign-off
command nor the testbench overrides a parameter, and the bench reads the same
package. The eight-channel levels still synthesize to release 1.5's netlists
byte for byte. ``SCAN_CHAINS`` stays 20.

.. list-table::
   :header-rows: 1

   * - Item
     - ``jawfish_ind``
     - ``jawfish_ind_6ch``
   * - ``ID`` (0x00)
     - 0x4A46_1008
     - 0x4A46_1006, revision 0x10 in [15:8], 6 in [7:0]
   * - ``ch_strobe``, ``ch_erasure``, ``ch_erasure_valid``
     - [7:0], [15:0], [7:0]
     - [5:0], [11:0], [5:0]
   * - channel registers
     - 0x10 + 4c to 0x12 + 4c, c = 0 to 7
     - c = 0 to 5 (0x10 to 0x26)
   * - ``STATUS`` alignment miss, unwritten read
     - [15:8], [23:16]
     - [13:8], [21:16], and bits 14, 15, 22 and 23 read 0
   * - core status bits synchronized to ``ring_clk``
     - 18
     - 14
   * - map slots in use
     - write slots 0 to 7, read slots 8 to 15
     - write slots 0 to 5, read slots 8 to 13

All other ports keep their widths (``adc_*``, ``blk_*``, ``ring_*``, both
clocks and resets, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
``scan_out[19:0]``), 202 port bits in all. The registers of channels 6 and 7
(0x28 to 0x2A and 0x2C to 0x2E) are unlisted addresses: they read as zero, and
a write to them is accepted and ignored, or refused while a commit is busy like
any other write. Unlike the speed grades (see Telling the grades apart), the
derivative is told from the eight-channel parts by ``ID[7:0]``.

The chains are those of Test with fewer flops. The synthesized netlist has
6,868 scan flops (19 synchronizer first stages aside), 408 of them on
``ring_clk``. The 19 core chains then take 340 flops each and the ring chain
408, plus the spare flops of their clusters, against the limit of 600.

Outline
~~~~~~~

The outline follows the rule of section Floorplan from the derivative's own
synthesis (``make synth LEVEL=jawfish_ind_6ch``: 23,316 cells, 6,887 registers,
7,783.1 um2 with the SRAMs, against 26,737 cells at eight channels). The rule
counts the cells' footprints in the kit's LEF, which is what takes row space:
3,655.2 um2, where the synthesis report gives 3,569.7 um2 of Liberty area. The
floorplan script gives the figures below at step 220, which the rule also gives
for this netlist. Step 219 has a core L of 15,472.9 um2, short of the 15,560.8
um2 needed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis (LEF footprints)
     - 3,655.2 um2
   * - scan swap, scan enable buffers
     - 500.7 um2, 33.5 um2
   * - six SRAMs (16.72 x 42 um each)
     - 4,213.4 um2
   * - L needed at 54%
     - 8,402.8 / 0.54 = 15,560.8 um2
   * - die bounding box (step 220)
     - 190.080 x 118.800 um (1.6:1), 22,581.5 um2
   * - die polygon (um)
     - (0, 0), (190.080, 0), (190.080, 59.400), (95.040, 59.400),
       (95.040, 118.800), (0, 118.800)
   * - die L, core L
     - 16,936.1 um2, 15,620.4 um2 (53.8% filled)
   * - rows
     - 754 pieces, narrowest 14.04 um, cells fill 43.6%

The west leg is 95.04 um wide and the south leg 59.4 um high. The notch (95.04
x 59.4 um) is 9.9 um narrower and 6.2 um lower than that of ``jawfish_ind``.
The outline is fixed with ``FLOORPLAN_STEP`` = 220 in the Makefile.

Macros, pins and data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pair
     - Channels
     - SRAMs (MY, R0), lower left x, y (um)
     - Pins (x, um)
   * - 0
     - 0, 1
     - 70.794, 95.526; y 2.16
     - 60.048 to 66.768
   * - 1
     - 2, 3
     - 130.356, 155.088; y 2.16
     - 117.936 to 124.656
   * - 2
     - 4, 5
     - 51.408, 76.140; y 58.32
     - 51.408 to 58.128

- A pair with its halos is 45.4 um wide and 46 um high. A leg is 59.4 um high
  (55.1 um of core), so no leg holds two pairs stacked within its own height
  (42 + 4.32 + 42 + 4 = 92.3 um). The south leg under the notch is 95 um long
  (92.9 um of core). As in ``jawfish_ind`` a column along the east edge carries
  the routes to the ``blk_*`` pins, and with it two pairs and the 20 um pin gap
  would need 119 um. The floorplan script therefore narrows the gap between the
  south pairs to 18.1 um, the narrowest that keeps rows between their halos, and
  makes the column 16.1 um wide, which keeps rows too. Pair 0 stands 24.2 um
  west of the inner corner (16 um in ``jawfish_ind``), its east SRAM still
  under the notch. Pair 2 stands against the notch wall in the upper west leg,
  nearest the south pins and the code stream, and leaves the rest of the leg to
  the ring.
- The ``ch_*`` pins of pair 1 sit in the gap between the south pairs. Those of
  pairs 0 and 2 sit just west of pair 0. Every channel has the register stages
  of section Floorplan, which include one stage more than the logic needs, so
  the strobe-to-erasure latency is five cycles on every channel. Pair 2 gets no
  stage beyond them (see Channel path budgets).
- The delay line runs east along the south leg. Over the south pairs it has the
  strip between their top halos (46.16 um) and the core edge (57.24 um), 11.1
  um high against 17.3 um in ``jawfish_ind``. West of the inner corner, pair 0
  lies under pair 2 from x 70.8 to 92.9 um with 10.2 um of rows between their
  halos.
- ``final_blank`` drives the 48 blanking gates, and the aligners take the
  impulse and burst bits from ``code_pair``, which the code unit forms. The
  flow clones the registers of ``FLAG_NETS`` (no net there names a channel)
  into clusters of at most ``FLAG_CLUSTER_SINKS`` = 15 sinks. Six aligners
  give each ``code_pair`` bit three quarters of its eight-channel loads, so it
  needs no more clones than in ``jawfish_ind``.
- The ring node, the register file and the shadows take the upper west leg
  west of pair 2 and the 14.3 um strip above pair 2, under the ring and test
  pins. The aligners of pair 2 share the upper leg with them, beside their
  SRAMs.
- The 49 ``blk_*`` pins take y 15.840 to 43.488 um on the east edge at the
  0.576 um pitch of ``jawfish_ind``. Placement left their registers by the
  blanker in the west leg, 125 to 169 um from their pins, so the flow moves the
  registers of the ports that ``PORT_REGISTERS`` lists (``blk_*`` here, none in
  the eight-channel levels, whose layouts stay those of release 1.5) to their
  pins after global placement (run r45).

The ``adc_*`` pins take y 15.840 to 43.488 um on the west edge (0.576 um
pitch). On the north edge the ring pins, ``ring_rst_n`` and ``ring_clk`` take
x 4.128 to 37.728 um, and the test pins, ``core_rst_n`` and ``core_clk`` x
49.584 to 90.864 um (0.96 um pitch), ``core_clk`` 4.2 um west of the west leg's
north-east corner. The floorplan script writes the pin order.

Power grid and clocks
~~~~~~~~~~~~~~~~~~~~~

The grid script is the same, anchored at the die origin, so the bumps are those
of ``jawfish_ind`` less the four on y = 62.5 um east of the notch wall, which
now lie outside the die: 14 a rail, 12 of the 28 pads over an SRAM. The pads
on x = 187.5 um overhang the east edge by 5.4 um, those on y = 112.5 um the
north edge by 1.7 um, and those on x = 87.5 um above the notch floor the notch
wall by 0.5 um.

The ``VSS`` bump at (187.5, 12.5) has no ``VSS`` strap under its pad, because
the line's ``VSS`` strap would lie at x 190.5 um, beyond the die. A single M9
strap of one rail, added with the grid's strap command inside the core edge,
was not created (run r45), so 13 ``VSS`` bumps feed the rail and the
derivative's bump sources leave that bump out. The pad stands over no SRAM.

The static drop was estimated in proportion to ``jawfish_ind`` at about 0.6%
on ``VDD`` and 0.9% on ``VSS``, or 1.4% where the denser lower west leg is
scaled by its own cell density (estimates). Sign-off's static analysis with
the derivative's bump sources gives the figure (run r45).

The clock tree and the SRAM clocks use the search of flow/backend.mk with the
level's settings. The register tree of six channels is shallower, and the
SRAMs of pair 1 lie about 120 um from the root buffer, so no tree net brought
their pins 80 ps ahead of the register mean through an RVT gate (75.8 ps after
routing). The derivative asks for 12 ps of margin, as the 1.2 GHz grade does,
and lets a gate that misses take an LVT clock gate. The lead at SS must be at
least 80 ps, and the SRAM inputs' setup slack bounds it from above.

Spare clusters
~~~~~~~~~~~~~~

``SPARE_AREA_UM2`` = 100 is 2% of the eight-channel cell area. We estimated the
derivative's routed cell area at about 4,370 um2 without spares: the
synthesized area with scan, 4,189.4 um2, and the 207 um2 of tree and repair of
``jawfish_ind`` scaled by 0.866. Its 2% is about 87 um2, which is 43 sets of
2.04 um2 (87.72 um2), 645 spares with 86 flops. ``SPARE_AREA_UM2`` is therefore
set for each level in the Makefile: 100 um2 for the eight-channel levels and 88
um2 for the derivative. The radius (24 um) and the mix stay. The area is shared
out as section Spare cells says: one set to each cluster, and the rest one set
at a time to the clusters in the order they are made (anchors, aligners, then
covering clusters), so the first 14 of the 29 clusters hold two sets. A bin of
cells that no candidate point reaches, such as a few cells in
the east column, gets a cluster of its own.

Channel path budgets
~~~~~~~~~~~~~~~~~~~~

At 941 ps a ``ch_*`` port path has 941 - 515 - 28 = 398 ps inside the block,
from the pin to the port register's setup or from its clock to the pin. The
worst input and output ports of ``jawfish_ind`` kept 192.8 ps and 136.6 ps of
setup at SS (run r40). The route from a pair to its pins lies between the port
register and the aligner, on hops of a whole cycle: 941 - 28 = 913 ps less
clock to output (77 to 122 ps in the synthesis timing) and setup, at most 791
ps for wire and buffers.

.. list-table::
   :header-rows: 1

   * - Channel
     - SRAM centre to pins, 6ch (um)
     - Farthest SRAM corner to pins, 6ch (um)
     - Same channel in ``jawfish_ind`` (um)
   * - 0, 1
     - 40.8, 61.7
     - 70.2, 91.1
     - 40.8, 61.7
   * - 2, 3
     - 42.5, 63.4
     - 71.9, 92.8
     - 43.5, 64.4
   * - 4, 5
     - 86.2, 107.1
     - 115.6, 136.5
     - 87.0, 105.5

Distances are Manhattan from the floorplan, to the middle of the channel's four
pins. The farthest SRAM corner of the derivative (channel 5, 136.5 um) lies 1.7
um farther from its pins than that of ``jawfish_ind`` (channel 5, 134.8 um),
which closed with the same stages at both 941 ps and 833 ps. The channel paths
therefore need no change, and routed slack confirms it (run r45).

RTL freeze
----------

The RTL is frozen at commit 944501f, the RTL of the first full sign-off run.
From then on an RTL change needs a reason from a report, a review or a failing
test. The outline is frozen with it.

Release 1.1 changes the RTL once after the freeze. Each map SRAM is clocked
through a clock gate in the map memory wrapper, opened by the SRAM chip enable
and held open while ``scan_en`` is high. The reason is the sign-off power
report of release 1.0 (TT, workload). Each map SRAM drew 2.86 mW on its clock
pin, charged on every ``core_clk`` edge whatever the chip enable, while a map
is accessed in 2 cycles of 16. The change was reviewed against this
specification before it was made, and the design review notes list the
findings with their tests.

Release 1.2 changes the RTL once more, to make the ID register's revision
field (bits [15:8]) metal-programmable. The field was a constant folded into
the read logic, which a metal-only revision cannot change. Each bit now comes
from a revision cell of its own (see Register map), and the value read stays
0x4A46_0108.

Release 1.2.1 (revision 0x02) changes the RTL of release 1.2 as a metal-only
change on its routed database. In every aligner the erasure output register
takes the look-up code ORed with the miss and unwritten events of the same
stage, so that a pair without history is returned as 11 (see Pairs without
history), and the revision field reads 0x02, so ``ID`` reads 0x4A46_0208. The
release's RTL, testbench, model and bench vectors stay as they are. The change
is a patch that the build applies to copies of them, and the patched model
writes the vectors again.

Revision 0x03 changes the RTL of revision 0x02 as a metal-only change on its
routed database, in the same way. Each aligner gets one flop,
``history_fresh``, which keeps the words written up to cycle 96 after a core
reset from counting as history (see Pairs without history). The reason is the
weakness that the design review notes list as E3, flushed pairs replayed as
trusted 00 after a core reset. The flop is a spare flop of the aligner's own
spare cluster, and its gates (an inverter, a NOR2, an OA21 and an AO21) come
from the same cluster. The flop is threaded into a scan chain on metal, so that
full scan holds (see Test). The revision field reads 0x03, so ``ID`` reads
0x4A46_0308.

Release 1.3 (revision 0x10) is a full-layer base, so its RTL changes again.
It takes revisions 0x02 and 0x03 into the RTL, with ``history_fresh`` an
ordinary register of each aligner, and closes the weaknesses that the design
review notes list as E3a and E4: pairs without an impulse decision are coded
11 by the code unit, a change of H restarts the channel's history, a look-up
without a present entry counts as an unwritten read, and ``history_fresh`` is
set at cycle 88 so that channel 0 keeps word 0 (see Pairs without history).
The change was reviewed against this specification, and the design review
notes list the findings with their tests. The revision field reads 0x10, so
``ID`` reads 0x4A46_1008. The outline stays frozen; the floorplan script holds
it at its frozen size whatever the netlist's.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - die polygon (um)
     - (0, 0), (209.952, 0), (209.952, 65.610), (104.976, 65.610),
       (104.976, 131.220), (0, 131.220)
   * - bounding box
     - 209.952 x 131.220 um (1.6:1), 27,550 um2
   * - die area of the L
     - 20,662 um2
   * - core L
     - 19,207 um2
   * - utilization of the L at the floorplan
     - 53.6% (cells after the scan swap and SRAMs; 54% target)

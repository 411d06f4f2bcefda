Jawfish-IND own checks
======================

Jawfish-IND is verified against its reference model by the top-level testbench
(see the testbench notes) and by sign-off. Seven short simulations of our own
cover what neither of them measures: a shift through every scan chain of a
stitched netlist, the outputs after each reset from an unknown start and the
reset synchronizers in both modes, the two decision latencies of the
requirements, the q history's clock gate in every cycle of the bench's runs
and of one run of its own, the map SRAM clock gates and word-buffer loads in
the bench's runs and one of its own, every clock gate's enable and the
registers that the first reset edge clears, and the RTL's assertions from a
random start state. The first six run in the four-state simulator and finish
in seconds. The last runs 1,000 seeds in Verilator in under a minute.
Two more checks run no simulation: the clone folding ahead of the CI
equivalence proof, and the proofs of the mutants that survive the sign-off
mutant check (see Mutant survivors).

.. list-table::
   :header-rows: 1

   * - Target
     - Design simulated
     - Testbench
     - Driver
   * - ``make check-scan``
     - stitched netlist, placed or routed
     - ``tb/checks/scan_shift_tb.sv``
     - ``scripts/check_scan_shift.py``
   * - ``make check-reset-x``
     - RTL and the placed netlist with ``test_mode`` at 0 and at 1, and the
       RTL alone for the bypass
     - ``tb/checks/reset_x_tb.sv`` and ``checks/reset_bypass_tb.sv``
     - ``scripts/check_reset_x.sh``
   * - ``make check-test-exit``
     - RTL and the placed netlist
     - ``tb/checks/test_exit_tb.sv``
     - ``scripts/check_test_exit.sh``
   * - ``make check-latency``
     - RTL
     - ``tb/checks/decision_latency_tb.sv``
     - ``scripts/check_decision_latency.sh``
   * - ``make check-history-gate``
     - RTL
     - ``tb/jawfish_ind_tb.sv`` with ``tb/checks/history_gate_monitor.sv``,
       and the run ``reset_idle`` of ``scripts/make_history_gate_case.py``
     - ``scripts/check_history_gate.sh``
   * - ``make check-map-clock``
     - RTL
     - ``tb/jawfish_ind_tb.sv`` with ``checks/map_clock_monitor.sv``, and
       the run ``read_setup_load`` of ``scripts/make_map_clock_case.py``
     - ``scripts/check_map_clock.sh``
   * - ``make check-gate-reset``
     - RTL
     - ``tb/jawfish_ind_tb.sv`` with ``checks/gate_reset_monitor.sv`` and
       ``checks/reset_clear_monitor.sv``
     - ``scripts/check_gate_reset.sh``
   * - ``make check-assertions-start``
     - RTL, in Verilator
     - ``tb/checks/assertion_start_tb.sv``
     - ``scripts/check_assertions_start.sh``

Running
-------

Each target first makes the cell models of ``make sim-models``, LVT and SLVT
copies of the kit's RVT models in ``build/sim``, and a copy of the
``fakeram_256x64`` model in which a write replaces the word. The simulator is
reached through the command ``FOUR_STATE_SIM`` of the tool layer
(``tools/four_state_sim.sh``), which takes a file list, a top module, a log and
plusargs. Everything else goes to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SCAN_NETLIST``
     - ``build/flow/place.v``
     - netlist for the scan shift, for example a routed one
   * - ``SCAN_REPORT``
     - the flow's ``scan_chains.rpt``
     - chain report of that netlist, with ``scan_chains.txt`` beside it
   * - ``RESET_X_NETLIST``
     - ``build/flow/place.v``
     - netlist run after the RTL; empty for the RTL alone
   * - ``SCAN_DAMAGE``, ``RESET_X_DAMAGE``, ``LATENCY_DAMAGE``,
       ``HISTORY_GATE_DAMAGE``, ``MAP_CLOCK_DAMAGE``, ``GATE_RESET_DAMAGE``,
       ``ASSERTIONS_START_DAMAGE``, ``FOLD_DAMAGE``
     - ``none``
     - run on a damaged copy instead (see Bad inputs)
   * - ``ASSERTIONS_START_SEEDS``
     - 1000
     - random start states of ``make check-assertions-start``
   * - ``FOLD_NETLIST``
     - ``build/flow/gpl.v``
     - stitched netlist for the clone folding
   * - ``EQUIV_MUTANTS``
     - ``aligner-141-bit3 envelope-37-bit1 aligner-166-bit5``
     - mutants that ``make equiv-mutants`` proves (see Mutant survivors)

``LEVEL=jawfish_ind_1g2`` runs a check on the 1.2 GHz grade: its build folder
is ``build/1g2``, and the checks that replay the bench's runs (history gate,
map clock and gate reset) take that grade's vectors in ``tests/cases_1g2`` at
833 ps, with their own extra runs made by the model at that period.
``LEVEL=jawfish_ind_6ch`` runs it on the six-channel derivative in
``build/6ch``, with the vectors of ``tests/cases_6ch`` at 941 ps. The
testbenches take the channel count from the level package. The scan shift
takes it from the width of the netlist's channel ports, and the reset and
test-exit checks fail a netlist whose channel ports differ from the package.
``make signoff`` runs every check on every level.

A check prints one line that starts with its target name and PASS or FAIL, and
exits with 0 only on a pass. A missing netlist, report, model or simulator, a
report line that does not parse, a run over 300 s and a log without the
bench's single result line all fail. A failed assertion of the RTL also fails
the run.

Scan shift
----------

The layout flow swaps every flop except the synchronizer first stages to
``SDFHx1``, which has only QN, and stitches 19 chains on ``core_clk`` and one on
``ring_clk``. The testbench holds ``scan_en`` and ``test_mode`` at 1, runs both
clocks at the 10 ns shift period and shifts a separate 31-bit maximal-length
sequence into every chain at once, 2L + 64 cycles long for the longest chain L.
From cycle n on, the ``scan_out`` bit of a chain of n flops must equal the bit
driven n cycles earlier, inverted when n is odd. The chain lengths come from
the chain report, so a chain that is shorter, longer, crossed with another or
broken fails.

At the last shift cycle the testbench also reads QN of every flop by name, in
the order of the chain listing, and compares it with the bit expected at its
position. This holds the netlist to the order in which test patterns are
written, which the outputs alone cannot show: two neighbours in reverse order
shift out exactly as before.

Reset from an unknown start
---------------------------

Every register, every SRAM word and every output starts unknown, and every
input is driven to a known value from time 0. ADC samples, with an impulse
every 500 cycles and a burst every 1,000, and channel strobes run throughout.
The ring writes every setting, enables every channel of the level, commits,
and reads the registers back between frames for another node.

Each case runs on the RTL and on the netlist twice, first with ``test_mode``
at 0 and then with ``test_mode`` held at 1 from time 0 (``+test_mode=1``).
``scan_en`` stays at 0 and both clocks run at the functional periods of the
1.0625 GHz grade (941 ps and 10 ns) on every level, as in capture, where the
tester drives the resets straight from the pins.

We treat the six functional output ports as control outputs:
``blk_valid``, ``blk_data``, ``ch_erasure_valid`` and ``ch_erasure`` for the
core, ``ring_out_valid`` and ``ring_out_data`` for the ring. Each of them is
a register with a synchronous reset term, or sits behind a clock gate whose
enable includes the reset (``blk_data``), so one clock edge with the internal
reset high clears it. A domain's outputs are checked at every falling edge from
the cycle after that edge to the end of the run.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - Internal reset
     - Outputs known from
   * - 0
     - from the second synchronizer flop, high after edge E'+1
     - the cycle after edge E'+2 (see the specification, section Resets)
   * - 1
     - from the pin through the bypass, high as soon as the pin falls
     - the cycle after edge E', the first edge that samples the pin low

``scan_out`` is not checked. The RTL ties it low, and in a netlist each chain
ends on a flop whose value is the data that the tester unloads after a
capture. That flop need not have a reset term. On release 1.4's routed netlist
six of the 20 chains end on an aligner word register, which loads map words
that may not have been written since time 0, and their ``scan_out`` bits are
unknown in 3,522 of the 7,997 checked cycles of the ``both`` case, the last
after core edge 4,763. Each log gives this count.

The pins are held low for the minimum lengths of 32 core and 4 ring edges
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Resets
   * - ``both``
     - Both pins low from time 0. Later a core reset alone at about cycle
       3,000 and a ring reset alone at about cycle 5,300, both in mid-traffic,
       each followed by a new configuration.
   * - ``core``
     - The core reset ends alone while the ring pin is held low for 60 ring
       edges.
   * - ``ring``
     - The ring reset ends alone while the core pin is held low for 2,000 core
       edges. The commit is written during the core reset and loaded after it.

Every case releases ``core_rst_n`` at power-up as the specification's rule
for it requires (section Resets). A run also fails if its outputs were known
before the first clock edge (a two-state start) or if it saw no valid output,
no marked erasure or no ring output beat. Note that the RTL is optimistic about an
unknown ``if`` condition, which the netlist run does not share.

A run with ``test_mode`` at 1 ends with the same result line as the others,
with ``test_mode 1`` after the case name, and its log is
``DESIGN_CASE_test_mode.log``. A failed run does not stop the check, so every
run goes and the FAIL line names each run that failed.

The same target then runs ``checks/reset_bypass_tb.sv`` on the RTL, which
holds the internal resets ``core_reset`` and ``ring_reset`` to the reset
synchronizer's two modes (see the specification, section Resets). Both pins
are pulsed four times with ``test_mode`` at 0 and four times with it at 1,
the two domains at once, each pin falling and rising between clock edges.
With ``test_mode`` at 0 a reset must follow its pin through two edges of its
clock. With ``test_mode`` at 1 it must follow the pin at once, before the next
edge. The reset is read just after each pin change and after one and two
edges, 102 readings in all, and the run passes with ``RESET_BYPASS PASS``
only if every reading matches and all 102 were made. It needs the internal
nets by name and therefore runs on the RTL only.

The bypass run reads the internal resets only, and it raises ``test_mode``
after a power-up reset through the synchronizers, when every register is
already known. The runs with ``test_mode`` at 1 start unknown and need the
pins alone to clear every output register, through the reset buffers and the
bypass cells of the netlist too. The top-level testbench holds ``test_mode``
at 0, so the bypass acts only in these runs and in the bypass run.

The ring half of the runs is weak. The ring outputs follow the ring traffic
from the first ring edge, and the registers that the reads return are written
or cleared by the configuration first, so no ring output is unknown even when
the ring reset never asserts (damage ``pin`` below). A copy of release 1.4's
routed netlist with ``test_mode`` tied to 0 at the ring synchronizer's
inverter, which delays the ring reset by two edges, passes all three cases
with ``test_mode`` at 1. The same change at the core synchronizer fails
``both`` with unknown outputs after core edges 1 and 2. The ring bypass
therefore rests on the bypass run.

.. list-table::
   :header-rows: 1

   * - ``RESET_X_DAMAGE``
     - Damage
     - Result
   * - ``shadow``
     - the reset of the ``cfg_ch_enable`` shadows removed, RTL only
     - FAIL in all 7 runs. ``map_access_exclusive`` fails in every run, and
       ``both`` and ``core`` have unknown ``ch_erasure_valid`` from edge 39,
       or edge 37 with ``test_mode`` at 1 (1,183 cycles in ``both``).
   * - ``bypass``
     - ``test_mode`` tied to 0 at the input of the ring synchronizer's bypass
       inverter, ring instance only, RTL only
     - FAIL in the bypass run with 8 of 102 readings wrong, and the six reset
       runs pass
   * - ``pin``
     - the pin input (A2) of both bypass cells tied high, in the RTL and in
       the netlist
     - FAIL in the six runs with ``test_mode`` at 1, with 7,953 to 8,031
       unknown core cycles from edge 1, and in the bypass run with 24 of 102
       readings wrong. The six runs with ``test_mode`` at 0 pass.

Exit from scan test
-------------------

``make check-test-exit`` (``tb/checks/test_exit_tb.sv``, driven by
``scripts/check_test_exit.sh``) runs the exit from scan test on the RTL and on
``TEST_EXIT_NETLIST`` in the four-state simulator (see the specification,
section Leaving test). The run starts in capture with every register and SRAM
word unknown, which stands for any scan load: ``test_mode`` at 1, ``scan_en``
at 0, both clocks at 941 ps and 10 ns on every level and both pins high for
200 core cycles. Both pins then fall, ``test_mode`` falls two ring edges later, when
both synchronizers hold the low pins, and the pins are held for the minimum
lengths of 32 core and 4 ring edges from there, so the core pin is released
about 14 ns before the ring pin. Quiet samples of magnitude 64 to 127
(``adc_valid`` low about one cycle in 16) and strobes on every channel run
throughout, and the ring stays idle for 2,000 core cycles after the release,
then carries one read of ``ENVELOPE``.

From edge E'+2 after ``test_mode`` falls, the outputs must be idle until the
release and known to the end of the run. ``ring_out_valid`` must stay low until
the read, whose three beats must leave with 0x0000_0C40. ``blk_valid`` and
``blk_data`` must equal the inputs of exactly 20 cycles earlier from the first
accepted edge E+2, and ``ch_erasure_valid`` and ``ch_erasure`` must stay zero.
The RTL run also reads every shadow register by name against its reset value,
with the commit request and acknowledge low. In the netlist the shadows are
scan flops under synthesized names, so there they are checked only through the
samples and erasures.

.. list-table::
   :header-rows: 1

   * - ``TEST_EXIT_DAMAGE``
     - Damage
     - Result on the RTL and on the routed netlist of the 941 ps grade
   * - ``none``
     - the exit as specified
     - PASS in both runs, 3,029 core and 282 ring cycles checked, 2,821 valid
       sample cycles compared, in 0.7 s (RTL) and 2 s (netlist)
   * - ``core_only``
     - the ring pin stays high throughout, so only the core leaves reset
     - FAIL in both runs. The scanned commit request stays unknown, so every
       shadow is unknown after the release, ``ch_erasure_valid`` is unknown
       from the seventh core edge after it, ``blk_data`` from the 23rd (33rd
       in the netlist) and the read returns an unknown value.
       ``map_access_exclusive`` fails 2,997 times in the RTL run.

Note that the ring outputs stay known without a ring reset, since the node
arms itself on the first idle input, so the ring half of this check rests on
the value that the read returns.

Decision latency
----------------

The testbench warms the envelope up with quiet samples of amplitude 16 at the
default settings, then drives a full-scale sample in one lane at cycles 300,
420, 540 and 660 (lanes 0 to 3). The latency is the number of cycles from the
sample's input edge to the first cycle in which
``dut.u_envelope.impulse_flag`` of its lane, the blanker's input, is high. The
burst latency is taken from the input edge of a window's last cycle to the
cycle in which ``dut.u_kurtosis.burst_flag_valid`` is high with ``burst_flag``
set, for 16 cycles of amplitude 1,024 in windows 14 and 20. The worst case of
each must be at most 12 and 16 cycles. A flag that does not come within 128
cycles, or an impulse flag already high in its sample's cycle, fails.

History clock gate
------------------

The q history of the envelope detector (16 rows of four 16-bit q values) has a
clock gate of its own, which the specification (section Clock gating) closes
after 16 idle cycles, when every row holds zero because an invalid cycle
carries zero q. The check holds the gate to this rule in every cycle:

- The enable is high in every cycle in which the squarer's valid
  (``sq_valid``) or the core reset is high.
- It stays high for the first 16 cycles after the last such cycle and is low
  from the 17th until the next valid cycle, in which it is high again.
- The gate's test enable equals ``scan_en``, and the enable or the test enable
  is high whenever ``scan_en`` is.

``tb/checks/history_gate_monitor.sv`` is bound into ``ind_envelope`` and
keeps its own count of idle cycles from ``sq_valid`` and the reset. It compares
the gate's pins with that count at every falling edge from the first reset
cycle on, and reports every mismatch or unknown value. The check runs the
top-level testbench with the monitor on each of the bench's ten runs and on
the run ``reset_idle``, and passes only if every run ends with ``BENCH PASS``,
no monitor error, and the runs together reset, close and reopen the gate at
least once. Of the bench's runs only ``random`` has idle stretches that long.
Its gaps of 15 and 16 cycles must leave the gate open, a gap of 17 closes it
for one cycle and two gaps of 40 for 24 cycles each.

In the bench's runs fewer than 15 idle cycles follow each reset, so the idle
count never starts from a reset and reaches 16, and a counter that leaves
reset at 1 instead of 0 passes them (the sign-off mutant at
``rtl/ind_envelope.sv:33``, see Mutant survivors). The run ``reset_idle``
covers this. ``scripts/make_history_gate_case.py`` builds it with the
reference model of ``model/``, as ``model/make_cases.py`` builds the bench's
runs, and writes it to ``build/checks/history_gate/cases``, so the bench and
``tests/cases`` stay as they are. Its input is idle for 40, 14, 15, 16 and 17
cycles from the first cycle that the core accepts after the power-up reset
and after four minimum core resets, each of which cuts off full-scale input.
The envelope sees 42, 16, 17, 18 and 19 idle cycles, so the gate stays open
after the second and closes for 26, 1, 2 and 3 cycles after the others. The
bench replays the run from that folder through its ``+cases=`` plusarg and
passes it.

The monitor is not part of the top-level testbench, for two reasons. The
sign-off design check refuses a bench that reaches inside ``dut``. A trial with
a hierarchical reference to ``dut.u_envelope`` failed it with ``bench/inside:
1 places where the bench reaches inside the design``. The sign-off gate-level
runs also use the same bench on the synthesized and the routed netlist, where
the envelope's names are gone. The monitor is therefore bound by this check
alone, on the RTL only, and the sign-off mutant check does not see it.

Map SRAM clock gate
-------------------

Each map SRAM takes its clock from a clock gate in ``ind_map_ram``, which the
aligner's chip enable ``ce`` or ``scan_en`` opens. The check holds the gate and
the word buffer behind it to the rules that the design review asks for (section
Map SRAM clock gate), in every cycle of the bench's ten runs:

- From the edge after the first edge in reset (E'+3 of the power-up reset,
  see the specification, section Resets), the gated clock is never unknown.
- While the core reset is asserted, from its second edge on, the gated clock
  does not rise.
- With ``scan_en`` low, the gated clock rises at a core edge exactly when
  ``ce`` is 1 in the cycle that the edge ends, and never between core edges.
- The word buffer loads (``read_capture`` high at an edge) only at the edge
  right after a gated edge at which the SRAM reads, with ``ce_in`` 1 and
  ``we_in`` 0.

``checks/map_clock_monitor.sv`` is bound into ``ind_map_ram``, so each channel
has its own monitor. It reads the gated clock and both enables at the SRAM's
pins, and the core reset and ``read_capture`` in the channel's aligner. At each
core edge it takes the values that the SRAM and the word buffer see, it notes
every change of the gated clock, and it judges the edge in the middle of the
cycle. A run passes only with ``BENCH PASS``, no monitor error, and at least one
gated edge, one reset cycle and one word-buffer load checked. The counts are
summed over the channels of the level (eight, or six in the derivative). As
with the history gate, the monitor is bound by this check alone and on the RTL
only. The bench holds ``scan_en`` at 0, so the gate's test enable is never
exercised.

At power-up ``ram_ce`` is unknown until the first edge in reset clears it, so
the gate's latch takes an unknown enable before that edge and the gated clock
may rise to X there, once in each run. The SRAM can therefore see one access
with unknown inputs during the power-up reset, as it could with the free-running
clock of release 1.0. The design review accepts this (finding R2), because a
word counts as valid only through the written-word count and the last written
word, which the reset clears. The checks therefore start one edge later. All
ten runs pass, with 92,470 gated edges, 9,360 reset cycles (summed over the
channels) and 46,232 word-buffer loads checked, in about 12 s.

The check also runs ``read_setup_load``, which
``scripts/make_map_clock_case.py`` builds with the reference model and writes
to ``build/checks/map_clock/cases``, as the history gate check does for its
own run. The specification reads the delay for a map read in the set-up cycle
before the slot (section Map read and word buffer), and the bench's
``handshake`` run loads a new delay in that cycle for channel 6 only. Channel
5 reads in the cycles with n mod 16 = 14 and sets the read up in those with
13. In ``read_setup_load`` it strobes every cycle at span 0, and two commits
move its delay by two words, 600 to 536 pairs and back. The first loads in a
cycle with n mod 16 = 12, so the set-up cycle reads the new delay, and the
second in the set-up cycle itself, so the read still uses the old one. An
impulse is placed in the word that each of these reads fetches and none in
the word two away, which the other delay would have fetched. A read that takes its address
or tag from another cycle then gives marks in the wrong channel samples, and
the bench's compare with the model fails. The case generator stops with an
error unless both loads fall on their lines (2,406 and 3,607). With this run
the check passes 11 runs, with 93,851 gated edges, 9,672 reset cycles and
46,922 word-buffer loads checked, in 12 s.

Clock gates and registers in reset
----------------------------------

The specification forces every clock gate's enable on while its domain's reset
is asserted, so that the registers behind it are cleared, with the map SRAM
gates as the one exception. ``checks/gate_reset_monitor.sv`` is bound into the
clock-gate wrapper, so every gate of the design has a monitor, including gates
added later. A gate inside the ring node takes the ring reset, every other gate
the core reset, and the map SRAM gates are only counted. From the second cycle
of a reset on, the enable must be 1 in the middle of every cycle.
``make check-gate-reset`` runs the bench's ten runs with it. A run passes only
with ``BENCH PASS``, no monitor error, the same number of gates as the other
runs, one exempt gate per channel, and at least one reset cycle seen by every
other gate. All ten runs pass, with 84 gates (one in the ring node, eight map
SRAM gates) and 87,833 gate cycles in reset checked, in about 10 s. The
derivative has 70 gates, with one in the ring node and six map SRAM gates (see
Release 1.6).

The same runs hold some registers to what the first reset edge must do.
``checks/reset_clear_monitor.sv`` binds one monitor into each of four units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Rule
     - Source
   * - ``ind_input``
     - from the first reset edge on, ``in_data`` is zero in every cycle in
       which ``in_valid`` is low, in reset as well
     - specification, sections Cycle numbering and Input and delay line
   * - ``ind_code``
     - every stage of ``impulse_line`` is zero after each reset edge
     - specification, section Resets (every core register is cleared at the
       first reset edge)
   * - ``ind_blanker``
     - every stage of ``flag_history`` is zero after each reset edge
     - as above
   * - ``ind_kurtosis``
     - with n = 0 in the cycle after the last reset edge,
       ``burst_flag_valid`` is high exactly in the cycles n = 64w + 73 for
       w >= 0, so the first wrap of the window count closes no window
     - specification, section Kurtosis detector (the flag of window w in cycle
       64w + 73)

Each monitor prints one summary line. A run also fails unless every unit has
its monitor and has seen at least one reset edge. Over the ten runs the check
fails unless some reset edge met known marks in the impulse line, some met
known flags in the flag history, and some burst flag was checked, because the
two line rules show nothing on an empty line. The power-up reset meets an
unknown line and is not counted. All ten runs pass, with 1,198 reset edges
seen by each monitor, 7 of them with marks in the impulse line (one in
``core_reset``, five in ``handshake``, one in ``random``) and 2 with flags in
the history (``core_reset`` and ``handshake``), and 2,344 burst flags, in
14 s in all.

Assertions from a random start
------------------------------

The RTL's assertions run in every simulation of the RTL: the bench, our own
checks and sign-off's bench, coverage and mutant runs. Those that read
registers wait for the first reset edge of their clock. The assertion block of
each such module declares a bit under ``ifndef SYNTHESIS`` (``checks_on``, and
``core_checks_on`` at the top), which starts at 0 and is set at the first edge
with the reset high, and each of these properties takes it in its ``disable
iff``. The checks that a clock gate is open in reset (``reset |-> enable``)
stay as they were, because every such enable contains the reset term, so they
hold from any state.

.. list-table::
   :header-rows: 1

   * - Module
     - Waits for the first reset
     - Holds from any state
   * - ``ind_aligner``
     - the three map access checks
     - none
   * - ``ind_envelope``
     - ``no_flag_before_warm_up``
     - ``history_gate_on_in_reset``
   * - ``ind_kurtosis``
     - ``single_cycle_flag_valid``
     - ``end_of_window_gates_on_in_reset``
   * - ``ind_ring``
     - ``file_held_while_busy``, ``idle_output_is_zero``
     - ``file_gate_on_in_reset``
   * - ``ind_shadow``
     - none
     - ``shadow_gate_on_in_reset``
   * - ``ind_square``
     - ``zero_q_when_invalid``
     - ``square_gate_on_in_reset``
   * - ``jawfish_ind``
     - ``map_access_exclusive``
     - none

The aligner's check that write and read set-up never meet compares the cycle
count with two constants and holds from any two-state start. It waits as well,
because the count stays unknown until the first reset in the four-state
simulator, where it failed in every cycle before the reset.

Synthesis defines ``SYNTHESIS`` and never sees the bit. ``make synth`` wrote
the same netlist, byte for byte, before and after the change (26,737 cells,
8,073 registers), and ``make equiv-synth`` proved it equal to the new RTL.
Sign-off's RTL reader (Yosys with ``read_slang``, which does not define
``SYNTHESIS``) drops the bit with the assertions, and its statistics of the
flattened design did not change. Coverage does count the bit's lines and
branches. Run ``ci_t8`` (``signoff run signoff/jawfish_ind.toml --only
lock,design,bench,coverage,mutants``) passed with 504 of 504 lines and 179 of
179 branches, against 486 and 167 in run ``ci3``, and its mutant figures are
those of ``ci3``: 28 of 30 caught and 1 proved, 19 of 20 caught and 1 proved,
with the same three survivors.

``make check-assertions-start`` builds the RTL and
``tb/checks/assertion_start_tb.sv`` in Verilator with ``--x-initial unique``
and ``--x-assign unique``, and runs the bench once for each seed with
``+verilator+rand+reset+2``. Every register, SRAM word and bench variable
without an initial value then starts from a value that the seed draws. Both
reset pins are high from time 0, and samples, impulses, bursts and strobes run
from the first cycle. After 1,000 core cycles both pins are held low for their
minimum lengths (32 core and 4 ring edges). The ring then enables every
channel of the level, commits and reads ``STATUS`` until 4,000 core cycles
after the resets. A run fails on any assertion failure, before or after the
resets, or without its result line. The check also fails unless the runs saw
map accesses and ring output beats after the resets. It runs 1,000 seeds in 36
to 45 s on 4 threads, build included, and passed:

.. code-block:: text

   check-assertions-start: PASS, no assertion fired in 1000 seeds, 1000 cycles
   from a random start, both resets, then 4000 cycles; 726 runs were reset by
   the synchronizer's start state before the pins fell; 2630000 map accesses
   and 222000 ring beats after the resets

A synchronizer that starts at 0 asserts its reset for one or two cycles before
the pin falls, so in about three runs of four the first reset edge comes from
the start state, and the assertions are on for the rest of the 1,000 cycles.
None fired there either.

The review's Verilator bench of revision 0x10 (see the design review notes,
row T8) ran its cases again without its own wait for the resets, on the RTL of
release 1.3 and on the new RTL. Each run draws its start state from its seed.
The four-state runs start unknown.

.. list-table::
   :header-rows: 1

   * - Runs
     - Core cycles
     - Release 1.3 RTL, runs that failed
     - New RTL
   * - the review's 41 first cases (``max``), up to 500 cycles after the
       first reset, with their seeds
     - 23,596
     - 26
     - none
   * - all 573 cases of the review the same way, and 2,000 more seeds
     - 2,065,930
     - 1,595 of 2,573
     - none
   * - all 573 cases, whole
     - 9,804,103
     - 352
     - none
   * - 200 seeds with both pins high for 1,500 cycles, then the review's
       ``smoke`` case with a reset
     - 3,825,600
     - 121
     - none
   * - four-state, pins low from time 0
     - 368
     - none
     - none
   * - four-state, both pins high for about 1,700 cycles, then ``smoke``
     - 19,183
     - 1 (15,354 failures)
     - none

Every failure on release 1.3's RTL came at or before the first edge with the
reset high. The assertions that fired were the aligner's slot check and its
check that a write enables the SRAM, ``map_access_exclusive``,
``zero_q_when_invalid``, ``idle_output_is_zero`` and
``single_cycle_flag_valid``, and in the four-state run the aligner's set-up
check and ``map_access_exclusive`` in every cycle. Two mutated copies of the
new RTL show that the assertions still act after a reset, in 50 seeds each of
the 1,500 free cycles and ``smoke`` above. With ``ram_ce`` set in the read
slot only, the aligner's check that a write enables the SRAM failed 63,540
times in 50 of 50 runs, and a ring output of 1 on idle beats failed
``idle_output_is_zero`` 87,326 times in 50 of 50, every failure after the
first reset.

Clone folding
-------------

Before the CI equivalence proof, ``scripts/fold_clones.py`` folds every flag
clone of the stitched netlist into its source. It refuses a clone whose cell,
data, clock or scan-enable source differs from its source register's (see
``tools/README.rst``). ``make check-fold`` runs it on ``FOLD_NETLIST`` or on a
damaged copy in ``build/checks/fold``, through ``scripts/check_fold_clones.py``.
A pass needs exit 0, a report with no fault and as many folded clones as the
netlist holds (at least one), and a folded netlist with no clone left.
``FOLD_DAMAGE=data`` gives the first clone the data net of the first other
register in the netlist, and ``FOLD_DAMAGE=clock`` gives it the clock net that
most other registers use.

Results
-------

These were run on the RTL of the working tree and on ``build/flow/place.v``
with its chain report. The clone folding ran on ``build/flow/gpl.v`` of
``make gpl`` on this tree, which holds the two clones of
``u_code.code_pair[0]`` and ``u_code.code_pair[1]``. The routed netlist of the
back-end build (``build/backend/results/asap7/jawfish_ind/base/6_final.v``,
389 to 512 flops a chain, 7,908 flops) passed the scan shift and the reset
check too.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - ``check-scan``
     - pass: 20 chains of 391 to 512 flops, 1,088 cycles, 13,816 output bits
       and 7,944 flop values compared
     - 2 s
   * - ``check-reset-x``
     - pass: 3 cases on the RTL and 3 on the placed netlist, 7,997 core and
       751 ring cycles each with no unknown output
     - 7 s
   * - ``check-reset-x RESET_X_NETLIST=``
     - pass: the 3 cases on the RTL, and the bypass run with 102 readings of
       both internal resets
     - 3 s
   * - ``check-latency``
     - pass: impulse decision after 6 cycles in every lane (limit 12), burst
       flag after 10 cycles in both windows (limit 16)
     - 1 s
   * - ``check-history-gate``
     - pass: 11 runs, 155,878 cycles checked, 1,366 of them in reset, the gate
       closed 7 times for 81 cycles and reopened 7 times (3 in ``random``, 4 in
       ``reset_idle``)
     - 13 s
   * - ``check-fold``
     - pass: 2 clones folded
     - 3 s

In every reset case the RTL and the placed netlist gave the same activity
counts (for ``both``: 7,463 valid output cycles, 8,878 erasures, 1,688 of them
marked, 393 ring output beats). Both latencies are the ones that the
specification derives (stage 6, and cycle 64w+73 for a window ending in cycle
64w+63).

Layout checks
-------------

Six checks of our own read the layout rather than simulate it. They run in
``make own-checks`` and ``make handoff`` on the final database.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails when
   * - ``make check-floorplan``
     - floorplan and placed DEF, flow settings
     - the outline, utilization, SRAM rows, keep-outs, pin sides and
       layers, scan swap or chain lengths miss the specification
   * - ``make check-stages``
     - final database, extracted parasitics at SS
     - the worst setup slacks of the kurtosis stages spread over more than
       150 ps
   * - ``make check-fanout``
     - final database, the clone map of the cloning stage
     - a flag register or clone drives more than 16 loads, counted through
       buffers and inverters, or a register or clone of the map is missing
       from the database, or a clone stands outside the map
   * - ``make check-hold-buffers``
     - final database
     - more than 3,500 buffers come from hold repair, more than a tenth of
       them from the ECO after routing, or a buffer carries a name that none
       of the flow's steps gives (it could be an uncounted hold repair), or
       no clock tree buffer is found
   * - ``make check-spares``
     - final database, or a placed one through ``SPARES_ODB``
     - a cluster lacks a kind of the mix, spares fall outside 1.5% to 3% of
       the standard-cell area, a standard cell lies more than 30 um
       (Manhattan) from a free inverter, NAND2, NOR2 or ``BUFx2``, a register
       of an aligner's frame counter, word count, map read path or erasure
       registers lies more than 30 um from a free spare of any kind, a spare
       flop is on no scan chain, an unused spare drives a load other than its
       chain or has an input that no tie cell alone drives, a spare flop's
       clock reaches neither clock port through buffers and inverters, a logic
       spare or tie is not dont_touch, or the revision cells do not read the
       expected revision (the ring's ``REVISION``, or the ECO's) from exactly
       one cell of each pair, with a load, within 1 um of each other
   * - ``make views``
     - the hand-off views and the final DEF
     - a view is missing, differs from the DEF in pins or outline, a fast
       model is no faster than its slow one, or two modes give the same model

``make check-spares`` finds the clusters by the instance prefix ``spare_cNN_``
and takes a cluster's centre as the mean of its spares' centres. The
standard-cell area counts every instance but the SRAMs and the fill, tap and
decap cells, spares and ties included, as the sign-off's cell area does, and
the spare area leaves the tie cells out. A revision bit is 1 where the tie-high
cell drives the bit's net. ``SPARES_USED`` names the spares that an ECO has
taken, whose loads and inputs are then not checked. The report goes to
``build/views/spare_cells.txt``, or to ``build/checks`` for a placed database
or a damaged run.

Revision 0x02
-------------

Release 1.2.1 is release 1.2 with the metal-only change ``eco/erase_unknown``
(see the ECO notes). Its bench, model and vectors are patches on copies of
the release's, so the locked testbench and vectors stay those of release 1.2.

The bench patch changes only what the fix moves and adds two runs, which
bring the bench to the twelve runs that sign-off allows:

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``erase_commit``
     - channels enabled in mid-traffic (their first strobes read unwritten
       pairs), a ``DELAY`` and a ``SPAN`` commit in mid-traffic (misses, then
       map codes again), each loaded in the cycle that gives the longest run
       of 11s. Channel 0 at Dn = 7,904 returns 3,873 consecutive 11s, channel
       2 returns 39 (41 - c) after each commit, the bounds that the
       specification derives.
   * - ``erase_reset``
     - a core reset in mid-look-up and strobes in the first cycle after each
       reset, core and ring, with a commit pending through the core reset
   * - every run
     - at the end, per channel, the count of channel samples marked 11 equals
       the vectors' (``ERASED channel 0: 3873 channel samples (model 3873)``)

The generator checks each new run against the model: code 11 appears exactly
at the look-ups without history, the derived bounds are met exactly, and a
second simulation with the clean code gives the same ring output and status
bits, with the core outputs differing only from 00 to 11 at those look-ups.
The ``aligner`` run is longer in the patched generator, since the new 11s
left its trial impulses without the isolation that the event selector needs
(design review notes, E2).

The patched bench was run on the unpatched release to show that it sees the
change: on the release's RTL all twelve runs fail at the first look-up without
history (``erase_commit``: ``ch_erasure expected 0x30 got 0x0``; ``ring``:
``ring_out_data expected 0x208 got 0x108``, the ``ID`` read), and sign-off's
``gatesim`` on the release's synthesized and routed netlists failed all 24
items from all four starts, with the same first mismatches. On the patched RTL
all twelve runs pass in Verilator and in the four-state simulator.

``make eco-checks`` runs our own checks on revision 0x02's routed netlist and
database, in the resynthesis tree whose RTL is the patched copy: scan shift
through all 20 chains, the four-state reset simulation with the bypass run,
decision latencies, the kurtosis stage spread, the routed flag fanout, the
hold-buffer count, the spares (revision 0x02, the 40 spares taken listed as
used), the clone fold on the routed netlist and the routed netlist's
equivalence with the patched RTL. Their results on the build of run r23 are
in that record.

Revision 0x03
-------------

Release 1.2.2 is revision 0x02 with the metal-only change
``eco/unwritten_after_reset``, whose patches apply after those of
``eco/erase_unknown`` on the same copies. Sign-off allows twelve bench runs,
so the new cases go into revision 0x02's two runs, each of which is now made
of three parts that begin with their own resets, 10,000 core cycles apart so
that each part keeps the clock phases it was checked with:

.. list-table::
   :header-rows: 1

   * - Run
     - What revision 0x03 adds
   * - ``erase_reset``
     - before 0x02's part: power-up with both resets at their minimum
       lengths, core resets in mid-traffic with no commit pending followed by
       enables loaded in cycles 12, 52, 84, 95 and 201, a ring reset alone and
       both resets together, with strobes in the first cycle after each.
       After it: a minimum core reset at each step of a commit's transfer
       (before the request is taken, in either synchronizer flop, in the load
       cycle, 1 and 4 cycles after it, on the last edge before the ring takes
       the acknowledge and the edge after, as the dropped request arrives, 2
       and 12 cycles later), with the clearing edges on eight phases of the map
       frame, and resets that end as the request arrives so that the commit
       loads in cycle 0, 1 or 2
   * - ``erase_commit``
     - after 0x02's part: ``SPAN`` widened on enabled channels, with the pairs
       widened with the old span read as hits for exactly ceil(Dn/2) - 80 + 2
       strobe cycles and 15 events in that window carrying the old span's
       marks; then a wider ``SPAN`` committed with the channels disabled and
       enabled by a second commit, every later event marked with the new span

The generator simulates each part alone and runs every check it had as a run
of its own there, and then checks that the whole run's core and ring outputs
equal each part's and that every event of each part is found in the whole run.
Two checks cover every run: no look-up of a pair from before its core reset may
hit, and every run of 11s after an enable or a reset must match its derived
window exactly and stay within the bound of the specification. The stale-history
parts are also simulated as revision 0x02, where only the stale pairs (and
channel 0's word 0) may change, from a hit to unwritten. With a commit pending
through a reset, channels 0, 1 and 7 must reach the bound exactly: channel 0
returned 11 for 226 strobe cycles at Dn = 420 (ceil(Dn/2) + 16), 18 with the
miss bit and 208 with the unwritten bit, channel 1 for 348 at Dn = 696 and
channel 7 for 113 at Dn = 226.

On the 0x03 RTL all twelve runs pass in Verilator (``make bench-sim
BENCH_ROOT=build/eco/unwritten_after_reset``) and in the four-state simulator.
On the revision 0x02 RTL and on its routed netlist, in the four-state
simulator, the same seven runs fail with the same first mismatches:

.. list-table::
   :header-rows: 1

   * - Run
     - First mismatch on revision 0x02
     - Cause
   * - ``erase_reset``
     - core cycle 1572, ``ch_erasure`` expected 0xcc0f, got 0x0c0f
     - channel 7 reads pair -160, from before a core reset, as a clean 00
   * - ``core_reset``, ``handshake``, ``map_history``
     - core cycles 3169, 5566 and 12671
     - stale pairs that revision 0x03 returns as 11 give 00
   * - ``ring``, ``ring_reset``, ``random``
     - ``ring_out_data`` expected 0x308, got 0x208
     - the ``ID`` read

``erase_commit`` passes on revision 0x02, since the ``SPAN`` behaviour did not
change and its resets enable after cycle 96. ``make eco-checks`` runs our own
checks on revision 0x03's routed netlist and database, with the chain report
that the session rewrote: scan shift through all 20 chains (7,917 flops, the
eight taken spare flops included), the four-state reset simulation with the
bypass run, decision latencies, the kurtosis stage spread, the routed flag
fanout, the hold-buffer count, the spares (revision 0x03, the 80 spares taken
listed as used), the clone fold and the routed netlist's equivalence with the
patched RTL. Their results on the build of run r25 are in that record.

Revision 0x10
-------------

Release 1.3 is revision 0x10, a full-layer re-spin whose RTL takes in
revisions 0x02 and 0x03 and adds the rules of the specification's section
Pairs without history: 11 for pairs without a decision, a restart of the
history on a change of H, ``history_fresh`` set at cycle 88, and a look-up
without a present entry counted as an unwritten read. The bench, the model
and the vectors of the two ECOs are now the project's own. ``model/`` and
``tb/`` hold the changes that the ECO patches made to copies, and
``erase_commit`` and ``erase_reset`` are runs of the bench, which has twelve,
as many as sign-off allows. The model was written from the specification, and
the RTL was only run against it.

Parts and their own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.2 folded three parts into each of ``erase_commit`` and
``erase_reset`` and judged them by the run's outputs alone, so a fault in one
part showed as a mismatch of the run. Every run now comes with a list of its
parts (``parts.hex``) and of its ``STATUS`` reads (``status.hex``), and the
bench judges each part on its own:

- every mismatch, rule violation and event counts against the part that holds
  it, and the run goes on to its end, so that every part gets a verdict
- when a part's last core line has passed, the bench compares its counts of
  erasures, of 11s and of impulse marks, channel by channel, with the model's
- each ``STATUS`` read is checked as a whole value in its part, and a failure
  names the alignment-miss and unwritten-read bits that differ
- each part prints ``PART name ... PASS`` or ``FAIL``, and fails as well when
  it checked other numbers of status reads or events than the vectors give it

.. list-table::
   :header-rows: 1

   * - Run
     - Parts (core lines)
     - Added for revision 0x10
   * - ``erase_commit``
     - ``commit`` (20,000), ``span_widen`` (20,000), ``span_two_commits``
       (20,000), ``frame_slots`` (21,000)
     - ``span_widen`` rewritten for the restart: ``SPAN`` 0 to 1 keeps H,
       others up to 4,095 restart it. ``frame_slots``: enables loaded in each
       of the 16 cycles of the frame (runs of 56 to 71 strobe cycles on
       channel 0, one length for each cycle), ``DELAY`` commits in each of
       the 16 (runs of 0 to 33 on channel 3, within 41 - c), ``SPAN`` 1,
       4,095 and 2 on a disabled channel
   * - ``erase_reset``
     - ``stale_enable`` (10,000), ``reset`` (20,000), ``stale_commit``
       (40,000), ``reset_frame`` (20,000), ``fresh_word`` (3,000)
     - ``stale_commit``: a reset at each of the 37 core edges of a commit's
       crossing instead of 11 steps. ``reset_frame``: 16 resets whose first
       clearing edge takes each cycle of the map frame, 8 at the minimum
       length and 8 longer, with a pending commit or a commit with a new
       ``DELAY`` in frames 0 to 5 after the reset. ``fresh_word``: look-ups of
       word -1 alone

Every other run is one part. With these parts the bench holds each case of
the requirements' reset list in a run: a core reset in each cycle of a
commit's crossing (``stale_commit``, ``handshake``), in each of the 16 cycles
of the map frame (``reset_frame``), at the minimum length and longer
(``reset_frame``, ``map_history``, ``handshake``), both resets together
(``stale_enable``, ``handshake``, ``random``), a ring reset alone
(``ring_reset``, ``stale_enable``, ``reset``), and a strobe or a frame in the
first cycle after each reset. Every part starts from the power-up reset of
both domains, which meets whatever state the simulator gives. Sign-off's
gate-level runs start the same runs from three random states and from all
ones on the synthesized and routed netlists of revision 0x10, and passed 24 of
24 on the working build r29 and in run r30.

We damaged three copies of the ``erase_reset`` vectors once each, and the
bench failed each in the part concerned: one more code 11 of channel 0 in
``stale_commit``'s counts (``PART channel 0: 30681 erasures, 6032 with code
11, 6921 impulse marks; the model 30681, 6033, 6921``), a miss bit of channel
1 set in one of its ``STATUS`` values (``alignment miss bits differ 0x02``),
and a part whose first core line leaves a gap after the part before it
(``parts.hex line 3 is missing or malformed``).

Vector generator checks
~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/make_cases.py`` holds every run of 11s after an enable, a
core reset, a change of H or a ``DELAY`` change to the strobes that the
specification's rules give: the run begins with the first strobe that the
new settings serve, covers each strobe whose pair lies before the first word
counted or at or before the last pair coded 11, and the next 64 cycles read
map codes. Where the specification writes out W for the case, the run must
have exactly that length. Every look-up whose window, pairs r - 2H to r,
reaches back before the core reset, the first cycle with a known code or the
last change of H must return 11 (the targets of E3a and E4: no such look-up
may return another code). Figures of the generator as committed with release
1.3's vectors, after the code unit took the longest hold-off and the
specification gave the run of an enable that changes H:

.. list-table::
   :header-rows: 1

   * - Case
     - Runs checked
     - Equal to the closed form
     - Longest (strobe cycles)
   * - enable
     - 84
     - 84
     - 4,962 (``aligner``, channel 1, Dn 5,984, H 2,047)
   * - core reset, commit pending
     - 140
     - 140
     - 1,106 (``core_reset``, channel 2)
   * - core reset, commit after it
     - 278
     - 277, and one whose earlier change of H the closed form leaves out
     - 4,002 (``random``, channel 5, H 2,047)
   * - change of H
     - 10
     - 10
     - 3,147 (``span_widen``, channel 3, H 0 to 2,047)
   * - ``DELAY`` change
     - 29
     - all within 16 f1 + 33 - L
     - 39 (``commit``, channel 2, 41 - c)

Twenty windows were skipped because their settings changed before the window
and 64 more cycles had passed, or Dn lay outside the group delay range (all
in ``handshake``, ``random``, ``ring`` and ``map_history``). 109,127
look-ups reached back before a reset, the warm-up or a change of H, and every
one returned 11. No look-up of a pair from before its reset hit.

The first generator of this release found two derived statements of the
specification that differed from its rules, and the specification now gives
both. A commit after a core reset also changes H whenever its ``SPAN`` is 2 or
more, because the reset returned ``SPAN`` to 0, so its run is that of an
enable that changes H (in ``core_reset``, channel 3 at Dn 496 and H 4 runs
180 strobe cycles, where the enable's form gave 164). A change of H loaded in
the channel's read set-up cycle lets that cycle's read, set up with the old
Dn, land after the present bits clear, so up to 16 strobes set the miss bit
(``span_widen`` channel 3 and ``commit`` channel 2, 16 misses each).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/jawfish_ind.toml --only lock,design,bench --out
       build/signoff/bench``
     - PASS: 12 runs (at most 12), bench 16 of 16 items
   * - ``signoff run signoff/jawfish_ind.toml -j 6 --only
       lock,design,bench,coverage,mutants --out build/signoff/ci3``
     - PASS: coverage 486 of 486 lines and 167 of 167 branches; mutants
       28 of 30 caught and 1 proved (all), 19 of 20 caught and 1 proved
       (control); three survivors, below
   * - ``make bench-sim BENCH_TEST=NAME``, each run
     - ``BENCH PASS`` and every part ``PASS`` in all twelve runs, 5 to 7 s
       for the twelve (6.3 s in the bench check of ``ci3``)
   * - ``make check-latency``, ``make check-reset-x RESET_X_NETLIST=``
     - PASS (decisions after 6 and 10 cycles; no unknown output after reset in
       3 runs, 102 bypass checks)
   * - ``make check-history-gate``
     - PASS, 13 runs, 335,874 cycles, the gate closed 38 times and reopened
       31 times (``random``, ``erase_commit``, ``erase_reset`` and
       ``reset_idle`` close it)
   * - ``make check-map-clock``
     - PASS, 13 runs, 188,132 gated edges, 31,528 reset cycles, 94,013
       word-buffer loads
   * - ``make check-gate-reset``
     - PASS, 12 runs, 84 clock gates, 292,785 gate cycles in reset, 4,004
       reset edges at each register monitor

The own checks needed no change for the new function. They take the bench's
runs from ``design.json``, so they now cover twelve runs, and the cases that
``scripts/make_history_gate_case.py`` and ``scripts/make_map_clock_case.py``
write carry parts like every run.

Mutant survivors of revision 0x10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first passing bench with coverage and mutants (run ``ci`` of commit
f3d0913) left four survivors. One got a better test, and the other
three are those of release 1.2 on their new lines.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Killed or proved by
   * - ``rtl/ind_aligner.sv:201`` (control)
     - ``cycle[3]`` stuck at 1 in the set condition of ``history_fresh`` of
       channel 3, so the register is set at cycle 80. Word -1, set up in
       cycle 83, then counts, but it holds forced 11s only, and the unwritten
       reads of words -6 to -2 set the same status bit.
     - the part ``fresh_word`` of ``erase_reset``: a copy of the RTL with the
       change fails its status read (``STATUS read at ring line 8651:
       0x00f60020, the model 0x00fe0020 (alignment miss bits differ 0x00,
       unwritten bits 0x08 ...)``). Caught in runs ``ci2`` and ``ci3``.
   * - ``rtl/ind_aligner.sv:170``
     - bit 3 of ``{read_frame, 5'd0} + 13'd64`` stuck at 0 in channel 6 (line
       141 of release 1.2)
     - ``make equiv-mutants EQUIV_MUTANTS="aligner-141-bit3 envelope-37-bit1"``:
       EQUIVALENT at ``jawfish_ind`` in 14 s
   * - ``rtl/ind_envelope.sv:38``
     - bit 1 of the idle counter inverted at the increment's input (line 37
       of release 1.2)
     - the same command: EQUIVALENT at ``ind_envelope`` in 103 s, from the
       states after 2 reset cycles, as argued under Mutant survivors
   * - ``rtl/ind_envelope.sv:36`` (control)
     - bit 0 of the idle counter's next value inverted outside valid cycles,
       so the history gate never closes (line 35 of release 1.2)
     - ``make check-history-gate HISTORY_GATE_DAMAGE=never-close``: FAIL in
       ``random`` (49 errors), ``erase_commit`` (22,328), ``erase_reset``
       (26,031) and ``reset_idle`` (32), while the bench passes every run

``make equiv-mutants`` first proved the netlist synthesized from the new RTL
equal to it. The mutant names keep the lines of release 1.2, and
``scripts/equiv_mutants.sh`` now changes the lines of the new RTL.
``HISTORY_GATE_DAMAGE=reset-one`` still fails as well (``reset_idle`` 5
errors, ``erase_commit`` 4, ``erase_reset`` 20).

The bench on the designs before it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of revision 0x10 fails on release 1.2's RTL (``git show
111a163:rtl/...`` into ``build/rel12/rtl``, with ``build/rel12/tb`` and
``build/rel12/tests`` linked to the working tree's, then ``make bench-sim
BENCH_ROOT=build/rel12``) and on revision 0x03's routed netlist
(``jawfish_ind.v`` of the release 1.2.2 build, run in the four-state simulator
with the kit's cell models, the LVT and SLVT copies of ``make sim-models`` and
the overwriting SRAM model, as our own checks run netlists). All twelve runs
fail on both, and every part of ``erase_commit`` and ``erase_reset`` fails on
its own, but ``fresh_word`` on revision 0x03, which counts no word before
cycle 97 either.

.. list-table::
   :header-rows: 1

   * - Run
     - First mismatch, release 1.2 RTL
     - First mismatch, revision 0x03 routed netlist
   * - ``workload``
     - core 1285, ``ch_erasure`` 0xf expected, 0x0
     - core 1649, 0x3c expected, 0xc: channel 2 enabled with H 8 from 0
   * - ``blanking``
     - core 731, 0xf3 expected, 0x0
     - core 1381, 0xc expected, 0x0: channel 1 enabled with H 16 from 0
   * - ``kurtosis``
     - core 604, 0xf expected, 0x0
     - core 861, 0x30 expected, 0x0: channel 2 enabled with H 4 from 0
   * - ``aligner``
     - core 1243, 0xfcc expected, 0x0
     - core 1266, 0x30 expected, 0x20: channel 2 enabled with H 127 from 0
   * - ``map_history``
     - core 731, 0xcf expected, 0x0
     - core 1140, 0xc3 expected, 0xc2: channel 0 enabled with H 8 from 0
   * - ``core_reset``
     - core 859, 0xc3 expected, 0x0
     - core 1020, 0xc0 expected, 0x80: channel 3 enabled with H 4 from 0
   * - ``ring_reset``
     - core 434, 0xc expected, 0x0
     - core 653, 0x3 expected, 0x0: channel 0 enabled with H 4 from 0
   * - ``handshake``
     - core 604, 0xc expected, 0x0
     - core 761, 0x3 expected, 0x2: channel 0 enabled with H 4 from 0
   * - ``ring``
     - ring 12, ``ring_out_data`` 0x1008 expected, 0x108 (``ID``)
     - ring 12, 0x1008 expected, 0x308 (``ID``), then ``STATUS`` 0x00030303
       against 0x00030003: misses where 0x10 counts unwritten reads
   * - ``random``
     - core 1284, 0x333c expected, 0x0
     - core 1315, 0x3320 expected, 0x3220: channel 4 enabled with H 2,047
       from 0
   * - ``erase_commit``
     - core 731 (part ``commit``), 0x30 expected, 0x0
     - core 939 (``commit``), 0x30 expected, 0x0: a pair of the warm-up,
       coded 11
   * - ``erase_reset``
     - core 838 (``stale_enable``), 0xc00f expected, 0x0
     - core 856 (``stale_enable``), 0xc00f expected, 0xf: a pair of the
       warm-up on channel 7

On release 1.2 every run fails at the first look-up without history after the
first enable, which returns 00 instead of 11 (revision 0x02's change), and
``ring`` at the ``ID`` read. On revision 0x03 most runs fail where a commit
enables a channel with ``SPAN`` 2 or more from the default 0. Revision 0x10
restarts the history there, counts no word set up in the next 16 + c cycles,
and returns 11 for one word more at the end of the enable's run, where 0x03
returns the map code. ``erase_commit`` and ``erase_reset`` first fail on the
pairs of the envelope's warm-up, coded 11 in 0x10 only. The logs are in
``build/evidence`` of the build folder, ``rel12_RUN.log`` and
``gl03p_RUN.log``. The same runs with the final vectors of release 1.3
(after the code unit took the longest hold-off) gave the same first mismatch
in every run on both designs (``build/evidence/summary.txt`` of run r29).

A Verilator run of the same netlist, built with the kit's RVT models and
random initial values, also failed every run, but with mismatches that no
revision explains (burst bits in ``blanking``, ``blk_data`` in ``random``),
which we take as the latch race of its clock-gate cells that the sign-off
notes describe. We did not use it.

Release 1.5
-----------

Every own check ran on both grades' release layouts in ``make signoff`` (run
r44, whose layouts equal the working builds'; release 1.4's figures are in run
r39). The checks that read only the RTL ran on each grade with its own
vectors and period.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0625 GHz (``jawfish_ind``)
     - 1.2 GHz (``jawfish_ind_1g2``)
   * - ``check-scan``
     - 20 chains of 401 to 520 flops, 8,148 flops, 98 spare flops
     - 20 chains of 401 to 520 flops, 8,149 flops, 98 spare flops
   * - ``check-reset-x``
     - no unknown output after reset, RTL and routed netlist, 6 runs with
       ``test_mode`` at 0 and 6 at 1
     - the same
   * - ``check-test-exit``
     - no unknown output, no ring beat before the read, ``blk_data`` 20 cycles
       after ``adc_data``, no erasure after the exit from test, RTL and routed
       netlist
     - the same
   * - ``check-latency``
     - 6 and 10 cycles (limits 12 and 16)
     - the same RTL
   * - ``check-history-gate``
     - 13 runs, 335,874 cycles checked
     - 13 runs at 833 ps, 347,074 cycles checked
   * - ``check-map-clock``
     - 13 runs, 188,132 gated edges
     - 13 runs at 833 ps, 190,997 gated edges
   * - ``check-gate-reset``
     - 12 runs, 292,785 gate cycles in reset
     - 12 runs at 833 ps, 302,085 gate cycles in reset
   * - ``check-assertions-start``
     - 1,000 seeds, no assertion fired
     - the same RTL
   * - ``equiv-mutants``
     - 3 mutants proved
     - 3 mutants proved
   * - ``check-stages``
     - spread 26.1 ps
     - spread 56.2 ps
   * - ``check-fanout``
     - 10 registers and clones, at most 13 loads
     - 11 registers and clones, at most 11 loads
   * - ``check-hold-buffers``
     - 807 buffers, 17 after routing (2.1%)
     - 937 buffers, 33 after routing (3.5%)
   * - ``check-spares``
     - 38 clusters, 1.93%, aligners within 26.7 um
     - 32 clusters, 1.91%, aligners within 24.6 um
   * - ``equiv-final``
     - equivalent
     - equivalent

The 1.2 GHz grade's netlist is synthesized at 833 ps and differs from the
1.0625 GHz grade's, so its equivalence and mutant proofs ran on their own.

Release 1.6
-----------

Release 1.6 adds the six-channel derivative ``jawfish_ind_6ch`` and leaves the
eight-channel levels as release 1.5 made them, so the figures of Release 1.5
stand for those. Every own check ran on the derivative's layout of run r45
(``make own-checks LEVEL=jawfish_ind_6ch``, which ended with ``own checks:
PASS``). The checks that replay the bench took the derivative's vectors in
``tests/cases_6ch`` at 941 ps, and the netlist runs took its routed netlist
``build/6ch/views/jawfish_ind.v``. The table gives each check's PASS line.

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run r45
   * - ``check-floorplan``
     - ``placement checks: 0 failed``: outline 190.08 x 118.80 um, 53.59% of
       the 15,620 um2 L, 6 SRAMs in 3 pairs, 202 pins, 6,954 scan flops (86
       spares, 19 plain), 20 chains of 344 to 416 flops
   * - ``check-scan``
     - ``PASS, 20 chains of 344 to 416 flops at 10 ns, 86 spare flops among
       them, 6 channels``: 896 cycles, 10,966 output bits and 6,954 flops
       compared
   * - ``check-reset-x``
     - ``PASS, no unknown output after reset in 6 runs`` (RTL and routed
       netlist), nor in the 6 runs with ``test_mode`` at 1, and 102 bypass
       checks
   * - ``check-test-exit``
     - ``PASS, no unknown output, no ring beat before the read, blk_data 20
       cycles after adc_data and no erasure after the exit from test``, RTL and
       routed netlist
   * - ``check-latency``
     - ``PASS``, impulse decision after 6 cycles (limit 12), burst flag after
       10 cycles (limit 16)
   * - ``check-history-gate``
     - ``PASS, 13 runs, 335874 cycles checked, 4172 in reset, gate closed 38
       times for 48440 cycles and reopened 31 times``
   * - ``check-map-clock``
     - ``PASS, 13 runs, 169134 gated edges, 23646 reset cycles and 84508
       word-buffer loads checked``
   * - ``check-gate-reset``
     - ``PASS, 12 runs, 70 clock gates (6 map SRAM gates exempt), 245961 gate
       cycles in reset checked``, 4,004 reset edges at each register monitor,
       8 of them with marks in the impulse line and 2 with flags in the flag
       history, and 5,064 burst flags
   * - ``check-assertions-start``
     - ``PASS, no assertion fired in 1000 seeds``, 726 runs reset by the
       synchronizer's start state, 2,211,000 map accesses and 222,000 ring
       beats after the resets
   * - ``equiv-mutants``
     - ``PASS, 3 mutants proved equal to the unchanged RTL's netlist``
       (``aligner-141-bit3`` in 12 s, ``envelope-37-bit1`` in 99 s,
       ``aligner-166-bit5-reset`` in 41 s)
   * - ``check-stages``
     - ``KURTOSIS STAGES PASS``, spread 72.5 ps (limit 150 ps)
   * - ``check-fanout``
     - ``PASS, 10 registers and clones, at most 7 loads (limit 16)``
   * - ``check-hold-buffers``
     - ``PASS, 1052 hold-repair buffers (limit 3500), 27 of them from the ECO
       after routing (2.6%)``
   * - ``check-spares``
     - ``PASS, 29 clusters, 645 spares, 1.95% of the cell area``, every cell
       within 30 um of a free inverter, NAND2, NOR2 and ``BUFx2``, aligner
       registers within 23.7 um of every kind, revision 0x10
   * - ``equiv-final``
     - ``EQUIVALENT: build/6ch/views/jawfish_ind.v``

The history gate check saw the same 335,874 cycles as on ``jawfish_ind``,
since the runs keep their lengths at six channels, while the map clock and
gate reset checks count over six channels and 70 gates. The derivative's flag
registers drive at most 7 loads and have no clones, so the fold ahead of each
equivalence proof folded none. The mutant ``aligner-141-bit3`` changes the
read address of channel 6 alone, which the derivative does not have. It
changes no logic there, so its proof on the derivative shows nothing, and the
eight-channel levels' proof of it stands.

The full sign-off of the derivative (``signoff run
signoff/jawfish_ind_6ch.toml`` into ``build/6ch/signoff/jawfish_ind_6ch``,
run r45) ended with ``SIGNOFF PASS jawfish_ind_6ch: 29 passed``, with
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable. Its verification figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result, run r45
   * - ``bench``
     - 16 of 16 items, all 12 runs ``BENCH PASS`` on ``tests/cases_6ch`` at
       941 ps
   * - ``gatesim``
     - 24 of 24, each run on the synthesized and the routed netlist from
       three random starts and from all ones
   * - ``coverage``
     - lines 504 of 504, branches 178 of 179 (the then branch of
       ``rtl/ind_envelope.sv:125`` is not covered)
   * - ``mutants``
     - all: 27 of 30 caught and 1 more proved equivalent (90%, bar 85%);
       control: 19 of 20 caught and 1 more proved (95%, bar 70%)

The run drew four survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Status
   * - 5 (all), ``rtl/ind_envelope.sv:38``
     - bit 1 of the idle counter inverted at the increment's input
     - the change of ``envelope-37-bit1``, which ``make equiv-mutants``
       proved equivalent on the derivative in run r45
   * - 103 (control), ``rtl/ind_envelope.sv:36``
     - bit 0 of the idle counter's next value inverted
     - ``make check-history-gate LEVEL=jawfish_ind_6ch
       HISTORY_GATE_DAMAGE=never-close``: FAIL in ``random`` (49 errors),
       ``erase_commit`` (22,328), ``erase_reset`` (26,031) and ``reset_idle``
       (32), while the bench passes every run
   * - 23 (all)
     - the reset write of ``hold_count[1]`` (``rtl/ind_aligner.sv:110``) in
       channel 5 takes 16 instead of 0, so burst bits are forced into the
       widened codes of the reset cycle and the 8 after it. Those codes only
       reach map words written before ``history_fresh`` is set at cycle 88,
       which are never counted and always read as unwritten, so no port shows
       the change.
     - ``make check-hold-clear``: both hold counts of every aligner must be
       zero after each reset edge. The RTL passes (12 runs, 24,024 reset
       edges at six aligners, 32,032 at eight), and
       ``HOLD_CLEAR_DAMAGE=hold-reset-bit4`` fails all 12 runs with 4,004
       monitor errors while the bench passes them. The equivalence checker
       found the SRAM write data different at the aligner (3 s), and with the
       first 32 cycles after a reset hidden it gave no answer in 1,099 s, so
       port equivalence rests on the argument above.
   * - 30 (all), ``rtl/ind_envelope.sv:136``
     - bit 12 of ``average_next`` inverted where ``average`` loads it. With
       an IIR shift of 2 or more the error builds up in the loop and moves
       the threshold by 1 to about 11 in transients, which moves a flag only
       where a partial power sits within that margin; no bench run has such
       input.
     - ``make check-average``: a directed run (``average_track``, samples of
       400 or 401 with random signs, ``RATIO`` 16, IIR shift 9, guard and
       hold-off 0) with 1,399 cycles near the threshold, and a monitor that
       holds every update to its rule. The RTL passes on all three levels;
       ``AVERAGE_DAMAGE=average-bit12`` fails the monitor (3,937 errors) and
       the bench on that run (first ``blk_data`` mismatch at core cycle 694).
       The equivalence checker found no difference in 1,662 s.

``make equiv-mutants`` proves ``aligner-166-bit5-reset`` in about 40 s with 4
or more threads, and gave no answer in 999 s with 3, so it must not run below
4. The draw moves with the design, as section The mutant draw explains, so the
derivative's figures are those of this run alone.

Bad inputs
----------

Each driver can damage a copy in ``build/checks`` and run on it, and
``make equiv-mutants`` takes mutants that are not equivalent. Every damaged run
fails.

.. list-table::
   :header-rows: 1

   * - Command
     - Damage
     - Result
   * - ``make check-scan SCAN_DAMAGE=swap``
     - chain 3, SI of flops 100 and 200 swapped
     - FAIL, 347 output mismatches on chain 3
   * - ``make check-scan SCAN_DAMAGE=tie``
     - chain 3, SI of flop 100 tied low
     - FAIL, 354 output mismatches on chain 3
   * - ``make check-scan SCAN_DAMAGE=reorder``
     - chain 3, flops 100 and 101 in reverse order
     - FAIL, no output mismatch but 2 flop mismatches
   * - ``make check-reset-x RESET_X_DAMAGE=shadow``
     - ``cfg_ch_enable`` shadows without their reset
     - FAIL, 1,267 cycles with unknown ``ch_erasure_valid`` from edge 39, and
       ``map_access_exclusive`` fails
   * - ``make check-reset-x RESET_X_DAMAGE=pin``
     - the pin input of both bypass cells tied high
     - FAIL, all six runs with ``test_mode`` at 1 (7,953 to 8,031 unknown core
       cycles) and the bypass run; the six runs at 0 pass
   * - ``make check-test-exit TEST_EXIT_DAMAGE=core_only``
     - the exit releases a core reset alone
     - FAIL on the RTL and the routed netlist: shadows unknown from the
       release, ``blk_data`` mismatches, the ring read returns unknown data
   * - ``make check-latency LATENCY_DAMAGE=late-flag``
     - seven more stages in front of ``impulse_flag``
     - FAIL, impulse decision after 13 cycles
   * - ``make check-history-gate HISTORY_GATE_DAMAGE=never-close``
     - bit 0 of the idle counter's next value inverted outside valid cycles
       (the sign-off mutant at ``rtl/ind_envelope.sv:35``), so the counter
       stays at 0
     - FAIL in ``random`` with 49 errors, the first ``HISTORY GATE cycle 2606:
       enable 1 test_enable 0, expected 0 after 16 idle cycles (reset 0
       sq_valid 0)``, and in ``reset_idle`` with 32. The testbench itself
       passes every run.
   * - ``make check-history-gate HISTORY_GATE_DAMAGE=reset-one``
     - bit 0 of the idle counter's reset value inverted (the sign-off mutant
       at ``rtl/ind_envelope.sv:33``), so the gate closes after 15 idle cycles
       when they follow a reset
     - FAIL in ``reset_idle`` with 5 errors, one after each reset, the first
       ``HISTORY GATE cycle 56: enable 0 test_enable 0, expected 1 after 15
       idle cycles (reset 0 sq_valid 0)``. The testbench itself passes every
       run, and the bench's ten runs pass the monitor.
   * - ``make check-history-gate HISTORY_GATE_DAMAGE=early-close``
     - the gate closes after 15 idle cycles
     - FAIL in ``random``, ``expected 1 after 15 idle cycles``, and the
       testbench's ``blk_data`` mismatches from line 2,626 on. It fails in
       ``reset_idle`` too, with 5 errors, where the testbench passes.
   * - ``make check-map-clock MAP_CLOCK_DAMAGE=free-running``
     - the gate's enable in ``ind_map_ram`` tied high, so the SRAM sees every
       core edge as in release 1.0
     - FAIL in all ten runs with 1,134,970 monitor errors, from edge 4 on
       ``MAP CLOCK channel 0 edge 4: gated edge while the core reset is
       asserted`` and then ``gated edge with ce 0``.
       The testbench itself passes every run.
   * - ``make check-map-clock MAP_CLOCK_DAMAGE=late-load``
     - one more register in front of ``read_capture``, so the word buffer
       loads two edges after the read
     - FAIL in all ten runs with 46,226 monitor errors, about one for each
       load. The first load error in
       ``random`` is ``MAP CLOCK channel 0 edge 1286: word buffer loads
       without a gated read at the edge before``. The testbench passes every
       run, because ``rd_out`` keeps the word until the next access.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=output-gate``
     - the reset term taken out of the enable of the blanker's output gate,
       which has no RTL assertion of its own
     - FAIL in all ten runs with 847 monitor errors, ``GATE RESET
       jawfish_ind_tb.dut.u_blanker.u_output_gate.u_gate_reset_monitor:
       enable x in reset``
   * - ``make check-fold FOLD_DAMAGE=data``
     - D of ``u_code.code_pair[0]$_DFF_P__clone1`` moved to ``_09121_``
     - FAIL, ``fold_clones: \u_code.code_pair[0]$_DFF_P__clone1/D comes from
       ('\\u_ring.beat_count[2]$_SDFFE_PP0P_', 1), its source's from
       ('\\u_code.impulse_line[79][0]$_SDFF_PP0_', 1)``
   * - ``make check-fold FOLD_DAMAGE=clock``
     - CLK of the same clone moved from ``core_clk`` to ``_08512_``, the q
       history's gated clock
     - FAIL, ``fold_clones: \u_code.code_pair[0]$_DFF_P__clone1/CLK comes from
       ('_08512_', 0), its source's from ('core_clk', 0)``
   * - ``make check-fanout FANOUT_DAMAGE=merge``
     - the loads of ``u_code.code_pair[0]``'s clone moved onto its source, in
       the session's copy of the final database
     - FAIL, ``flag fanout: FAIL, 12 registers and clones, at most 28 loads
       (limit 16), 1 over``
   * - ``make check-hold-buffers HOLD_BUFFERS_DAMAGE=unlisted``
     - one hold buffer renamed ``delay_fix_1``, in the session's copy of the
       final database
     - FAIL, ``1 buffers of no known origin (delay_fix_1)``
   * - ``make check-hold-buffers HOLD_BUFFERS_DAMAGE=excess``
     - a BUFx2 in front of the D pin of 3,501 registers, under the hold
       repair's names
     - FAIL, ``5669 hold-repair buffers, over the limit of 3500``
   * - ``scripts/hold_buffers.tcl`` on the final database of release 1.0
       (run r07)
     - a real database over the limit
     - FAIL, ``10597 hold-repair buffers, over the limit of 3500``
   * - ``make check-spares SPARES_DAMAGE=untied``
     - input A of ``spare_c00_nand2_0`` disconnected, in the session's copy of
       the final database
     - FAIL, ``spare inputs not tied: spare_c00_nand2_0/A open``
   * - ``make check-spares SPARES_DAMAGE=loaded``
     - the output of ``spare_c00_inv_0`` wired to the input of a new buffer
     - FAIL, ``spare outputs with a load: spare_c00_inv_0/Y drives 1 on
       spare_damage_load``
   * - ``make check-spares SPARES_DAMAGE=loaded SPARES_USED=spare_c00_inv_0``
     - the same load on a spare listed as used
     - PASS, as it must
   * - ``make check-spares SPARES_DAMAGE=unclocked``
     - CLK of ``spare_c00_dff_0`` disconnected
     - FAIL, ``spare flops off the clocks: spare_c00_dff_0 CLK reaches no
       port``
   * - ``make check-spares SPARES_DAMAGE=untouched``
     - dont_touch lifted from ``spare_c00_tie_0``
     - FAIL, ``spare ties not dont_touch: spare_c00_tie_0``
   * - ``make check-spares SPARES_DAMAGE=far``
     - the 18 cells of ``spare_c15``, the cluster whose loss leaves a cell
       farthest from the rest, deleted
     - FAIL, ``cells beyond the reach of a cluster: 1089 cells over 30.0 um,
       farthest g_channel\[5\].u_aligner.g_entry\[3\].word\[57\]$_DFF_P_
       at (101.98, 112.45) um, 50.50 um from spare_c13``
   * - ``make check-spares SPARES_DAMAGE=revision``
     - revision bit 0 moved from its tie-high to its tie-low cell
     - FAIL, ``revision read off the database: 0x00, expected 0x01``
   * - ``make check-spares SPARES_DAMAGE=missing-kind``
     - the three XOR2 spares of ``spare_c00`` deleted
     - FAIL, ``clusters without the whole mix: spare_c00 has no xor2``
   * - ``make check-spares SPARES_DAMAGE=reach`` (run r28)
     - free NOR2 spares taken away where they serve a cell alone
     - FAIL, ``cells beyond the reach of a free spare: 1246 cells over 30 um
       from a free nor2``
   * - ``make check-spares SPARES_DAMAGE=aligner`` (run r28)
     - the spare flops near aligner 0's frame counter taken away
     - FAIL, ``aligner registers beyond the reach of a free spare: aligner 0
       frame_counter: dff 34.72 um, and 2 more``
   * - ``make check-spares SPARES_DAMAGE=unchained`` (run r28)
     - ``SI`` of ``spare_c00_dff_0`` taken off its chain
     - FAIL, ``spare flops off the scan chains: spare_c00_dff_0/SI is not
       driven by a chain``
   * - ``make check-hold-buffers`` with every hold buffer counted as the
       ECO's (run r28)
     - the ECO's list of added cells replaced by all hold buffers
     - FAIL, the ECO's share over a tenth of all hold buffers
   * - ``make check-stages STAGES_SPREAD_LIMIT_PS=100``
     - the limit lowered below the measured spread
     - FAIL, ``spread_ps 119.1 (limit 100.0)``, ``KURTOSIS STAGES FAIL``
   * - ``scripts/check_placement.py`` on a placed DEF with the SRAM of
       channel 0 moved to (150, 90) um
     - an SRAM in the notch
     - FAIL, ``SRAM pairs``, ``SRAM legality  outside the L`` and
       ``keep-outs (rows)``, 3 checks failed
   * - ``scripts/check_views.py`` on a copy of the views whose ``shift`` SS
       model is the ``func`` one
     - one mode's model for the other's
     - FAIL, ``the slow views of func and shift are the same model``
   * - ``make equiv-mutants EQUIV_MUTANTS=aligner-141-bit6``
     - bit 6 of ``{read_frame, 5'd0} + 13'd64`` stuck at 0 in channel 6
     - FAIL, ``NOT EQUIVALENT at jawfish_ind in 53 s``, with the read address
       of channel 6 (``ram_addr``) named as the place of the difference
   * - ``make equiv-mutants EQUIV_MUTANTS=envelope-22-early``
     - the history gate closes after 15 idle cycles, proved at
       ``ind_envelope``
     - FAIL, ``NOT EQUIVALENT at ind_envelope in 25 s``
   * - ``make equiv-mutants EQUIV_MUTANTS=aligner-166-count1``
     - ``words_written`` cleared to 1 instead of 0 while in reset or
       disabled, proved at ``ind_aligner``
     - FAIL, ``NOT EQUIVALENT at ind_aligner in 10 s``, with
       ``unwritten_event`` named as the differing output
   * - ``make check-reset-x RESET_X_DAMAGE=bypass``
     - ``test_mode`` tied to 0 at the input of the ring synchronizer's bypass
       inverter, in the ring instance only (mutant 11 of seed 1 at
       ``rtl/ind_reset_sync.sv:22``)
     - FAIL in the bypass run with 8 of 102 readings wrong, all of the ring
       reset with ``test_mode`` at 1, the first ``BYPASS ring reset 0,
       expected 1, test_mode 1, just after the pin fell``. The three reset
       cases pass.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=code-stage-41``
     - stage 41 of the impulse line takes stage 40 at a reset edge (mutant 28
       of seed 1 at ``rtl/ind_code.sv:30``)
     - FAIL in all ten runs with 15 errors. Every run fails after the
       power-up reset (``stages 41:xx``), and ``core_reset`` and
       ``handshake`` also fail with known marks, the first of them ``RESET
       CLEAR code: impulse line not clear after a reset edge, stages
       41:11``. The
       testbench passes every run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=code-stage-76``
     - stage 76 of the impulse line takes stage 75 at a reset edge (mutant 100
       of seed 1 and 96 of seed 3 at ``rtl/ind_code.sv:30``)
     - FAIL in all ten runs with 11 errors, with known marks in ``random``
       (``stages 76:11``). The testbench passes every run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=flag-stage-9``
     - stage 9 of the flag history takes stage 8 at a reset edge (mutant 93
       of seed 2 at ``rtl/ind_blanker.sv:69``)
     - FAIL in all ten runs with 12 errors, with known flags in
       ``core_reset`` and ``handshake`` (``stages 9:1111``). The testbench
       passes every run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=flag-stage-16``
     - stage 16 of the flag history takes stage 15 at a reset edge (mutant 4
       of seed 3 at ``rtl/ind_blanker.sv:69``)
     - FAIL in all ten runs with 12 errors, with known flags in
       ``core_reset`` and ``handshake`` (``stages 16:1111``). The testbench
       passes every run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=input-reset-value``
     - bit 45 of the input register's reset value set (mutant 12 of seed 3
       at ``rtl/ind_input.sv:13``)
     - FAIL in all ten runs with 1,198 errors, one in each cycle after a
       reset edge, the first ``RESET CLEAR input: in_valid 0 in_data
       200000000000, reset at the last edge 1``. The testbench passes every
       run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=window-held``
     - ``stage5_in_window`` read as 1 (mutant 5 of seed 3 at
       ``rtl/ind_kurtosis.sv:24``)
     - FAIL in all ten runs with 28 errors, one after each core reset (13 in
       ``handshake``), the first
       ``RESET CLEAR kurtosis: burst_flag_valid 1 in cycle 9 after the
       reset, expected 0``. The testbench passes every run.
   * - ``make check-gate-reset GATE_RESET_DAMAGE=window-boundary``
     - ``stage5_in_window`` set in the first cycle after a reset (mutant 95 of
       seed 2 at ``rtl/ind_kurtosis.sv:30``)
     - FAIL as ``window-held``, with the same 28 errors
   * - ``make check-assertions-start ASSERTIONS_START_DAMAGE=reset-seen``
     - every assertion without its wait for the first reset, as in release
       1.3
     - FAIL, 644 of 1,000 runs with 36,024 assertion failures, all before the
       pin resets reached the registers (32,015 of ``map_access_exclusive``,
       2,944 of the aligner's checks, 540 of ``zero_q_when_invalid``, 263 of
       ``single_cycle_flag_valid``, 262 of ``idle_output_is_zero``)
   * - ``make check-map-clock MAP_CLOCK_DAMAGE=read-setup``
     - ``read_setup`` inverted where it selects the read address of channel
       5 (mutant 111 of seed 2 at ``rtl/ind_aligner.sv:157``)
     - FAIL in ``read_setup_load`` only, ``BENCH FAIL`` with 20 mismatches
       (the bench's limit), the first ``MISMATCH core cycle 2427 (n 2385)
       ch_erasure expected 0x800 got 0x0``, 21 cycles after the first delay
       load. The map monitor reports no error, and the bench's ten runs pass.

Limits
------

- ``make check-spares`` measures from cell centres to cluster centres, so a
  cell within 30 um of a centre can still be farther from the spare that an
  ECO would take. The revision cells are compared box to box (at most 1 um
  apart), not by row.
- A spare flop's clock is traced through buffers and inverters only, so a
  spare behind a clock gate fails the check.

- The expected inversion of a chain is its length. An inverter added on a scan
  path after stitching fails the check until the chain report is written again.
- The scan check reads the report and listing of the same stitching as the
  netlist. The routed netlist must therefore be checked with the report of its
  own build.
- The reset check drives one fixed stimulus. It shows that these traffic
  patterns leave no unknown output, not that no other pattern can.
- The netlist runs have no timing, so they say nothing about hold or reset
  recovery.
- The history gate check sees ``scan_en`` at 0 only, as the testbench holds
  it. No run starts a reset while the gate is closed, so the reset term of the
  enable is never the only thing that holds it open.
- ``reset_idle`` uses resets of the minimum length only. A reset of one cycle
  is outside the specification, and no run has one.
- The bypass run checks the internal resets, not the registers behind them.
  The reset runs with ``test_mode`` at 1 reach the registers from the pins,
  but no run shifts or captures: the scan shift check covers shift, and
  capture is covered by timing (sign-off's ``capture`` mode) and by the exit
  check, not by a capture simulation.
- The reset-clear monitors watch the input register, the impulse line, the
  flag history and the kurtosis window count. Other registers with a reset
  term are held to it only through the outputs that the bench compares. The
  line rules mean something only at reset edges that meet known marks, and
  the ten runs give only 7 such edges for the impulse line and 2 for the flag
  history. A stage that the line rules watch is caught only if the stage
  before it holds a mark at one of them, which is true for the four stages of
  the survivors below but is not shown for every stage.
- ``read_setup_load`` moves the delay of channel 5 only, around its own read
  set-up. The same timing for the other channels rests on the identical RTL of
  their aligners, which differ only in their slot constants.

Mutant survivors
----------------

The sign-off mutant check does not draw the same mutants in every run of one
build (see The mutant draw), so each figure here names its run. In run m1 of
2026-12-26 (``signoff run signoff/jawfish_ind.toml --only
lock,design,bench,mutants --out build/signoff/mut_a`` on commit 87ff315, the
RTL of release 1.1, with no layout built) it passes with three survivors: 28
of 30 drawn mutants caught and one more proved equivalent by the check itself,
19 of 20 in control logic and one more proved. Runs r15 and r16 of release 1.1
gave the same figures. A clean rebuild of release 1.1 (``make signoff``) drew
differently: the check proved the line 37 mutant and three others equivalent,
caught 29 of 30 drawn mutants and left two survivors, those of lines 35 and
33. None of the four survivors changes an output in the testbench's runs. The
history gate check kills the two of lines 35 and 33, and the equivalence tool
proves the other two equal to the unchanged design, one of them at the top and
one at the ports of its unit.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Shown by
     - Result
   * - ``rtl/ind_envelope.sv:35`` (control)
     - bit 0 of the idle counter's next value inverted outside valid cycles.
       The counter stays at 0 and the history gate never closes.
     - ``make check-history-gate HISTORY_GATE_DAMAGE=never-close``
     - killed (see Bad inputs). The sign-off check still lists it as a
       survivor (runs m1 to m5 and the clean rebuild), because its testbench
       cannot see the gate.
   * - ``rtl/ind_envelope.sv:33``
     - bit 0 of the idle counter's reset value inverted. The counter leaves
       reset at 1, and the history gate closes after 15 idle cycles that
       follow a reset, one cycle early.
     - ``make check-history-gate HISTORY_GATE_DAMAGE=reset-one``, in the run
       ``reset_idle``
     - killed (see Bad inputs). A survivor of the clean rebuild only. It is
       not equivalent: it changes outputs after a reset of one cycle.
   * - ``rtl/ind_aligner.sv:141``
     - bit 3 of ``{read_frame, 5'd0} + 13'd64`` stuck at 0 in channel 6
     - ``make equiv-mutants``, at ``jawfish_ind``, from any power-up state
     - EQUIVALENT in 14 s
   * - ``rtl/ind_envelope.sv:37``
     - bit 1 of the idle counter inverted at the increment's input. The
       counter runs 0, 3, 2, 1, 4, 7, 6, 5 and so on, and still reaches 16
       after 16 idle cycles.
     - ``make equiv-mutants``, at ``ind_envelope``, from the states after 2
       reset cycles
     - EQUIVALENT in 96 s. At ``jawfish_ind`` the proof found no answer.

``make equiv-mutants`` first proves the netlist synthesized from the
unchanged RTL (``build/synth/jawfish_ind.v``) equal to that RTL, as
``make equiv-synth`` does (22 s). For each mutant, ``scripts/equiv_mutants.sh``
writes a copy of the RTL in ``build/equiv_mutants`` in which a ``sed`` line
changes the one line as the sign-off report gives it, and proves the same
netlist equal to the copy. At the top the aligner's mutants are confined to
the report's channel by the ``CHANNEL`` parameter (6 for line 141, 7 for line
166). Every proof holds ``scan_en`` at
0 and shows that each power-up state of the netlist behaves as some state of
the RTL. The mutated and the unchanged RTL therefore have one implementation
in common. The ``rtl/`` files are never changed.

The second envelope mutant changes the counter's code, not the cycle in which
it reaches 16. Bit 1 of the mutant's counter is the XOR of bits 1 and 0 of the
unchanged one, so no register of one design pairs with a register of the
other. At ``jawfish_ind`` the tool found no such relation from any power-up
state, nor from a reset of 4 or 40 cycles, within budgets of 900 to 1,800 s
(the jobs and answers are in ``tools/README.rst``). We therefore proved it at
the ports of ``ind_envelope``. A netlist of the unchanged unit, synthesized
for the proof, is proved equal to the unchanged unit (2 s) and to the mutated
one (96 s), both from the states after the unit's reset has been high for 2
cycles. The top instantiates ``ind_envelope`` once and drives its reset from
the core reset, which a reset of the minimum length holds high for 32 cycles.
The top therefore behaves the same after every core reset. This step rests on
that argument, and the proof at the top level stays open.

The line 33 mutant has no such proof, because it is not equivalent. From the
first reset edge on, the squarer's q is zero, and the history shifts it in
while the reset holds its gate open. After a reset of 2 cycles or more, the
15 idle cycles in which the mutant's gate stays open therefore leave only
zeros in the history, and the outputs are those of the unchanged design. After
a reset of one cycle, the oldest row still holds the q of the cycle before the
reset when the mutant's gate closes, and the running power drifts by it in
every cycle until valid input returns. ``make equiv-mutants
EQUIV_MUTANTS=envelope-33-bit0-top`` gives ``NOT EQUIVALENT at jawfish_ind``
in 526 s, with ``blk_data[25]`` differing in frame 544: the proof starts from
a 4-cycle core reset, but ``core_rst_n`` and ``test_mode`` are free after it,
and the tool's diagnosis names ``core_rst_n`` at 0 with ``test_mode`` at 1,
the reset bypass. At ``ind_envelope`` (``EQUIV_MUTANTS=envelope-33-bit0``),
where ``sq_q`` is free in invalid cycles as well, it gives ``NOT EQUIVALENT``
in 33 s, with ``impulse_event`` differing in frame 80. A four-state
simulation of the squarer with the unchanged and the mutated envelope side by
side, not kept, drove 20 resets, each after full-scale input and before 20
idle cycles: resets of 1 cycle gave 479 cycles in which ``impulse_flag`` or
``impulse_event`` differ, resets of 2, 3 and 32 cycles none. The
specification's minimum reset is 32 core edges, so the mutant changes no
output in the specification's use, and it is killed on the gate's rule by the
history gate check instead.

Bits 0 to 5 of ``{read_frame, 5'd0} + 13'd64`` are always zero, so bit 4
stuck at 0 (``EQUIV_MUTANTS=aligner-141-bit4``) is equivalent too (15 s). The
failing input of the target is bit 6 stuck at 0 (see Bad inputs).

.. list-table::
   :header-rows: 1

   * - Command
     - Output
     - Run time
   * - ``make equiv-mutants``
     - ``aligner-141-bit3: EQUIVALENT at jawfish_ind`` (18 s),
       ``ind_envelope unchanged: EQUIVALENT``,
       ``envelope-37-bit1: EQUIVALENT at ind_envelope`` (151 s),
       ``ind_aligner unchanged: EQUIVALENT``,
       ``aligner-166-bit5: EQUIVALENT at ind_aligner`` (4 s),
       ``equiv-mutants: PASS, 3 mutants proved equal to the unchanged RTL's
       netlist``
     - 3 min 17 s, on a machine with other jobs (2 min 7 s for the first two
       alone, before)
   * - ``make equiv-mutants EQUIV_MUTANTS=aligner-141-bit4``
     - ``EQUIVALENT at jawfish_ind``
     - 15 s for the proof
   * - ``make equiv-mutants EQUIV_MUTANTS=envelope-37-bit1-top``
     - ``envelope-37-bit1-top: NO ANSWER at jawfish_ind``, from the states
       after a 4-cycle core reset, and the target fails
     - 22 min 39 s
   * - ``make equiv-mutants EQUIV_MUTANTS=envelope-33-bit0-top``
     - ``envelope-33-bit0-top: NOT EQUIVALENT at jawfish_ind``, from the
       states after a 4-cycle core reset, and the target fails
     - 526 s for the proof
   * - ``make equiv-mutants EQUIV_MUTANTS=envelope-33-bit0``
     - ``ind_envelope unchanged: EQUIVALENT`` (3 s),
       ``envelope-33-bit0: NOT EQUIVALENT at ind_envelope``, from the states
       after 2 reset cycles, and the target fails
     - 33 s for the proof

Two earlier survivors got better tests: the ``random`` run has idle gaps of
5 to 40 cycles, some behind a full-scale cycle, and the ``kurtosis`` run has
windows whose compare misses equality by less than the lowest digit of S2^2.

Seed runs r20
~~~~~~~~~~~~~

Seed runs r20 (seeds 1, 2, 3) are ``signoff run signoff/jawfish_ind.toml
--only lock,design,bench,mutants --seed N`` with N = 1, 2 and 3, each with its
own ``--out`` folder, on commit 1b3df34, whose RTL is that of release 1.2.
The figures below are from their first pass on that commit, without ``drc``
and ``lvs``. Run r20 repeated them with ``--only drc,lvs,mutants`` on the
release build of run r19 and drew the same survivors, with the same figures
(``runs/r19_release_1_2.rst``). Every run met both bars:

.. list-table::
   :header-rows: 1

   * - Seed
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant check
     - Survivors
   * - 1
     - 28 caught, 1 more proved
     - 19 caught
     - 315 s
     - 11, 28, 100
   * - 2
     - 30 caught, 1 set aside
     - 17 caught, 1 more proved, 1 set aside
     - 384 s
     - 93, 95, 111
   * - 3
     - 26 caught
     - 19 caught
     - 307 s
     - 4, 5, 12, 15, 96

Mutants 100 of seed 1 and 96 of seed 3 are the same change, so the runs left
ten distinct mutants. We read each one's change in ``mutants.csv`` and in the
mutated netlist of its run (``mutants/mutated.v``), where a mutant is one
term of the ``signoff_select`` vector. The testbench passes all ten in its
ten runs, in sign-off and, for the nine that we planted, in our damaged runs
of those runs as well. One is proved equivalent by ``make equiv-mutants``,
and our own checks kill the other nine, each planted by a damage mode of its
own (see Bad inputs).

.. list-table::
   :header-rows: 1

   * - Seed and number
     - Mutant
     - Change
     - Killed or proved by
     - Result
     - Run time
   * - 1: 11 (all)
     - ``rtl/ind_reset_sync.sv:22``
     - ``test_mode`` stuck at 0 at the input of the ring synchronizer's bypass
       inverter. With ``test_mode`` at 1 the ring reset then also needs the
       synchronizer, so it is asserted two ring edges after the pin falls
       instead of at once.
     - ``make check-reset-x RESET_X_DAMAGE=bypass``
     - killed in the bypass run
     - 3 s
   * - 1: 28 (all)
     - ``rtl/ind_code.sv:30``
     - the core reset stuck at 0 in the shift enable of impulse line stage
       41, which takes stage 40 at a reset edge instead of zero
     - ``make check-gate-reset GATE_RESET_DAMAGE=code-stage-41``
     - killed in ``core_reset`` and ``handshake``, and at power-up in every
       run
     - 12 s
   * - 1: 100 (control), 3: 96 (control)
     - ``rtl/ind_code.sv:30``
     - the shift enable of impulse line stage 76 stuck at 1, so stage 76
       takes stage 75 at a reset edge
     - ``make check-gate-reset GATE_RESET_DAMAGE=code-stage-76``
     - killed in ``random``, and at power-up in every run
     - 12 s
   * - 2: 93 (control)
     - ``rtl/ind_blanker.sv:69``
     - the core reset stuck at 0 in the shift enable of flag history stage
       9, which takes stage 8 at a reset edge
     - ``make check-gate-reset GATE_RESET_DAMAGE=flag-stage-9``
     - killed in ``core_reset`` and ``handshake``, and at power-up in every
       run
     - 11 s
   * - 3: 4 (all)
     - ``rtl/ind_blanker.sv:69``
     - the shift enable of flag history stage 16 stuck at 1, so stage 16
       takes stage 15 at a reset edge
     - ``make check-gate-reset GATE_RESET_DAMAGE=flag-stage-16``
     - killed in ``core_reset`` and ``handshake``, and at power-up in every
       run
     - 12 s
   * - 3: 12 (all)
     - ``rtl/ind_input.sv:13``
     - bit 45 of ``in_data``'s reset value set, so the delay line fills with
       it during a reset
     - ``make check-gate-reset GATE_RESET_DAMAGE=input-reset-value``
     - killed in every run
     - 13 s
   * - 2: 95 (control)
     - ``rtl/ind_kurtosis.sv:30``
     - ``window_boundary`` stuck at 1 in the next value of
       ``stage5_in_window``, which is then set in the first cycle after a
       reset
     - ``make check-gate-reset GATE_RESET_DAMAGE=window-boundary``
     - killed after every reset
     - 11 s
   * - 3: 5 (all)
     - ``rtl/ind_kurtosis.sv:24``
     - ``stage5_in_window`` stuck at 1 where it is read
     - ``make check-gate-reset GATE_RESET_DAMAGE=window-held``
     - killed after every reset
     - 11 s
   * - 2: 111 (control)
     - ``rtl/ind_aligner.sv:157``
     - ``read_setup`` inverted where it selects the read address of channel
       5. The address register then loads ``read_word`` in every cycle but
       the two set-up cycles and holds it through the read set-up.
     - ``make check-map-clock MAP_CLOCK_DAMAGE=read-setup``, in the run
       ``read_setup_load``
     - killed by the bench's compare
     - 11 s
   * - 3: 15 (all)
     - ``rtl/ind_aligner.sv:166``
     - bit 5 of ``last_word``'s value while in reset or disabled (line 168)
       set in channel 7
     - ``make equiv-mutants``, at ``ind_aligner``, from any power-up state
     - EQUIVALENT in 4 s
     - 23 s alone (``EQUIV_MUTANTS=aligner-166-bit5``), with the netlist's
       own proof

Seven of them act only around a reset, and none of these changes an output
after a reset of the specified minimum of 32 edges, by the following
reasoning. The stage mutants of the impulse line and the flag history differ
from the unchanged design for one reset edge: at the second edge the stage
before them is zero, and so are they. The kurtosis pair closes window -1 at
the first wrap of the window count, four cycles after the reset, and gives
``burst_flag_valid`` in cycle 9. The cycles of that window lie in the reset,
so after a reset of the minimum length it holds only zeros and flags nothing,
and ``burst_pending`` is already zero. The input mutant leaves the bit in
delay-line stages whose valid bit is 0. After a reset that flushes all 18
stages these stages lie ahead of the first valid cycle, which overwrites
them. A reset of one cycle, or a few, could carry the difference to an output,
as with the envelope's line 33, and we did not try to prove any of the seven
equivalent under longer resets. Each one breaks a rule of the specification,
however, and the monitors of ``make check-gate-reset`` hold the design to
those rules after every reset. The impulse line and the flag history are zero
after the first reset edge (section Resets), an invalid cycle carries zero
samples, in reset too (sections Cycle numbering and Input and delay line),
and the flag of window w is valid in cycle 64w + 73, so none comes before
cycle 73 (section Kurtosis detector).

Mutant 11 acts only with ``test_mode`` at 1, which the bench never sets. The
specification bypasses the synchronizer from the pin in ``test_mode``
(section Resets), and the bypass run of ``make check-reset-x`` holds both
internal resets to that, and the reset runs with ``test_mode`` at 1 hold the
registers behind them. In ``capture`` the tester holds both resets inactive,
and reset patterns capture at the shift period (specification, Test modes).

Mutant 111 is a fault in the specified use. The specification reads the delay
of a map read in the set-up cycle (section Map read and word buffer). The
mutant reads the address with the delay of the cycle before and takes the tag
from the cycle after, so a commit that loads a new delay for channel 5 in a
cycle with n mod 16 = 12 or 13 leaves a word in the buffer under the wrong
tag. The bench's ``handshake`` run loads such a commit only for channel 6,
and so the new run ``read_setup_load`` of ``make check-map-clock`` loads two
for channel 5 (see Map SRAM clock gate).

Mutant 15 changes a value that is never read. While ``last_word`` holds it,
``words_written`` is 0, since both are cleared together, and a word counts as
written only if its age is below ``words_written``. The first write loads
``last_word`` as it counts to 1. ``EQUIV_MUTANTS=aligner-166-bit5``
proves this at the ports of ``ind_aligner`` from any power-up state, with the
change made in the unit itself: the unit is synthesized with its default
``CHANNEL`` of 0, and the RTL of every channel differs only in its slot
constants, which the argument does not use. The top instantiates one
aligner per channel, and the rest of the design sees an aligner only at its
ports, so the top behaves the same with the mutant in channel 7. This step
rests on that argument. At ``jawfish_ind`` the tool found no answer, from any
power-up state (``EQUIV_MUTANTS=aligner-166-bit5-top``, 682 s) nor after a
4-cycle core reset (``aligner-166-bit5-top-reset``, 1,356 s, its search
budget used up), so the proof at the top stays open (see the tool layer
notes, section Findings, for the answers). Clearing ``words_written`` to 1
instead (``aligner-166-count1``) gives ``NOT EQUIVALENT at ind_aligner`` in
10 s, with ``unwritten_event`` differing (see Bad inputs).

The mutant draw
---------------

The sign-off mutant check can draw other mutants, and give other verdicts, in
two runs of one build. Runs m1 to m6 of 2026-12-26 show where. Each ran
``signoff run signoff/jawfish_ind.toml --only lock,design,bench,mutants --out
build/signoff/NAME`` (what ``make ci`` runs, without coverage) on commit
87ff315, from a build folder without layout: these checks need only the
sources. Runs m4 and m5 also found the synthesized netlist, which a proof of
ours had built meanwhile. Each ``--out`` folder holds ``report.json`` and
``mutants/mutants.csv``, with each mutant's place, change, verdict and the
bench run that caught it, and ``mutants/proofs``, with each proof's command and
log.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NAME`` and options
     - Load
     - Mutant check
     - Result (all; control)
     - Survivors
   * - m1
     - ``mut_a``
     - alone, load average 0.2 at the start
     - 122 s
     - 28 of 30 caught, 1 proved; 19 of 20 caught, 1 proved
     - ``rtl/ind_aligner.sv:141``, ``rtl/ind_envelope.sv:37`` and ``:35``
   * - m2, m3
     - ``mut_b``, ``mut_c``
     - both at once, load average 14 on 15 cores
     - 152 s, 153 s
     - as m1
     - as m1
   * - m4
     - ``mut_d``
     - beside 12 busy loops of ours and an equivalence proof on 4 threads,
       load average up to 49
     - 383 s
     - as m1
     - as m1
   * - m5
     - ``mut_e``, ``-j 2``
     - beside our own checks and other jobs of the machine, load average 6
       at its end
     - 399 s
     - as m1
     - as m1
   * - m6
     - ``mut_s1``, ``--seed 1``
     - alone
     - 79 s
     - 28 of 30 caught, 1 proved; 19 of 20 caught, none proved
     - ``rtl/ind_reset_sync.sv:22`` (``test_mode`` stuck at 0 at the bypass
       inverter), ``rtl/ind_code.sv:30`` twice

Runs m1 to m5 drew the same 52 mutants in the same order (31 for all and 21
for control, one of each replaced after its proof) and gave each the same
verdict. The machine is shared, so the load averages count other jobs too.
Only the column ``run`` changed, for 2 to 10 caught mutants, because
the bench's runs go in parallel and the first to fail is named. Load and cores
took the check from 122 s to up to 399 s and changed nothing else. ``--seed``
moved the whole draw.

Sign-off's help names what else moves it. The draw comes from each
expression's own text, a mutant that a proof shows to change no output is
replaced by a new draw, and one still undecided after about a minute is a
survivor. The proofs are where runs differ. Each proof command
(``mutants/proofs/proofN.log.cmd``) runs under ``prlimit --cpu=20``, and the
search before it (``spreadN.log.cmd``) under ``--cpu=13``. Mutants 24 and 97
(``rtl/ind_ring.sv:95`` and ``:200``) were proved in every run, by that search
in under 0.2 s. The proofs of the three survivors take close to their limit.
In m2 and m3 all three ended undecided with ``Reached limit on the number of
timeframes (8)`` after 15 to 18 s. In m1 that of line 37 did so, while those
of lines 141 and 35 left empty logs, stopped before an answer, and in m5
those of lines 141 and 37 ended undecided and that of line 35 left an empty
log. In m4 all three left empty logs. No run ended one of them in a proof, so the draw stayed.

A run in which such a proof ends in a proof within its limit replaces the
mutant by a new draw, whose verdict can differ. The clean rebuild of release
1.1 proved the line 37 mutant and three others (the line 141 mutant among
them, as it is no survivor there), and one of the mutants drawn in their place
was that of line 33, which survived. The mutant figures are therefore those of
one run, and another run of the same build may give others. What let those
proofs end there is not known: none of runs m1 to m6, quiet or loaded, proved
them, and a loaded run only stopped more of them early. Every run met both
bars.

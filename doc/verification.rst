Jawfish-IND own checks
======================

Jawfish-IND is verified against its reference model by the top-level testbench
(see the testbench notes) and by sign-off. Three short simulations of our own
cover what neither of them measures: a shift through every scan chain of a
stitched netlist, the outputs after each reset from an unknown start, and the
two decision latencies of the requirements. All three run in the four-state
simulator and finish in a few seconds.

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
     - RTL and the placed netlist
     - ``tb/checks/reset_x_tb.sv``
     - ``scripts/check_reset_x.sh``
   * - ``make check-latency``
     - RTL
     - ``tb/checks/decision_latency_tb.sv``
     - ``scripts/check_decision_latency.sh``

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
   * - ``SCAN_DAMAGE``, ``RESET_X_DAMAGE``, ``LATENCY_DAMAGE``
     - ``none``
     - run on a damaged copy instead (see Bad inputs)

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
The ring writes every setting, enables all eight channels, commits, and reads
the registers back between frames for another node.

A domain's outputs (``blk_valid``, ``blk_data``, ``ch_erasure_valid`` and
``ch_erasure`` for the core, ``ring_out_valid`` and ``ring_out_data`` for the
ring) are checked at every falling edge from the cycle after edge E'+2, when its
reset has cleared the registers (see the specification, section Resets), to the
end of the run. The pins are held low for the minimum lengths of 32 core and 4
ring edges unless the table says otherwise.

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

A core that leaves reset while the ring is still unknown takes an unknown
commit request and loads unknown shadows, so no case lets the core run before
the ring reset has acted. A run also fails if its outputs were known before the
first clock edge (a two-state start) or if it saw no valid output, no marked
erasure or no ring output beat. Note that the RTL is optimistic about an
unknown ``if`` condition, which the netlist run does not share.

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

Results
-------

These were run on the RTL of the working tree and on ``build/flow/place.v``
with its chain report. The routed netlist of the back-end build
(``build/backend/results/asap7/jawfish_ind/base/6_final.v``, 389 to 512 flops
a chain, 7,908 flops) passed the scan shift and the reset check too.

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
   * - ``check-latency``
     - pass: impulse decision after 6 cycles in every lane (limit 12), burst
       flag after 10 cycles in both windows (limit 16)
     - 1 s

In every reset case the RTL and the placed netlist gave the same activity
counts (for ``both``: 7,463 valid output cycles, 8,878 erasures, 1,688 of them
marked, 393 ring output beats). Both latencies are the ones that the
specification derives (stage 6, and cycle 64w+73 for a window ending in cycle
64w+63).

Bad inputs
----------

Each driver can damage a copy in ``build/checks`` and run on it. Every damaged
run fails.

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
   * - ``make check-latency LATENCY_DAMAGE=late-flag``
     - seven more stages in front of ``impulse_flag``
     - FAIL, impulse decision after 13 cycles

Limits
------

- The expected inversion of a chain is its length. An inverter added on a scan
  path after stitching fails the check until the chain report is written again.
- The scan check reads the report and listing of the same stitching as the
  netlist. The routed netlist must therefore be checked with the report of its
  own build.
- The reset check drives one fixed stimulus. It shows that these traffic
  patterns leave no unknown output, not that no other pattern can.
- The netlist runs have no timing, so they say nothing about hold or reset
  recovery.

Mutant survivors
----------------

The sign-off command's mutant check passes, with three survivors that no test
can kill. We found each by reasoning and did not prove it with a tool.

- ``rtl/ind_aligner.sv:141``, bit 3 of ``{read_frame, 5'd0} + 13'd64`` stuck at
  0. Bits 4 to 0 of both operands are zero, so bit 3 of the sum is always zero.
- ``rtl/ind_envelope.sv:37``, bit 1 of the idle counter inverted in its
  increment. The counter then runs 0, 3, 2, 1, 4, 7 and so on, still reaching 16
  after 16 idle cycles, so the history gate closes in the same cycle.
- ``rtl/ind_envelope.sv:35``, bit 0 of the increment's result inverted. The
  counter stays at 0, so the history gate never closes during idle input. The
  history then keeps shifting in zeros, which changes power and no output.

Two earlier survivors got better tests: the ``random`` run has idle gaps of
5 to 40 cycles, some behind a full-scale cycle, and the ``kurtosis`` run has
windows whose compare misses equality by less than the lowest digit of S2^2.

Run r41: the capture mode
=========================

Release 1.5 times scan capture, ``capture`` (``test_mode`` at 1, ``scan_en``
at 0), in both grades at the functional clocks: ``core_clk`` at 941 or 833 ps,
``ring_clk`` at 10 ns, and the ``func`` port budgets of the locked limits.

Constraints
-----------

Capture differs from ``func`` in two things only. ``test_mode`` selects the
reset pins through the bypass, and the tester holds both resets inactive
through every at-speed capture (specification, Test modes). So
``constraints/capture.sdc`` reads ``func.sdc`` and then sets ``test_mode`` and
both reset pins to 1 by case analysis. The scan ports keep half a period of
their chain's clock, as in ``func``, and the crossings keep their bound of one
core period with hold not checked. The two reset exceptions of ``func.sdc``
match no path in capture, and match paths in ``func``. A reset pattern
captures at the shift period, where ``shift`` times the pins. Both levels'
modes files add the mode, and sign-off's ``sdc`` check no longer notes that the
locked capture entries match no mode.

The test-mode section of the specification was reviewed from the
requirements, the plan and the section alone (design review notes, Test
modes, C1 to C10). The constraints had been drafted before the review. No
finding changed them, and C3, C5, C6 and C8 name runs below.

Capture on release 1.4's layouts
--------------------------------

Before any change, release 1.4's routed databases were timed in ``capture``
with the flow's stage timing (extracted parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - 941 ps, ``func``
     - +78.3
     - +22.1
     - +10.4
   * - 941 ps, ``capture``
     - +78.3
     - +22.1
     - +10.4
   * - 833 ps, ``func``
     - +52.3
     - +28.3
     - +12.1
   * - 833 ps, ``capture``
     - +52.9
     - +28.3
     - +12.1

Capture met its goals on the old layouts as well. It loses the paths from the
second stage of each reset synchronizer, since the reset is a constant, and
gains none. The worst path at 833 ps is the same in both modes,
``ch_strobe[2]`` into channel 2's ``strobe_port``; its last gate also takes
the reset, which is constant in capture, and its arrival came 0.6 ps
earlier.

Capture on release 1.5's layouts
--------------------------------

Sign-off on the working builds of release 1.5 (run r44 has the clean build):

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func`` setup SS / hold FF (ps)
     - ``capture`` setup SS / hold FF (ps)
     - ``shift`` setup SS / hold FF (ps)
   * - 941 ps
     - +83.8 / +11.1
     - +83.8 / +11.1
     - +405.8 / +11.1
   * - 833 ps
     - +65.8 / +10.5
     - +65.8 / +10.5
     - +431.6 / +10.5

Capture equals ``func`` at every corner in both grades. The worst setup paths
are the functional ones: ``u_kurtosis.stage5_s2[0]`` to ``stage5_s2[23]``
(+83.8 ps) at 941 ps, and ``u_shadow.cfg_ch_span[15]`` to channel 1's
``phase[23]`` (+65.8 ps) at 833 ps. The worst hold ends are scan hops, which
every mode times. The flow repairs hold in capture in its own sessions, and
there was nothing left for them after ``func`` (4 and 3 buffers on the global
routes, none after routing).

Paths from the reset pins (review C5)
-------------------------------------

Reset patterns pulse a pin at the shift period, and ``shift`` times the pins
through the bypass. The endpoints reached from each pin in ``shift`` were
counted against those reached from the synchronizer's second stage in
``func``, on the final databases at SS:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func``, from ``u_core_reset_sync.sync_stage2``
     - ``shift``, from ``core_rst_n``
     - ``func``, from ``u_ring_reset_sync.sync_stage2``
     - ``shift``, from ``ring_rst_n``
   * - 941 ps
     - 1,748 (1,672 D, 75 clock gate ENA, 1 SI)
     - 1,748 (1,673 D, 75 ENA)
     - 469 (467 D, 1 ENA, 1 SI)
     - 469 (468 D, 1 ENA)
   * - 833 ps
     - 1,748, the same split
     - 1,748, the same split
     - 469
     - 469

The pin reaches every register and clock-gate enable that the synchronized
reset reaches (the extra D is the first synchronizer stage, and the SI is the
second stage's scan successor), so ``scan_en`` does not hide those arcs in
``shift``. The worst setup from the pins in ``shift`` was +378.7 ps (941) and
+435.3 ps (833) against the 2 ns budget.

``scan_en`` (review C6)
-----------------------

No mode times ``scan_en``, which is a constant in each. With its case taken
off and a zero input delay on ``core_clk``, at SS: 8,249 sinks at 941 ps
(8,233 SE pins of scan flops and clock gates, 8 ``ce_in`` and 8 ``we_in``) and
8,248 at 833 ps, the latest arrival 1,186.8 ps (941) and 1,588.0 ps (833), and
the worst slew at an SE pin 284.6 and 226.0 ps. Against the rule of 10 ns
between a change of ``scan_en`` and the next clock edge that leaves at least
6.4 ns with the 2 ns input budget.

Map SRAMs (review C2, C9)
-------------------------

``make report-sram-shadow`` counts the stuck-at sites that capture cannot
reach through the map SRAMs: 954 per SRAM (278 on its own pins, 512 on the D
pins of the 256 word-buffer flops loaded from ``rd_out``, 164 on 39 write-side
cells), 7,632 of 238,658 sites (3.20%) on release 1.4's routed netlist and of
237,522 (3.21%) on release 1.5's at 941 ps. The table of other classes in the
specification (section Coverage) comes from the same report.

The maps are left to a functional map test. The bench's ``aligner`` run was
run in Verilator on a copy of the RTL whose channel 3 map clock gate has its
enable tied low, and on the unchanged RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - unchanged RTL
     - channel 3 gate enable tied low
   * - ``aligner``
     - pass
     - fail, 261 mismatches, 20 of 146 events without marks
   * - ``workload``
     - pass
     - fail, 275 mismatches, 17 of 89 events without marks

.. code-block:: text

   aligner:  MISMATCH core cycle 5103 (n 5061) ch_erasure expected 0x8c got 0xc [part aligner]
   workload: MISMATCH core cycle 2802 (n 2760) ch_erasure expected 0xc0 got 0x0 [part workload]

The dead map's output held the simulator's initial zero, so the fault showed
as missing marks. A real SRAM could fail otherwise.

Not checked
-----------

No pattern generation or fault simulation was run, so the coverage figures
are structural counts. No capture procedure was simulated at gate level with
timing. Dynamic supply drop is checked in no mode (run r43 states the test
power).

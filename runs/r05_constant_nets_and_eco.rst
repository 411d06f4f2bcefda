Run r05: constant nets, ECO and hand-off views
==============================================

This run took the netlist of commit 944501f (the reset bypass built from LVT
cells, 26,605 placed cells on a 209.95 x 131.22 um die) from placement to GDS
and the hand-off views with ``make backend``. Against r03 it adds the repair
of the nets that case analysis holds constant (after the tree, with a 20%
slew and load margin), the count of their slew and load violations in our
timing, and an ECO stage on the routed database that repairs setup, hold and
those violations in one session per mode and corner. The shift constraints carry
the bound of commit 784f9fd on ``core_rst_n`` into the ring side's core-reset
synchronizer (2,941 ps), without which shift setup misses by 1.5 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func SS (ps)
     - TNS (ps)
     - Hold func SS / FF (ps)
     - Hold shift (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - tree
     - +16.2
     - 0
     - +18.7 / +9.1
     - -34.7
     -
     -
     - 5,328
   * - global route
     - +16.0
     - 0
     - +37.9 / +18.1
     - -29.8
     - 0
     -
     - 5,704
   * - detailed route
     - +20.9
     - 0
     - +30.9 / +7.3
     - -24.6
     -
     - 0
     - 5,704
   * - ECO (final)
     - +20.9
     - 0
     - +35.6 / +15.9
     - +15.9
     -
     - 0
     - 5,706

The final database has 37,691 cells, of which 11,630 are buffers (10,571 of
them hold buffers from the flow's 20 ps margin, see r04) and 0.54% are SLVT.
The core_clk tree has 607 buffers, 219 ps of latency and 19 ps of skew at SS,
the ring_clk tree 35 buffers and 6 ps of skew. Clock pin slew is 32 ps at
typical. The SRAM clock pins are 17 to 26 ps ahead of the registers' mean. Each
stage took 9 to 28 s, and ``make backend`` took under 4 minutes with the
placement, the 21 timing sessions, the views and the picture.

The ECO had nothing to do in func and repaired the two reset synchronizer
first stages in shift at FF::

    mode shift, corner fast
    before  setup    704.6 ps (0 ends), hold    -21.0 ps (2 ends), 0 slew or load violations
    26 cells added, 52 nets routed again
    router markers 0
    after   setup    700.3 ps (0 ends), hold     15.9 ps (0 ends), 0 slew or load violations

The ECO first ran one session per mode with both corners loaded. There its hold
read 3.7 ps better than our one-corner timing of the result (7.1 against
3.4 ps with a 5 ps margin), and with a 10 ps margin the repair spent 259
buffers on the same two ends. One session per corner, as sign-off times them,
needed 26.

Sign-off and checks
-------------------

``signoff run`` with ``--only`` placement, macros, grid, routing, corners,
parasitics, slack, clocks, electrical, drc and lvs gave SIGNOFF PARTIAL with
all eleven checks passed::

    figures: die_area_um2=27550 core_area_um2=26095 cell_area_um2=5706.4 wire_length_um=1.8029e+05
    setup_slack_func_SS_ns 0.0321   hold_slack_func_FF_ns 0.0151   hold_slack_shift_FF_ns 0.0151
    clock_latency_ns 0.222   clock_skew_ns 0.0181   port_skew_ns 0.0079   clock_slew_ps 30.435
    drc_violations 0 (40,833 stock markers on 59 of 294 windows not judged)

Sign-off reads 11 ps more setup slack than our timing and 0.8 ps less hold.
The hand-off views passed their own check, and the routed netlist was proved
equal to the RTL::

    VIEWS PASS: 11 views of jawfish_ind agree with its DEF
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The kurtosis stage-slack report on the final database gives a spread of
119 ps (stage 6 at +140 ps, stage 10 at +21 ps), within the 150 ps limit.

Not run here: power, ir, gatesim, the logic checks and the sdc checks. The
stock final report of the flow reads 4.1% static drop on VDD and VSS at SS with
its own default activity, which is not the sign-off condition (workload power
at typical, bump sources) but deserves a look at the grid.

Runs r15 and r16: release 1.1
=============================

``make signoff`` rebuilt the block from a clean checkout of commit 7f12790,
with an empty home folder, through synthesis, placement, the clock tree,
routing, the ECO, the GDS and the hand-off set, and ran the whole sign-off and
every check of our own on that build (run r15, 19 min 26 s on 15 cores). The
RTL is that of commit 781888e, with the map SRAM clock gate, and the flow has
the SRAM clock aim of run r14. The release sign-off (``signoff run
signoff/jawfish_ind.toml --release``) then ran on the same build (run r16,
11 min 7 s). Both gave ``SIGNOFF PASS`` with 30 checks passed, against the
locked limits and the four goals of release 1.1. Nothing was pending, and the
release report lists no check as not run.

The layout equals that of run r14: the back-end summary, the timing views and
every sign-off figure came out the same, so the views committed from r14
passed ``rebuilt`` and the record renewed there passed ``record``. CI on the
same commit (``bash .ci/run`` from a clean clone, empty home) passed in 345 s.

Sign-off report (r16)
---------------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  slack        36 of 36 items passed, 163 s
   slack pass setup/func/SS 0.043205 ns (at least 0), u_shadow.cfg_ratio[1]$_SDFF_PP0_/QN to u_envelope.threshold[24]$_DFF_P_/D
   slack pass hold/func/FF 0.012629 ns (at least 0), u_ring.channel_config[4][10]$_DFFE_PP_/QN to u_ring.channel_config[5][1]$_DFFE_PP_/SI
   slack pass setup/shift/SS 0.5642 ns (at least 0), core_rst_n to u_ring.u_core_reset_sync.sync_stage1$_DFF_P_/D
   slack pass hold/shift/FF 0.012629 ns (at least 0), u_ring.channel_config[4][10]$_DFFE_PP_/QN to u_ring.channel_config[5][1]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed, 483 s
   ir pass drop/VDD 0.72086 % (at most 3), 5.05 mV at clkbuf_leaf_2__08507_ (93.96, 123.93)
   ir pass drop/VSS 0.76743 % (at most 3), 5.37 mV at clkbuf_leaf_2__08520_ (5.292, 22.68)
   PASS  mutants      2 of 2 items passed, 517 s
   mutants pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   goals pass die_area_um2 27550 (at most 27550)
   goals pass power_mw 36.889 (at most 40)
   goals pass cell_area_um2 4987.1 (at most 5300)
   goals pass setup_slack_ns 0.043205 (at least 0.025)
   goals pass hold_slack_ns 0.012629 (at least 0.01)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults

The worst hold end at FF is a scan input, whose SI check the Liberty applies in
every mode (run r09).

Own checks (r15)
----------------

.. code-block:: text

   check-scan: PASS, 20 chains of 389 to 512 flops at 10 ns, build/views/jawfish_ind.v
   check-reset-x: PASS, no unknown output after reset in 6 runs (rtl and build/views/jawfish_ind.v: both core ring)
   check-latency: PASS, impulse decision at the blanker after 6 cycles (limit 12), burst flag after 10 cycles (limit 16)
   check-history-gate: PASS, 10 runs, 152280 cycles checked, 1198 in reset, gate closed 3 times for 49 cycles and reopened 3 times
   check-map-clock: PASS, 10 runs, 92470 gated edges, 9360 reset cycles and 46232 word-buffer loads checked
   equiv-mutants: PASS, 2 mutants proved equal to the unchanged RTL's netlist
   spread_ps 87.3 (limit 150.0)
   flag fanout: PASS, 14 registers and clones, at most 16 loads (limit 16)
   check-hold-buffers: PASS, 1730 hold-repair buffers (limit 3500)
   EQUIVALENT: build/views/jawfish_ind.v
   own checks: PASS

The envelope's line 37 mutant is still proved at the envelope's ports only,
as in release 1.0. ``make check-gate-reset`` came after this run. It reads the
RTL of commit 781888e alone and passes on it (84 gates, 87,833 gate cycles in
reset).

Clock insertion (r15)
---------------------

.. code-block:: text

   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (SS)
   core_clk   registers    7400    238.2    249.0    267.9     29.7
   core_clk   sram            8    175.7    181.1    186.6     10.9
   ring_clk   registers     533    173.2    176.8    178.4      5.2
   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (FF)
   core_clk   registers    7400    135.2    142.9    152.4     17.1
   core_clk   sram            8     94.5     99.7    105.3     10.8
   ring_clk   registers     533    102.4    103.7    104.7      2.4

Against release 1.0 the ``core_clk`` mean grew from 219.4 ps to 249.0 ps at
SS and the register skew from 18.8 ps to 29.7 ps, since the SRAM clock gates
now hang on trunk nets. The port budgets count from the mean and are met, but a
top balanced to 1.0 must move its sink (integration notes).

Not judged: ``antenna`` (the kit has no antenna rules), ``frozen`` (no ECO
against a frozen layout), ``levels`` (one flat level) and ``faults`` (none
listed).

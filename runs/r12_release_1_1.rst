Runs r12 and r13: first release 1.1 sign-off
============================================

These runs signed off the first layout of release 1.1. Run r14 then moved the
SRAM clocks earlier, and runs r15 and r16 signed off the released layout.

``make signoff`` rebuilt the block from a clean checkout of commit ec1b536,
with an empty home folder, through synthesis, placement, the clock tree,
routing, the ECO, the GDS and the hand-off set, and ran the whole sign-off and
every check of our own on that build (run r12, 18 min 26 s on 15 cores). The
RTL is that of commit 781888e, with the map SRAM clock gate. The release
sign-off (``signoff run signoff/jawfish_ind.toml --release``) then ran on the
same build (run r13, 10 min 48 s). Both gave ``SIGNOFF PASS`` with 30 checks
passed, against the locked limits and the four goals of release 1.1.
Nothing was pending, and the release report lists no check as not run.

The layout equals that of run r10: the back-end summary, the timing views and
every sign-off figure came out the same, so the views committed from r10
passed ``rebuilt`` and the renewed record passed ``record``.

Sign-off report (r13)
---------------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  slack        36 of 36 items passed, 160 s
   slack pass setup/func/SS 0.037307 ns (at least 0), u_kurtosis.stage7_cross[5]$_DFF_P_/QN to u_kurtosis.stage8_s2_square[47]$_DFF_P_/D
   slack pass hold/func/FF 0.012608 ns (at least 0), g_channel[0].u_aligner.word_upper[24]$_DFF_P_/QN to g_channel[0].u_aligner.word_upper[27]$_DFF_P_/SI
   slack pass setup/shift/SS 0.57508 ns (at least 0), core_rst_n to u_ring.u_core_reset_sync.sync_stage1$_DFF_P_/D
   slack pass hold/shift/FF 0.012608 ns (at least 0), g_channel[0].u_aligner.word_upper[24]$_DFF_P_/QN to g_channel[0].u_aligner.word_upper[27]$_DFF_P_/SI
   PASS  mutants      2 of 2 items passed, 459 s
   mutants pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed
   ir pass drop/VDD 0.71986 % (at most 3), 5.04 mV at clkbuf_leaf_2__08507_ (93.96, 123.93)
   ir pass drop/VSS 0.767 % (at most 3), 5.37 mV at clkbuf_leaf_2__08520_ (5.292, 22.68)
   PASS  goals        9 of 9 items passed, 0 s
   goals pass power_mw 36.887 (at most 40)
   goals pass cell_area_um2 5017.1 (at most 5300)
   goals pass setup_slack_ns 0.037307 (at least 0.025)
   goals pass hold_slack_ns 0.012608 (at least 0.01)
   goals pass die_area_um2 27550 (at most 27550)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults

The worst hold end at FF is still a scan input (the unconditional SI check of
the Liberty, run r09), now at +12.6 ps against +15.1 ps in 1.0, by design of
the lower margins.

Own checks (r12)
----------------

.. code-block:: text

   check-scan: PASS, 20 chains of 389 to 512 flops at 10 ns, build/views/jawfish_ind.v
   check-reset-x: PASS, no unknown output after reset in 6 runs (rtl and build/views/jawfish_ind.v: both core ring)
   check-latency: PASS, impulse decision at the blanker after 6 cycles (limit 12), burst flag after 10 cycles (limit 16)
   check-history-gate: PASS, 10 runs, 152280 cycles checked, 1198 in reset, gate closed 3 times for 49 cycles and reopened 3 times
   equiv-mutants: PASS, 2 mutants proved equal to the unchanged RTL's netlist
   spread_ps 101.3 (limit 150.0)
   flag fanout: PASS, 14 registers and clones, at most 16 loads (limit 16)
   check-hold-buffers: PASS, 2168 hold-repair buffers (limit 3500)
   EQUIVALENT: build/views/jawfish_ind.v
   own checks: PASS

The envelope's line 37 mutant is still proved at the envelope's ports only,
as in release 1.0. The flag broadcast now reaches the limit of 16 loads.

Clock insertion (r12)
---------------------

.. code-block:: text

   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (SS)
   core_clk   registers    7400    236.4    243.9    254.8     18.4
   core_clk   sram            8    195.3    210.9    228.3     33.0
   ring_clk   registers     533    172.8    177.3    179.4      6.5
   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (FF)
   core_clk   registers    7400    135.6    140.4    149.7     14.1
   core_clk   sram            8    107.1    118.3    128.7     21.6
   ring_clk   registers     533    102.3    104.2    105.6      3.3

The ``core_clk`` mean grew from 219.4 ps to 243.9 ps at SS against release
1.0. The port budgets count from the mean, so the ports still meet their
budgets, but a top balanced to 1.0 must move its sink (integration notes).

CI on commit ec1b536 (``bash .ci/run`` from a clean clone, empty home) passed
in 314 s.

Not judged: ``antenna`` (the kit has no antenna rules), ``frozen`` (no ECO
against a frozen layout), ``levels`` (one flat level) and ``faults`` (none
listed).

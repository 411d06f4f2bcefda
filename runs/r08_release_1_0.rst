Run r08: release 1.0
====================

The release sign-off (``signoff run signoff/jawfish_ind.toml --release``) ran
on the build of run r07: a clean checkout of commit 8b48a86, RTL of commit
944501f, rebuilt by ``make signoff`` to GDS and the hand-off set. Nothing was
pending (``signoff/pending`` is empty), and the report lists no check as not
run. The run took 12 min 28 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        14 of 14 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 137 s
   coverage pass lines 100 % (at least 90), 465 of 465 covered
   coverage pass branches 100 % (at least 90), 155 of 155 covered
   PASS  slack        36 of 36 items passed, 198 s
   slack pass setup/func/SS 0.032062 ns (at least 0), u_kurtosis.stage9_low_product1[4]$_DFF_P_/QN to u_kurtosis.stage10_flag$_SDFF_PP0_/D
   slack pass setup/func/FF 0.29265 ns (at least 0), ch_strobe[6] to g_channel[6].u_aligner.strobe_port$_SDFF_PP0_/D
   slack pass hold/func/SS 0.035354 ns (at least 0), g_channel[1].u_aligner.pack[27]$_DFF_P_/QN to u_blanker.g_stage[7].data[11]$_DFF_P_/SI
   slack pass hold/func/FF 0.015077 ns (at least 0), g_channel[3].u_aligner.word_lower[2]$_DFF_P_/QN to g_channel[3].u_aligner.pack[2]$_DFF_P_/SI
   slack pass setup/shift/SS 0.49694 ns (at least 0), core_rst_n to u_ring.u_core_reset_sync.sync_stage1$_DFF_P_/D
   PASS  lvs          7 of 7 items passed, 348 s
   lvs pass shorts 0 shorts
   lvs pass opens 0 of 39742 nets open
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 500 s
   mutants pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 640 s
   ir pass drop/VDD 1.1926 % (at most 3), 8.35 mV at g_channel[1].u_map_ram.u_sram (121.976, 23.328)
   ir pass drop/VSS 1.2324 % (at most 3), 8.63 mV at g_channel[2].u_map_ram.u_sram (158.696, 22.944)
   PASS  drc          3 of 3 items passed, 676 s
   drc pass deck ran 258 rules
   PASS  goals        5 of 5 items passed, 0 s
   goals pass die_area_um2 27550 (at most 27550)
   goals pass bench_alignment_error_samples 1 (at most 1)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of run r07, and the own checks of run r07 (all
passed) stand for this build. The hand-off set in ``build/views`` is the one
that ``views/README.rst`` lists. Clock insertion on that build, from
``clock_insertion_slow.txt`` and ``clock_insertion_fast.txt``:

.. code-block:: text

   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (SS)
   core_clk   registers    7398    210.0    219.4    228.8     18.8
   core_clk   sram            8    193.7    197.2    202.6      8.9
   ring_clk   registers     533    155.7    160.1    161.5      5.8
   clock      sinks       count   min_ps  mean_ps   max_ps  skew_ps   (FF)
   core_clk   registers    7398    120.3    126.3    133.5     13.2
   core_clk   sram            8    109.3    113.8    117.3      8.0
   ring_clk   registers     533     87.8     89.6     92.1      4.4

Not judged: ``antenna`` (the kit has no antenna rules), ``frozen`` (no ECO),
``levels`` (one flat level) and ``faults`` (none listed). What stays open is
listed in the README: the top-level proof of one mutant, the thin margins,
the hold-buffer cost, the SRAM estimates, the abstract's bounding box and
capture mode.

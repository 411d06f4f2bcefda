Runs
====

Each row is a run that reached the stage named. Slacks are at SS in ``func``
unless marked, in ps, from the flow's own timing (placement or global-route
parasitics, or extraction after routing). Cell area is the area of the
standard cells without the SRAMs, measured as sign-off's cell area. The records beside this file give
the paths, the diagnosis and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 12ed96c
     - synthesis
     - -44.7 (ideal wires)
     - -391
     - n/a
     - n/a
     - n/a
     - 4,076
     - ``r01_first_synthesis.rst``
   * - r02
     - 12ed96c
     - detailed placement
     - +93.6
     - 0
     - -18.3 / n/a (before the tree)
     - n/a
     - n/a
     - not recorded
     - ``r02_first_placement.rst``
   * - r03
     - c0d73b7
     - detailed route
     - +38.5
     - 0
     - +12.1 / +9.1
     - 0
     - 0
     - 5,844
     - ``r03_first_routed_layout.rst``
   * - r04
     - c0d73b7
     - detailed route, hold margin 10 ps
     - +36.4
     - 0
     - +8.4 / +4.3
     - 0
     - 0
     - 5,404
     - ``r04_hold_margin.rst``
   * - r05
     - 944501f
     - GDS and views, ECO
     - +20.9 (sign-off +32.1)
     - 0
     - +35.6 / +15.9
     - 0
     - 0
     - 5,706
     - ``r05_constant_nets_and_eco.rst``
   * - r06
     - 944501f
     - whole sign-off
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706
     - ``r06_first_signoff.rst``
   * - r07
     - 8b48a86 (RTL 944501f)
     - whole sign-off from a clean checkout, die-area goal
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706
     - ``r07_closure_against_outline.rst``
   * - r08
     - 8b48a86 (RTL 944501f)
     - release sign-off on the r07 build
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706
     - ``r08_release_1_0.rst``
   * - r09
     - e78df93
     - detailed route, map SRAM clock gate, chains along the tree, 1.0 hold settings
     - +35.6
     - 0
     - +38.1 / +16.8
     - 0
     - 0
     - 5,491
     - ``r09_power_and_hold_recovery.rst``
   * - r10
     - 44d23f0
     - detailed route and ECO, hold margins 12 ps, kit hold buffers; sign-off on its build
     - +34.0 (sign-off +37.3)
     - 0
     - +35.7 / +12.9 (sign-off FF +12.6)
     - 0
     - 0
     - 5,017
     - ``r09_power_and_hold_recovery.rst``
   * - r11
     - 44d23f0, xp cells all barred
     - detailed route and ECO, hold margins 12 ps, BUFx2 and BUFx4 hold buffers
     - +36.8
     - 0
     - +33.5 / +12.9
     - 0
     - 0
     - 5,090
     - ``r09_power_and_hold_recovery.rst``
   * - r12
     - ec1b536 (RTL 781888e)
     - whole sign-off from a clean checkout, release 1.1 goals
     - +37.3
     - 0
     - +35.7 / +12.6
     - 0
     - 0
     - 5,017
     - ``r12_release_1_1.rst``
   * - r13
     - ec1b536 (RTL 781888e)
     - release sign-off on the r12 build
     - +37.3
     - 0
     - +35.7 / +12.6
     - 0
     - 0
     - 5,017
     - ``r12_release_1_1.rst``
   * - r14
     - def1fda
     - detailed route and ECO, SRAM clocks aimed 80 ps ahead by measured arrival; sign-off on its build
     - +38.3 (sign-off +43.2)
     - 0
     - +35.2 / +13.0 (sign-off FF +12.6)
     - 0
     - 0
     - 4,987
     - ``r14_sram_clock_aim.rst``
   * - r15
     - 7f12790 (RTL 781888e)
     - whole sign-off from a clean checkout, release 1.1 goals
     - +43.2
     - 0
     - +35.9 / +12.6
     - 0
     - 0
     - 4,987
     - ``r15_release_1_1.rst``
   * - r16
     - 7f12790 (RTL 781888e)
     - release sign-off on the r15 build
     - +43.2
     - 0
     - +35.9 / +12.6
     - 0
     - 0
     - 4,987
     - ``r15_release_1_1.rst``
   * - r17
     - af34926 (RTL 69da5dd and the trial patch)
     - metal-only ECO trial on a clean build of af34926, not released
     - +65.6
     - 0
     - +34.3 / +12.8
     - n/a
     - 0
     - 5,167
     - ``r17_trial_eco.rst``
   * - r18
     - 8c9aa4c to af34926
     - spares and revision cells, SRAM clock search, spaced spares, record
     - +65.6
     - 0
     - +34.3 / +12.8
     - 0
     - 0
     - 5,167
     - ``r18_spares_and_revision.rst``
   * - r19
     - b6dad0e (RTL 69da5dd)
     - whole sign-off from a clean checkout, release 1.2 goals
     - +65.6
     - 0
     - +34.3 / +12.8
     - 0
     - 0
     - 5,167
     - ``r19_release_1_2.rst``
   * - r20
     - b6dad0e (RTL 69da5dd)
     - DRC, LVS and mutants with seeds 1, 2 and 3 on the r19 build
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``r19_release_1_2.rst``
   * - r21
     - b6dad0e (RTL 69da5dd)
     - release sign-off on the r19 build
     - +65.6
     - 0
     - +34.3 / +12.8
     - 0
     - 0
     - 5,167
     - ``r19_release_1_2.rst``
   * - r22
     - dec968f
     - ECO session with untouched nets held; rehearsal of every spare kind on
       the release database
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 5,167
     - ``r22_eco_routing.rst``
   * - r23
     - dec968f (1.2 with ``eco/erase_unknown``)
     - whole sign-off from a clean checkout, release 1.2 and revision 0x02
     - +64.7
     - 0
     - +34.3 / +12.8
     - 0
     - 0
     - 5,167
     - ``r23_release_1_2_1.rst``
   * - r24
     - dec968f (1.2 with ``eco/erase_unknown``)
     - release sign-off of revision 0x02 on the r23 build
     - +64.7
     - 0
     - +34.3 / +12.8
     - 0
     - 0
     - 5,167
     - ``r23_release_1_2_1.rst``
   * - r25
     - 1be4a6b (1.2 with ``eco/erase_unknown`` and
       ``eco/unwritten_after_reset``)
     - revision 0x03's working build: routing attempts, own checks, sign-off
       with ``--record``
     - +64.6
     - 0
     - +34.4 / +12.8
     - 0
     - 0
     - 5,167
     - ``r25_eco_history_flop.rst``
   * - r26
     - 1be4a6b
     - whole sign-off from a clean checkout, release 1.2, revisions 0x02 and
       0x03
     - +64.6
     - 0
     - +34.4 / +12.8
     - 0
     - 0
     - 5,167
     - ``r26_release_1_2_2.rst``
   * - r27
     - 1be4a6b
     - release sign-off of revision 0x03 on the r26 build
     - +64.6
     - 0
     - +34.4 / +12.8
     - 0
     - 0
     - 5,167
     - ``r26_release_1_2_2.rst``
   * - r28, reference
     - 111a163 (release 1.2 flow, rebuilt)
     - routed database from the release RTL, the reference for r28
     - +59.6
     - 0
     - +34.8 / +13.0
     - 0
     - 0
     - 5,167
     - ``r28_spares_and_hold.rst``
   * - r28
     - 92e28ee
     - spares among the aligners, hold before routing by end class, SRAM
       clock sizing; whole back end and sign-off (views to be committed)
     - +44.4 (sign-off +50.4)
     - 0
     - +30.5 / +12.0 (sign-off +25.8 / +11.7)
     - 0
     - 0
     - 5,129
     - ``r28_spares_and_hold.rst``
   * - r29
     - 9c5fa0e
     - revision 0x10 on the r28 flow: working build to views, sign-off with
       ``--record`` (record committed in 17e6839)
     - +46.8 (sign-off +51.1)
     - 0
     - +25.4 / +12.2 (sign-off +28.2 / +11.8)
     - 0
     - 0
     - 5,203
     - ``r29_revision_0x10.rst``
   * - r30
     - ff7a89d
     - whole sign-off from a clean checkout, release 1.3
     - +46.8 (sign-off +51.1)
     - 0
     - +25.4 / +12.2 (sign-off +28.2 / +11.8)
     - 0
     - 0
     - 5,203
     - ``r30_release_1_3.rst``
   * - r31
     - ff7a89d
     - spare rehearsal on the r30 database
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 5,203
     - ``r30_release_1_3.rst``
   * - r32
     - ff7a89d
     - release sign-off on the r30 build
     - +51.1
     - 0
     - +28.2 / +11.8
     - 0
     - 0
     - 5,203
     - ``r30_release_1_3.rst``
   * - r33a
     - b42e5ca
     - release 1.3 netlist placed and routed at 833 ps
     - +17.1
     - 0
     - +22.0 / +6.0
     - 0
     - n/a
     - 5,241
     - ``r33_paths_at_833.rst``
   * - r33b
     - c47b60e
     - release 1.3 RTL at 833 ps, routed, sign-off timing
     - +28.9 (sign-off +35.2)
     - 0
     - +22.3 / +12.1 (sign-off +11.6)
     - 0
     - n/a
     - 5,243
     - ``r33_paths_at_833.rst``
   * - r34
     - 1749e27
     - setup margin after the tree, release 1.3 netlist at 941 / 833 ps
     - +78.3 / +62.3 (sign-off +83.6 / +69.8)
     - 0
     - +10.4 / +12.0 at FF
     - 0
     - n/a
     - 5,201 / 5,236
     - ``r34_clock_tree.rst``
   * - r35
     - 67738b7 (not on main)
     - RTL cuts at 833 / 941 ps, routed
     - +64.9 / +69.7
     - 0
     - +9.6 / +12.0 at FF
     - 0
     - n/a
     - 5,407 / 5,322
     - ``r35_rtl_cuts.rst``
   * - r36
     - 78a5dcc
     - both grades, whole sign-off of the working build, 941 / 833 ps
     - +78.3 / +67.6 (sign-off +83.6 / +73.1)
     - 0
     - +22.1 / +10.4 and +25.2 / +12.1 (sign-off +11.8 / +11.4 at FF)
     - 0
     - 0
     - 5,201 / 5,251
     - ``r36_first_layouts.rst``
   * - r37
     - 78a5dcc, 010eb70
     - DRC seed draws on both released layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (six draws a level)
     - 5,201 / 5,269
     - ``r37_drc_draws.rst``
   * - r38
     - 010eb70
     - 1.2 GHz grade, SRAM clock search, whole sign-off, rehearsal
     - +52.3 (sign-off +54.4)
     - 0
     - +28.3 / +12.1 (sign-off +11.4)
     - 0
     - 0
     - 5,269
     - ``r38_1g2_sram_clocks.rst``
   * - r39
     - b8ade53
     - whole sign-off of both levels from a clean checkout, release 1.4
     - +78.3 / +52.3 (sign-off +83.6 / +54.4)
     - 0
     - sign-off +11.8 / +11.4 at FF
     - 0
     - 0
     - 5,201 / 5,269
     - ``r39_release_1_4.rst``
   * - r40
     - 08fb2af, a05ec4e
     - hold repaired on the global routes alone, ports in one-corner sessions; both grades routed
     - +78.1 / +62.7
     - 0
     - +25.9 / +12.1 and +23.9 / +12.1 (sign-off +11.1 / +10.5 at FF)
     - 0
     - n/a
     - 5,186 / 5,243
     - ``r40_port_hold.rst``
   * - r41
     - 08fb2af, 7725ece
     - capture mode: constraints, timing on release 1.4's and 1.5's layouts, review runs
     - capture +83.8 / +65.8 (sign-off)
     - 0
     - capture +11.1 / +10.5 at FF (sign-off)
     - n/a
     - n/a
     - 5,186 / 5,243
     - ``r41_capture_mode.rst``
   * - r42
     - 44c6ba0
     - DRC seed draws on both release 1.5 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (default and 15 seeds a level; 156 and 159 of 224 windows)
     - 5,186 / 5,243
     - ``r42_drc_draws.rst``
   * - r43
     - 7817ca1
     - test power of shift and capture, both grades
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,186 / 5,243
     - ``r43_test_power.rst``
   * - r44
     - 44c6ba0
     - whole sign-off of both levels from a clean checkout, release 1.5; rehearsals; --release
     - +78.1 / +62.7 (sign-off +83.8 / +65.8)
     - 0
     - sign-off +11.1 / +10.5 at FF
     - 0
     - 0
     - 5,186 / 5,243
     - ``r44_release_1_5.rst``
   * - r45
     - 3c8b43e to 3528fa8
     - six-channel derivative: synthesis, floorplan, placement, six layouts, sign-off on the working build
     - +79.9 (sign-off +83.2)
     - 0
     - sign-off +10.8 at FF, +29.1 at SS
     - 0
     - 0
     - 4,507
     - ``r45_six_channel_layout.rst``
   * - r46
     - 44c6ba0
     - sign-off's ``rtl`` check on release 1.5's netlists, 13 runs alone and under load, after its one failed ``--release`` run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,186 / 5,243
     - ``r46_rtl_check.rst``
   * - r47
     - 3528fa8, 6008038
     - whole sign-off of all three levels from clean checkouts, release 1.6; --release of the derivative; rehearsal; DRC draws
     - +79.9 (sign-off +83.2) on the derivative; the eight-channel levels as r44
     - 0
     - sign-off +10.8 at FF (derivative)
     - 0
     - 0
     - 4,507 (derivative)
     - ``r47_release_1_6.rst``

Run r42: DRC draws on release 1.5's layouts
===========================================

Sign-off's ``drc`` check runs the deck on 59 of the die's 294 windows of
10 um a run, drawn by ``--seed``. Both layouts of release 1.5 are new (run
r40), so run r37's draws do not count. ``make drc-draws`` ran
``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` two seeds at a
time on each grade's working build (whose DEF equals run r44's byte for byte),
and placed the union of all draws so far on the die after each draw
(``scripts/drc_windows.py``). The rule was to go on until every window on the
die had been judged or five draws in a row added none. Neither happened in
the session: the draws were stopped after 15 seeds a level.

Every draw passed with no violation (the 14 or 15 rules that stock blocks also
break are not judged, as in every sign-off run).

Windows on the die judged by the union after each draw (224 windows lie on
the L, 70 in the notch):

.. list-table::
   :header-rows: 1

   * - Draw
     - ``jawfish_ind``
     - ``jawfish_ind_1g2``
   * - default (whole sign-off run)
     - 58 (+58)
     - 58 (+58)
   * - seed 1
     - 90 (+32)
     - 90 (+32)
   * - seed 2
     - 106 (+16)
     - 107 (+17)
   * - seed 3
     - 115 (+9)
     - 116 (+9)
   * - seed 4
     - 128 (+13)
     - 127 (+11)
   * - seed 5
     - 133 (+5)
     - 135 (+8)
   * - seed 6
     - 138 (+5)
     - 139 (+4)
   * - seed 7
     - 142 (+4)
     - 143 (+4)
   * - seed 8
     - 145 (+3)
     - 147 (+4)
   * - seed 9
     - 146 (+1)
     - 147 (+0)
   * - seed 10
     - 149 (+3)
     - 150 (+3)
   * - seed 11
     - 152 (+3)
     - 154 (+4)
   * - seed 12
     - 154 (+2)
     - 156 (+2)
   * - seed 101
     - 154 (+0)
     - 156 (+0)
   * - seed 102
     - 156 (+2)
     - 158 (+2)
   * - seed 103
     - 156 (+0)
     - 159 (+1)

Together the 16 draws judged 156 windows of ``jawfish_ind`` (70.07% of the L,
72.77% with the margins) and 159 of ``jawfish_ind_1g2`` (71.20%, 74.11%). The
first four seeds added 70 and 69 windows, the last eight 0 to 4 each.

Attempts
--------

- Seeds 1 to 4, two at a time a level with three threads each, beside the
  record and release runs and the clean release build (load up to three times
  the cores): 58 to 128 and 127 windows.
- The draws were stopped while the release build ran and resumed from seed 5
  with the finished draws counted (the script now reads them from its
  folder): 128 to 154 and 127 to 156 windows.
- A second seed range (101 to 103) ran beside the first once the release runs
  had ended, to use the freed cores: 154 to 156 and 156 to 159 windows.

Where the rest lie
------------------

Windows never drawn, by grid row (bottom up, 9.373 um a row) and column
(9.998 um a column) of ``jawfish_ind``:

.. code-block:: text

      row    y0_um  columns never drawn
        0    0.000  0 9 12 15 17 18 19 20
        1    9.373  9 12 15 16 17 18 19
        2   18.746  9 10 15 16 19 20
        3   28.119  11 15 16 17 18 19 20
        4   37.491  15 17 18 20
        6   56.237  0 19
        7   65.610  0 1 3 4 5 7 10
        8   74.983  0 1 3 4 5 7 9 10
        9   84.356  0 1 2 3 4 5 6 8 9 10
       10   93.729  0 3 5 6 7 9 10
       13  121.847  0 1

and of ``jawfish_ind_1g2``:

.. code-block:: text

      row    y0_um  columns never drawn
        0    0.000  0 7 9 12 15 17 18 19
        1    9.373  9 12 15 16 17 18 19
        2   18.746  9 10 15 16 19 20
        3   28.119  11 15 16 17 18 19 20
        4   37.491  10 15 18 20
        6   56.237  0 19
        7   65.610  0 1 3 4 5 7 10
        8   74.983  0 1 3 4 5 7 9
        9   84.356  0 1 2 3 4 5 8 9 10
       10   93.729  0 3 5 6 7 9 10
       13  121.847  0

Of the 68 (65) windows never drawn, 41 (40) lie at least half over a map SRAM,
where the layout has only the SRAM's LEF pins and the wires above it, and 13
(12) have less than a tenth of SRAM: the die's left and right edge columns, the
top row of the upper leg, and column 5 between two SRAMs of the upper leg. The
draw seems to favour windows with more shapes, so these come up rarely. We
found no window that cannot be drawn, so the reason is the run time: a draw
takes 20 to 34 minutes with three threads (the ``drc`` times of the 30 seed runs), and the last draws added two or
three windows each.

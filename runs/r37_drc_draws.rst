Run r37: DRC draws on both released layouts
===========================================

Sign-off's ``drc`` check runs the deck on 59 of the die's 294 windows a run,
drawn by ``--seed``. Beside the default draw of each level's whole sign-off,
``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` ran with seeds 1
to 5 on each grade's released layout (the working builds of runs r36 and r38,
whose DEFs equal those of the clean build r39 byte for byte), two to six at a
time beside the other release runs, 21 to 38 minutes each. ``make
report-drc-windows`` placed each run's windows on the die.

Results
-------

Every draw passed with no violation.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``jawfish_ind``: windows on the die, shared with the default, stock markers not judged
     - ``jawfish_ind_1g2``: the same
   * - default (runs r36, r38)
     - 58, all, 42,817
     - 58, all, 43,122
   * - seed 1
     - 58, 26, 44,494
     - 58, 26, 45,129
   * - seed 2
     - 57, 23, 44,734
     - 57, 22, 44,223
   * - seed 3
     - 59, 29, 45,037
     - 59, 30, 45,474
   * - seed 4
     - 57, 25, 44,112
     - 57, 24, 44,823
   * - seed 5
     - 58, 26, 45,610
     - 58, 25, 46,004

The seed moves the windows: any two draws share 22 to 33 windows. Together
the six draws judged 133 windows on the die of ``jawfish_ind`` (59.64% of
the L, 62.67% with the margins) and 135 of ``jawfish_ind_1g2`` (60.54%,
63.50%). A window that falls in the notch holds no shape and is counted off
the die. The stock markers are those of the 14 or 15 rules that stock blocks
break too, which sign-off does not judge.

.. code-block:: text

   union of 6 runs: 133 windows on the die, share of the die 59.64%, 62.67% with the margins
   union of 6 runs: 135 windows on the die, share of the die 60.54%, 63.50% with the margins

About 40% of each die was judged by no draw.

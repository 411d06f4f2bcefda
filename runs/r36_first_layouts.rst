Run r36: both grades laid out and signed off in the working build
==================================================================

With the two levels in one flow (commit c47b60e), the assertion change of T8
(the same synthesized netlist) and the setup margin of run r34, we built both
grades from release 1.3's RTL at commit 78a5dcc and ran ``make signoff-level``
for each with ``--record`` (commit 07f2da0 holds the record). Both ran side by
side on 15 cores, each flow pinned to 8 threads and each sign-off to 7.

Results
-------

.. code-block:: text

   SIGNOFF PASS jawfish_ind: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jawfish_ind_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: PASS   (both levels)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jawfish_ind`` (941 ps)
     - ``jawfish_ind_1g2`` (833 ps)
   * - setup, ``func`` SS / FF (ps)
     - +83.6 / +281.1
     - +73.1 / +219.8
   * - setup, ``shift`` SS / FF (ps)
     - +388.9 / +645.2
     - +483.8 / +684.5
   * - hold, worst of both modes, SS / FF (ps)
     - +26.4 / +11.8
     - +26.1 / +11.4
   * - power, TT workload (mW)
     - 37.30
     - 42.10
   * - cell area (um2), placed cells
     - 5,201.4, 30,734
     - 5,251.2, 31,232
   * - SLVT cells, their leakage at TT
     - 458 (1.49%), 3.9 uW
     - 676 (2.16%), 5.8 uW
   * - hold-repair buffers, after routing
     - 1,092, 10 (0.9%)
     - 1,188, 19 (1.6%)
   * - ``core_clk`` insertion, register mean SS / FF (ps)
     - 250.7 / 145.0
     - 268.9 / 155.8
   * - SRAM clock leads at SS (ps)
     - 89.0 to 95.1
     - 74.2 to 80.8
   * - kurtosis stage spread (ps)
     - 26.0
     - 52.9
   * - flag fanout, most loads
     - 13
     - 11
   * - spare clusters, farthest aligner register (um)
     - 38, 26.7
     - 32, 24.6
   * - IR drop, worst rail
     - 0.97%
     - 1.07%

The layout of ``jawfish_ind`` is the one released (run r39). On the 1.2 GHz
grade six of the eight SRAM clocks led by 74.2 to 78.0 ps, short of the
80 ps aim of run r33, and the spare rehearsal left four router markers
(run r38 fixes both). Its total leakage at TT is 1.08 mW, of which the eight
SRAMs take 1.03 mW.

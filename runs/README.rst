Runs
====

Each row is a run that reached the stage named. Slacks are at SS in ``func``
unless marked, in ps, from the flow's own timing (placement or global-route
parasitics, or extraction after routing). The records beside this file give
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
     - Area (um2)
     - Record
   * - r01
     - 12ed96c
     - synthesis
     - -44.7 (ideal wires)
     - -391
     - n/a
     - n/a
     - n/a
     - 9,581 (cells and SRAMs)
     - ``r01_first_synthesis.rst``
   * - r02
     - 12ed96c
     - detailed placement
     - +93.6
     - 0
     - -18.3 / n/a (before the tree)
     - n/a
     - n/a
     - 19,372 core L
     - ``r02_first_placement.rst``
   * - r03
     - c0d73b7
     - detailed route
     - +38.5
     - 0
     - +12.1 / +9.1
     - 0
     - 0
     - 5,844 (cells)
     - ``r03_first_routed_layout.rst``
   * - r04
     - c0d73b7
     - detailed route, hold margin 10 ps
     - +36.4
     - 0
     - +8.4 / +4.3
     - 0
     - 0
     - 5,404 (cells)
     - ``r04_hold_margin.rst``
   * - r05
     - 944501f
     - GDS and views, ECO
     - +20.9 (sign-off +32.1)
     - 0
     - +35.6 / +15.9
     - 0
     - 0
     - 5,706 (cells)
     - ``r05_constant_nets_and_eco.rst``
   * - r06
     - 944501f
     - whole sign-off
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706 (cells)
     - ``r06_first_signoff.rst``
   * - r07
     - 8b48a86 (RTL 944501f)
     - whole sign-off from a clean checkout, die-area goal
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706 (cells)
     - ``r07_closure_against_outline.rst``
   * - r08
     - 8b48a86 (RTL 944501f)
     - release sign-off on the r07 build
     - +32.1
     - 0
     - +35.4 / +15.1
     - 0
     - 0
     - 5,706 (cells)
     - ``r08_release_1_0.rst``

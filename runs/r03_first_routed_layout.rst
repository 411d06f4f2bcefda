Run r03: first routed layout
============================

We took the placed database of r02 (28,172 cells, worst setup slack +49 ps
at SS by our timing with placement parasitics) through the clock tree, global
and detailed routing, fill and the GDS merge. The tree was built with the SRAM clock pins
taken off, clock wires estimated on M5, LVT buffers from BUFx4 to BUFx12f and a
skew bound of 25 ps. The SDC was read again after the tree and timing was
repaired with the flow's margins (hold 20 ps). The whole back end took about
70 s of tool time.

Results
-------

Timing is our own, one corner to a session, with placement estimates at the
tree, global-route estimates after global routing and extracted parasitics
after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func SS (ps)
     - TNS (ps)
     - Hold func SS / FF (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - tree
     - +33.2
     - 0
     - +3.9 / +10.8
     -
     -
     - 5,507
   * - global route
     - +27.8
     - 0
     - +30.7 / +13.7
     - 0
     -
     - 5,844
   * - detailed route
     - +38.5
     - 0
     - +12.1 / +9.1
     -
     - 0
     - 5,844

Sign-off (``--only`` placement, grid, macros, routing, parasitics, corners,
slack, clocks, electrical) passed placement, grid, macros, routing and
clocks. The clock figures were 256 ps of latency, 20 ps of skew, 13 ps of port
skew and 29 ps of clock pin slew at typical.

Findings
--------

- SRAM clocks. Hanging each SRAM on the nearest net one level above the
  register leaves spread their clock arrivals from 80 ps before to 17 ps after
  the registers' mean, because the tree's levels differ in depth across the L.
  The SRAM is now hung on the tree net whose arrival puts its pin a set
  advance ahead of the mean, with its own BUFx6f, and the buffer delay is
  measured and the net chosen again. The SRAMs then came 15 to 35 ps ahead,
  and no SRAM pin was among the hold endpoints below 20 ps.
- Hold buffers. Repair added 6,090 hold buffers after the tree and 4,407 after
  global routing. Almost all of them sit on scan links (a QN to SI hop meets
  hold by about 11 ps at FF, under the 20 ps margin). See r04.
- Shift mode. Only func is repaired in the flow, and two reset synchronizer
  first stages missed hold in shift by 34 and 22 ps (the func SDC cuts their
  hold paths). The ECO stage repaired them with 49 buffers and a partial
  reroute.

  ::

    mode shift
    before  setup  -1609.1 ps (1 ends), hold    -33.2 ps (2 ends)
    after   setup  -1609.1 ps (1 ends), hold     16.4 ps (0 ends)

- Shift setup. ``core_rst_n`` reaches ``u_ring.u_core_reset_sync.sync_stage1``
  under the 941 ps clock-to-clock bound of the shift SDC, which also counts the
  port's 2 ns input delay, so the path misses by 1.6 ns whatever the layout.
  This needs a change in the shift constraints.
- Electrical. Sign-off failed 54 scan-enable pins at 420 ps of slew at SS
  (limit 320 ps), all behind one net of the ``scan_en`` tree that placement had
  built as a chain of BUFx12f with up to 128 loads each. Case analysis holds
  ``scan_en`` in both modes, and the repairs and the timer of the flow leave
  constant nets out of the slew checks, while sign-off does not.

Fixes that followed: the tree step repairs the constant nets with the case
taken off and a 20% margin, the stage timing counts slew and load violations the
same way, and the ECO stage also repairs them (r05).

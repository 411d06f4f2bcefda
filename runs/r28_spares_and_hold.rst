Run r28: spares among the aligners, hold before routing, SRAM clocks
====================================================================

Release 1.3 is a full-layer re-spin, so the flow may place the spares, repair
hold and clock the SRAMs anew. Run r28 is the working build of those three
changes on the release RTL, on 8 threads. Its reference is release 1.2's flow
(commit 111a163) rebuilt here from the same synthesized netlist, which came
out with release 1.2's figures: 31,165 placed cells, 5,167 um2, 2,023
hold-repair buffers, 1,050 of them from the ECO, and SRAM clocks of channels
0 and 1 leading by 52 ps. The flow of commit 92e28ee built the final database
in r28, and ``signoff run`` checked it (``--out build/signoff/flow13``).

Spare cells
-----------

In release 1.2 each aligner's cluster stood at its erasure registers, the
aligner's anchor. The erasure outputs of channels 4 to 7 sit by the south
pins, across the SRAM row from the rest of their aligner, and those of
channel 1 beside the other SRAM pair. The fix of revision 0x03 took only
spares of the aligner's own cluster, so its nets from the frame counter and
the written-word count ran 90 to 110 um across the SRAM row (run r25).

Each aligner now gets its cluster at the point nearest, in Manhattan
distance, to the farthest register of four groups: the frame counter
(``cycle``), the written-word count (``words_written``, ``last_word``), the
map read path (``ram_addr``, the word buffer entries ``g_entry``,
``read_capture``) and the erasure registers (``ch_erasure*``,
``miss_event``, ``unwritten_event``). The groups are found by name below
``g_channel[N].u_aligner`` (``flow/spare_groups.tcl``). Where one point
leaves a register farther than the planned 24 um, the registers are split in
two by distance and each part gets a cluster:

.. list-table::
   :header-rows: 1

   * - Aligner
     - Clusters
     - Why two
   * - 0
     - one, all registers within 22.6 um
     -
   * - 1, 2, 3
     - two, beside the SRAM pair
     - no one point has every register within 24 um
   * - 4 to 7
     - two, one on each side of the SRAM row
     - the erasure outputs sit by the south pins

The remaining clusters cover every cell to 24 um in Manhattan distance, which
leaves 6 um for a spare's place in its cluster and for legalization. A
cluster is now 6 um wide instead of 10, and inverters, NAND2, NOR2 and BUFx2
come first in each set, so that they stand in its middle rows. The mix and the
budget stay: 49 sets of 15 cells in 37 clusters (release 1.2: 23), 735 spares
with 98 flops, 100.0 um2 or 1.95% of the cell area. Revisions 0x02 and 0x03
took one NAND2, three INV, three NOR2, one OA21, one AO21 and one SDFH a
channel in all. Each aligner's own clusters hold two sets (channels 0 and 4
to 7) or four (channels 1 to 3), and two sets give four INV, NAND2, NOR2 and
SDFH and two AO21 and OA21, enough for both revisions, so the mix was kept.

The spare flops join the scan chains: their scan enable is on ``scan_en``,
their D stays tied, and the first stitch after global placement now runs
after the spares are made. ``check-scan`` shifts all 20 chains of the routed
netlist, 98 spare flops among 8,007 flops.

``make check-spares`` now holds every standard cell within 30 um (Manhattan,
centre to centre) of a free inverter, NAND2, NOR2 and BUFx2, and every
register of the four aligner groups within 30 um of a free spare of every
kind. A spare flop is free with its D tied, its scan enable on ``scan_en``
and its QN feeding only the next scan input. Each new rule failed once on a
damaged copy in memory:

.. code-block:: text

   SPARES_DAMAGE=reach:     cells beyond the reach of a free spare: 1246 cells over 30 um from a free nor2, farthest u_code.impulse_line[79][1]$_SDFF_PP0_ at 40.63 um; ...
   SPARES_DAMAGE=aligner:   aligner registers beyond the reach of a free spare: aligner 0 frame_counter: dff 34.72 um, and 2 more
   SPARES_DAMAGE=unchained: spare flops off the scan chains: spare_c00_dff_0/SI is not driven by a chain
   SPARES_DAMAGE=far:       cells beyond the reach of a free spare: 3 cells over 30 um from a free inv, farthest _28075_ at 30.37 um

Distance from the farthest register of each group to the nearest INV, NAND2,
NOR2, AO21, OA21 or SDFH of the aligner's own clusters, the spares that
revisions 0x02 and 0x03 took (um):

.. list-table::
   :header-rows: 1

   * - Aligner
     - Frame counter, 1.2 / r28
     - Word count, 1.2 / r28
     - Map read, 1.2 / r28
     - Erasure, 1.2 / r28
   * - 0
     - 37.3 / 23.8
     - 32.2 / 18.9
     - 38.9 / 25.6
     - 24.5 / 21.6
   * - 1
     - 92.4 / 34.5
     - 97.0 / 32.8
     - 92.2 / 31.9
     - 71.3 / 50.9
   * - 2
     - 37.4 / 15.3
     - 35.2 / 12.7
     - 32.8 / 18.7
     - 30.0 / 16.5
   * - 3
     - 31.5 / 19.2
     - 30.8 / 20.6
     - 62.6 / 24.0
     - 26.9 / 24.2
   * - 4
     - 83.5 / 17.3
     - 87.9 / 15.2
     - 94.4 / 18.9
     - 75.3 / 15.5
   * - 5
     - 103.7 / 14.3
     - 112.7 / 15.8
     - 116.5 / 39.0
     - 93.8 / 34.5
   * - 6
     - 106.4 / 26.0
     - 104.9 / 24.5
     - 105.0 / 25.1
     - 95.2 / 18.4
   * - 7
     - 98.0 / 27.2
     - 94.7 / 25.0
     - 91.8 / 22.9
     - 88.1 / 31.2

Counting every cluster, as the check does, every register of every aligner
has a free spare of each kind within 24.5 um. The long nets of run r25, from
``cycle[5]``, ``cycle[6]`` and ``words_written[0]`` to the cluster, would now
be at most 35 um on channel 1 and 27 um elsewhere, and none crosses the SRAM
row, so the cause of its 153 rerouted untouched nets is gone by distance. No
metal fix was run on this layout to show it.

Hold
----

Hold was measured at every register, SRAM and output end at FF in both modes,
on the global routes and again extracted after detailed routing, before the
ECO (``make report-hold-correlation``). Near the margin the drop is small and
differs by end class. On the first layout with the new spares, with release
1.2's margin of 12 ps:

.. code-block:: text

   drop of hold slack from global route to extraction, FF, ends with 12 to 20 ps at global route
   mode   class          ends  median     p90     p99   p99.9     max  below
   func   data           1380    0.08    1.00    2.28    3.42    4.94     18
   func   scan           6537   -0.02    0.48    1.35    3.02   15.11     26
   func   sram             29    1.10    3.13    3.63    3.63    3.63      0

Two causes put half the hold repair into the ECO. The flow's own repair before
routing saw only ``func``, so the ECO met the shift-mode ends first (the
reset synchronizers' first stages at -21 ps). And the repair by default also
pads ends that already meet the margin: for 24 missed ends the ECO's shift
session added 1,050 buffers.

The margins are now the ECO's aim of 12 ps plus the drop of each class: the
99th percentile at data and port ends (14.5 ps), the largest drop at SRAM
inputs (16 ps), and the 90th percentile at scan inputs (12.5 ps). Scan hops
are four ends in five near the margin, and their 99th percentile would buffer
about 900 more hops to keep eight ends from the ECO. A new step after
global routing repairs hold at FF in ``shift`` and then ``func``, one session
each, with these margins (``flow/hold.tcl``). The repair takes one margin, so
data and SRAM ends get the difference as a minimum delay on their pins in the
session alone, which adds exactly that much to their requirement and leaves
the false paths false. Both that step and the ECO mend only the ends below
their margin. The ECO lists the cells it adds, and ``check-hold-buffers``
counts them and fails where they pass a tenth of all hold buffers (it failed
once with every buffer counted as the ECO's).

A first try with 15 ps at every end, the tree step included, put 3,806 hold
buffers in at the tree on placement parasitics and took the cell area to
5,306 um2, over the goal, so the tree step and the stock global-route step
keep 12 ps.

.. code-block:: text

   mode shift, corner fast, margins 12.5 ps scan, 14.5 ps data, 16 ps SRAM inputs
   before  scan -0.5 ps (103 ends below), data -34.7 ps (153 ends below), sram 11.4 ps (0 ends below)
   after   scan 0.0 ps (0 ends below), data 0.0 ps (0 ends below), sram 11.4 ps (0 ends below)
   hold buffers added 256
   ...
   hold, before routing       1311
   hold, ECO after routing      13 (1.0%, limit 10%)
   check-hold-buffers: PASS, 1324 hold-repair buffers (limit 3500), 13 of them from the ECO after routing (1.0%)

On the final database ten scan inputs still fall below 12 ps after
extraction: nine whose hold dropped by at most 2.9 ps, and one that dropped by
18.3 ps (``g_channel[1].u_aligner.g_entry[1].word[51]``). The ECO mends them
with 13 buffers.

SRAM clocks
-----------

The tree step hangs each SRAM's clock gate on a tree net, and the gate and its
BUFx6f add 73 to 79 ps before the pin at SS. The free-running tree's levels
arrive about 50 ps apart (root 85 ps, first level 140 ps, then 175 ps and
later), so no net puts every pin near 80 ps ahead of the mean, and the search
kept channels 0, 1, 4 and 5 on nets that led by only 48 to 55 ps. The
trials now stand in the tree step's report ``sram_clock_trials.rpt``.

Three attempts, each a run from the tree step:

- Release 1.2's search, twelve nets within 120 um nearest in arrival, on the
  new layout: channels 0, 1, 4 and 5 led by 48.5 to 55.0 ps after routing.
- The four best nets each tried with the SRAM clock buffer at BUFx2, BUFx3,
  BUFx4, BUFx6f and BUFx10: at the tree step every pin came within 25 ps of
  its aim, but gates hung later on the root net moved the pins hung there
  before, and channel 2 ended 24.5 ps late.
- The same search run twice, the second time with every gate in place: every
  pin within 7.4 ps of its aim at the tree step, and 83.4 to 92.5 ps ahead
  of the register mean after routing. This is kept.

.. code-block:: text

   [INFO FLW-0955] g_channel\[0\].u_map_ram.u_sram clocked at 204.5 ps, -0.7 ps from the wanted 205.3 ps, through BUFx6f_ASAP7_75t_L
   [INFO FLW-0955] g_channel\[2\].u_map_ram.u_sram clocked at 213.2 ps, +7.4 ps from the wanted 205.8 ps, through BUFx10_ASAP7_75t_L
   [INFO FLW-0955] g_channel\[5\].u_map_ram.u_sram clocked at 201.3 ps, -6.0 ps from the wanted 207.3 ps, through BUFx6f_ASAP7_75t_L

The routed leads run 3 to 12 ps past the aim, since the tree step aims the
late arrival on placement parasitics. The SRAM paths keep ample slack on the
final database (our extraction): inputs +546.5 ps setup at SS and +26.7 ps
hold at FF, read data +699.4 ps setup at SS and +102.1 ps hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Final database
     - 1.2 flow, rebuilt here
     - r28
     - Goal
   * - setup, ``func`` SS / FF, sign-off (ps)
     - +65.6 / n/a (r19)
     - +50.4 / +268.2
     - at least +25
   * - setup, ``shift`` SS / FF, sign-off (ps)
     - n/a
     - +546.9 / +718.6
     - at least 0
   * - hold, both modes, SS / FF, sign-off (ps)
     - +34.3 / +12.8 (r19)
     - +25.8 / +11.7
     - at least +10
   * - setup ``func`` SS, hold FF, our extraction (ps)
     - +59.6, +13.0
     - +44.4, +12.0
     -
   * - hold-repair buffers, in all / before routing / ECO
     - 2,023 / 973 / 1,050
     - 1,324 / 1,311 / 13
     - ECO at most a tenth
   * - SRAM clock lead on the register mean, SS (ps)
     - 51.9, 52.4, 81.3, 81.2, 84.3, 85.2, 78.3, 78.7
     - 90.7, 90.8, 83.4, 84.1, 92.2, 92.5, 88.9, 89.5
     - 80
   * - farthest cell from a free inv, nand2, nor2, buf2 (um)
     - 32.1, 33.1, 30.2, 32.3
     - 24.5, 24.0, 24.2, 25.4
     - at most 30
   * - farthest aligner register from a free spare of any kind (um)
     - 30.4
     - 24.5
     - at most 30
   * - spare clusters, spares, share of cell area
     - 23, 735, 1.94%
     - 37, 735, 1.95%
     - 1.5% to 3%
   * - placed cells, cell area (um2)
     - 31,165, 5,167.0
     - 30,487, 5,128.6
     - area at most 5,300
   * - power, TT workload (mW)
     - 36.98 (r19)
     - 37.05
     - at most 40.0
   * - ``core_clk`` insertion SS, skew, our extraction (ps)
     - 241.0, 17.2
     - 268.8, 21.4
     -

Sign-off on the r28 build:

.. code-block:: text

   FAIL  rebuilt      2 of 6 items passed, 1 s
           fail views/jawfish_ind_func_slow.lib: 1 entries differ from build/views/jawfish_ind_func_slow.lib: (its groups)
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=5128.6 wire_length_um=1.8716e+05 power_mw=37.05 period_ns=0.941 setup_slack_ns=0.050444 hold_slack_ns=0.011717 ...
   SIGNOFF FAIL jawfish_ind (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Only the four timing views differ from the committed ones, as a new layout
must. The LEF and the pin order compare byte for byte. A clean export of
commit a0341f2, given the same synthesized netlist, ran the flow from the
floorplan to the views in 4 min 25 s and wrote the same DEF, byte for byte.

Run times on 8 threads: the back end from the placed database took 4 min 22 s
(tree step 28 s with the SRAM search, global route 14 s, the two hold
sessions 5 s each, detailed route 11 s, the four ECO sessions 31 s, fill and
GDS 23 s, the rest stage timing, views and picture). Floorplan and placement
took 28 s, and ``signoff run`` 12 min 52 s.

Open
----

- Setup at SS fell from +65.6 to +50.4 ps at sign-off, and the kurtosis
  stage spread grew from 44.2 to 62.8 ps (limit 150). The tree's insertion
  grew by 28 ps at SS, while launch and capture of the worst path still
  arrive within 3 ps of each other (late arrivals of 286 and 284 ps, against
  258 and 261 ps in the rebuilt release 1.2), so the loss lies in the longer
  branches under the 5% derates and in the data path. Not investigated
  further.
- The metal-only ECO flow (``eco/``, ``flow/metal_eco.tcl``) still names
  release 1.2's aligner clusters and takes a spare flop only with its scan
  pins tied, so it must be brought to the chained spare flops and the new
  cluster names before the next fix. ``make eco`` was not run on this layout.
- The SRAM clock leads overshoot the aim by up to 12.5 ps after routing.
- The hold margins were read off the first layout with the new spares. On the
  final database the drop at scan ends near the margin is 0.47 ps at the 90th
  percentile and 1.25 ps at the 99th, and at data ends 2.15 ps at the 99th.

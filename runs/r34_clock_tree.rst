Run r34: setup lost at the clock tree from release 1.2 to 1.3
=============================================================

Release 1.3 signed off at +51.1 ps of setup at SS against release 1.2's
+65.6 ps, while the register mean of ``core_clk`` grew from 241.0 to 249.8 ps
(run r30). Run r34 finds where the loss comes from and changes the back end so
that the repairs after the tree win it back, at 941 ps and at the 833 ps of
the 1.2 GHz grade. Both releases were timed on their own final databases
(release 1.2 from commit 1be4a6b, release 1.3 from ff7a89d) with their
extracted parasitics, the func SDC and the SS libraries, one corner to a
session. The trials ran the back end of commit 1749e27 on release 1.3's
synthesized netlist, on 8 threads, one flow run at a time.

Finding
-------

The loss appears at the tree step. Placed with ideal clocks, release 1.3 met
setup by more than release 1.2 did, and it fell behind only once the tree was
built:

.. list-table::
   :header-rows: 1

   * - Setup at SS, flow's own timing (ps)
     - place
     - cts
     - grt
     - final
   * - release 1.2
     - +60.9
     - +57.5
     - +58.3
     - +59.6
   * - release 1.3 (r30)
     - +65.9
     - +36.3
     - +38.5
     - +46.8

No tree setting changed between the releases. ``git log 1be4a6b..b42e5ca``
on ``flow/`` and ``scripts/`` holds the spare clusters among the aligners
with their flops on the chains, the outline frozen at 243 steps, the SRAM clock
search in two passes with buffer sizing, and hold repair on the global routes
by end class. The netlist of revision 0x10 and the new spares moved the
sinks, and the tree builder, which splits the sinks by place, cut the critical
logic at other points.

The trees themselves are alike: 7,485 and 7,630 register sinks, 504 and 508
leaf nets of 15 sinks and 18 um of wire on average, about 5,000 um of wire
above the leaves, 83 clock gates. Release 1.3 has one more level under 492
more registers (5,111 at depth 7), fewer BUFx8 (65 against 166) and more
BUFx12f (98 against 55). Mean late arrival at SS on the final databases:

.. list-table::
   :header-rows: 1

   * - Point on the way to the registers (ps)
     - 1.2
     - 1.3
     - Change
   * - root buffer output
     - 64.1
     - 65.7
     - +1.6
   * - clock gate inputs (5,441 gated registers)
     - 157.6
     - 165.9
     - +8.3
   * - leaf buffer inputs
     - 227.3
     - 239.4
     - +12.1
   * - register clock pins
     - 261.3
     - 271.0
     - +9.7

So the extra insertion lies in the levels between the root and the leaf
buffers. The trunk adds 1.6 ps, the leaf stage is 2.3 ps faster, and the
gates take 28.5 and 29.4 ps. The SRAM clocks do not load the tree: all eight
gates of release 1.3 hang on the root net (six in 1.2), whose wire is 266 um
against 275. The 90 spare flops of ``core_clk`` share 31 leaves with other
registers and arrive 1 ps before the mean. The hold repair before routing
places no cell on a clock net in either release. The 28 ps of run r28 was
that build's. The release build r30 shows 8.8 ps.

The insertion costs setup only where launch and capture part. At the top of
release 1.3's tree the shadow registers (346 of 356) hang under another
first-level buffer than the kurtosis and envelope pipelines, which shared one
in release 1.2. The squarer and the envelope now part below the first level
instead of the second. The worst paths therefore part near the root, get less
common path credit and carry longer branches under the 5% derates. For the 50
worst register-to-register ends at SS (our extraction):

.. list-table::
   :header-rows: 1

   * - Mean of the 50 worst ends (ps)
     - 1.2
     - 1.3
   * - setup slack
     - +78.6
     - +61.4
   * - common path credit
     - 19.2
     - 17.4
   * - divergent launch branch, late
     - 125.6
     - 149.3
   * - divergent capture branch, early
     - 106.3
     - 125.1
   * - derate share of the divergent branches
     - 11.6
     - 13.7
   * - launch later than capture, without derates
     - 7.7
     - 10.5
   * - clock cost (launch late less capture early less credit)
     - 19.3
     - 24.2
   * - data path and setup time
     - 815.1
     - 827.4
   * - ends that part at the root buffer
     - 8
     - 17

The worst path of each release in sign-off's reports at SS, with the common
buffer, the last buffer of the launch and of the capture branch, and the
credit. Release 1.2's branches have three buffers each. Release 1.3's have a
clock gate and three buffers each:

.. code-block:: text

   u_kurtosis.stage5_s4[0] to u_kurtosis.stage5_s4[38], +65.6 ps
     7   23.4161    0.0328    0.0385    0.1562 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
    26   15.2227    0.0320    0.0410    0.2548 ^ clkbuf_leaf_39_core_clk/Y (BUFx8_ASAP7_75t_L)
    25   11.9407    0.0269    0.0336    1.1578 ^ clkbuf_leaf_50_core_clk/Y (BUFx8_ASAP7_75t_L)
                              0.0230    1.1540   clock reconvergence pessimism

   u_kurtosis.stage7_low_square[13] to u_kurtosis.stage8_s2_square[47], +51.1 ps
     4   11.6438    0.0195    0.0331    0.1557 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
    12    7.0041    0.0192    0.0330    0.2695 ^ clkbuf_leaf_5__08665_/Y (BUFx8_ASAP7_75t_L)
    12    5.4208    0.0160    0.0216    1.1685 ^ clkbuf_leaf_0__08668_/Y (BUFx6f_ASAP7_75t_L)
                              0.0230    1.1639   clock reconvergence pessimism

On our extraction the worst path of release 1.2 costs 15.2 ps of clock (common
point at the second level, 22.9 ps of credit, 3 levels on each branch, 9.3 ps
of derate) and 838.2 ps of data path and setup time. That of release 1.3
(``stage9_high_product0[1]`` to ``stage10_flag``) costs 19.9 ps (common point
at the first level, 17.5 ps of credit, 4 and 6 levels, 13.6 ps of derate) and
846.4 ps. About a third of the loss is the clock's. The rest is in the
data paths, which differ with the netlist.

Neither part was repaired, because the repair after the tree ran with a setup
margin of 0. With +36 ps at the tree it changed no path, so release 1.2's
slack had come from its placement alone. In a first trial at 833 ps with the
margin at the tree step alone, the global-route step, still without a margin,
resized 2,488 cells (2,090 of them to a slower Vt) on paths that met and took
the worst slack from +55.4 to +7.2 ps, +11.1 ps at the end.

Fix
---

The repairs after the tree and on the global routes keep 50 ps of setup slack
at SS (``BACKEND_SETUP_MARGIN``). The tree step sets it before its repair
(``flow/cts.tcl``), and a hook before global routing sets it for the stock
repair there (``flow/grt_prepare.tcl``). The tree step is the first that sees
propagated clocks, derates and common path credit, so the repair then works
on the paths that the tree parted high up, wherever the builder cuts. The
placement steps keep a margin of 0, so a clean build places as before.

Tree settings were tried first, each judged at the tree step at 941 ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Builder latency (ps)
     - Setup at cts (ps)
     - Skew SS at cts (ps)
   * - release 1.3 settings
     - 251.3 to 264.6
     - +36.3
     - 18.8
   * - ``CTS_MAX_SKEW`` 50
     - 234.1 to 251.9
     - +18.0
     - 25.6
   * - ``CTS_MAX_SKEW`` 70 with 20 ps of useful skew
     - 234.1 to 251.9
     - +18.0
     - 25.6
   * - ``CTS_MAX_SLEW`` 55
     - 258.3 to 272.1
     - +19.7
     - 34.4
   * - setup margin of 50 ps after the tree
     - 251.3 to 264.6
     - +68.3
     - 19.6

With 70 ps of skew allowed, the builder built trees with skew on purpose and
dropped them, since they did not pay in its trial repair, so it kept the same
balanced tree as at 50 ps. The tree settings stay as they were.

Results
-------

Before is release 1.3's flow (commit 1749e27, the same DEF as run r30 at
941 ps), after is the flow with the margin. Figures are the flow's own final
timing on extracted parasitics unless marked.

.. list-table::
   :header-rows: 1

   * - Final database
     - 941 ps before
     - 941 ps after
     - 833 ps before
     - 833 ps after
   * - setup, func SS (ps)
     - +46.8
     - +78.3
     - +17.1
     - +62.3
   * - setup at cts / grt (ps)
     - +36.3 / +38.5
     - +68.3 / +70.0
     - +16.0 / +18.6
     - +57.6 / +60.3
   * - setup, func SS, sign-off (ps)
     - +51.1 (r30)
     - +83.6
     - +22.6
     - +69.8
   * - hold, worst mode, FF (ps)
     - +12.2
     - +10.4
     - +6.0
     - +12.0
   * - hold, sign-off (ps)
     - +11.8 (r30)
     - +11.8
     - +11.7
     - +11.7
   * - ``core_clk`` register mean, SS / FF (ps)
     - 249.8 / 144.4
     - 250.7 / 145.0
     - 253.8 / 146.4
     - 253.1 / 146.0
   * - ``core_clk`` skew, SS / FF (ps)
     - 17.4 / 16.7
     - 19.8 / 17.8
     - 27.4 / 28.2
     - 27.2 / 28.2
   * - hold-repair buffers
     - 1,110
     - 1,092
     - 1,453
     - 1,404
   * - cell area (um2)
     - 5,202.6
     - 5,201.4
     - 5,240.9
     - 5,236.2
   * - SLVT share of cells
     - 0.86%
     - 1.49%
     - 7.44%
     - 13.34%
   * - SRAM clock lead on the register mean, SS (ps)
     - 80.4 to 96.6
     - 89.0 to 95.1
     - 81.5 to 88.6
     - 81.3 to 88.6

The insertion and the tree are as before, since the builder gets the same
placement. The margin buys the slack with Vt, sizes and pin swaps on the data
paths, at no cell area. At 941 ps the global routes showed 46 slew or load
violations that the final database no longer has (0 before the change).

Sign-off figures come from ``signoff run signoff/jawfish_ind.toml --only
slack`` on each build. At 941 ps it gave ``setup_slack_ns=0.083635
hold_slack_ns=0.011793``, and ``--only clocks,electrical`` passed 16 and 13
items (port register skew 10.2 ps, clock pin slew at typical 30.9 ps). At
833 ps, with the grade's constraint copy, it gave ``setup_slack_ns=0.022596``
before and ``setup_slack_ns=0.069802 hold_slack_ns=0.011712`` after. The
941 ps sign-off ran on the first build with the margin at the tree step
alone, whose stage figures the final flow repeated exactly (its global-route
step already met the margin).

Open
----

- The worst path at 941 ps now parts at the fifth level (34.5 ps of credit),
  so the paths that part near the root have left the top of the list. The
  tree still splits the shadow registers from the kurtosis pipeline, and a
  tree that keeps them together was not found.
- Only a margin of 50 ps was run. A larger one would raise the SLVT share
  further at 833 ps, where it is 13.3% against the limit of 28%.
- Not tried: non-default rules on more tree levels, larger trunk buffers,
  the leaf cluster size and diameter, another hook for the SRAM clock gates,
  other placement seeds, and useful skew within sign-off's port register
  skew limit.
- The 833 ps builds use a constraint copy that is not committed, and they
  were checked with the 941 ps sign-off configuration under ``--only slack``
  alone. Clock and port skew checks were not run at 833 ps.
- Release 1.2's numbers come from the cached build of commit 1be4a6b. No
  full sign-off, ECO rehearsal or equivalence check was run on the new
  layouts.

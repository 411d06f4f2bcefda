Run r18: spare cells and revision cells
=======================================

Release 1.2 adds 23 clusters of spare cells after global placement and drives
the ID register's revision field from revision cells (commits 69da5dd to
8c9aa4c). Run r18 is the first build of that flow on the release 1.1
outline and settings, and the fixes it needed before the release build.

First build
-----------

``make signoff`` on commit 8c9aa4c reached GDS, and sign-off failed in every
check that reads the routed netlist:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:130640: ERROR: Cannot add cell
              `\spare_c00_tie_0' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 134 of 32185 loaded nets have no or partial parasitics (unrouted or open?):
              spare_c00_tie_0, spare_c00_tie_1, ...

Each spare tie cell and the net it drives had one name, which a Verilog
reader takes as a clash. The tie nets are now ``spare_cNN_low_N``. Two of our
own checks failed as well. ``make check-floorplan`` counted the 98 spare flops
as scan flops in no chain and expected the old placement hook, and the
four-state checks had no model of the RVT tie cells of the revision bits. The
floorplan check now counts spare flops apart, and the four-state checks read
the kit's RVT models of the simple cells.

SRAM clocks
-----------

With those fixes the second build signed off but for ``rebuilt`` and
``record`` (the views and figures of 1.1), and every own check passed. It
carried 2,383 hold-repair buffers against 1,730 in release 1.1, and 315 of
them sat on SRAM inputs, where 1.1 had none. The tree step's log showed why:

.. code-block:: text

   [INFO FLW-0955] g_channel\[2\].u_map_ram.u_sram clocked at 240.2 ps, +36.8 ps from the wanted 203.5 ps
   [INFO FLW-0955] g_channel\[3\].u_map_ram.u_sram clocked at 240.6 ps, +36.6 ps from the wanted 204.0 ps
   [INFO FLW-0955] g_channel\[6\].u_map_ram.u_sram clocked at 237.5 ps, +32.8 ps from the wanted 204.7 ps

The spare flops are sinks of the tree, and with them the builder clustered the
leaves differently. No tree net within 60 um of five SRAMs arrived early
enough, so those SRAM clocks led the registers by 38 to 52 ps instead of 80,
and hold repair paid for the SRAMs' 50 ps hold time with buffers. The search
in ``flow/cts.tcl`` now tries the twelve nets within 120 um that come nearest
in arrival, each measured with its wire, as before. Every SRAM clock then
landed within 10 ps of its aim.

.. list-table::
   :header-rows: 1

   * - Final database
     - 1.1 (r15)
     - r18, first
     - r18, SRAM search to 120 um
   * - SRAM clock lead on the register mean, SS (ps)
     - 62 to 73
     - 38 to 77
     - 68 to 76
   * - hold-repair buffers
     - 1,730
     - 2,383
     - 1,855
   * - of which on SRAM inputs
     - 0
     - 315
     - 64
   * - ``core_clk`` register skew, SS (ps)
     - 29.7
     - 19.6
     - 18.7
   * - setup ``func`` SS, our extraction / sign-off (ps)
     - +38.3 / +43.2
     - +54.2 / +58.4
     - +37.1 / +45.4
   * - hold, worst mode and corner, sign-off (ps)
     - +12.6
     - +12.6
     - +12.7
   * - placed cells
     - 29,102
     - 30,959
     - 30,440
   * - cell area, spares included (um2)
     - 4,987.1
     - 5,160.8
     - 5,126.2

Setup lost 13 ps at sign-off to the new SRAM clock nets, which load upper
levels of the tree. It keeps 20 ps over the goal of +25 ps. The placement is
the same in both columns of r18, since the change acts after it.

Record and rehearsal
--------------------

``signoff run --record`` on the second build wrote the release 1.2 figures to
``runs/signoff.csv`` (commit 3460a47): ``SIGNOFF PASS``, 29 passed, setup
+45.4 ps, hold +12.7 ps, power 37.05 mW and cell area 5,126.2 um2. A clean
checkout of 3460a47 with the lock beside it then ran ``make signoff`` as a
rehearsal of the release build: ``SIGNOFF PASS`` with 30 passed, every own
check passed, 1,855 hold-repair buffers and the same spare report.

Spaced-out spares
-----------------

The trial ECO of run r17 then failed on the rehearsal build: the router left
opens at the pins of the taken spares, with ``more nets than tracks`` at each,
because the shared tie nets of a packed cluster crossed it on M2. Every spare
now has a tie cell of its own beside it, spares stand 1 um apart on every
other row, and the trial takes a NOR2 and an inverter in place of an AO21
(commits 874699e and 8db8839). The views were renewed (af34926), and a clean
checkout of af34926 ran ``make signoff``: every check passed but ``record``,
since setup had moved by more than 2% of the period.

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.065593, recorded as 0.045355 (within 0.0188)

``signoff run --record`` on that build renewed ``runs/signoff.csv``, which is
the only change from af34926 to the release commit.

.. list-table::
   :header-rows: 1

   * - Final database
     - shared ties (3460a47)
     - own ties, spaced (af34926)
   * - setup ``func`` SS, our extraction / sign-off (ps)
     - +37.1 / +45.4
     - +59.6 / +65.6
   * - hold, worst mode and corner, sign-off (ps)
     - +12.7
     - +12.8
   * - hold-repair buffers
     - 1,855
     - 2,023
   * - SRAM clock lead on the register mean, SS (ps)
     - 68 to 76
     - 52 to 85
   * - placed cells
     - 30,440
     - 31,165
   * - cell area, spares and ties included (um2)
     - 5,126.2
     - 5,167.0
   * - tie cells of the spares
     - 134
     - 735

The spaced spares changed the placement and so the tree. Two SRAM clocks
(channels 0 and 1) now lead by 52 ps against the aim of 80, and the other six
by 78 to 85, so hold repair rose by 168 buffers, within the 3,500 allowed.

Not run here: the trial ECO (run r17) and the seed draws (run r20).

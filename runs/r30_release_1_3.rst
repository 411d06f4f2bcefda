Runs r30 to r32: release 1.3, revision 0x10
===========================================

Run r30 is ``make signoff`` from a clean checkout of commit ff7a89d with the
lock beside it: synthesis, floorplan, placement, clock tree, routing, the ECO
round, GDS and the hand-off set of release 1.3, the whole sign-off and our own
checks. Run r31 is ``make eco-rehearsal`` on the r30 database, and run r32 is
``signoff run --release`` on the same build. All three ran on 15 cores with the
flow pinned to 8 threads.

Results
-------

``make signoff`` took 22 min 33 s on 15 cores and exited 0:

.. code-block:: text

   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS

The DEF is byte for byte that of the working build r29, and the timing views
equal the committed ones, so every figure of run r29's final build stands:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.2, revision 0x03 (r26)
     - Release 1.3 (r30)
   * - setup, ``func`` SS / FF (ps)
     - +64.6 / +280.7
     - +51.1 / +284.2
   * - setup, ``shift`` SS / FF (ps)
     - +543.2 / +715.9
     - +460.6 / +675.6
   * - hold, worst of both modes, SS / FF (ps)
     - +34.4 / +12.8
     - +28.2 / +11.8
   * - power, TT workload (mW)
     - 36.99
     - 37.29
   * - cell area (um2)
     - 5,167.0
     - 5,202.6
   * - synthesized / placed cells
     - 26,231 / 31,165
     - 26,729 / 30,795
   * - hold-repair buffers, all / after routing
     - 2,023 / 1,050
     - 1,110 / 7 (0.6%)
   * - SRAM clock leads at SS (ps)
     - 51.9 to 85.2
     - 80.4 to 96.6
   * - farthest cell from a free INV / NAND2 / NOR2 / BUFx2 (um)
     - 32.1 / 33.1 / 30.2 / 32.3
     - 25.8 / 24.7 / 24.2 / 25.7
   * - farthest aligner register from a free spare of every kind (um)
     - 90 to 110 on channels 1 and 4 to 7
     - 25.8
   * - scan chains, flops (spare flops on them)
     - 20, 7,917 (8)
     - 20, 8,148 (98)
   * - ``core_clk`` insertion, register mean SS / FF (ps)
     - 241.0 / 139.5
     - 249.8 / 144.4
   * - kurtosis stage spread (ps)
     - 45.2
     - 32.9
   * - IR drop VDD / VSS (estimate)
     - 0.67% / 0.91%
     - 0.68% / 0.96%

Our own checks all passed: scan shift through the 20 chains of the routed
netlist (8,148 flops at 10 ns), no unknown output after reset on the RTL and
the routed netlist, decision latencies of 6 and 10 cycles, the history gate,
map clock and gate reset checks in the bench's runs, the mutant proofs, the
kurtosis stage spread, the routed flag fanout (at most 13 loads), 1,110
hold-repair buffers with 7 after routing, the spares and their reach, the
floorplan and scan targets, and the routed netlist's equivalence with the
RTL.

Rehearsal
---------

``make eco-rehearsal`` (run r31, 14 min 21 s) took one spare of each of the
eleven kinds in the cluster nearest aligner 1's frame counter, in the one
nearest the shadow registers and in the one nearest the north-west corner,
chained on new nets through each cluster's flop:

.. code-block:: text

   rehearsal clusters: spare_c23 spare_c02 spare_c26
   nets changed 99, extended 36
   nets held 32064
   nets released 0
   untouched nets rerouted 0 of 0 released
   router markers 0
   open nets 0
   changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4
   base layers changed: none
   PASS  frozen       16 of 16 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  drc          3 of 3 items passed, 499 s

So the ECO flow works on release 1.3, with the spare flops on their chains.
The rehearsal takes spares by kind and place only. No functional metal fix was
made on this base, so the claim that the long nets across the SRAM row of run
r25 are gone rests on the distances above: every aligner register has a free
spare of every kind within 25.8 um, on its own side of the SRAM row.

Release sign-off
----------------

``signoff run signoff/jawfish_ind.toml --release`` (run r32, 11 min 14 s):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives release = true and an empty list of checks not run, and
``signoff/pending`` holds nothing.

First clean run
---------------

A first clean checkout, of commit 17e6839, gave the same DEF and SIGNOFF PASS
with every own check passing in 22 min 39 s, and its ``--release`` run
passed as well. Two faults showed around it. CI failed on the spare check of
the globally placed database, where the stitch had put a spare flop first on
chain 15 with its scan input on the port; the check now takes a chain that
starts at a scan input port (commit 7c73ca9). The rehearsal then stopped at
its first cluster with no free flop, because the hold repair had put a hold
buffer on the scan hops of both of its flops, and the ECO session took a flop
whose output reached its chain through a buffer for used; it now follows
buffers to the chain (commit 6fb995a). Run r30 is the clean run of the
commit with both fixes.

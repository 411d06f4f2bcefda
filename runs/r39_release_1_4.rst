Run r39: release 1.4, both speed grades from a clean checkout
=============================================================

Run r39 is ``make signoff`` from a clean checkout of commit b8ade53 with the
lock beside it and an empty home folder: synthesis, floorplan, placement,
clock tree, routing, the ECO round, GDS and the hand-off set of both levels
side by side, the whole sign-off of each and our own checks on each layout.
It ran on 15 cores with each flow pinned to 8 threads and each sign-off to 7,
beside the release sign-offs and the DRC seed draws of run r37.

Results
-------

``make signoff`` exited 0 after 53 min 49 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jawfish_ind_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: PASS

The DEF of each level is byte for byte that of its working build
(``jawfish_ind`` from run r36, ``jawfish_ind_1g2`` from run r38), and the
timing views equal the committed ones, so the figures of those runs stand.
``signoff run --release`` on those working builds gave SIGNOFF PASS for both
levels, 30 passed, nothing pending and nothing left unrun (53 min 33 s and
51 min 2 s, side by side with run r39).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r30)
     - ``jawfish_ind`` (941 ps)
     - ``jawfish_ind_1g2`` (833 ps)
   * - setup, ``func`` SS / FF (ps)
     - +51.1 / +284.2
     - +83.6 / +281.1
     - +54.4 / +202.5
   * - setup, ``shift`` SS / FF (ps)
     - +460.6 / +675.6
     - +388.9 / +645.2
     - +530.2 / +701.0
   * - hold, worst of both modes, SS / FF (ps)
     - +28.2 / +11.8
     - +26.4 / +11.8
     - +30.7 / +11.4
   * - power, TT workload (mW)
     - 37.29
     - 37.30
     - 42.11
   * - cell area (um2)
     - 5,202.6
     - 5,201.4
     - 5,269.1
   * - synthesized / placed cells
     - 26,729 / 30,795
     - 26,729 / 30,734
     - 27,149 / 31,484
   * - SLVT cells, leakage at TT
     - 0.86%
     - 1.49%, 3.9 uW
     - 1.92%, 5.4 uW
   * - hold-repair buffers, all / after routing
     - 1,110 / 7
     - 1,092 / 10 (0.9%)
     - 1,411 / 15 (1.1%)
   * - SRAM clock leads at SS (ps)
     - 80.4 to 96.6
     - 89.0 to 95.1
     - 90.6 to 104.3
   * - ``core_clk`` insertion SS / FF, skew SS (ps)
     - 249.8 / 144.4, 17.4
     - 250.7 / 145.0, 19.8
     - 271.6 / 159.4, 25.7
   * - farthest cell from a free INV / NAND2 / NOR2 / BUFx2 (um)
     - 25.8 / 24.7 / 24.2 / 25.7
     - 25.8 / 24.8 / 24.3 / 25.6
     - 24.5 / 24.2 / 24.9 / 25.8
   * - farthest aligner register from a free spare of every kind (um)
     - 25.8
     - 26.7
     - 24.6
   * - kurtosis stage spread (ps)
     - 32.9
     - 26.0
     - 57.7
   * - IR drop VDD / VSS
     - 0.68% / 0.96%
     - 0.68% / 0.97%
     - 0.75% / 1.07%
   * - scan chains, flops
     - 20, 8,148
     - 20, 8,148
     - 20, 8,149

The spare rehearsal was not repeated in this run: run r38 took every spare
kind on the same databases of both grades.

Runs r19 to r21: release 1.2
============================

Release 1.2 is the tape-out base for metal-only fixes: the function, outline,
locked limits and port budgets of release 1.1, with spare-cell clusters,
metal-programmable revision cells and the metal-only ECO flow. Its commit is
b6dad0e (RTL of 69da5dd).

Run r19
-------

A clean checkout of b6dad0e with the lock beside it ran ``make signoff``, with
an empty HOME, in 33 min 0 s on 15 cores while other runs shared the
machine.

.. code-block:: text

   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults
   check-hold-buffers: PASS, 2023 hold-repair buffers (limit 3500)
   check-spares: PASS, 23 clusters, 735 spares, 1.94% of the cell area, farthest cell 25.14 um (limit 30), revision 0x01
   own checks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r15, r16)
     - 1.2 (r19)
     - 1.2 target
   * - power, TT workload (mW)
     - 36.89
     - 36.98
     - at most 40.0
   * - cell area, spares and ties included (um2)
     - 4,987.1
     - 5,167.0
     - at most 5,300
   * - setup, ``func`` SS (ps)
     - +43.2
     - +65.6
     - at least +25
   * - hold, worst mode and corner (ps)
     - +12.6
     - +12.8
     - at least +10
   * - hold-repair buffers, routed
     - 1,730
     - 2,023
     - at most 3,500
   * - spare area, share of cell area
     - none
     - 100.0 um2, 1.94%
     - about 2%
   * - farthest standard cell from a cluster (um)
     - none
     - 25.1
     - at most 30
   * - placed cells
     - 29,102
     - 31,165
     -
   * - ``core_clk`` insertion, register mean SS / FF (ps)
     - 249.0 / 142.9
     - 241.0 / 139.5
     -
   * - ``core_clk`` register skew, SS (ps)
     - 29.7
     - 17.2
     -
   * - static IR drop, VDD / VSS
     - 0.72% / 0.77%
     - 0.67% / 0.91%
     - at most 3%

The layout figures equal those of the clean build of af34926 in run r18,
whose recorded figures ``runs/signoff.csv`` holds, so ``record`` passed.

Run r20: seed draws
-------------------

``signoff run signoff/jawfish_ind.toml --only drc,lvs,mutants --seed N --out
build/signoff/seed_N`` ran on the r19 build for seeds 1, 2 and 3, side by
side with run r21, each in 27 minutes. All three passed.

.. list-table::
   :header-rows: 1

   * - Seed
     - DRC (windows, violations, stock markers not judged)
     - LVS
     - Mutants caught (all / control)
     - Survivors
   * - none (r19)
     - 59 of 294, 0, 42,992
     - clean
     - 93.3% / 95%
     - ``ind_aligner.sv:141``, ``ind_envelope.sv:37``, ``:35``
   * - 1
     - 59 of 294, 0, 45,205
     - clean
     - 93.3% / 95%
     - ``ind_reset_sync.sv:22``, ``ind_code.sv:30`` (two)
   * - 2
     - 59 of 294, 0, 44,960
     - clean
     - 100% / 85%
     - ``ind_blanker.sv:69``, ``ind_kurtosis.sv:30``, ``ind_aligner.sv:157``
   * - 3
     - 59 of 294, 0, 45,025
     - clean
     - 86.7% / 95%
     - ``ind_blanker.sv:69``, ``ind_kurtosis.sv:24``, ``ind_input.sv:13``,
       ``ind_aligner.sv:166``, ``ind_code.sv:30``

The stock marker counts differ, so each seed judged other windows, but which
windows were drawn was not read out, so the share of the die that the four
runs covered together is not known. Every survivor is the one that the first
draws of these seeds left on the same RTL, and each is killed by one of our
own checks or proved equivalent, as the notes on our own checks list (section
Seed runs r20). Sign-off still counts them, since those checks run outside
its locked testbench.

Run r21
-------

``signoff run signoff/jawfish_ind.toml --release --out build/signoff/release``
on the r19 build gave ``SIGNOFF PASS`` with 30 passed, nothing pending and
nothing not run, in 32 min 12 s beside the seed runs, with the figures of run
r19.

Run r07: closure against the frozen outline
===========================================

``make signoff`` rebuilt the block from a clean checkout of commit 8b48a86,
with an empty home folder, through synthesis, placement, the clock tree,
routing, the ECO, the GDS and the hand-off set, and ran the whole sign-off
and every check of our own on that build. The locked limits now hold the
frozen outline as a goal: a die area of at most 27,550 um2, the bounding box
of the L. The RTL is that of commit 944501f, unchanged since run r06. The
build took 19 min 41 s on 15 cores.

Changes since r06
-----------------

The layout is the one of r06: the flow settings changed only in comments,
and the views of ``func``, the LEF's cells and every sign-off figure came out
the same. What changed is what is checked and handed off.

.. list-table::
   :header-rows: 1

   * - Finding on main at 95f8fa9
     - Change
     - Result in this run
   * - The README called the block not signed off and signed off at once
     - README states the release, its commits and runs, and what is open
     - see the README
   * - Flag fanout counted at global placement, before the tree, hold repair
       and ECO
     - ``make check-fanout`` counts every flag register and clone of the
       clone map on the final routed database, through buffers and
       inverters, and fails ``make signoff`` above 16 loads
     - 15 loads at most, 12 registers and clones; the damaged copy fails with
       28 (verification notes, Bad inputs)
   * - Three mutant survivors argued, not shown
     - ``make check-history-gate`` holds the q history's gate enable to the
       rule now stated in the specification; ``make equiv-mutants`` proves the
       other two
     - the idle-counter mutant of line 35 is killed by our check; the
       aligner's is proved at the top; the line 37 mutant is proved at the
       envelope's ports only, and its top-level proof found no answer (open)
   * - The clone fold ahead of the CI proof was never seen to fail
     - ``make check-fold`` with ``FOLD_DAMAGE=data`` and ``clock``
     - both fail, naming the clone
   * - The hold margin's stated reason was stale
     - the settings now name the scan QN-to-SI hops and the cost of 10 ps
     - margin kept at 20 ps: 10,571 hold buffers of 37,691 cells
   * - Liberty views of ``func`` only
     - ``shift`` views at SS and FF, written one corner a session, held
       under ``[[rebuilt]]``
     - ``rebuilt`` 6 of 6 items passed

The abstract also no longer obstructs the bump layer, over which the top lands
its bumps on the M9 supply pins.

Sign-off report
---------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 197 s
   slack pass setup/func/SS 0.032062 ns (at least 0), u_kurtosis.stage9_low_product1[4]$_DFF_P_/QN to u_kurtosis.stage10_flag$_SDFF_PP0_/D
   slack pass hold/func/FF 0.015077 ns (at least 0), g_channel[3].u_aligner.word_lower[2]$_DFF_P_/QN to g_channel[3].u_aligner.pack[2]$_DFF_P_/SI
   slack pass setup/shift/SS 0.49694 ns (at least 0), core_rst_n to u_ring.u_core_reset_sync.sync_stage1$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 624 s
   ir pass drop/VDD 1.1926 % (at most 3), 8.35 mV at g_channel[1].u_map_ram.u_sram (121.976, 23.328)
   ir pass drop/VSS 1.2324 % (at most 3), 8.63 mV at g_channel[2].u_map_ram.u_sram (158.696, 22.944)
   PASS  drc          3 of 3 items passed, 660 s
   drc pass deck ran 258 rules
   PASS  lvs          7 of 7 items passed, 354 s
   lvs pass opens 0 of 39742 nets open
   PASS  goals        5 of 5 items passed, 0 s
   goals pass die_area_um2 27550 (at most 27550)
   figures: ... die_area_um2=27550 ... power_mw=58.077 period_ns=0.941 setup_slack_ns=0.032062 hold_slack_ns=0.015077
   SIGNOFF PASS jawfish_ind: 30 passed; not applicable: frozen, antenna, levels, faults

The die area is 27,549.9 um2 (209.952 x 131.220 um). The goal holds the
bounding box, so it passes by 0.1 um2; the L itself covers 20,662 um2.

Our own checks
--------------

.. code-block:: text

   PASS  floorplan utilization  53.64% of the 19207 um2 L (4685 um2 cells after scan swap, 5618 um2 SRAM; target 54%)
   PASS  placement checks: 0 failed
   check-scan: PASS, 20 chains of 389 to 512 flops at 10 ns, build/views/jawfish_ind.v
   check-reset-x: PASS, no unknown output after reset in 6 runs (rtl and build/views/jawfish_ind.v: both core ring)
   check-latency: PASS, impulse decision at the blanker after 6 cycles (limit 12), burst flag after 10 cycles (limit 16)
   check-history-gate: PASS, 10 runs, 152280 cycles checked, 1198 in reset, gate closed 3 times for 49 cycles and reopened 3 times
   aligner-141-bit3: EQUIVALENT at jawfish_ind in 13 s, from any states
   envelope-37-bit1: EQUIVALENT at ind_envelope in 87 s, from reset states
   equiv-mutants: PASS, 2 mutants proved equal to the unchanged RTL's netlist
   spread_ps 119.1 (limit 150.0)   KURTOSIS STAGES PASS
   flag fanout: PASS, 12 registers and clones, at most 15 loads (limit 16)
   EQUIVALENT: build/views/jawfish_ind.v
   own checks: PASS

The routed fanout report (``build/views/flag_fanout.txt``):

.. code-block:: text

   register                                     role       loads  buffers inverted status
   u_kurtosis.stage10_valid$_SDFF_PP0_          unchanged      4        3        2     ok
   u_code.code_pair\[0\]$_DFF_P__clone1         clone         14        4        5     ok
   u_code.code_pair\[0\]$_DFF_P_                register      14        2        7     ok
   u_code.code_pair\[1\]$_DFF_P__clone1         clone         12        4        7     ok
   u_code.code_pair\[1\]$_DFF_P_                register      12        2        3     ok
   u_code.code_pair\[2\]$_DFF_P_                unchanged     15        3       14     ok
   u_code.code_pair\[3\]$_DFF_P_                unchanged     13        3       12     ok
   flag fanout: PASS, 12 registers and clones, at most 15 loads (limit 16)

Against r06
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed (goals with the die area)
   * - setup func SS, hold func FF (ns)
     - +0.032, +0.015
     - +0.032, +0.015
   * - IR drop VDD, VSS
     - 1.19%, 1.23%
     - 1.19%, 1.23%
   * - flag fanout
     - 15 (stitched netlist at global placement)
     - 15 (final routed database)
   * - Liberty views
     - ``func`` at SS and FF
     - ``func`` and ``shift`` at SS and FF

Not judged here: ``antenna`` (the kit has no antenna rules), ``frozen`` (no
ECO asked for), ``levels`` (one flat level) and ``faults`` (none listed). The
sign-off LVS traces the GDS's metal and vias to the cells' pins and extracts no
device, since ASAP7 has no LVS deck, and its DRC deck ran on 59 of the die's
294 windows. The IR drop, power and SRAM paths rest on the SRAM's
typical-only model and its assumed 2.5 mW.

Run r14: SRAM clock aim
=======================

In run r12 the SRAM inputs carried 549 of the 2,168 hold-repair buffers,
about one on every data input, while they had 550 ps or more of setup slack at
SS and the read data had 136 ps or more of hold at FF. The SRAM clock pins led
the registers' mean by 16 to 49 ps against the 40 ps aimed at. Two causes were
read in the tree step's log and the clock insertion report.

- The aim was too timid for the slack on both sides of the SRAM. Its 50 ps
  hold time at every input was paid partly by buffers.
- The gate was hung on the tree net whose driver arrival came nearest, among
  the nets within 30 um. The wire from that net to the gate was not counted,
  and for channels 0 and 1 no net within 30 um arrived early enough.

Fixes, in ``flow/backend.mk`` and ``flow/cts.tcl``:

- ``SRAM_CLOCK_ADVANCE`` is 80 ps.
- After the first guess, the six tree nets within 60 um that come nearest in
  arrival are each connected in turn, and the one that puts the SRAM clock pin
  nearest the aim, wire included, is kept. A first attempt that only widened
  the reach to the whole die, without measuring, clocked the SRAMs 30 to 60 ps
  late, because the long wires to distant trunk nets were not counted. It was
  stopped after the tree and not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Final database
     - r12
     - r14
   * - SRAM clock lead on the register mean, SS (ps)
     - 16 to 49
     - 62 to 73
   * - hold-repair buffers
     - 2,168
     - 1,730
   * - of which on SRAM inputs
     - 549
     - 0
   * - worst SRAM input hold, FF, channels 0, 2, 4 and 7 (ps)
     - +16.6 (with buffers)
     - +20.4 (without buffers)
   * - worst SRAM read data hold, FF, channels 0, 2, 4 and 7 (ps)
     - +136.0
     - +116.2
   * - worst SRAM input setup, SS (ps)
     - +551.5
     - +573.5
   * - placed cells
     - 29,592
     - 29,102
   * - cell area (um2)
     - 5,017
     - 4,987
   * - setup func SS / hold FF, our extraction (ps)
     - +34.0 / +12.9
     - +38.3 / +13.0

The ECO still adds about 1,000 hold buffers (1,058 here). Of the 1,730, 906
serve register D pins, 773 scan inputs and 51 other logic, and none an SRAM.

Sign-off (``signoff run --record``) on the r14 build passed every check and
goal, and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=4987.1 wire_length_um=1.8887e+05 power_mw=36.889
   period_ns=0.941 setup_slack_ns=0.043205 hold_slack_ns=0.012629 ...
   SIGNOFF PASS jawfish_ind: 29 passed; not applicable: frozen, antenna, levels, faults, record

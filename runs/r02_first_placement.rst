Run r02: first placement on the L
=================================

The first netlist (commit 12ed96c, before the reset bypass was built from cells)
was placed on the generated L at 54% with the scan swap, clone and stitch
stages in place, through detailed placement, with ideal clocks and placement
parasitics at SS.

.. code-block:: text

   worst slack max 93.59
   worst slack min -18.28
   tns max 0.00
   u_kurtosis.stage9_low_product2[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.19  782.61   93.59 (MET)
   u_envelope.prefix_sum[3][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        883.76  781.11  102.65 (MET)
   u_kurtosis.stage7_low_square[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    883.92  775.54  108.38 (MET)

The worst paths are the K multiply (stage 9), the envelope's prefix sums
(stage 3) and the S2^2 digits (stage 7), all with about 90 to 110 ps left. Hold
is repaired after the clock tree, so its -18 ps here is expected.

The first attempt at the floorplan grew the outline by a tenth (50.8%) because
the generator stacked the upper SRAM pairs against the notch wall and then
spaced the fallback row with 20 um gaps, which does not fit the 105 um leg.
The row gap now narrows to what the leg holds (16 um here), and the L stays at
54.0% (run r01 gives the reason for the row).

The picture showed the pair channels free of cells, the ring and register
logic in the strip above the upper pairs, and the delay line running east
above the south pairs, as planned.

CI's flow on commit c0d73b7 (global placement only) read +42.8 ps setup and
-2.6 ps hold with 2.1% SLVT cells and no findings of the flow check.

Kurtosis stages at this placement (ideal clocks, placement parasitics, SS),
from ``scripts/kurtosis_stages.tcl``:

.. code-block:: text

   stage  registers   slack_ps
   3            146       76.1
   4             57      111.6
   5            115      105.5
   6             64      128.3
   7             75       67.2
   8             49      104.3
   9            139       49.1
   10             2       99.1
   spread_ps 79.2 (limit 150.0)

The SLVT share after global placement was 2.1% (CI's flow check).

Run r33: release 1.3 at 833 ps
==============================

Before any change for the 1.2 GHz grade, we laid out release 1.3 at 833 ps
twice, with scan flops, clock gates, the 5% derates and 28 ps of setup
uncertainty in, and recorded the worst setup path of every register group at
each stage (``*.classes`` beside each stage's timing report).

- r33a: the synthesized netlist of run r30 (made at 941 ps), placed and
  routed with the functional constraints at 833 ps and the port budgets of
  the grade, from commit b42e5ca.
- r33b: release 1.3's RTL synthesized at 833 ps, then the same flow, as
  ``make backend LEVEL=jawfish_ind_1g2`` at commit c47b60e. Sign-off's
  ``parasitics``, ``slack``, ``clocks`` and ``electrical`` ran on it.

Results
-------

Flow timing at SS in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - r33a setup
     - r33b setup
     - r33a SLVT
     - r33b SLVT
   * - placed
     - +21.3
     - +49.2
     - 5.96%
     - 3.10%
   * - clock tree
     - +16.0
     - +22.4
     - 7.64%
     - 1.26%
   * - global route
     - +18.6
     - +23.7
     - 7.45%
     - 1.23%
   * - final
     - +17.1
     - +28.9
     - 7.44%
     - 1.23%

Sign-off on r33b: setup +35.2 ps, hold +11.6 ps (``slack``, ``clocks``,
``electrical`` and ``parasitics`` passed). Synthesis at 833 ps gives the
repair a far easier start than the 941 ps netlist: the placed slack doubles,
with half the SLVT.

Worst setup slack of each register group (ps), SS, the 18 worst groups of the
final stage:

.. list-table::
   :header-rows: 1

   * - Group
     - r33a placed
     - r33a final
     - r33b placed
     - r33b final
   * - ``u_kurtosis.stage7_cross``
     - 27.6
     - 17.1
     - 58.3
     - 40.0
   * - ``u_kurtosis.stage3_q_square``
     - 36.2
     - 21.9
     - 63.6
     - 40.7
   * - ``u_envelope.prefix_sum``
     - 36.0
     - 23.9
     - 68.6
     - 28.9
   * - ``u_aligner.phase``
     - 61.5
     - 24.1
     - 108.7
     - 82.8
   * - ``u_kurtosis.stage7_low_square``
     - 31.9
     - 28.1
     - 66.1
     - 36.9
   * - ``u_envelope.average``
     - 55.7
     - 28.5
     - 59.7
     - 38.2
   * - ``u_square.sq_q``
     - 45.7
     - 30.9
     - 69.6
     - 33.5
   * - ``u_kurtosis.stage9_high_product0``
     - 21.3
     - 33.1
     - 85.6
     - 50.2
   * - ``u_envelope.partial_power``
     - 48.6
     - 33.3
     - 127.7
     - 105.0
   * - ``u_kurtosis.stage8_s2_square``
     - 64.6
     - 41.9
     - 83.7
     - 35.1
   * - ``u_kurtosis.stage9_high_product3``
     - 41.2
     - 35.4
     - 78.0
     - 44.3
   * - ``u_kurtosis.stage9_low_product3``
     - 58.9
     - 36.6
     - 75.5
     - 64.0
   * - ``u_kurtosis.stage10_flag``
     - 49.0
     - 37.1
     - 81.2
     - 54.2
   * - ``u_envelope.threshold``
     - 47.2
     - 39.6
     - 78.7
     - 41.7
   * - ``u_kurtosis.stage4_sum_q_square``
     - 51.6
     - 41.0
     - 49.2
     - 50.7
   * - ``u_kurtosis.stage9_low_product1``
     - 44.3
     - 41.2
     - 86.2
     - 42.8
   * - ``u_kurtosis.stage9_high_product1``
     - 49.2
     - 41.4
     - 68.2
     - 44.5
   * - ``u_kurtosis.stage9_high_product2``
     - 36.0
     - 49.1
     - 77.9
     - 45.5

By unit and stage, the long paths at 833 ps are the kurtosis detector's q
squares (stage 3) and its S2 square (stages 7 and 8), the K products (stage 9,
from ``cfg_k``), the envelope's prefix sums (stage 3, from the squarer), its
threshold (stage 4, from ``cfg_ratio``) and its IIR loop (``average``, from
``cfg_iir_shift``), and the squarer itself (stage 2, from the input register).
The envelope's and squarer's paths lie on the impulse decision, which uses 6
of its 12 cycles, and the kurtosis stages on the burst flag, which uses 10 of
its 16.

SRAM clock lead at 833 ps
-------------------------

The lead costs the SRAM inputs setup and pays their hold, and moves the read
data the other way. On r33b, with every lead at 80 to 89 ps at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - SRAM inputs, setup
     - +466.2
     - +593.3
   * - SRAM inputs, hold
     - +81.3
     - +22.1
   * - read data, setup
     - +578.5
     - +571.2
   * - read data, hold
     - +70.8
     - +113.0

The lower bound of the lead is set by the SRAM's 50 ps hold time, which does
not scale with the period, and the upper bound by the input setup, which at
833 ps still leaves 466 ps. The read data's hold at FF would allow about
180 ps more lead. So the aim stays 80 ps at SS in both grades
(``SRAM_CLOCK_ADVANCE``), and the shorter period takes 108 ps of the input
setup margin and nothing else.

Not run
-------

Sign-off's other checks did not run on r33a or r33b. The 1.2 GHz grade's
vectors did not exist yet, so no bench, power or gate-level run was made.

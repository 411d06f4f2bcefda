Run r35: RTL cuts for 833 ps, tried and not taken
=================================================

Run r33 named the long paths at 833 ps by unit and stage. We cut them in the
RTL without moving any stage, so that both decisions kept their latency (6
and 10 cycles) and every port its cycle:

- the squarer keeps a second copy of q for the envelope detector;
- the q history keeps the prefix sums of its oldest row, formed one shift
  ahead, so stage 3 subtracts one sum for each lane position;
- the running sum R and the whole part of the IIR average each get a copy for
  their second reader (IIR target and threshold multiplier);
- the shadow load limits ``IIR_SHIFT`` to 16, which takes the compare off the
  IIR loop;
- the kurtosis unit adds lane 3's q^2 in the stage 5 copy register;
- each channel's H - ``DELAY`` is loaded with the shadows, so the strobe
  anchor is one sum, and the aligner picks the buffer entry's pair at the
  erasure register.

All 24 bench runs passed on the cut RTL (twelve at 941 ps on the locked
vectors, twelve at 833 ps on the grade's own). A lockstep simulation against
release 1.3's RTL (10 million random cycles over five seeds, with about 6,500
commits, 50 core and 50 ring resets a seed, and the twelve bench runs) found
no output that differed after any edge of either clock, and a bounded proof
held the squarer and envelope detector equal to release 1.3's for 21 cycles
from reset. No stage was added in front of either decision: the impulse and
burst events reach the status bits from the decision registers, and a status
clear keeps only the events of its load cycle, so a later decision would show
at the ring.

Results
-------

Both grades were laid out with the back end of run r34 (50 ps setup margin
after the tree), once from release 1.3's RTL with the assertion change of T8
(the same synthesized netlist) and once from the cut RTL. Flow timing at SS,
``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps, release 1.3 RTL
     - 833 ps, cut RTL
     - 941 ps, release 1.3 RTL
     - 941 ps, cut RTL
   * - setup placed (ps)
     - +49.2
     - +67.3
     - +65.9
     - +56.0
   * - setup after the tree (ps)
     - +63.0
     - +65.3
     - +68.3
     - +66.4
   * - setup final (ps)
     - +67.6
     - +64.9
     - +78.3
     - +69.7
   * - hold final, FF (ps)
     - +12.1
     - +9.6
     - +10.4
     - +12.0
   * - cell area (um2)
     - 5,251
     - 5,407
     - 5,201
     - 5,322
   * - SLVT
     - 2.16%
     - 3.88%
     - 1.49%
     - 2.32%
   * - buffers
     - 2,580
     - 2,912
     - 2,400
     - 2,544

The cuts raised the placed slack at 833 ps by 18 ps, but the repair after the
tree now works to a 50 ps margin, so both netlists end within 3 ps of each
other, and the cut RTL ends lower at both periods. The copies cost 156 um2 at
833 ps and 121 um2 at 941 ps, which takes the 1.0625 GHz grade to 5,322 um2,
over its goal of 5,300 um2.

The table's cut RTL includes the aligner's look-up split. Without it (the
proof of the aligner's line-166 mutant found no answer with the split), the
cut RTL placed at +53.2 ps and routed at +20.5 ps at 833 ps with the back end
of release 1.3, against +49.2 and +28.9 ps for release 1.3's RTL (run r33b).
Two intermediate versions on the way placed at +58.8 and +67.3 ps and routed
at +13.5 and +18.3 ps with the back end of release 1.3. Groups that the cuts
did not touch moved by 10 to 50 ps between syntheses, and the routed loss of
those versions lay mostly in the tree (stage 9's gated clock reached its
registers about 40 ps later than stage 10's), which run r34's margin answers.

Decision
--------

The cuts were not taken. The RTL of release 1.4 is release 1.3's, with only
the assertion change of T8, and its synthesized netlist is the same file. The
placed slack of release 1.3's RTL at 833 ps (+49.2 ps) already keeps the
19.1 ps that the tree and routing took in release 1.3 above the goal of
+25 ps. The cut RTL was not committed.

Patch
-----

The run's own cut RTL was not kept. The patch beside this record
(``runs/r35_rtl_cuts.patch``) is a reconstruction from the list at the top,
written as a unified diff against the RTL of release 1.4, which no commit has
changed since 19f4a95. No make target applies it. It contains:

- ``u_square.envelope_q``, a second q register that feeds the envelope's
  history and stage 3, while the kurtosis unit keeps ``sq_q``;
- a q history of 15 rows and ``oldest_prefix``, the four prefix sums of the
  oldest row, formed from row 14 as it shifts in, so that stage 3 loads the
  prefix sum of q(n) less the oldest one for each lane position;
- ``target_power``, a copy of R for the IIR target, and ``average_whole``, a
  copy of A_full >> 16 for the threshold multiplier;
- ``IIR_SHIFT`` limited to 16 as the shadow loads it, so that the envelope
  takes ``cfg_iir_shift`` as it comes (the ring side keeps the written value);
- ``stage4_q_square3``, lane 3's q^2 carried beside the sum of lanes 0 to 2
  and added in ``stage5_sum_q_square``;
- ``cfg_ch_offset``, (H - ``DELAY``) mod 8192, loaded with the shadows in
  place of ``DELAY``;
- the look-up split: the registers of cycle n+4 hold the pairs of all four
  buffer entries, the entry number and the hit bit, and the entry's pair is
  chosen ahead of ``ch_erasure``.

Where the record does not say, we chose as follows:

- The map read address takes the offset as well as the strobe anchor. No other
  logic reads ``DELAY``, so the shadows hold no more bits than before.
- The look-up keeps the pairs of all four entries, not the entry number alone,
  because a word-buffer load between the look-up and the erasure register can
  change the entry. A damaged copy that picked from the live entries failed
  the lockstep bench below.
- Assertions, in simulation only, hold each copy equal to its original and
  ``cfg_iir_shift`` at 16 or below.
- The lines that ``make equiv-mutants`` edits by number (aligner 170, 210 and
  211, envelope 23, 34 and 38) keep their numbers and their text.

Rerun
~~~~~

From a checkout whose RTL is still release 1.4's, the patch is applied in a
detached worktree with its own build folder. The two grades are then built
through the back end:

.. code-block:: text

   git worktree add --detach ../jawfish_r35 HEAD
   cd ../jawfish_r35
   git apply runs/r35_rtl_cuts.patch
   make bench
   make bench LEVEL=jawfish_ind_1g2
   make place check-place LEVEL=jawfish_ind_1g2 NUM_CORES=4
   make place check-place NUM_CORES=4
   make backend LEVEL=jawfish_ind_1g2
   make backend

The lockstep bench (``runs/r35_lockstep_tb.sv``) runs the cut RTL beside a
copy of the worktree's unpatched RTL whose modules are renamed with
``release_``, on one set of inputs. In the same worktree:

.. code-block:: text

   make sim-models build/checks/fakeram_256x64.v
   mkdir -p build/lockstep/release
   modules='jawfish_ind|ind_(aligner|blanker|clock_gate|code|envelope|input|kurtosis|map_ram|reset_sync|revision_cell|ring|shadow|square|sync)'
   for file in $(git ls-files 'rtl/*.sv' | grep -v ind_pkg); do
     git show HEAD:$file | sed -E "s/\b($modules)\b/release_\1/g" > build/lockstep/release/$(basename $file)
   done
   kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
   verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 --x-initial unique \
     --top-module r35_lockstep_tb -Mdir build/lockstep/obj -o r35_lockstep_tb \
     rtl/ind_pkg.sv $(git ls-files 'rtl/*.sv' | grep -v ind_pkg) build/lockstep/release/*.sv \
     build/checks/fakeram_256x64.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
     build/sim/asap7sc7p5t_AO_LVT.v build/sim/asap7sc7p5t_INVBUF_LVT.v runs/r35_lockstep_tb.sv
   for seed in 1 2 3 4 5; do
     build/lockstep/obj/r35_lockstep_tb +seed=$seed +cycles=2000000 +period_ps=833 \
       +verilator+rand+reset+2 +verilator+seed+$seed
   done
   for seed in 6 7 8; do
     build/lockstep/obj/r35_lockstep_tb +seed=$seed +cycles=2000000 +period_ps=941 \
       +verilator+rand+reset+2 +verilator+seed+$seed
   done

Each run ends with ``LOCKSTEP PASS``, or with ``LOCKSTEP FAIL`` and exit 1.
Every register and SRAM word of both copies starts from its own random
value. After both pins have been held low for twice their minimum, every
output of both copies is compared just ahead of every rising and falling edge
of either clock, where it holds what the edge before left. The stimulus runs in epochs of signal level,
impulse rate, idle runs and strobe rates per channel. On the ring it mixes
busy epochs, which rewrite the channels and commit often, with quiet ones that
commit only the global registers, so that the maps fill and the strobes read
marked pairs. Core resets hold the pin low for 32 to 101 edges and ring resets
for 4 to 11, each alone or started together with the other.

Both clocks come from one process, which also makes the comparisons. A first
version compared 1 ps after each edge from a process of its own, and the
simulator then lost every core edge that fell 1 ps after a ring edge (once in
5,000 core cycles at 833 ps for seed 1), in both copies alike. The lost edges
fired the squarer's ``zero_q_when_invalid`` in both copies, so that assertion
failure belongs to the bench and not to the RTL.

Results of the patch
~~~~~~~~~~~~~~~~~~~~

``make bench`` (lock, design and bench) passed 12 of 12 runs at 941 ps on
``tests/cases`` and 12 of 12 at 833 ps on ``tests/cases_1g2``.

The lockstep bench ran 8 seeds of 2 million core cycles, 10 million at 833 ps
(seeds 1 to 5) and 6 million at 941 ps (seeds 6 to 8), and compared all
outputs at 34.8 million clock edges. No output differed and no assertion
fired. Each seed had 117 to 145 core resets and 118
to 163 ring resets (47 to 69 of them started together), 2,820 to 3,386 commits
sent and 2,580 to 3,077 loads, of which 1,063 to 1,364 carried an
``IIR_SHIFT`` above 16. Over all seeds the release copy counted 1.90 million
impulse events, 73,397 burst events, and 6.12 million erasures (0.65 million
01, 0.99 million 10, 1.90 million 11).

Six damaged copies of the cut RTL, each run for seed 2 with 300,000 cycles at
833 ps, all failed:

.. list-table::
   :header-rows: 1

   * - Damage
     - First failure
   * - ``IIR_SHIFT`` limited to 15 at the shadow load
     - ``blk_data``, core cycle 9,765
   * - pair chosen from the live entries at cycle n+4
     - ``ch_erasure``, core cycle 39,744
   * - lane 0 of ``oldest_prefix[1]`` taken from row 13
     - ``blk_data``, core cycle 1,110
   * - lane 3's q^2 left out of ``stage5_sum_q_square``
     - ``ch_erasure``, core cycle 38,243
   * - offset loaded as -``DELAY``, without H
     - ``ch_erasure``, core cycle 31,883
   * - ``average_whole`` loaded from ``average`` instead of its next value
     - assertion ``average_copy_equal``, before any output differed

We synthesized and placed both grades with ``NUM_CORES=4`` and read the setup
slack at SS in ``func`` from ``make check-place``. Release 1.4's RTL was placed
in the same worktree with the patch reversed, so both columns of a grade come
from the same flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps, release 1.4 RTL
     - 833 ps, patch
     - 941 ps, release 1.4 RTL
     - 941 ps, patch
   * - setup placed (ps)
     - +49.2
     - +69.5
     - +65.9
     - +48.1
   * - setup placed in r35 (ps)
     - +49.2
     - +67.3
     - +65.9
     - +56.0
   * - synthesized cells / registers
     - 27,157 / 8,073
     - 26,946 / 8,284
     - 26,737 / 8,073
     - 26,464 / 8,284
   * - placed cell area without taps (um2)
     - 5,063.2
     - 5,103.8
     - 5,025.0
     - 5,056.0
   * - placed SLVT
     - 3.1%
     - 3.7%
     - 1.8%
     - 2.3%
   * - final cell area in r35 (um2)
     - 5,251
     - 5,407
     - 5,201
     - 5,322

The release columns repeat r35's placed slack exactly. The patch places 2.2 ps
above r35's cut RTL at 833 ps and 7.9 ps below it at 941 ps. Worst placed
setup slack of the register groups that moved most (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 833 ps, release 1.4 RTL
     - 833 ps, patch
     - 941 ps, release 1.4 RTL
     - 941 ps, patch
   * - ``u_kurtosis.stage4_sum_q_square``
     - +49.2
     - +72.2
     - +109.5
     - +242.2
   * - ``u_kurtosis.stage5_sum_q_square``
     - bare copy
     - +118.0
     - bare copy
     - +88.0
   * - ``u_envelope.average``
     - +59.7
     - +91.6
     - +71.3
     - +108.8
   * - ``u_envelope.prefix_sum``
     - +68.6
     - +69.5
     - +93.3
     - +86.3
   * - ``u_envelope.threshold``
     - +78.7
     - +71.1
     - +86.8
     - +91.7
   * - ``u_square.sq_q`` and ``envelope_q``
     - +69.6
     - +93.4
     - +81.6
     - +48.1

At 833 ps the cuts lift the kurtosis stage 4 sum and the IIR loop, and the
envelope's prefix sums are then worst. At 941 ps the squarer, whose squares
now load two q registers, ends worst at +48.1 ps, 33.5 ps below release 1.4's
squarer in the same flow. The patch adds 211 registers and 40.6 um2 of placed
cells at 833 ps (31.0 um2 at 941 ps). r35's area row is the
final layout's, after the tree, the repair and the spares, so it is not
comparable with the placed figure. ``make early`` on the 833 ps placement
passed ``placement``, ``exceptions``, ``constrained`` and ``sdc``.

Not run
~~~~~~~

- The back end, so the final setup, hold, area, SLVT and buffer figures of
  r35's table were not rebuilt.
- Any equivalence proof: the patched netlists against the patched RTL, and the
  bounded proof of the squarer and envelope against release 1.4's RTL.
- The project's own checks (``make own-checks``) on the patched RTL, and the
  twelve bench runs inside the lockstep bench.
- Scan shift: ``scan_en`` and ``test_mode`` stay low in the lockstep bench.

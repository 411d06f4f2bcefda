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

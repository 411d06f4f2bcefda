Run r29: revision 0x10, the working build of release 1.3
========================================================

Run r29 is the working build of release 1.3 at commit 9c5fa0e: the RTL of
revision 0x10 (commits 5efaf6f and c87a3c4), its model, vectors and bench,
and the flow of run r28, built to the hand-off views and signed off on 8
threads. It also records what went wrong when the pieces first met.

Function
--------

The RTL takes in revisions 0x02 and 0x03 and adds three changes (the
specification, section Pairs without history): the code unit presents 11 for
pairs before a core reset, in the envelope's warm-up and within the longest
hold-off after it; a change of H forces 11 into the widening, clears the
written-word count and the word buffer and counts no word that holds a pair
widened with the old H; and a look-up without a present entry counts as an
unwritten read. ``history_fresh`` is set at cycle 88, so channel 0 keeps word
0. Synthesis grew from 26,180 to 26,729 cells and from 7,929 to 8,073
registers.

The review of the change (design review notes, section Revision 0x10) found
one fault, T1: the code unit read ``HOLDOFF`` 61 cycles after the blanker had
used it, so lowering ``HOLDOFF`` while the first codes after a reset were
formed let 60 strobes return trusted codes whose hold-off reached into the
warm-up. Commit c87a3c4 takes the longest hold-off (64 cycles) whatever
``HOLDOFF`` holds. The review's 565 cases ran again on the fixed RTL with no
such strobe, where the reviewed RTL gave 55 faults. The review's documentation
findings and two found by the vector generator (the run of an enable that
changes H, misses after a change of H in the read set-up cycle) went into the
specification, and the generator now holds 84 of 84 enable windows and 277 of
278 windows after a core reset to their closed forms.

The bench keeps twelve runs. ``erase_commit`` has four parts and
``erase_reset`` five, and each part is judged on its own counts, events and
status reads (verification notes, section Revision 0x10). Coverage is 486 of
486 lines and 167 of 167 branches. The mutant check left three survivors, each
answered by our own checks or an equivalence proof. The bench fails every run
on release 1.2's RTL and on revision 0x03's routed netlist, with the same
first mismatches on the final vectors as in the verification notes.

Integration
-----------

Three faults showed when the new RTL first went through the flow:

- The floorplan script sized the outline from the netlist, so the 605 new
  cells grew it by two steps to 211.68 x 132.30 um and moved every pin.
  The outline is now held at its frozen 243 steps (209.952 x 131.220 um); the
  L fills to 54.5%, and the LEF and pin order rebuild equal to release 1.2's.
- The spare check expected the revision 0x01 as a constant and failed on
  0x10. It now reads the ring's ``REVISION`` parameter.
- With the new tree, the SRAM clock search of run r28 ended up to 7 ps late
  on channels 0 and 7, and channel 7 led by 75.6 ps after routing. The
  search now takes an early pin before any late one and asks for 2 ps more,
  since the pins came 0.3 to 6.8 ps earlier after routing than at the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0x03 (r26)
     - r29, first build
     - r29, final build
   * - setup, ``func`` SS / FF, sign-off (ps)
     - +64.6 / +280.7
     - +55.1 / +281.4
     - +51.1 / +284.2
   * - hold, worst of both modes, SS / FF, sign-off (ps)
     - +34.4 / +12.8
     - +29.1 / +11.7
     - +28.2 / +11.8
   * - SRAM clock leads at SS (ps)
     - 51.9 to 85.2
     - 75.6 to 90.1
     - 80.4 to 96.6
   * - hold-repair buffers, all / after routing
     - 2,023 / 1,050
     - 1,092 / 7
     - 1,110 / 7
   * - cell area (um2), power (mW)
     - 5,167.0, 36.99
     - 5,201.2, 37.29
     - 5,202.6, 37.29
   * - placed cells
     - 31,165
     - 30,752
     - 30,795

Sign-off of the final build (``--out build/signoff/try3``) passed every
check but ``rebuilt``, because the four timing views were still those of
release 1.2, and ``record``, whose synthesized cells and timed endpoints had
moved by more than 2%. The views were then committed and the record renewed
with ``--record`` on the same build:

.. code-block:: text

   FAIL  rebuilt      2 of 6 items passed, 1 s
   FAIL  record       16 of 18 items passed, 0 s
           fail synth_cells: 26729, recorded as 26180 (within 524)
           fail timed_endpoints: 33988, recorded as 33228 (within 665)

Our own checks passed on the final build but one: the proof of the aligner's
line 166 mutant (``last_word`` cleared to 0x20) found no answer from any
state in 493 s and at the top from reset states in 1,384 s. At the aligner's
ports from its reset states it is equivalent in 30 s, and
``make equiv-mutants`` now proves it so. The weaker start is listed open in
the README.

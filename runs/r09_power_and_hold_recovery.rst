Runs r09 to r11: power and hold recovery
========================================

Release 1.0 drew 58.1 mW at TT on the workload and carried 10,597 hold-repair
buffers, 28% of its 37,691 placed cells. These three runs took the block from
the RTL with the map SRAM clock gate through the whole back end, once with the
hold settings of 1.0 (r09) and twice with the new ones (r10 with the kit's hold
buffers, r11 without them). Sign-off ran on the r10 build. Each back end took
about six minutes on 8 threads.

Where the power went
--------------------

Each map SRAM's Liberty charges 2.86 mW of internal power on its clock pin at
every ``core_clk`` edge, whatever the chip enable, and a map is accessed in 2
cycles of 16. The clock gate in the map memory wrapper removes the idle edges.
The sign-off power report (TT, workload, at the signed-off period):

.. list-table::
   :header-rows: 1

   * - mW
     - 1.0 (r08)
     - r10
   * - total
     - 58.08
     - 36.89
   * - macros (eight SRAMs and the 2.5 mW each that the limits add for IR)
     - 44.07
     - 23.81
   * - sequential
     - 7.56
     - 7.63
   * - clock
     - 3.02
     - 3.06
   * - combinational
     - 3.42
     - 2.39
   * - leakage
     - 1.09
     - 1.07

Each SRAM now shows 0.47 mW in the instance table, against 3.00 mW. The
combinational line fell with the hold buffers.

Review of the clock gate
------------------------

Before the RTL changed, the gate was reviewed from the specification and the
change alone. Its twelve findings (R1 to R12) stand with their tests in the
design review notes. Those that asked for a change:

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - R3, the rule that every gate is forced on in reset
     - the specification states the map SRAM gates as the exception
   * - R5, capture can write the map
     - the wrapper's comment now says that shifting never writes the map
   * - R6, the test enable might act after the latch
     - none: the ICG's Liberty latches it with the enable
   * - R7, the SRAM clock would arrive later by the gate's delay
     - the tree step hangs the gate's clock pin on an early tree net and
       drives the pin through a clock buffer (these runs and run r14)
   * - R10, the gate cannot stand beside the clock pin
     - the gate and its buffer are legalized next to the pin
   * - R11, the gate's enable faults are seen only through the SRAM
     - the specification names a functional map test for them

The checks that the review asked of the bench became ``make
check-map-clock``, since the bench is locked.

Why nearly every scan hop had a hold buffer
-------------------------------------------

The worst ``func`` hold end of 1.0 was an SI pin although ``func`` holds
``scan_en`` at 0. The SDFHx1 Liberty gives SI three hold checks: two under
``when`` conditions with SE high and one without a condition, which the timer
applies in every mode. In ``func`` SI is not selected, so these ends ask
nothing of the silicon there. In ``shift`` they do, at SS and FF, on the same
clock tree, so the ``func`` figure only repeats the ``shift`` requirement, and
no exception was added.

To see what the hops need, the hold buffers were taken off the 1.0 database
and each QN to SI hop was timed at FF in ``shift`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Hop (1.0 chain order)
     - Hops
     - Mean hold slack (ps)
     - Under 12 ps
   * - launch and capture on one clock leaf
     - 3,994
     - 16.7
     - 1
   * - two leaves of one parent
     - 817
     - 13.4
     - 404
   * - leaves under different parents
     - 3,077
     - 5.8
     - 2,742

A hop inside one leaf shares the clock path down to the leaf, and the 5%
derates cost it nothing. A hop between distant leaves loses the derates of
both branches. The 1.0 chains followed placement alone, so 39% of the hops
crossed parents, and the 20 ps margin bought a buffer for nearly every hop.

Fixes
-----

- The clock-tree step restitches the chains once the tree stands, leaf by
  leaf, with the leaves of one parent side by side (``flow/scan_restitch.tcl``).
  r10 has 7,377 hops inside one leaf, 374 between leaves of one parent and 139
  across parents.
- Hold is repaired before routing to 12 ps and by the ECO to 12 ps on
  extracted parasitics (below).
- The kit's hold buffers HB1xp67 to HB4xp67 are free. The other xp cells stay
  barred for congestion, and RVT stays barred.

Repair margin from the correlation
----------------------------------

Every register input was timed at FF in both modes at global route and again
on the extracted database before the ECO (r10, ends with at most 30 ps at
global route):

.. list-table::
   :header-rows: 1

   * - Drop of hold slack from global route to extraction
     - r10 (HB cells)
     - r11 (BUFx2 and BUFx4)
   * - median
     - 1.8 ps
     - 1.8 ps
   * - one end in ten
     - 7.1 ps or more
     - 7.7 ps or more
   * - one end in twenty
     - 11.5 ps or more
     - 12.1 ps or more

The SRAM data inputs drop most (median 30 ps at global route, 10 ps
extracted). The margin before routing is therefore the 10 ps aim plus the
median drop, and the ECO repairs the tail on extracted parasitics, where a
margin that covered it would buffer nearly every scan hop again. The ECO's
margin is the aim plus the gap to sign-off: our extraction read +12.9 ps at FF
and sign-off +12.6 ps in r10 (0.8 ps in r07).

Results
-------

.. list-table::
   :header-rows: 1

   * - Final database (our extraction)
     - 1.0 (r07)
     - r09
     - r10
     - r11
   * - commit
     - 8b48a86
     - e78df93
     - 44d23f0
     - 44d23f0, xp cells all barred
   * - hold margin before routing / ECO (ps)
     - 20 / 5
     - 20 / 5
     - 12 / 12
     - 12 / 12
   * - setup func SS (ps)
     - +32.1
     - +35.6
     - +34.0
     - +36.8
   * - hold SS / FF (ps)
     - +35.4 / +15.1
     - +38.1 / +16.8
     - +35.7 / +12.9
     - +33.5 / +12.9
   * - placed cells
     - 37,691
     - 35,474
     - 29,592
     - 29,996
   * - cell area (um2)
     - 5,706
     - 5,491
     - 5,017
     - 5,090
   * - hold-repair buffers
     - 10,597
     - 8,073
     - 2,168
     - 2,597
   * - of which added by the ECO
     - 26
     - 42
     - 1,024
     - 869

Hold-repair buffers by the end they serve (``make check-hold-buffers`` counts
them, a walk from each buffer to its loads sorts them):

.. list-table::
   :header-rows: 1

   * - Ends
     - 1.0
     - r10
   * - scan inputs (SI), alone or with logic
     - 9,860
     - 753
   * - register data inputs (D)
     - 450
     - 847
   * - SRAM inputs
     - 29
     - 549
   * - other logic
     - 258
     - 19

The SRAM data inputs now take about one buffer each (505 in all). The SRAMs of
channels 0 and 1 are clocked 16 ps ahead of the registers rather than the 40 ps
aimed at, since no tree net within reach arrives earlier, and all SRAM inputs
lose about 20 ps of hold from global route to extraction.

Sign-off on the r10 build
-------------------------

``signoff run`` with the release 1.1 goals passed every check but two:
``rebuilt`` (the committed Liberty views were those of 1.0) and ``record``
(``runs/signoff.csv`` held 1.0's figures). Both were renewed for run r12.

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 5017.1, recorded as 5706.4 (within 114)
           fail power_mw: 36.887, recorded as 58.077 (within 1.16)
           fail wire_length_um: 1.915e+05, recorded as 1.8029e+05 (within 3.61e+03)
   figures: ... cell_area_um2=5017.1 wire_length_um=1.915e+05 power_mw=36.887
   period_ns=0.941 setup_slack_ns=0.037307 hold_slack_ns=0.012608 ...

Not done
--------

- The ECO now adds about 1,000 hold buffers in one round. It routed without
  markers here, but it is the stage where the hold work now lies.
- Wire length grew from 180 mm to 192 mm, partly from chain hops between
  leaves. Routing stayed clean.
- The SRAM clocks of channels 0 and 1 miss their aim by 24 ps. A tree net
  placed for them would save some of their 191 input buffers.

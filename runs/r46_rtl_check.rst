Run r46: the ``rtl`` check that failed once on release 1.5
==========================================================

The first ``signoff run signoff/jawfish_ind_1g2.toml --release`` of run r44
failed ``rtl`` on the working build of release 1.5, and a second run on the
same files passed. We compared the two runs and ran the check again on the
clean release build of 44c6ba0 (its DEFs equal the working build's byte for
byte), alone, beside load and starved of processor time, on both grades.

The failed run
--------------

The failed run's folder was kept as ``release_fail1`` beside the working
build's ``1g2/signoff/release``, with its ``report.json``, ``rtl/points.txt``
and the scripts of the check's steps. The 40 input files that both reports hash
(RTL, SDC, design JSON, synthesised netlist, DEF, GDS and views) are equal in
the two runs, and so are the scripts of the first RTL read.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3748 s
           fail registers: 76 of 8131 registers' next states differ from the RTL: g_channel[4].u_aligner.widened, ...
           note: 16 registers of the RTL have no partner: g_channel[7].u_aligner.widened[2], ...
           note: 17 registers of the final netlist have no partner: g_channel[4].u_aligner.widened[0], ...

   PASS  rtl          7 of 7 items passed, 1581 s
           note: not a full proof: 477 of 24990 compare points rest on 20000 random cycles (...)

The two runs took different paths through the check. Every other run reads the
RTL once (``rtl/read_slang-written``) and then hands the compare to the prover
(``rtl/abc.aig``). The failed run needed 8.9 minutes for that read, had not
reached the prover 37.2 minutes after it, and then read the RTL a second time
with optimisation (``rtl/read_slang-optimised``). No other kept run of either
grade has that folder. The compare after the second read paired 8,131
registers against the usual 8,152, and its ``registers`` item failed, so the
check had six items in place of seven and no random runs.

Its ``points.txt`` lists, besides the undecided points of every run, one
register of the final netlist with no partner,
``u_code.code_pair[0]$_DFF_P__clone1``, and the 76 registers of the failure
(``widened`` counted once a channel). They are the loads of that register and
the stage after them:

.. list-table::
   :header-rows: 1

   * - Registers, channels 4 to 7
     - Bits each
     - In the failed run
     - Link to the clone
   * - ``u_aligner.hold_count[0]``
     - 12
     - next state not matched
     - D input reads the clone
   * - ``u_aligner.widened``
     - 4
     - differs, its bits have no partner on either side
     - bits 0 and 2 read the clone
   * - ``u_aligner.pack[24]``, ``pack[26]``
     - 2
     - next state not matched
     - takes ``widened[0]``, ``widened[2]`` a cycle later
   * - ``u_aligner.word_lower[28]``, ``[30]``, ``word_upper[28]``, ``[30]``
     - 4
     - next state not matched
     - takes ``widened[0]``, ``widened[2]`` a cycle later

The clone comes from the flag fanout split of the back end (``flag_clones.rpt``
of the 1.2 GHz grade). ``u_code.code_pair[0]`` has 20 sinks, keeps the 10 of
channels 0 to 3 and gives the 10 of channels 4 to 7 to the clone. A trace of
the final netlist from the clone's outputs reaches ``hold_count[0]``,
``widened[0]`` and ``widened[2]`` of channels 4 to 7 (56 registers) and one
scan input. The 1.0625 GHz layout has no clone, and its ``--release`` run
passed beside the same load.

Runs
----

Each run is ``signoff run signoff/LEVEL.toml --only rtl --out OUT`` on the clean
build's DEF, from a checkout of 44c6ba0. The machine has 15 cores, and load is
the one-minute load average during the run, other jobs included. A starved run
was pinned to one core beside two busy loops at ``nice -n 5`` (about an eighth
of that core). A stalled run was moved to that core at ``nice -n 15`` (about a
fiftieth) during the step named, and let go later.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Load
     - Time
     - Result
     - Registers proved, points on random runs
   * - a1
     - 833 ps
     - 4 to 14, beside a2
     - 6 min 30 s
     - PASS, 7 of 7
     - 7,675 of 8,152, 477
   * - a2
     - 941 ps
     - 7 to 14, beside a1
     - 5 min 36 s
     - PASS, 7 of 7
     - 7,670 of 8,141, 471
   * - b1
     - 833 ps
     - 9 to 19, four busy loops
     - 6 min 36 s
     - PASS, 7 of 7
     - as a1
   * - d1
     - 833 ps, ``--seed 2``
     - 8 to 14
     - 5 min 57 s
     - PASS, 7 of 7
     - as a1
   * - d2
     - 833 ps, RTL files after the package in reverse order
     - 8 to 11
     - 6 min 30 s
     - PASS, 7 of 7
     - as a1
   * - p1
     - 833 ps, ``patience = 0.03``
     - 8 to 11
     - 6 min 15 s
     - PASS, 7 of 7
     - as a1
   * - s1
     - 833 ps
     - starved (stalled for 10 min of the compare), 6 to 20
     - 37 min 38 s
     - PASS, 7 of 7
     - as a1
   * - s2
     - 941 ps
     - starved, 6 to 15
     - 30 min 25 s
     - PASS, 7 of 7
     - as a2
   * - s3
     - 833 ps
     - stalled from the RTL read on, 8 to 24
     - 17 min 59 s
     - ERROR, the read ran out of time
     - none
   * - s4
     - 941 ps
     - as s3
     - 18 min 0 s
     - ERROR, the read ran out of time
     - none
   * - s5
     - 833 ps
     - stalled for 43.5 min of the compare, 6 to 48
     - 55 min 38 s
     - PASS, 7 of 7
     - as a1
   * - s6
     - 941 ps
     - stalled for 37.1 min of the compare, 6 to 45
     - 50 min 1 s
     - PASS, 7 of 7
     - as a2
   * - s7
     - 833 ps, ``patience = 6``
     - stalled for 18 min from the RTL read on, 6 to 21
     - 26 min 34 s
     - PASS, 7 of 7
     - 7,939 of 8,152, 213

Every run that passed, s7 aside, wrote a ``points.txt`` equal
byte for byte to that of the passing ``--release`` run of its grade. The
read that ran out of time gave an error, not a second read:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 941 s
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...

Minutes from the end of the first RTL read to the prover's input:

.. list-table::
   :header-rows: 1

   * - Run
     - 833 ps
     - 941 ps
   * - ``--record``, working build, beside the other runs
     - 33.3
     - 5.6
   * - clean release build, both levels side by side
     - 24.5
     - 9.1
   * - first ``--release``, beside the DRC draws and the other level
     - none, second read at 37.2
     - 12.5
   * - second ``--release``
     - 20.2
     - n/a
   * - a1, a2
     - 1.7
     - 0.9
   * - s5, s6
     - 44.5 (stalled for 43.5)
     - 37.1 (stalled throughout)

Cause
-----

What is shown: the failure does not come from our files, because the same
inputs passed before and after it and in every run of ours that got past the RTL read. The
seed of the random runs, the order of the RTL files and the load we added left
the result and the list of unproved points unchanged. The failed run alone took
a second, optimised RTL read, and with it lost the pairing of the one cloned
register of the 1.2 GHz layout, so that everything the clone feeds in channels
4 to 7 differed. The check's results do depend on time: a read that is too
slow fails with an error (s3, s4), and a larger ``patience`` proves more points
(s7).

What is only likely: the check turns to the second read when the first compare does
not finish in some budget. The failed run was the slowest of all, beside both
DRC draws and the other level's whole sign-off. We could not bring the second
read on: a compare held up for 43.5 minutes (s5) and 37.1 minutes (s6) went on
with the first read. We did not read the check's code, so the trigger is not
known.

No fix is made in the RTL, the netlists or the configuration. The clone is a
legal one, and the check pairs it in every run that keeps to its first read.
A failure of ``rtl`` on this layout that names ``code_pair[0]$_DFF_P__clone1``
among the registers without a partner should be run again before it is taken
as real, and the ``--release`` runs should not share the machine with the DRC
draws.

Not run
-------

- A whole ``--release`` run. Only ``--only rtl`` was run, on the clean
  build's DEF, which equals the working build's.
- The failed run's own load (both DRC draws and the other level's whole
  sign-off beside it). Our added load was at most four busy threads, or one
  core shared by the starved and stalled runs.
- A run that fails. Whether ``patience = 6`` would have kept the failed run on
  its first read is therefore not known.

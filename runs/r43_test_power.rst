Run r43: test power
===================

Sign-off states the power of the functional workload only, 37.27 mW at 941 ps
and 42.06 mW at 833 ps on release 1.5's layouts. The 20.0 and 22.6 mW of those
are the fixed allowance for the eight SRAMs. ``make report-test-power`` prices
shift and at-speed capture on the final routed database with its SPEF at TT,
sign-off's power corner, and the functional mode by the same method so that
the method can be judged against sign-off.

Method
------

Activities are set on the registers, inputs and clock gates and propagated
through the logic by the timer (``scripts/test_power.tcl``; each report lists
its assumptions):

- shift at 10 ns on both clocks: every scan flop output changes with a
  probability of 0.5 each cycle (random scan loads), every clock gate open,
  the map SRAMs clocked but not enabled;
- capture: one launch-on-capture cycle at the grade's period from a random
  scan load, each flop output changing with a probability of 0.5 at the launch
  edge in proportion to its gate's opening, which comes from the random state
  (0.36 on average, 0.5 at the map SRAMs, so four maps are accessed in an
  average pulse);
- ``func``: flop outputs change with a probability of 0.1 a cycle, each map
  read once in 16 cycles.

The SRAMs carry their Liberty power, without the allowance.

Results
-------

Release 1.5, TT, in mW:

.. list-table::
   :header-rows: 1

   * - Grade, workload
     - total
     - standard cells
     - ratio to the method's ``func``
   * - 941 ps, ``func`` (method)
     - 25.88
     - 13.36
     - 1
   * - 941 ps, ``shift``
     - 8.17
     - 4.99
     - 0.32
   * - 941 ps, ``capture``
     - 43.75
     - 31.18
     - 1.69
   * - 833 ps, ``func`` (method)
     - 29.42
     - 15.41
     - 1
   * - 833 ps, ``shift``
     - 8.40
     - 5.22
     - 0.29
   * - 833 ps, ``capture``
     - 50.92
     - 36.84
     - 1.73

The method's standard-cell power in ``func`` (13.36 and 15.41 mW) is within 1%
of sign-off's (13.46 and 15.28 mW), partly by errors that cancel (clock about
+6%, registers -17%, combinational +44%, grouped by cell name on release 1.4).
Propagation takes a gate's inputs as independent, so it counts transitions
that cancel in deep arithmetic. On release 1.4's layouts the same workloads
were also priced from value-change dumps of a gate-level simulation of the
routed netlist (2,000 shift cycles, and eight capture patterns from random
loads). The dumps gave 6.37 and 6.40 mW for shift and 30.4 mW (22.6 to 35.6)
and 34.1 mW (28.6 to 43.7) for capture at 941 and 833 ps, about a third of the
propagated combinational power. That testbench is not in the project, so those
figures cannot be rebuilt, and the propagated figures above are the high side.

What was not checked
--------------------

Sign-off's static drop is run at the functional workload: 0.97% (941 ps) and
1.07% (833 ps) of the supply on VSS. Shift draws a fifth to a third of the
functional power, so its drop is lower. In capture the standard cells draw 1.4
(dumps) to 2.3 or 2.4 (propagation) times their power in sign-off's workload.
Scaled by that, the static drop in capture would be about 1.4% to 2.6%,
against the 3% limit. That is an estimate by proportion, not an analysis: no
drop analysis was run with capture activity, and dynamic drop, which matters
most in the launch-to-capture window with several maps accessed at once
(design review notes, C4), is checked in no mode.

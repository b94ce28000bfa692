CI through detailed routing
===========================

``.ci/run`` was run from a fresh clone with an empty home folder, as CI runs it.
``make check`` now runs two serial chains side by side: the function checks
(model self-check, and the sign-off's lock, design, bench, coverage and mutant
checks) and the flow at full size through detailed routing, with the route
check, early sign-off of the placed layout and the IHP netlist, and the equivalence checker on
the routed netlist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - chains
     - time
   * - ci-2
     - ``f1bd4bd``
     - one, without mutants
     - 1,367 s
   * - ci-3
     - ``6375acd``
     - two, with mutants
     - 1,103 s

Results of ci-3:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off bench and coverage
     - 12 runs pass (133 s together under the load of the other chain),
       98.6% of lines and 97.9% of branches
   * - sign-off mutants
     - 26 of 30 and 15 of 20 caught (86.7% and 75.0%), passing
   * - floorplan check and its fault test
     - passed
   * - route check and its fault test
     - 0 router markers; setup +0.101 ns and hold +0.526 ns at the slow corner,
       setup +3.631 ns and hold +0.130 ns at the fast corner, by the flow's own
       extraction
   * - early sign-off, placed layout and IHP netlist
     - SIGNOFF PARTIAL with every judged item passing
   * - equivalence checker, routed netlist against the RTL
     - EQUIVALENT, with ``scan_en`` held at 0

The lock check had nothing to compare in the clone, which has no lock folder
beside it.

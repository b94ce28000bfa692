CI run time
===========

``.ci/run`` was run from a fresh clone of commit ``bb4a8d3`` with an empty home
folder, as CI runs it. It passed in 923 s (15.4 minutes), against the 30-minute
aim (review finding R11).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model self-check
     - 13 passed, 0 failed
   * - sign-off lock, design, bench, coverage
     - passed; bench runs 16 of 16 items, symbol cycles 84
   * - flow at four fingers to detailed placement, floorplan check and fault test
     - passed, 7 of 7 checks
   * - early sign-off, placed layout and IHP netlist
     - SIGNOFF PARTIAL with every judged item passing
   * - three-finger floorplan
     - 74,479 cells, placed WNS +0.076 ns, 7 of 7 checks
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT, with ``scan_en`` held at 0

The six-finger equivalence run earlier took 30 minutes while other jobs shared
the machine; at four fingers on a quieter machine it took about three. The
mutant check is not in CI yet (``signoff/pending``).

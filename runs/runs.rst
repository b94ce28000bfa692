Runs
====

One line a run that decided something. Slacks are at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) in the functional mode, with parasitics estimated from
placement. Overflow and DRC counts need routing and are not measured yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - NUM_FINGERS
     - stage reached
     - cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
     - die (um)
     - record
   * - trial-f6
     - fece029
     - 6
     - detailed placement
     - 119,207
     - +0.100
     - 0
     - +0.257 (slow corner)
     - 56.0%
     - 3,171 x 2,274
     - ``001-trial-netlist.rst``
   * - trial-f3
     - fece029
     - 3
     - detailed placement
     - 75,956
     - +0.253
     - 0
     - +0.427 (slow corner)
     - 56.0%
     - 2,971 x 2,130
     - ``001-trial-netlist.rst``
   * - sized-f4
     - 7988926
     - 4
     - detailed placement
     - 89,701
     - +0.410
     - 0
     - +0.113
     - 55.9%
     - 3,034 x 2,176
     - ``002-sizing.rst``
   * - reset-bypass
     - ae03a62
     - 4
     - detailed placement
     - 89,701 (before the bypass cells)
     - +0.289
     - 0
     - +0.120
     - 55.9%
     - 3,034 x 2,176
     - ``003-reset-bypass.rst``
   * - ci-1
     - bb4a8d3
     - 4 (and 3)
     - detailed placement, equivalence
     - 89,701 (3 fingers: 74,479)
     - see reset-bypass (3 fingers: +0.076)
     - 0
     - see reset-bypass (3 fingers: +0.109)
     - 55.9%
     - 3,034 x 2,176
     - ``004-ci.rst``

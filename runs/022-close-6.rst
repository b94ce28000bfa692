Closing run close-6 and release run release-2
=============================================

``make signoff`` ran from a clean clone with an empty ``build/`` at commit
``fd08e11``, the designed ``clk_core`` tree of ``021-clock-structure.rst``
(138 minutes; the sign-off's DRC check ended 6,877 s after the sign-off
started). The flow rebuilt the layout of run m1r: ``final.def`` and
``final.v`` are byte for byte those of the m1r build, and the sign-off's
figures and the clock report are m1r's to the last digit. The check lines are in
``close-6-signoff.txt``. CI run ci-10 ran from another clean clone at the same
commit beside it and passed in 1,364 s.

Verdict: SIGNOFF FAIL, 27 checks passed, failed ``rtl`` and ``record``, and
``antenna`` open under its tool row. ``make signoff`` also failed on two project
checks: ``ihp-endpoints`` (a defect of the check, mended below) and
``unit-mutants`` (S16, listed in ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers, the SRAMs checked as the kit's black boxes
   * - lvs
     - clean, 11 of 11
   * - antenna
     - open under ``rake_rx:antenna``: three address pins of the energy RAM
       ``u_searcher.u_energy_ram_0``, ``addr0[5]``, ``addr0[6]`` and
       ``addr0[8]``, at 1,947.07, 1,487.07 and 1,327.07 against 400 on met3.
       ``make antenna-check`` finds 0 nets on the same DEF, and its fault test
       369 nets.
   * - rtl
     - failed, 4 of 6: 8,315 of 20,304 registers and 18 SRAM address inputs,
       all reached through the 2,613 registers on each side that have no
       partner. This is the failure of close-1 and close-3; close-5 passed.
       The tool row ``rake_rx:rtl`` returns to ``signoff/pending``, and ``make
       equivalence`` proved the routed netlist of this run EQUIVALENT in the
       same ``make signoff``.
   * - record
     - failed, 15 of 16: ``timed_endpoints`` 110,049 against 105,980 in
       ``runs/signoff.csv``. The difference, 4,069, is the enable and test
       enable pins of the 2,035 clock gate copies. Run rec-4 renewed the file
       with ``--only size,placement,routing,power,slack,exceptions,sdc``; the
       endpoint count comes from the ``constrained`` check, which that list
       left out, so the file kept the count of a layout without copies. Run
       rec-5 (below) records it.
   * - every other check
     - passed: bench 17 of 17, equiv, coverage, crossings, placement, macros,
       electrical 19 of 19, parasitics, slack 45 of 45, corners, exceptions,
       clocks 22 of 22, constrained, sdc, routing, mutants, power, ir,
       gatesim 24 of 24, goals

.. list-table:: Worst slack of the sign-off (ns), TNS 0 everywhere
   :header-rows: 1

   * - mode
     - setup ss_100C_1v60
     - setup tt_025C_1v80
     - setup ff_n40C_1v95
     - hold ss_100C_1v60
     - hold tt_025C_1v80
     - hold ff_n40C_1v95
   * - func
     - +0.071
     - +2.856
     - +3.845
     - +0.399
     - +0.181
     - +0.093
   * - shift
     - +0.317
     - +4.613
     - +6.358
     - +0.399
     - +0.181
     - +0.093

Power 164.67 mW, 40.58 mW of it in the clock tree; IR drop 0.32% (5.76 mV);
worst clock pin slew at tt 128.9 ps; cell area 1,333,091 um2, utilization
62.5%; wire 6.71 m, 0 router violations.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: core 3,009.3 x 2,151.5 um (1.399:1), 56.0% at the floorplan,
       60.6% placed, 184 pins on their sides, 16 chains, 320 read registers
       within 100 um
   * - ``scan-shift``, ``reset-unknowns``
     - 16 of 16 chains, 5 of 5 resets; both fault tests caught
   * - ``ihp-bench``, ``ihp-beats``
     - 12 of 12 runs, beats identical; the fault test caught
   * - ``ihp-endpoints``
     - failed: 2,035 endpoints in each mode constrained differently, every
       one the ``GATE`` pin of a clock gate copy (``..._copyN``), which the
       IHP netlist does not have. Its fault test caught. Mended at commit
       ``5fac3d5`` (below).
   * - ``unit-mutants``
     - 33 caught, 1 survived of 34 (S16, listed); the fault test caught
   * - ``check-handoff``, ``check-handoff-ihp``
     - Liberty within 0.007, 0.004 and 0.003 ns of the block at 282 port
       slacks (limit 0.02 ns), 184 LEF pins equal to the placed pins, the SDCs
       read with no warning (sky130 and IHP); the fault test caught
   * - ``antenna-check``, ``equivalence``
     - 0 violations (fault test: 369 nets); EQUIVALENT, paired registers,
       gate copies allowed
   * - ``clock-report``
     - pass: ``clk_core`` 4.064 ns at ss_100C_1v60 (limit 4.5 ns), skew
       0.486 ns, port registers within +0.181 ns; 1.539 ns, 0.176 ns and
       +0.063 ns at ff_n40C_1v95. ``clk_fe`` 1.332 ns and ``pclk`` 0.990 ns
       at ss. The fault test caught.
   * - ``worst-paths``
     - written; the worst functional ``clk_core`` setup path at ss is
       ``g_finger[3].u_finger.tap[24]`` to ``metric_term[14]`` at +0.071 ns;
       the worst hold path at ff is +0.093 ns

The latest ``clk_core`` branch at ss, stage by stage: trunk inverters 0.399
and 0.333 ns, H-tree root 0.472, levels 0.378, 0.301, 0.248, 0.219, tap 0.385,
collector (``clkbuf_4``) 0.612, gate 0.402, leaf 0.302 and its wire 0.012:
4.064 ns against the 3.90 ns budget of ``doc/plan.rst`` (Designed tree), the
4.3 ns plan and the 4.5 ns limit.

The IHP endpoint comparison
---------------------------

``scripts/compare_endpoints.py`` matched endpoints by instance name, so each
copy of a clock gate made by ``flow/clock_gates.tcl`` was an endpoint that the
IHP netlist lacks. From commit ``5fac3d5`` it takes each copy's endpoints out
of the sky130 map when they are constrained exactly as its gate's, and lists a
copy as a difference when they are not or its gate is missing.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - ep-close6
     - the mended script on the netlists of close-6, both modes
     - PASS: 4,070 endpoints of gate copies folded in each mode, every
       matched endpoint constrained alike, in 83 s
   * - ep-fold-fault
     - the mended comparison on the func listings of close-6 with the hold
       check of one copy (``g_tap[0].u_tap_gate.u_cell_copy3/GATE``) removed
     - failed as it must: that copy listed as constrained otherwise than its
       gate

``make ihp-endpoints-fault`` (a dropped ``set_max_delay``) is unchanged.

Hand-off parasitics against the sign-off's extraction
-----------------------------------------------------

``make worst-paths`` with ``CLOCK_SPEF_SLOW=final_max.spef`` and
``CLOCK_SPEF_FAST=final_min.spef``, the hand-off parasitics that the router
extracts with the kit's rules, on the routed netlist of close-6 and the func
constraints (run wp-handoff, 350 s):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off extraction
     - hand-off parasitics
   * - worst ``clk_core`` setup at ss
     - +0.071 ns, TNS 0
     - -0.066 ns, TNS -0.163 ns, four endpoints below 0
   * - worst hold at ff
     - +0.093 ns
     - +0.097 ns

The four endpoints are ``metric_term[14]``, ``[15]``, ``[17]`` and ``[16]`` of
finger 3, from ``tap[24]``: the path that is worst on the sign-off's
extraction too. A consumer who times the block with ``final_max.spef`` sees a
miss of 66 ps inside it. In close-3 the same comparison gave -0.001 ns against
+0.116 ns.

Record run rec-5
----------------

``signoff run signoff/rake_rx.toml --record --only constrained`` on the close-6
layout, beside the release run, to write the endpoint count of this layout to
``runs/signoff.csv``.

It wrote ``timed_endpoints`` 110,049 to ``runs/signoff.csv`` (was 105,979),
committed as ``fb09ed9``; the constrained check passed, 19 of 19.

Release run release-2
---------------------

``signoff run signoff/rake_rx.toml --release --out build/signoff-release`` ran
on the close-6 layout, in the clone of close-6 at commit ``fd08e11``. Run rec-5
renewed ``runs/signoff.csv`` in that clone while it ran. The check lines up to
6,746 s are in ``release-2-signoff.txt``. The drc, goals and record checks had
not reported when these notes were written, and the run was ended with the
session, so it gave no verdict line.

Result: release 1.1 fails. A release allows no open item, and two checks had
already failed:

.. list-table::
   :header-rows: 1

   * - check
     - close-6
     - release-2
   * - antenna
     - OPEN, ``rake_rx:antenna`` (tool row)
     - FAIL, the same three nets and ratios
   * - rtl
     - FAIL (its tool row went back after close-6)
     - FAIL, the same 8,315 registers and 18 SRAM inputs
   * - lock, design, size, structure, grid, bench, equiv, coverage,
       crossings, macros, placement, parasitics, electrical, slack, corners,
       exceptions, clocks, constrained, sdc, routing, lvs, power, mutants, ir,
       gatesim
     - PASS
     - PASS, with the same figures
   * - drc, goals, record
     - PASS, PASS, FAIL (endpoint count)
     - not reported (the run was ended)

Release 1.1 is the close-6 layout, commit ``fd08e11``. Both tool rows were
tried again here and fail as before. The block is not signed off.

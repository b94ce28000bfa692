Runs
====

The RTL was frozen at commit ``ae03a62``. A later change to ``rtl/`` names the
report, review finding or failing test that calls for it, and CI runs the
coverage check from the freeze on. Commit ``287577f`` qualifies six assertions
with reset after a failing random-start run (``012-random-start.rst``), and
changes no synthesized logic. Commit ``4e9355b`` (release 1.3) mends six faults
reported from directed simulations at the ports and from a reading of the
sample FIFO's crossing, with a failing test for each of the five that a
simulation without delays can show (``027-release-1-3.rst``). Commit
``4e63c64`` (release 1.4) replaces the chip queue after four cases of legal
input, reported from directed simulations at the ports, left frames on the
wrong air chip, with a failing test for each (``028-release-1-4.rst``).
Commit ``81b26fd`` (release 1.5) mends the chip queue's take, which emptied
the reference when it moved a chip still in assembly. After a partial chip and
a silent period, a case reported from directed simulations at the ports, every
later frame took the chip after its own. Each of three placements of that case
has a failing test (``029-release-1-5.rst``).

One line a run that decided something. Slacks are at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) in the functional mode. Up to ci-1 the parasitics are
estimated from placement; from routed-1 on they are extracted, by the flow's
rules for routed-1 and by the sign-off for full-1 and full-2.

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
     - global-route overflow
     - DRC markers (router / kit deck)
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
     - -
     - -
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
     - -
     - -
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
     - -
     - -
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
     - -
     - -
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
     - -
     - -
     - 55.9%
     - 3,034 x 2,176
     - ``004-ci.rst``
   * - routed-1
     - 402b750
     - 4
     - detailed routing, GDS
     - 89,701
     - +0.118
     - 0
     - +0.148
     - 0
     - 0 / not run
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - ``005-routed.rst``
   * - full-1
     - 402b750
     - 4
     - whole sign-off, stopped in DRC
     - 89,701
     - see routed-1
     - 0
     - see routed-1
     - 0
     - 0 / not finished
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - ``005-routed.rst``
   * - full-2
     - 4ae6de0
     - 4
     - whole sign-off, both modes, every corner
     - 89,701
     - +0.117
     - 0
     - +0.116
     - 0
     - 0 / time-out at 90 min
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - ``005-routed.rst``, ``signoff.csv``
   * - mut-2
     - ec496d2
     - 4
     - mutant check on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``006-mutants.rst``
   * - ci-3
     - 6375acd
     - 4
     - CI: function checks and flow through detailed routing, 1,103 s
     - 89,701
     - +0.101 (flow's extraction)
     - 0
     - +0.130 (flow's extraction)
     - 0
     - 0 / not run
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - ``007-ci-routed.rst``
   * - leaves-A
     - 7a69976 (12 registers within 80 um, tree 24 within 100 um)
     - 4
     - detailed routing, sign-off's parasitics, slack, electrical and clock checks
     - 89,701
     - +0.123
     - 0
     - +0.132
     - 0
     - 0 / not run
     - 63% after global routing
     - 3,030 x 2,173
     - ``009-clock-leaves.rst``
   * - leaves-M
     - 7a69976
     - 4
     - clock tree, placement parasitics
     - 89,701
     - 
     - 
     - 
     - -
     - -
     - 
     - 3,030 x 2,173
     - ``009-clock-leaves.rst``
   * - um-2
     - 95ec750
     - 4
     - own mutant run on finger and sample_frontend, 28 of 34 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``008-unit-mutants.rst``
   * - handoff-1
     - 9f58051 (on the routed database of full-2)
     - 4
     - hand-off views and their checks: Liberty within 0.007 ns of the block at 282 port slacks, LEF pins, SDCs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 3,030 x 2,173
     - ``doc/integration.rst``
   * - drc-2
     - 0fa7b90 (GDS of full-2)
     - 4
     - the sign-off's DRC check alone, 5,691 s
     - 89,701
     - 
     - 
     - 
     - 
     - 0 / 67 npc.2
     - 
     - 3,030 x 2,173
     - ``011-drc.rst``
   * - ci-4
     - 96d953a
     - 4
     - CI: function checks and flow through detailed routing, 1,127 s, no ``and2_0``
     - 
     - +0.205 (flow's extraction)
     - 0
     - +0.110 (flow's extraction)
     - 0
     - 0 / not run
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - ``007-ci-routed.rst``
   * - close-1
     - 96d953a
     - 4
     - make signoff from a clean checkout: SIGNOFF FAIL on rtl, antenna and a stale DRC row (0 DRC markers)
     - 88,417
     - +0.097
     - 0
     - +0.110
     - 0
     - 0 / 0
     - 
     - 3,030 x 2,173
     - ``013-closing.rst``, ``close-1-signoff.txt``
   * - rtl-3, eq-close, ant-1
     - 96d953a
     - 4
     - the register check alone on the close-1 layout (same failure), the equivalence checker on its routed netlist (equivalent), the place-and-route tool's antenna check on its DEF (0 nets)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``014-tool-rows.rst``
   * - close-3
     - 8994fd3
     - 4
     - make signoff from a clean checkout: SIGNOFF OPEN on the tool rows rtl and antenna; unit-mutants and clock-report fail
     - 88,417
     - +0.097
     - 0
     - +0.110
     - 0
     - 0 / 0
     - 62.5% after repair
     - 3,030 x 2,173
     - ``015-close-3.rst``, ``close-3-signoff.txt``
   * - release-1
     - 8994fd3
     - 4
     - signoff run --release on the close-3 layout: SIGNOFF FAIL on rtl and antenna, which a release does not allow open
     - 88,417
     - +0.097
     - 0
     - +0.110
     - 0
     - 0 / 0
     - 62.5% after repair
     - 3,030 x 2,173
     - ``016-release-1.rst``, ``release-1-signoff.txt``
   * - ci-6
     - 7326ca4
     - 4
     - CI from a clean clone: function checks and flow through detailed routing, 606 s, beside the release run
     - 88,417
     - 
     - 
     - 
     - 0
     - 0 / not run
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - this table
   * - um-3
     - 0b7cb4d
     - 4
     - make unit-mutants with the tests added for the survivors: 32 of 34 caught, F03 and S16 survive
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``017-unit-mutants.rst``
   * - um-4
     - d26a52c
     - 4
     - make unit-mutants with the held tail of ``offsets``: 33 of 34 caught, S16 survives
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``018-unit-mutants.rst``
   * - clock-1 to clock-7
     - ac9bdc1 (clock-5), 7ff9d01 (clock-7)
     - 4
     - clock tree settings through GDS, each measured on the sign-off's extraction; clock-7: insertion 4.997 ns, skew 0.486 ns, clock pins at most 138.8 ps at tt
     - 88,417
     - +0.022 (clock-7)
     - 0
     - +0.117 (clock-7)
     - 
     - 0 / not run
     - 
     - 3,030 x 2,173
     - ``019-clock-tree.rst``
   * - rec-2
     - 7ff9d01 (layout of clock-7)
     - 4
     - the sign-off's ``--record`` with size, placement, routing, power, slack, exceptions and sdc: ``signoff.csv`` renewed (commit 2a8e238)
     - 88,417
     - +0.022
     - 0
     - +0.117
     - 
     - 
     - 
     - 3,030 x 2,173
     - this table
   * - close-4
     - 7ff9d01
     - 4
     - make signoff from a clean clone, stopped in the sign-off, since its record check would have compared the new layout with close-3's figures
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ci-7
     - 2a8e238
     - 4
     - CI from a clean clone with an empty home: function checks and flow through detailed routing, 1,181 s beside the closing run close-5
     - 88,417
     - +0.281 (flow's extraction)
     - 0
     - +0.128 (flow's extraction)
     - 0
     - 0 / not run
     - 56.0% at the floorplan
     - 3,030 x 2,173
     - this table
   * - close-5
     - 2a8e238
     - 4
     - make signoff from a clean checkout: SIGNOFF OPEN on the antenna tool row alone (29 passed, the register check among them); clock-report (insertion 4.997 ns) and unit-mutants (S16) fail as listed
     - 88,417
     - +0.022
     - 0
     - +0.117
     - 0
     - 0 / 0
     - 60.6% placed
     - 3,030 x 2,173
     - ``020-close-5.rst``, ``close-5-signoff.txt``
   * - rtl-2
     - 6f129fe
     - 4
     - sign-off register check alone, without the ``[[retimed]]`` entry: FAIL, 8,447 of 20,430 registers' next states differ
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``021-clock-structure.rst``
   * - d1
     - 6f129fe with the designed tree
     - 4
     - GDS; sign-off extraction and timing: clk_core 4.026 ns, skew 0.699 ns, one port register at -0.322 ns
     - 88,417
     - +0.360
     - 0
     - +0.119
     - not read
     - not read / not run
     - -
     - 3,030 x 2,173
     - ``021-clock-structure.rst``
   * - i2
     - c10d030 (``CLOCK_STRUCTURE = designed``)
     - 4
     - GDS; sign-off extraction: clk_core 4.060 ns, skew 0.784 ns, two port registers outside (-0.361 ns)
     - 88,417
     - +0.011 (flow's extraction)
     - 0
     - +0.127 (flow's extraction)
     - not read
     - 0 / not run
     - -
     - 3,030 x 2,173
     - ``021-clock-structure.rst``
   * - m1r
     - c10d030 with the steps towards an aim; the flow of 2d5f042 rebuilds it
     - 4
     - GDS; sign-off extraction, timing, clock (22 of 22) and electrical (19 of 19) checks; clock report PASS: clk_core 4.064 ns, skew 0.486 ns, port registers within 0.181 ns; equivalence proved
     - 88,417
     - +0.071
     - 0
     - +0.093
     - not read
     - not read / not run
     - -
     - 3,030 x 2,173
     - ``021-clock-structure.rst``
   * - c5-power
     - 2a8e238
     - 4
     - the close-5 layout rebuilt; sign-off power check alone: 145.72 mW, 21.70 mW of it clock power
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``021-clock-structure.rst``
   * - m1r-power
     - c10d030 with the steps towards an aim (layout m1r)
     - 4
     - sign-off power check alone: 164.67 mW, 40.58 mW of it clock power
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``021-clock-structure.rst``
   * - close-6
     - fd08e11
     - 4
     - make signoff from a clean checkout, the designed tree (the layout of m1r rebuilt): SIGNOFF FAIL, 27 passed, rtl failed on its flattening reading (tool row again), record failed on the endpoint count that rec-4 left out, antenna open (tool row); DRC and LVS clean; clock report PASS (4.064 ns, skew 0.486 ns); ihp-endpoints failed on the gate copies, unit-mutants on S16
     - 88,417
     - +0.071
     - 0
     - +0.093
     - 0
     - 0 / 0
     - 60.6% placed
     - 3,030 x 2,173
     - ``022-close-6.rst``, ``close-6-signoff.txt``
   * - ci-10
     - fd08e11
     - 4
     - .ci/run from a clean clone with an empty HOME, beside close-6: passed in 1,364 s
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``022-close-6.rst``
   * - ep-close6
     - 5fac3d5
     - 4
     - ihp-endpoints with gate copies folded onto their gates, on the close-6 netlists: PASS in both modes (4,070 copy endpoints folded); a listing with one copy's hold check removed fails
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``022-close-6.rst``
   * - wp-handoff
     - fd08e11
     - 4
     - make worst-paths on the close-6 layout with the hand-off parasitics (final_max.spef, final_min.spef): setup -0.066 ns at ss (TNS -0.163 ns, four finger-3 endpoints), hold +0.097 ns at ff
     - 88,417
     - -0.066
     - -0.163
     - +0.097
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``022-close-6.rst``
   * - rec-5
     - fd08e11
     - 4
     - signoff run --record --only constrained on the close-6 layout, beside release-2: 19 of 19 passed; runs/signoff.csv takes timed_endpoints 110,049 (was 105,979)
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``022-close-6.rst``
   * - ci-11
     - d51c3a1
     - 4
     - .ci/run from a clean clone with an empty HOME, beside release-2 and rec-5 at lowest priority: passed in 1,957 s
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``022-close-6.rst``
   * - release-2
     - fd08e11 (runs/signoff.csv of fb09ed9)
     - 4
     - signoff run --release on the close-6 layout: antenna and rtl FAIL (a release allows no open item); 25 other checks passed to 6,746 s; drc, goals and record had not reported when the run was ended, and there was no verdict line
     - 88,417
     - +0.071
     - 0
     - +0.093
     - 0
     - - / not reported
     - 60.6% placed
     - 3,030 x 2,173
     - ``022-close-6.rst``, ``release-2-signoff.txt``
   * - xtr
     - fd08e11 and scratch
     - 4
     - the close-6 layout extracted again at the max corner with the kit's contact values, by the router and by OpenROAD; per-net comparison with the sign-off's SPEF
     - 88,417
     - -0.071 (router), +0.071 (OpenROAD)
     - -0.186, 0
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``023-extraction.rst``
   * - a1 to e2, g1
     - scratch, on the placement of 6f129fe's flow and of r1
     - 4
     - clock tree stage only: restructured clk_core trees for clock power, judged on the estimate (insertion, spread, report_power at tt with the workload's activity)
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``024-clock-power.rst``
   * - r1
     - cf887ec with 96/500 and the gate buffers trimmed
     - 4
     - GDS and signoff run --only power,clocks,slack,electrical: clock power 24.56 mW, clk_core insertion 4.621 ns, skew 0.933 ns, port registers 0.355 ns (three misses)
     - 88,417
     - +0.200
     - 0
     - +0.124
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``024-clock-power.rst``
   * - r2
     - cf887ec with the gate buffers trimmed
     - 4
     - as r1: clock power 25.48 mW, insertion 4.415 ns, skew 0.769 ns (miss)
     - 88,417
     - +0.219
     - 0
     - +0.071
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``024-clock-power.rst``
   * - r3
     - cf887ec
     - 4
     - as r1: clock power 25.84 mW, insertion 4.339 ns, skew 0.858 ns (miss)
     - 88,417
     - +0.451
     - 0
     - +0.088
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``024-clock-power.rst``
   * - fb
     - ea0802e
     - 4
     - GDS, hand-off views and signoff run --only power,clocks,slack,electrical: clock power 40.12 mW, insertion 4.118 ns, skew 0.566 ns; hand-off parasitics +0.165 ns (func) and +0.225 ns (shift) at ss, +0.110 ns hold at ff, slow model minimum period 9.525 ns
     - 88,417
     - +0.311
     - 0
     - +0.098
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``023-extraction.rst``
   * - close-7
     - d68295b
     - 4
     - make signoff from a clean clone, 181 min: SIGNOFF FAIL, 27 passed; record failed on the setup slack (0.311 against 0.071 recorded); antenna and rtl open under their tool rows; DRC 0, LVS clean; clock report PASS (4.118 ns, skew 0.566 ns); unit-mutants failed on S16 as listed; rebuilt the layout of fb byte for byte
     - 88,417
     - +0.311
     - 0
     - +0.098
     - 0
     - 0 / 0
     - 62.7% routed
     - 3,030 x 2,173
     - ``025-close-7.rst``, ``close-7-signoff.txt``
   * - rec-6
     - d68295b
     - 4
     - signoff run --record on the close-7 layout beside close-7 and release-3; ended by the memory guard before it wrote anything
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``025-close-7.rst``
   * - rec-7
     - d68295b
     - 4
     - signoff run --record --only slack on the close-7 layout: wrote the setup and hold slack to runs/signoff.csv
     - 88,417
     - +0.311
     - 0
     - +0.098
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``025-close-7.rst``
   * - release-3
     - d68295b
     - 4
     - signoff run --release -j 5 on the close-7 layout in its own clone: antenna FAIL (a release allows no open item); 23 other checks passed to 9,079 s, DRC and LVS among them; mutants, gatesim, rtl, goals and record had not reported when the session ended, so there is no verdict line
     - 88,417
     - +0.311
     - 0
     - +0.098
     - 0
     - - / 0
     - 62.7% routed
     - 3,030 x 2,173
     - ``025-close-7.rst``, ``release-3-signoff.txt``
   * - hp-1
     - 7b81b99
     - 4
     - make gds handoff and make handoff-paths in a clone, on the release 1.2 layout rebuilt at 6e782ed: both modes at each corner on the hand-off parasitics, setup ss +0.165 (func) and +0.225 (shift), hold ff +0.110, TNS 0 everywhere; the second make redid nothing
     - 88,417
     - +0.165
     - 0
     - +0.110
     - -
     - -
     - 62.7% routed
     - 3,030 x 2,173
     - ``026-release-4.rst``
   * - release-4
     - 6e782ed
     - 4
     - signoff run --release -j 8 (sign-off 1.6d) on the release 1.2 layout rebuilt at 6e782ed (picture byte for byte close-7's): SIGNOFF FAIL, 28 passed, failed rtl (fell back to its flattening reading) and antenna (the two close-7 nets), both under tool rows; record 16 of 16; 72 minutes
     - 88,417
     - +0.311
     - 0
     - +0.098
     - -
     - 0 / 0
     - 62.7% routed
     - 3,030 x 2,173
     - ``026-release-4.rst``, ``release-4-signoff.txt``
   * - rec-8
     - 6e782ed
     - 4
     - signoff run --record -j 7 with no check left out, on the release 1.2 layout rebuilt at 6e782ed: SIGNOFF OPEN, 27 passed, open rtl and antenna; wrote all 14 figures to runs/signoff.csv (its first start was ended by the memory guard beside scratch timing sessions); 81 minutes
     - 88,417
     - +0.311
     - 0
     - +0.098
     - -
     - 0 / 0
     - 62.7% routed
     - 3,030 x 2,173
     - ``026-release-4.rst``, ``rec-8-signoff.txt``
   * - ci-12
     - 7b81b99
     - 4
     - .ci/run from a clean clone, empty home: make check passed in 875 s
     - 88,417
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``026-release-4.rst``
   * - t2
     - none kept (the mended RTL with its first FIFO mend)
     - 4
     - make gds handoff: stopped at global routing with GRT-0116, up to 302% of capacity in the north tap channel, into which global placement had put 2,194 cells
     - 88,198
     - -
     - -
     - -
     - 302% near (2456, 1753) um
     - -
     - 60.9% placed
     - 3,030 x 2,173
     - ``027-release-1-3.rst``
   * - t3
     - none kept (as t2, with the floorplan of dfca8cd)
     - 4
     - make gds handoff with the tap channels as soft blockages (394 s), then signoff run --only slack,clocks,electrical: all passed
     - 88,198
     - +0.176
     - 0
     - +0.135
     - 0
     - 0 / -
     - -
     - 3,030 x 2,173
     - ``027-release-1-3.rst``
   * - close-8
     - 1d45a40
     - 4
     - make signoff from a clean clone (69 minutes): SIGNOFF FAIL, 28 passed, failed record (release 1.2's figures in runs/signoff.csv), open rtl; antenna passed; clock-report failed on the skew (0.715 ns at ss) and unit-mutants on F11 and F12
     - 89,341
     - +0.332
     - 0
     - +0.104
     - 0
     - 0 / 0
     - 62.8% routed
     - 3,032 x 2,173
     - ``027-release-1-3.rst``, ``close-8-signoff.txt``
   * - um-5
     - 9b53f59
     - 4
     - make unit-mutants with the config case's slew of -67: 32 of 34 caught in 140 s, F12 and S16 survived; with F12 named in the pending row, um-5b passed (118 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``027-release-1-3.rst``
   * - ci-13
     - 21952bf
     - 4
     - .ci/run from a clean clone, empty home, with the unit mutants in CI: make check passed in 700 s, beside the sign-off of close-8
     - 89,341
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,032 x 2,173
     - ``027-release-1-3.rst``
   * - skew1
     - 817490b
     - 4
     - make gds handoff with the collector ladder ending in clkdlybuf4s15_2 and five trim rounds (298 s), signoff run --only parasitics,slack,clocks,electrical, make clock-report: skew 0.610 ns at ss, all passed
     - 89,341
     - +0.349
     - 0
     - +0.110
     - 0
     - 0 / -
     - -
     - 3,032 x 2,173
     - ``027-release-1-3.rst``
   * - close-9
     - 817490b
     - 4
     - make signoff from a clean clone, beside other runs: SIGNOFF FAIL, 28 passed, failed record (release 1.2's figures in runs/signoff.csv), open rtl; every project check passed, clock report with a skew of 0.610 ns at ss; release 1.3
     - 89,341
     - +0.349
     - 0
     - +0.110
     - 0
     - 0 / 0
     - 62.8% routed
     - 3,032 x 2,173
     - ``027-release-1-3.rst``, ``close-9-signoff.txt``
   * - rec-12
     - 817490b
     - 4
     - signoff run --record -j 6 on the release 1.3 layout: ended by the memory guard beside close-9 and a layout build, before it wrote anything
     - 89,341
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,032 x 2,173
     - ``027-release-1-3.rst``
   * - rec-13
     - 817490b
     - 4
     - signoff run --record --only bench,size,placement,parasitics,slack,constrained,exceptions,routing,power -j 4 on the release 1.3 layout (22 minutes): 9 passed, wrote all 14 figures to runs/signoff.csv
     - 89,341
     - +0.349
     - 0
     - +0.110
     - -
     - 0 / -
     - 62.8% routed
     - 3,032 x 2,173
     - ``027-release-1-3.rst``, ``rec-13-signoff.txt``
   * - hp-3
     - 817490b
     - 4
     - make handoff-paths on the release 1.3 layout: both modes at every corner on the hand-off parasitics, TNS 0; func setup +0.149 ns at ss
     - 89,341
     - +0.149
     - 0
     - +0.112
     - -
     - -
     - -
     - 3,032 x 2,173
     - ``027-release-1-3.rst``
   * - ci-14
     - 4b91520
     - 4
     - .ci/run from a clean clone, empty home: make check passed in 796 s, beside release run release-5
     - 89,341
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,032 x 2,173
     - ``027-release-1-3.rst``
   * - release-5
     - 4b91520
     - 4
     - signoff run --release -j 8 on the release 1.3 layout of 817490b with runs/signoff.csv of rec-13: SIGNOFF FAIL, 29 passed, failed rtl (fell back, 8,301 of 20,343 registers) under its tool row; record 16 of 16; 75 minutes
     - 89,341
     - +0.349
     - 0
     - +0.110
     - -
     - 0 / 0
     - 62.8% routed
     - 3,032 x 2,173
     - ``027-release-1-3.rst``, ``release-5-signoff.txt``
   * - lay-1
     - 28b11fa
     - 4
     - make signoff in a scratch clone with the new chip queue and the old cases, ended at 18:00 after its project checks: bench and gatesim failed on the old tagerr case, antenna on two energy RAM pins, ihp-endpoints on three antenna diodes of presetn; slack 45 of 45
     - 88,429
     - +0.146
     - 0
     - +0.114
     - 0
     - 0 / -
     - 62.6% routed
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - um-6
     - a35de67
     - 4
     - make unit-mutants with the chip queue placed by anchors and the manager trials at the ends of its bound: 32 of 34 caught in 93 s, F12 and S16 survived under their row
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``028-release-1-4.rst``
   * - close-10
     - bcc1f79
     - 4
     - make signoff from a clean clone, 56 minutes: SIGNOFF FAIL, 27 passed, failed record (release 1.3 figures), open rtl and antenna; clock-report failed (port register +0.341 ns), reset-unknowns-fault (unknown on pslverr) and unit-mutants (S06); the same final.def as lay-1
     - 88,429
     - +0.146
     - 0
     - +0.114
     - 0
     - 0 / 0
     - 62.6% routed
     - 3,030 x 2,173
     - ``028-release-1-4.rst``, ``close-10-signoff.txt``
   * - rec-14
     - bcc1f79
     - 4
     - signoff run --record --only bench,size,placement,parasitics,slack,constrained,exceptions,routing,power -j 4 on the layout of lay-1 (25 minutes): 9 passed, wrote all 14 figures to runs/signoff.csv
     - 88,429
     - +0.146
     - 0
     - +0.114
     - -
     - 0 / -
     - 62.6% routed
     - 3,030 x 2,173
     - ``028-release-1-4.rst``, ``rec-14-signoff.txt``
   * - release-6
     - 474cee7
     - 4
     - signoff run --release -j 8 on the layout of lay-1: ended after 25 minutes for the ECO runs, with bench (17 of 17), coverage, slack and nine other checks passed and antenna failed
     - 88,429
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - eco-2
     - 4ce1c09
     - 4
     - the ECO stage with pad 348 resized, on close-10's routed database, then make gds handoff clock-report: 2 nets routed again, 0 violations; clock report PASS (port registers +0.247 ns at ss)
     - 88,429
     - -
     - -
     - -
     - -
     - 0 / -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - hp-4
     - 4ce1c09
     - 4
     - make handoff-paths on the layout of eco-2: func setup -0.044 ns at ss (TNS -0.073 ns, four endpoints), hold +0.122 ns at ff
     - 88,429
     - -0.044
     - -0.073
     - +0.122
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - eco-3
     - -
     - 4
     - trial: pad 286 slowed to clkdlybuf4s25_2 as well; make handoff-paths func setup -0.021 ns at ss (three finger paths behind gated leaves); not kept
     - 88,429
     - -0.021
     - -0.030
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - eco-4
     - 4c53976
     - 4
     - the ECO stage with the setup repair towards 0.1 ns, on close-10's routed database: one round kept, router setup +0.106 ns, hold +0.135 ns; make handoff-paths func setup +0.055 ns at ss, TNS 0
     - 88,429
     - +0.055
     - 0
     - +0.122
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - ci-15
     - 0358916
     - 4
     - .ci/run from a clean clone, empty home, with the ECO stage before equivalence: make check passed in 560 s, beside the first try of close-11
     - 88,429
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - close-11
     - 0358916
     - 4
     - make signoff from a clean clone: ended by a full disk during gatesim and the project checks; every check that had reported before had passed (antenna open)
     - 88,429
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - close-12
     - 0358916
     - 4
     - make signoff from a clean clone, the pad ECO alone, 58 minutes: SIGNOFF OPEN, 28 passed, open rtl and antenna under their tool rows, record 16 of 16; every project check passed, clock report with port registers within +0.247 ns
     - 88,429
     - +0.146
     - 0
     - +0.114
     - 0
     - 0 / 0
     - 62.6% routed
     - 3,030 x 2,173
     - ``028-release-1-4.rst``, ``close-12-signoff.txt``
   * - close-13
     - 4c53976
     - 4
     - make signoff from a clean clone with the ECO stage's setup repair, 61 minutes: SIGNOFF OPEN, 28 passed, open rtl (fell back, 8,302 of 20,234 registers) and antenna under their tool rows, record 16 of 16; every project check passed, clock report with insertion 4.051 ns, skew 0.476 ns and port registers within +0.247 ns at ss; release 1.4
     - 88,429
     - +0.216
     - 0
     - +0.115
     - 0
     - 0 / 0
     - 62.6% routed
     - 3,030 x 2,173
     - ``028-release-1-4.rst``, ``close-13-signoff.txt``
   * - hp-5
     - 4c53976
     - 4
     - make handoff-paths on the release 1.4 layout: both modes at every corner on the hand-off parasitics, TNS 0; func setup +0.055 ns at ss, hold +0.122 ns at ff
     - 88,429
     - +0.055
     - 0
     - +0.122
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - ci-16
     - 27abc2a
     - 4
     - .ci/run from a clean clone, empty home, on release 1.4 with its documents: make check passed in 545 s
     - 88,429
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,030 x 2,173
     - ``028-release-1-4.rst``
   * - lay-2
     - 81b26fd
     - 4
     - make signoff in a scratch clone with the RTL of 81b26fd and ECO_RESIZE empty, 64 minutes: SIGNOFF FAIL, record (excepted_endpoints 13,458 against 13,466) and open rtl (fell back, 8,318 of 20,249 registers); antenna passed with nothing under its row, clock report passed without the release 1.4 resize (port registers within +0.220 ns at ss)
     - 88,994
     - +0.214
     - 0
     - +0.134
     - 0
     - 0 / 0
     - 62.7% routed
     - 3,031 x 2,173
     - ``029-release-1-5.rst``
   * - um-7
     - 363f583
     - 4
     - make unit-mutants with the trials of lost and added samples and mutant S17: 33 of 35 caught in 89 s, S17 by manager at period 853, F12 and S16 survived under their row
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``029-release-1-5.rst``
   * - rec-15
     - 236f833
     - 4
     - signoff run --record --only bench,size,placement,parasitics,slack,constrained,exceptions,routing,power -j 4 on the layout of lay-2 after the ECO stage (18 minutes): 9 passed, wrote all 14 figures to runs/signoff.csv
     - 88,994
     - +0.214
     - 0
     - +0.134
     - -
     - 0 / -
     - 62.7% routed
     - 3,031 x 2,173
     - ``029-release-1-5.rst``, ``rec-15-signoff.txt``
   * - hp-6
     - 236f833
     - 4
     - make handoff-paths on the layout of lay-2: both modes at every corner on the hand-off parasitics, TNS 0; func setup +0.055 ns at ss, hold +0.139 ns at ff
     - 88,994
     - +0.055
     - 0
     - +0.139
     - -
     - -
     - -
     - 3,031 x 2,173
     - ``029-release-1-5.rst``
   * - ci-17
     - 5e9eb31
     - 4
     - .ci/run from a clean clone, empty home, with the mended chip queue, its trials and the model's rule checks: make check passed in 770 s, beside closing run close-14
     - 88,994
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,031 x 2,173
     - ``029-release-1-5.rst``
   * - close-14
     - d56ec94
     - 4
     - make signoff from a clean clone with the mended chip queue, its trials and the new layout, 72 minutes beside ci-17: SIGNOFF OPEN, 29 passed, open rtl (fell back, 8,318 of 20,249 registers) under its tool row, antenna passed, record 16 of 16; every project check passed, clock report with insertion 4.131 ns, skew 0.563 ns and port registers within +0.220 ns at ss; release 1.5
     - 88,994
     - +0.214
     - 0
     - +0.134
     - 0
     - 0 / 0
     - 62.7% routed
     - 3,031 x 2,173
     - ``029-release-1-5.rst``, ``close-14-signoff.txt``
   * - ci-18
     - ebcf3b1
     - 4
     - .ci/run from a clean clone, empty home, on release 1.5 with its documents: make check passed in 562 s
     - 88,994
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,031 x 2,173
     - ``029-release-1-5.rst``
   * - fm-1
     - 49f9c35
     - 4
     - the manager run in the project's simulator with line 619 of finger_manager.sv inverted (apply_next) and without: each of the three new checks fails alone on the fault, the testbench of b828a8d passes on it, every variant passes without it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``030-release-1-5-1.rst``
   * - fm-2
     - 49f9c35
     - 4
     - signoff run --only lock,design,bench on a clone of b828a8d with the testbench of 49f9c35 and the same fault planted: bench failed in manager at period 2,553 (FINGER0 reads 0xc0010063), the other 16 items passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``030-release-1-5-1.rst``
   * - bench-1
     - 49f9c35
     - 4
     - signoff run --only lock,design,bench,coverage,mutants with the new manager checks, 11 minutes: 5 passed, runs 125 s, coverage 98.92% / 98.20%, mutants 86.7% / 80.0%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``030-release-1-5-1.rst``
   * - ci-19
     - a617eb7
     - 4
     - .ci/run from a clean clone, empty home, with the finger manager's status checks: make check passed in 819 s, beside closing run close-15; unit mutants 33 of 35 in 107 s
     - 88,994
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,031 x 2,173
     - ``030-release-1-5-1.rst``
   * - close-15
     - a617eb7
     - 4
     - make signoff from a clean clone with the finger manager's status checks, 77 minutes beside ci-19: the same final.def as close-14 and the same figures, SIGNOFF OPEN, 29 passed, open rtl (fell back, 8,318 of 20,249 registers) under its tool row, record 16 of 16, bench 79 s; every project check passed; release 1.5.1
     - 88,994
     - +0.214
     - 0
     - +0.134
     - 0
     - 0 / 0
     - 62.7% routed
     - 3,031 x 2,173
     - ``030-release-1-5-1.rst``, ``close-15-signoff.txt``
   * - ci-20
     - acd9c94
     - 4
     - .ci/run from a clean clone, empty home, on release 1.5.1 with its documents: make check passed in 780 s, alone
     - 88,994
     - -
     - -
     - -
     - -
     - -
     - -
     - 3,031 x 2,173
     - ``030-release-1-5-1.rst``

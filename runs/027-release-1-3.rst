Release 1.3: six RTL faults mended, one new layout, closing run close-8
======================================================================

Release 1.3 is commit ``1d45a40``. It mends six faults of the RTL frozen at
``ae03a62`` (commit ``4e9355b``, with the specification text that they
change), adds a test for each of the first five to the testbench (commit
``1d45a40``), and lays the block out once, in a new run of the unchanged flow
with one floorplan change (commit ``dfca8cd``). No ECO or metal-only change was
made, so no ECO script or patch belongs to this release.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - unit
     - mend
     - test (run)
   * - a lost chip (bad tag, discarded partial chip, full FIFO, ``clk_fe``
       reset, silent periods) moved every later frame to the next air chip
     - ``sample_frontend``
     - one queue entry per chip period: lost chips queue a lost mark, a silence
       counter marks whole silent periods, a frame takes a mark as zeros counted
       in ``MISSED_CHIP_COUNT``
     - ``phase``, ``manager``
   * - a finger joined or left the combiner inside a Walsh period, whose codes
       then interfered
     - ``finger``
     - inclusion decided in a period's first frame only; a timing move waits
       for the end of its period
     - ``config`` (clean channel, sign of every symbol)
   * - a finger dropped at ``DROP_COUNT``, by a PN offset change or by a slew
       read miss count 0
     - ``finger_manager``
     - the miss count is kept in every drop
     - ``manager``, ``offsets``, ``workload``
   * - a ``DWELL`` applied in mid-dwell changed that dwell
     - ``searcher``
     - the dwell length is latched at the dwell's start
     - ``config``
   * - after an overflow, output stayed off while every apply frame carried a
       slew
     - ``combiner``
     - the first period of a half-slot is the first whole period after an apply
       frame, whatever the slew
     - ``offsets``
   * - the asynchronous ``clk_fe`` reset gated the write enable of unreset FIFO
       words and pointers
     - ``sample_fifo``
     - samples are registered at the port and the reset reaches the enable
       through a register beside them
     - none: a simulation without delays cannot show it; the argument is in the
       message of commit ``4e9355b``

Each test fails on the frozen RTL and passes on release 1.3, in both the
sign-off's simulator and the project's (commit ``1d45a40``). The first FIFO
mend registered only the reset, which let the sample on the first ``clk_fe``
edge after ``rst_fe_n`` fell into the FIFO while its write side was in reset,
against the requirement that no port accepts a transfer while the logic behind
it is in reset. The port register keeps that sample out; a standalone
simulation of the FIFO with its reset synchronizer took the same samples
around a fall and a release as the frozen FIFO (the last one before the fall,
and from the third edge after the release).

The unit mutants then found two survivors in ``finger``. F11 (inclusion at a
fill count of 3) differs only where a period starts three frames after a
set-delay, which only a slew of 13 modulo 16 chips gives; the ``config`` case
now slews by -67 chips instead of -52, and catches it (commit ``9b53f59``). F12
(an assigned finger's fill count starting at -2) is equivalent under the new
inclusion rule and is named in the ``unit-mutants`` row of ``signoff/pending``
with S16. Run um-5 at ``9b53f59``: 32 of 34 caught in 140 s.

The layout
----------

The flow is the one of release 1.2, with two changes that the first layouts of
the mended RTL called for.

**Tap channels.** Trial run t2 (all six mends, ``make gds handoff``) stopped at
global routing with GRT-0116. The router reported up to 302% of capacity near
(2456, 1753) um, and 777 nets that had to cross the edge of the area from
(2477, 1208) to (2684, 1746) um over 463 tracks.

The congested gcells lie in the 120-um channel between tap RAM 0 and energy
RAM 0, full of the combiner's Walsh pair nets. Global placement had put 818
combiner cells and 1,341 other cells into that channel, against 60 cells in the
release 1.2 layout, where the combiner stayed west of it. Each tap channel is
now a soft placement blockage, like the symbol channel (commit ``dfca8cd``):
trial t3 had 71 cells there (32 of them the finger manager's read registers),
routed with no overflow and 0 router DRC markers, and met timing (sign-off
slack +0.176 ns setup at ss, +0.135 ns hold at ff; clocks 22 of 22).

**Clock trim.** The closing run close-8 (below) met every timing figure, but
``make clock-report`` gave a ``clk_core`` skew of 0.715 ns at ss against the
limit of 0.7. The 15 earliest registers (3.317 to 3.322 ns, against a latest
of 4.032 ns) were combiner Walsh pairs behind gate copies fed by
``clkbuf_collector_207``, a ``clkbuf_2``: the last cell of the collector
ladder, reached in the third and last trim round. The ladder now ends in
``clkdlybuf4s15_2`` and the trim takes up to five rounds (commit
``817490b``). On the placement estimate the spread after trimming went from
3.293 - 3.930 ns to 3.476 - 3.930 ns, and trial skew1 gave a skew of 0.610 ns
at ss with every other clock figure within its limit.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - global route
     - setup / hold (ns), sign-off extraction
     - ``clk_core`` skew at ss (ns)
   * - t2
     - all six mends, first FIFO mend
     - GRT-0116, 302% near the north tap channel
     - -
     - -
   * - t3
     - tap channels blocked
     - no overflow
     - +0.176 / +0.135
     - not measured
   * - close-8
     - final RTL (commit ``1d45a40``)
     - no overflow
     - +0.332 / +0.104
     - 0.715
   * - skew1
     - collector ladder and five trim rounds
     - no overflow
     - +0.349 / +0.110
     - 0.610

Closing run close-8
-------------------

``make signoff`` from a clean clone at commit ``1d45a40`` with an empty
``build/``: 69 minutes, exit 2. Its check lines are in ``close-8-signoff.txt``.
Verdict::

    SIGNOFF FAIL rake_rx (not signed off): 28 passed; failed: record; open: rtl; not applicable: frozen, rebuilt, levels, faults

- record failed because ``runs/signoff.csv`` still held release 1.2's figures:
  excepted endpoints 13,458 against 14,058 and wire length 6,580,587 um
  against 6,790,716 um, each beyond the 2% tolerance.
- rtl stayed open under its tool row: the check fell back to its flattening
  reading (8,318 of 20,358 registers' next states and 18 of 586 macro inputs,
  the addresses of energy RAM 1, reported as differing, 2,613 registers on each
  side without a partner). ``make equivalence`` proved the routed netlist
  EQUIVALENT in the same run.
- antenna passed: no net of this layout breaks the rule in the sign-off's
  reading, so the tool row ``rake_rx:antenna`` is taken out of
  ``signoff/pending``.
- The other 28 checks passed, among them DRC (0), LVS, slack (45 of 45),
  clocks (22 of 22), electrical (19 of 19), crossings (8 of 8), bench (17 of
  17, the runs took 86 s), coverage (98.71% lines, 98.10% branches), mutants
  (86.7% of all, 80.0% of control), gatesim (24 of 24), power and IR.

Project checks: ``check-floorplan``, ``scan-shift`` (16 of 16 chains),
``reset-unknowns`` (5 of 5), ``ihp-bench`` (12 of 12), ``ihp-beats``,
``ihp-endpoints``, ``check-handoff`` (Liberty within 0.007, 0.004 and 0.003
ns), ``antenna-check`` and ``equivalence`` passed, with every fault target
catching its bad input. Two failed: ``unit-mutants`` (31 of 34 caught; F11
and F12 survived, see above) and ``clock-report`` (skew 0.715 ns at ss).

Closing run close-9
-------------------

``make signoff`` from a clean clone at commit ``817490b`` with an empty
``build/``, beside other runs: 82 minutes, exit 2. Its layout is the one of trial skew1 (the same
``final.def``, md5 ``0079dc0bfe6abb0f18edc63792d5e4b0``; ``final.v``
``6565706712f57900968f80c28d24e99c``; ``1_synth.v``
``518e8ccf3c45f45db3c00f883918646f``). Its check lines are in
``close-9-signoff.txt``. Verdict::

    SIGNOFF FAIL rake_rx (not signed off): 28 passed; failed: record; open: rtl; not applicable: frozen, rebuilt, levels, faults

- record failed as in close-8, on the release 1.2 figures that the checkout's
  ``runs/signoff.csv`` held: excepted endpoints 13,458 against 14,058, wire
  length 6,578,739 um against 6,790,716 um.
- rtl stayed open under its tool row, falling back to its flattening reading:
  8,319 of 20,358 registers' next states and 18 of 586 macro inputs (energy RAM
  1's ``addr0``) reported as differing. ``make equivalence`` proved the routed
  netlist EQUIVALENT.
- Passed: lock, design, size, structure, equiv, crossings (8 of 8), bench (17
  of 17, the runs took 83 s), coverage (98.71% lines, 98.10% branches),
  placement, grid, antenna, macros, parasitics, electrical (19 of 19), slack
  (45 of 45), corners, exceptions, constrained, clocks (22 of 22), sdc,
  routing, power, LVS, IR (0.32%, 5.7 mV), mutants (86.7% of 30, 80.0% of 20),
  gatesim (24 of 24), DRC (0) and goals.

The sign-off's mutant draw left eight survivors, four of all mutants and four
of control (its notes, each cut after the mutated statement)::

    survivor 13 (all): rtl/sky130/clock_gate.sv:8: g_chip_buffer[0].u_chip_buffer.u_ram.clk inverted at pin CLK of u_combiner.g_staging[7].u_staging_gate.u_cell
    survivor 14 (all): rtl/rake_rx.sv:260: u_finger_manager.tap_wdata[36] stuck at 1 at pin tap_wdata of g_finger[3].u_finger
    survivor 19 (all): rtl/finger_manager.sv:73: bit 0 of a constant inverted in 'index = FINGER_BITS'(f);'
    survivor 25 (all): rtl/finger_manager.sv:759: bit 2 of 'and' stuck at 0 in 'if (transfer_turn) begin'
    survivor 97 (control): rtl/finger_manager.sv:572: 'slewed[f] >= 12'd4' stuck at 1
    survivor 100 (control): rtl/finger_manager.sv:767: the value after 'TRANSFER_LOAD: begin' stuck at 0
    survivor 102 (control): rtl/finger_manager.sv:759: u_finger_manager.transfer_turn stuck at 0
    survivor 105 (control): rtl/finger_manager.sv:501: bit 1 of the value after 'decide_state <= DECIDE_DONE;' stuck at 1

They were not examined in this release.

Project checks, every one passed with its fault target: ``check-floorplan``
(outline 1.400:1, utilization 56.0% at the floorplan and 60.6% placed, 184
pins on their sides, signals up to met4), ``scan-shift`` (16 of 16 chains),
``reset-unknowns`` (5 of 5), ``ihp-bench`` (12 of 12), ``ihp-beats`` (beats
identical), ``ihp-endpoints``, ``unit-mutants`` (32 of 34, F12 and S16 under
their row), ``check-handoff`` (Liberty within 0.007, 0.004 and 0.002 ns),
``check-handoff-ihp``, ``antenna-check``, ``equivalence`` and
``clock-report``:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - earliest
     - mean
     - insertion
     - skew
     - port registers, worst
   * - ``clk_core``, ss
     - 3.500
     - 3.851
     - 4.110
     - 0.610
     - +0.242
   * - ``clk_core``, ff
     - 1.345
     - 1.470
     - 1.588
     - 0.244
     - +0.110
   * - ``clk_fe``, ss
     - 1.225
     - 1.234
     - 1.242
     - 0.018
     - +0.004
   * - ``pclk``, ss
     - 1.024
     - 1.026
     - 1.028
     - 0.004
     - +0.002

Figures of the sign-off (``report.json``), the same in rec-13:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.349
     - +3.066
     - +3.900
   * - setup slack, shift (ns)
     - +1.354
     - +5.144
     - +6.692
   * - hold slack, both modes (ns)
     - +0.464
     - +0.210
     - +0.110
   * - wire capacitance (pF)
     - 1,282.7
     - 1,164.7
     - 1,036.4

Clock slew 130.8 ps at tt, clock power 40.27 mW of 164.80 mW, utilisation
62.8%, 111,821 placed cells.

Record runs rec-12 and rec-13
-----------------------------

rec-12, a full ``signoff run --record -j 6`` on the skew1 layout, was ended by
the project's memory guard at 13:48, beside close-9 and a layout build, before
it wrote anything. rec-13 (``signoff run --record --only
bench,size,placement,parasitics,slack,constrained,exceptions,routing,power -j
4``, 22 minutes) renewed all fourteen figures of ``runs/signoff.csv`` (commit
``4b91520``, ``rec-13-signoff.txt``).

Release run release-5
---------------------

``signoff run signoff/rake_rx.toml --release -j 8`` on the same layout in the
working tree, with ``runs/signoff.csv`` of commit ``4b91520``, 75 minutes,
beside close-9's end and CI run ci-14 (``release-5-signoff.txt``)::

    SIGNOFF FAIL rake_rx (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

record passed 16 of 16. rtl fell back as in close-9 (8,301 of 20,343
registers and the 18 address inputs of energy RAM 1 reported as differing),
and a release allows no open item, so its tool row fails it. Every other check passed, DRC, LVS and
antenna among them.

Hand-off timing hp-3
--------------------

``make handoff-paths`` on the same layout, rebuilt in the working tree
(``final.def`` md5 as above), TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - ss_100C_1v60, max RC
     - tt_025C_1v80, nominal RC
     - ff_n40C_1v95, min RC
   * - setup, func
     - +0.149
     - +3.012
     - +3.892
   * - setup, shift
     - +1.207
     - +5.127
     - +6.690
   * - hold, both modes
     - +0.466
     - +0.209
     - +0.112

The slow timing model gives ``clk_core`` a minimum period of 9.540 ns.

CI
--

``.ci/run`` from a clean clone with an empty home, with the unit mutants and
their fault test now in ``make check``: 700 s at commit ``21952bf`` (ci-13),
beside the sign-off of close-8, and 796 s at commit ``4b91520`` (ci-14), beside
release run release-5 and the end of close-9.

Not run or not checked
----------------------

- No test covers the FIFO write enable at a falling ``rst_fe_n`` (fault 6);
  its mend rests on the argument in commit ``4e9355b``.
- The fault 4 test lengthens a dwell (DWELL 2 to 3) instead of the reported
  shortening (3 to 1); both rest on the same comparison.
- Why S16 survives with the FIFO's port register was not worked out.
- The eight survivors of the sign-off's mutant draw above were not examined.

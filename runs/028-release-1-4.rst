Release 1.4: the chip queue places chips by their samples, one ECO stage, closing run close-13
===============================================================================================

Release 1.4 is commit ``4c53976``. It replaces the chip queue of
``sample_frontend`` (commit ``4e63c64``, with the specification text that it
changes), adds a test to the testbench for each of the four faults of the
release 1.3 queue and for both end points of the stated limit, lays the block
out once in a new run of the unchanged flow, and resizes one clock buffer of
the routed layout and repairs its setup in a new scripted ECO stage (commits
``4ce1c09`` and ``4c53976``). No metal-only change was made. The ECO script
runs at every commit from ``4ce1c09`` on, as a stage of the flow.

The faults
----------

Release 1.3 made queue entries from assembler events in their order (chip ends,
discards, ``clk_fe`` restarts) and from a silence counter that ran from the last
chip end, and its skip, covered and owed rules guessed which chip period each
event stood for. The guesses failed with legal input:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3
     - test (run)
   * - no sample lost, chips move from cycles 0-11 to 20-31, or alternate
     - two chip ends 52 cycles apart passed the counter's 48, a mark was queued
       for a period that had its chip, and later frames took the chip before
       their own (alternating placements lost half the chips)
     - ``manager`` (periods 400 to 539), ``phase``
   * - one extra sample (carrier 3 or a second index 0) between two chips
     - the discard of the one-sample chip queued a mark
     - ``manager`` (560, 580)
   * - a partial chip discarded by a chip that ends broken
     - the second chip's mark was skipped, and the next frame found nothing
     - ``manager`` (680, 720), ``phase``
   * - a chip cut by ``rst_fe_n`` whose later samples end it broken
     - the end did not restart the counter, which fired inside the next
       chip's period
     - ``manager`` (619 to 679)

The queue now holds one entry for each of the next two takes, and each chip is
placed in a period at its first stored sample by its anchor (``clk_fe`` cycle
less index), in the earliest allowed period whose anchors lie within 20 cycles
of the reference (``doc/plan.rst``, Chip queue). The silence counter and the
lost marks are gone. A stream that loses and adds no sample is followed
exactly for every placement, and cases 2 to 4 cost only the periods whose chips
were lost. What the ports cannot tell apart, a chip period without a stored
sample followed by a chip 12 or more cycles earlier in its period, is stated in
``doc/interface.rst``, Samples, with what follows; the ``manager`` trials at
760 (11 cycles earlier, own period) and 800 (12 cycles earlier, one period early
until a chip completes after its take) hold it at both end points.

Each test was seen to fail on release 1.3 and to pass on the new RTL in both
the sign-off's simulator and the project's (one trial at a time in a copy of
the testbench). The model follows the new rules, and case ``tagerr`` was
regenerated: its groups of chips sent ahead of their periods now leave six
chips without a period (``SLIP_COUNT`` 6), and its last group ends with an idle
period like the others, so that its symbols still carry data (symbol error rate
0.097). The other model cases are unchanged.

The four hand-written queue mutants were rewritten for the new logic. Run um-6
(``make unit-mutants`` at ``a35de67``) caught 32 of 34: S03 by ``offsets``,
S06 by the ``manager`` trial at 840, S11 by ``phase`` and the trial at 800, S12
by ``tagerr``; F12 and S16 survive as before under their row.

The layout
----------

Scratch run lay-1 (``make signoff`` at ``28b11fa``, the new RTL with the old
cases) and closing run close-10 (``make signoff`` from a clean clone at
``bcc1f79``, 56 minutes) built the same layout (``final.def`` md5
``b62815053766186845526e1c539801d4``): 88,429 cells synthesized, no
global-route overflow, 0 router DRC markers, and setup +0.008 ns and hold
+0.134 ns on the router's extraction. Three of close-10's checks failed:

- ``clock-report``: the trim's pad ``clkbuf_pad_348`` (``clkdlybuf4s25_2``),
  slowed on the placement estimate, made the read registers of tap RAM 0 the
  latest ``clk_core`` sinks after routing, 4.143 ns at ss, and ``rdata[30]``
  lay 0.341 ns after the mean of the port registers against 0.3.
- ``reset-unknowns-fault``: the netlist whose ``pready`` register has no
  reset failed the reset check as it must, but the unknown showed on
  ``pslverr``, not on ``pready``, which the target's pattern asked for. The
  target now accepts either response (commit ``87fe3fb``).
- ``unit-mutants``: S06 survived the testbench of ``bcc1f79``; the trial at 840
  (commit ``a35de67``) catches it.

``ihp-endpoints`` had failed on lay-1, on three antenna diodes of the
``presetn`` net that timing reports as endpoints under its ``set_max_delay``;
diode pins are now counted apart (commit ``60517b1``).

The ECO stage (``flow/eco.tcl``, list in ``flow/eco.mk``) gives the pad a
``clkdlybuf4s18_2`` of the same width in place and routes its two nets again.
On close-10's routed database it routed the two nets with 0 violations, left
the flow's slack unchanged, and made the clock report pass (insertion 4.050 ns,
skew 0.477 ns, port registers within +0.247 ns at ss). That report read
close-10's sign-off parasitics, in which the two nets still had their old
wires; close-11 measures the new layout on its own extraction.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup / hold (ns), sign-off extraction
     - ``clk_core`` at ss: insertion / skew / port registers (ns)
   * - close-10
     - new chip queue (``bcc1f79``)
     - +0.146 / +0.114
     - 4.143 / 0.571 / +0.341
   * - eco trial
     - close-10 with the pad resized
     - not run
     - 4.050 / 0.477 / +0.247
   * - close-12
     - the pad ECO (``0358916``)
     - +0.146 / +0.114
     - 4.050 / 0.477 / +0.247
   * - close-13
     - the pad ECO and the setup repair (``4c53976``)
     - +0.216 / +0.115
     - 4.051 / 0.476 / +0.247

The hand-off parasitics
-----------------------

``make handoff-paths`` on the layout of the pad ECO (run hp-4) gave func setup
-0.044 ns at ss (TNS -0.073 ns), where the router's own timer read +0.008 ns
and the sign-off +0.146 ns::

    Startpoint: u_searcher.sum_index[0]$_DFF_PN0_   (launch clock 4.143 ns)
    Endpoint: u_searcher.final_energy[31]$_DFFE_PN0P_   (capture clock 3.607 ns)
               -0.044   slack (VIOLATED)

The next three endpoints (-0.021, -0.006 and -0.003 ns) were finger paths
behind gated leaves. Slowing the searcher path's capture pad (trial eco-3) left
those at -0.021 ns, and was not kept. The ECO stage instead repairs setup on
the routed layout towards 0.1 ns (``ECO_SETUP_MARGIN``): one round was kept,
and run hp-5 on close-13's layout gives, with TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - ss_100C_1v60, max RC
     - tt_025C_1v80, nominal RC
     - ff_n40C_1v95, min RC
   * - setup, func
     - +0.055
     - +2.828
     - +3.862
   * - setup, shift
     - +0.455
     - +4.661
     - +6.361
   * - hold, both modes
     - +0.524
     - +0.231
     - +0.122

The slow timing model gives ``clk_core`` a minimum period of 9.634 ns.

Closing runs close-11, close-12 and close-13
--------------------------------------------

close-11 (``make signoff`` from a clean clone at ``0358916``) was ended by a
full disk during gatesim and the project checks; every check that had
reported by then had passed, with antenna open. close-12 ran again at the same
commit, 58 minutes, exit 0, and ended ``SIGNOFF OPEN ... 28 passed; open: rtl,
antenna``, with every project check passing (``close-12-signoff.txt``).

close-13, ``make signoff`` from a clean clone at ``4c53976`` with an empty
``build/``, beside other runs: 61 minutes, exit 0 (``final.def`` md5
``20fe92d2db6761ae5f69f0c1bcfdfb0b``, ``final.v``
``23c34831f92f55ce4d9e266e87ca06ed``, ``1_synth.v``
``67aac2fca929e05fb08970fa8b785665``; ``close-13-signoff.txt``). Verdict::

    SIGNOFF OPEN rake_rx (not signed off): 28 passed; open: rtl, antenna; not applicable: frozen, rebuilt, levels, faults

- rtl stayed open under its tool row, falling back to its flattening reading:
  8,302 of 20,234 registers' next states and 18 of 586 macro inputs (energy RAM
  1's ``addr0``) reported as differing, 2,613 registers on each side without
  a partner. ``make equivalence`` proved the routed netlist EQUIVALENT.
- antenna stayed open under its tool row (energy RAM 0's ``addr0[5]`` at
  622.80 and ``addr0[8]`` at 2229.07 against 400); ``make antenna-check``
  found 0 nets and 0 pins, and its fault input was refused (408 nets).
- Passed: lock, design, size, structure, equiv, crossings, bench (17 of 17, the
  runs took 72 s), coverage (98.71% lines, 98.07% branches), placement, grid,
  macros, parasitics, electrical (19 of 19), slack (45 of 45), corners,
  exceptions, constrained, clocks (22 of 22), sdc, routing, power (164.39 mW,
  40.54 mW in the clock tree), LVS, IR (0.32%, 5.7 mV), mutants (86.7% of
  30, 80.0% of 20), gatesim (24 of 24), DRC (0), goals and record (16 of 16
  against the figures of rec-14).

The sign-off's mutant draw left eight survivors, as on close-9; they were not
examined.

Project checks, every one passed with its fault target: ``check-floorplan``
(outline 1.399:1, utilization 56.0% at the floorplan and 60.5% placed, 184
pins on their sides, signals up to met4), ``scan-shift`` (16 of 16 chains),
``reset-unknowns`` (5 of 5), ``ihp-bench`` (12 of 12), ``ihp-beats``,
``ihp-endpoints`` (232 antenna diode pins set aside, 3 of them under the ``presetn`` exception), ``unit-mutants`` (32 of
34, F12 and S16 under their row), ``check-handoff`` (Liberty within 0.007,
0.004 and 0.004 ns), ``check-handoff-ihp``, ``antenna-check``,
``equivalence`` and ``clock-report``:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - earliest
     - mean
     - insertion
     - skew
     - port registers, worst
   * - ``clk_core``, ss
     - 3.574
     - 3.804
     - 4.051
     - 0.476
     - +0.247
   * - ``clk_core``, ff
     - 1.356
     - 1.449
     - 1.557
     - 0.200
     - +0.104
   * - ``clk_fe``, ss
     - 1.219
     - 1.228
     - 1.235
     - 0.016
     - +0.007
   * - ``pclk``, ss
     - 1.072
     - 1.075
     - 1.077
     - 0.006
     - -0.003

Figures of the sign-off (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.216
     - +2.848
     - +3.859
   * - setup, shift
     - +0.558
     - +4.660
     - +6.353
   * - hold, both modes
     - +0.500
     - +0.220
     - +0.115

No release run (``--release``) was made on this layout; release-6, started on
the layout of lay-1 at ``474cee7``, was ended after 25 minutes to make room for
the ECO runs, having passed bench (17 of 17), coverage, slack and nine other
checks and failed antenna.

CI
--

``.ci/run`` from a clean clone with an empty home: 560 s at commit ``0358916``
(ci-15), beside close-11, and 545 s at commit ``27abc2a`` (ci-16), the docs of release 1.4 on the layout of close-13.

Not run or not checked
----------------------

- The ECO stage's setup repair was judged on the hand-off parasitics and the
  sign-off of close-13; no trial separated its effect on power or area (cell
  area 1,336,111 um2 before it, in close-12).
- The sign-off's record figures are those of rec-14, before the ECO stage;
  close-13 is within the record's tolerances of them.
- A synchronizer that resolves a cycle late can read a distance of exactly 20 or
  21 ``clk_fe`` cycles either way; no simulation without delays can show it.
- Why S16 survives with the FIFO's port register was not worked out, and the
  eight survivors of the sign-off's mutant draw were not examined.
- No test covers the FIFO write enable at a falling ``rst_fe_n`` (release 1.3,
  fault 6).

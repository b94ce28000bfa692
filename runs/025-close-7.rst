Release 1.2: closing run close-7 and release run release-3
=========================================================

Release 1.2 is commit ``d68295b``: the close-6 clock tree with the routed
repair on the kit's maximum-RC extraction and the kit's contact resistances
(``023-extraction.rst``). The clock power structures of ``024-clock-power.rst``
were not released.

Closing run close-7
-------------------

``make signoff`` from a clean clone at ``d68295b`` with an empty ``build/``,
beside the release run: 181 minutes, exit 1 (the sign-off's verdict and
``unit-mutants``). It rebuilt the layout of run fb byte for byte
(``final.def`` and ``final.v``). The check lines are in
``close-7-signoff.txt``::

    OPEN  antenna      0 of 1 items passed, 1162 s
            fail nets: 2 nets break an antenna rule: u_searcher.ram_addr[0][6] ... (ratio 1646.53, at most 400.00),
            u_searcher.ram_addr[0][8] ... (ratio 910.53, at most 400.00)
    OPEN  rtl          4 of 6 items passed, 7149 s
            fail registers: 4 of 23009 registers' next states differ from the RTL: u_searcher.ram_en[0],
            u_searcher.ram_en[1], u_searcher.ram_we[0], u_searcher.ram_we[1]
    PASS  drc          3 of 3 items passed, 8993 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.31078, recorded as 0.071044 (within 0.194)
    SIGNOFF FAIL rake_rx (not signed off): 27 passed; failed: record; open: rtl, antenna

Every other check passed: bench (17 of 17, the runs took 152 s), coverage,
mutants, gatesim, equiv, crossings, placement, routing, LVS, slack (45 of 45),
clocks (22 of 22), electrical (19 of 19), power and IR. The record check failed
because ``runs/signoff.csv`` held the setup slack of close-6 (below).

.. list-table::
   :header-rows: 1

   * - figure
     - close-6
     - close-7
   * - setup func, ss / tt / ff (ns)
     - +0.071 / +2.856 / +3.845
     - +0.311 / +2.958 / +3.864
   * - setup shift, ss / tt / ff (ns)
     - +0.317 / +4.613 / +6.358
     - +0.411 / +4.645 / +6.386
   * - hold, ss / tt / ff (ns)
     - +0.399 / +0.181 / +0.093
     - +0.444 / +0.195 / +0.098
   * - ``clk_core`` insertion, ss / ff (ns)
     - 4.064 / 1.539
     - 4.118 / 1.559
   * - ``clk_core`` skew, ss / ff (ns)
     - 0.486 / 0.176
     - 0.566 / 0.196
   * - port registers, ss / ff (ns)
     - 0.181 / 0.063
     - 0.162 / 0.067
   * - worst clock pin slew at tt (ps)
     - 128.9
     - 124.1
   * - power, of it clock (mW)
     - 164.67, 40.58
     - 164.32, 40.12
   * - cell area (um2), placed cells
     - 1,333,090, 109,586
     - 1,343,127, 111,967
   * - wire (um)
     - 6,709,350
     - 6,790,716
   * - IR drop, worse rail
     - 0.32%
     - 0.32%
   * - hand-off parasitics: setup func at ss, slow model minimum period
     - -0.066 ns, 9.755 ns
     - +0.165 ns, 9.525 ns (run fb, the same layout)

The project's checks in the same run: clock report PASS, check-floorplan,
scan-shift (16 of 16 chains), reset-unknowns (5 of 5), ihp-bench (12 of 12),
ihp-beats, ihp-endpoints, check-handoff (models within 0.007, 0.004 and
0.003 ns), antenna-check and equivalence (EQUIVALENT) passed, and every fault
test caught its bad input. ``unit-mutants`` failed on S16 as listed (33 of 34
caught).

The register check kept its first reading of the RTL this time: it paired
all 23,009 registers, none without a partner. Its ``points.txt`` lists 2,710
registers left undecided (2,554 in the fingers, 92 in the combiner, 63 in the
searcher, one in the finger manager), and as differing the searcher's
``ram_en[2]`` and ``ram_we[2]``, two-element unpacked arrays, and the energy
RAMs' ``csb0`` and ``web0`` that they drive. That is the element order that
puts ``pn_load`` under ``[[retimed]]``, so the row ``rake_rx:rtl`` stays with
the new reason. The equivalence checker proved the same netlist EQUIVALENT.

Release run release-3
---------------------

``signoff run signoff/rake_rx.toml --release`` in its own clone at
``d68295b``, on the close-7 layout copied into its ``build/`` once the GDS
existed, with its own out folder. The sign-off refuses ``--record`` together
with ``--release``. Its check lines are in ``release-3-signoff.txt``.

By 9,079 s, 23 checks had passed, among them DRC, LVS, routing, slack,
clocks, power and IR, and the antenna check had failed on the same two nets
as in close-7; a release allows no open item. The mutants, gatesim, rtl,
goals and record checks had not reported when these notes were written: at
five cores beside the closing run, the run had not yet started the register
check, which took 7,149 s in close-7. The run was ended with the session, so
release-3 has no verdict line, as release-2 had none. Its verdict can only be
FAIL, on the antenna check at least.

Records
-------

A full ``signoff run --record`` on the close-7 layout (rec-6) was started beside
the closing and release runs at four cores. A memory guard written for these
runs ended it at 20:29, when the free memory fell under 3 GB, before it had
written anything. After the closing run ended, run rec-7 recorded the slack
check alone (``--record --only slack``, 990 s), which wrote
``setup_slack_ns`` 0.310775, ``hold_slack_ns`` 0.098482 and ``period_ns`` to
``runs/signoff.csv``. The other figures stay those of rec-4 and rec-5 on the
close-6 layout. Against close-7 they differ by 0.75% (cell area), 1.2% (wire),
0.2% (power) and 0.04% (timed endpoints), inside the record check's 2%.

Not run
-------

A full ``--record`` on the release layout. CI on the release commit ran only
as the landing check.

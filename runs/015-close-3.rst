Closing run close-3
===================

``make signoff`` ran from a clean clone with an empty ``build/`` at commit
``8994fd3`` (69 minutes). The flow rebuilt the layout of close-1, whose
clock report, slacks and figures it repeats to the last digit, and the
sign-off and the project's checks ran beside each other as in close-1. The check lines are in
``close-3-signoff.txt``. An earlier closing run at commit ``94eb3ae`` (close-2)
finished on a machine that was then shut down, and its reports were lost
before they were read, so it decides nothing.

Verdict: SIGNOFF OPEN, 28 checks passed, open rtl and antenna, both under
their tool rows in ``signoff/pending``. ``make signoff`` failed on two project
checks, ``unit-mutants`` and ``clock-report``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers (67 npc.2 in run drc-2 on the full-2 GDS, 0 since close-1)
   * - antenna
     - open under ``rake_rx:antenna``. The same net and ratio as in close-1:
       ``u_searcher.ram_addr[0][5]`` at the energy RAM's ``addr0[5]`` pin,
       897.73 against 400 on met3. ``make antenna-check`` finds 0 nets and 0
       pins on the same layout, and its fault test 420 nets and 452 pins.
   * - rtl
     - open under ``rake_rx:rtl``. 8,301 registers and the same 18 SRAM
       inputs reported (8,304 in close-1), again with 2,613 registers without
       a partner on each side. ``make equivalence`` proved the routed netlist
       equivalent to the RTL with ``scan_en`` at 0 in the same run.
   * - slack, corners
     - met in both modes at every corner, see below
   * - every other check
     - passed (lock, design, size, structure, grid, bench, equiv, crossings,
       placement, coverage, macros, parasitics, electrical, routing,
       exceptions, constrained, sdc, clocks, gatesim, mutants, power, ir, lvs,
       goals, record)

.. list-table:: Worst slack of the sign-off (ns)
   :header-rows: 1

   * - mode
     - setup ss_100C_1v60
     - setup tt_025C_1v80
     - setup ff_n40C_1v95
     - hold ss_100C_1v60
     - hold tt_025C_1v80
     - hold ff_n40C_1v95
   * - func
     - +0.116
     - +2.809
     - +3.804
     - +0.532
     - +0.217
     - +0.110
   * - shift
     - +0.097
     - +4.463
     - +6.266
     - +0.532
     - +0.217
     - +0.110

TNS is 0 in every mode and corner. The worst shift path is the recovery check
of ``rst_core_n`` at its synchronizer. Other figures of the run: 88,417 cells
synthesized and 22,927 registers, 121,834 cells placed, die 3,029.56 x
2,173.28 um (6,584,082 um2), utilization 62.5% after repair, wire 6.70 m, power
154.83 mW of which the SRAMs 76.94 mW, IR drop 0.309%, lines 98.55% and
branches 97.86%, mutants 86.7% and control mutants 75.0%, testbench 85 s.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: core 3,009.3 x 2,151.5 um (1.399:1), 56.0% at the floorplan,
       184 pins on their sides, signals up to met4, 16 chains
   * - ``scan-shift``, ``reset-unknowns``
     - 16 of 16 chains, 5 of 5 resets; both fault tests caught
   * - ``ihp-bench``, ``ihp-beats``, ``ihp-endpoints``
     - 12 of 12 runs on the IHP netlist, beats identical, endpoints timed
       alike; the fault tests caught
   * - ``unit-mutants``
     - 28 caught, 6 survived of 34, the six listed in ``signoff/pending``
       (failed, as listed); the fault test caught
   * - ``check-handoff``
     - Liberty within 0.006, 0.004 and 0.002 ns of the block at slow, typical
       and fast (limit 0.02 ns), 184 LEF pins equal to the placed pins, both
       SDC files read with no warning (sky130 and IHP); the fault test caught
   * - ``antenna-check``, ``equivalence``
     - 0 violations; EQUIVALENT
   * - ``clock-report``
     - failed: ``clk_core`` 5.924 ns insertion and 0.750 ns skew at
       ss_100C_1v60, as in close-1 (table in ``close-3-signoff.txt``); the
       fault test caught
   * - ``worst-paths``
     - written; the worst ``clk_core`` setup path at ss is
       ``u_searcher.search_w0[2]`` to ``read_q[5]`` at +0.116 ns, then the
       finger's ``product_iq`` to ``acc_q`` at +0.205 ns; the worst hold path
       at ff is a tap-word shift in ``g_finger[3]`` at +0.110 ns

The clock tree
--------------

A probe on the clock tree stage of this layout, outside the flow, showed what
limits the tree beyond the distance. The tree builder resizes the clock gates
that it balances through: of the 153 gates, which synthesis maps to
``sdlclkp_4``, 70 leave the stage as ``sdlclkp_1``, 75 as ``sdlclkp_2`` and 8 as
``sdlclkp_4``. It reports a latency of 4.52 to 5.07 ns and a skew of 551 ps
before routing, with 11,239 clock buffers for 22,504 sinks, most of them
driving one to three sinks to pad the early branches. The timing repair after
the tree then resized 23,049 cells. Holding the gates at their size during the
tree, and bounding the padding, is the next attempt on the insertion delay,
and it was not run.

Hand-off parasitics
-------------------

A timing session on the hand-off views of this run, outside make, read the
slow cell Liberty and the SRAMs' run-time views, ``rake_rx.v``,
``final_max.spef`` and ``rake_rx_func.sdc`` from ``build/flow-rake_rx/`` and
reported the ``clk_core`` group:

.. code-block:: text

   u_searcher.read_q[5]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   14.1366   14.1378   -0.0012 (VIOLATED)
   wns max -0.0012
   tns max -0.0012

The sign-off's own extraction gives the same path +0.116 ns. The slow model
written from these parasitics gives ``clk_core`` a minimum period of 9.692 ns.
On full-2's layout the same session gave -0.08 ns. The difference between the
router's extraction and the sign-off's is not resolved.

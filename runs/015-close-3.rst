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

A second whole sign-off run on the same layout, with ``--record``, wrote
``signoff.csv`` and gave the same verdict, with the same two items open and
the same figures.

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

Two probes ran the clock tree stage of this layout outside the flow, from its
detailed placement, with the stage's own commands up to the tree (no timing
repair after it) and the slow corner's estimated wires. The first kept the
stage as it is, the second held the 153 clock gates at their cells
(``set_dont_touch``) while the tree was built.

.. list-table::
   :header-rows: 1

   * - tree stage
     - gates after the tree
     - clock buffers
     - ``clk_core`` latency (ns)
     - skew (ps)
   * - as in the flow
     - 70 ``sdlclkp_1``, 75 ``sdlclkp_2``, 8 ``sdlclkp_4``
     - 11,239
     - 4.52 to 5.07
     - 551
   * - gates held
     - 153 ``sdlclkp_4``
     - 10,874
     - 4.28 to 4.65
     - 370

The tree builder sizes the gates down, and the weak gates then need deeper
trees under them. On the latest branch of close-3 (``close-3-signoff.txt``,
clock report) the gate of a tap word is an ``sdlclkp_1`` (0.50 ns) followed by
three buffer levels, and two ``clkbuf_4`` levels of fanout two and three lie on
the trunk. The cells of that branch are the same in the tree stage's database
and in the final one, yet the routed branch arrives at 5.924 ns against the
tree stage's 5.07 ns at most, so about 0.85 ns comes from the routed clock
wires against their estimate. Stage by stage (the estimate read on the capture
path of ``word[26]``, with its 5% early derate) every buffer of the branch is
20 to 30% slower routed, and ``clkbuf_2_0_0_clk_core``, which drives about
1.3 mm of wire from the trunk to the die's centre, goes from 0.57 to 0.88 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - tree stage, estimated wires (ns)
     - routed, sign-off extraction (ns)
   * - ``clkbuf_0`` to ``clkbuf_3`` (trunk and first branches)
     - 0.46, 0.54, 0.57, 0.41
     - 0.59, 0.56, 0.88, 0.51
   * - two ``clkbuf_4`` levels and the leaf ``clkbuf_16``
     - 0.35, 0.42, 0.45
     - 0.45, 0.54, 0.63
   * - tap word gate ``sdlclkp_1``
     - 0.37
     - 0.50
   * - three levels under the gate
     - 0.35, 0.41, 0.30
     - 0.43, 0.50, 0.35

Holding the gates gains about 0.4 ns at the tree
stage, which leaves the routed tree near 5.5 ns, still over 4.5 ns. The next
attempt must hold the gates and also find why the routed clock wires are
0.85 ns slower than their estimate. Neither was built into the flow in this
run.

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

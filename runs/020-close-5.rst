Closing run close-5
===================

``make signoff`` ran from a clean clone with an empty ``build/`` at commit
``2a8e238`` (132 minutes, with CI run ci-7 beside it; the sign-off's DRC check ended 6,146 s after the sign-off started). The flow rebuilt the layout of run clock-7
(``019-clock-tree.rst``), and its netlist was the same file. The check lines
are in ``close-5-signoff.txt``. CI run ci-7 ran from another clean clone beside
it and passed.

Verdict: SIGNOFF OPEN, 29 checks passed and the antenna check open under its tool row. ``make signoff`` failed on two project checks,
``clock-report`` (insertion delay) and ``unit-mutants`` (S16), both listed in
``signoff/pending``.

A first closing run at commit ``7ff9d01`` (close-4) was stopped in the
sign-off, because ``runs/signoff.csv`` still held the figures of close-3 and
its record check would have failed on the new clock tree's area, wire length
and power. Run rec-2 renewed those figures with ``--record`` on the same
layout (commit ``2a8e238``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers of 236 rules, the SRAMs checked as the kit's black boxes
   * - antenna
     - open under ``rake_rx:antenna``: ``u_searcher.ram_addr[0][6]`` and
       ``[8]`` at the energy RAM's ``addr0[6]`` and ``addr0[8]``, 1,247.60 and
       1,339.87 against 400 on met3 (close-3: ``addr0[5]``, 897.73). The cell
       pins of the same nets get a limit of about 2,770. ``make antenna-check``
       finds 0 nets, and its fault test 397 nets.
   * - rtl
     - passed, 7 of 7. It failed on the layouts of close-1 and close-3, so its
       tool row was removed. 2,765 of 69,592 compare points rest on 20,000
       random cycles. ``make equivalence`` proved the routed netlist
       equivalent in the same run.
   * - every other check
     - passed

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
     - +0.022
     - +2.644
     - +3.701
     - +0.512
     - +0.234
     - +0.117
   * - shift
     - +0.752
     - +4.781
     - +6.457
     - +0.512
     - +0.234
     - +0.117

TNS is 0 in every mode and corner. The worst setup path runs from the scan
input ``scan_in[9]`` to the scan data pin of ``u_regfile.thresh_high[22]``,
through nine buffers and inverters across the die. Against close-3, power fell from 154.83 to
145.72 mW and cell area by 3.4%, with 4,005 clock buffers in place of 11,239.
IR drop was 0.28% on VPWR and 0.26% on VGND, and the worst clock pin at the
typical corner 138.8 ps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: core 3,009.3 x 2,151.5 um (1.399:1), 56.0% at the floorplan,
       60.6% placed, 184 pins on their sides, 16 chains
   * - ``scan-shift``, ``reset-unknowns``
     - 16 of 16 chains, 5 of 5 resets; both fault tests caught
   * - ``ihp-bench``, ``ihp-beats``, ``ihp-endpoints``
     - 12 of 12 runs, beats identical, endpoints timed alike; the fault tests
       caught
   * - ``unit-mutants``
     - 33 caught, 1 survived of 34 (S16, listed); the fault test caught
   * - ``check-handoff``
     - Liberty within 0.006, 0.004 and 0.002 ns of the block at 282 port
       slacks (limit 0.02 ns), 184 LEF pins equal to the placed pins, the SDCs
       read with no warning (sky130 and IHP); the fault test caught
   * - ``antenna-check``, ``equivalence``
     - 0 violations; EQUIVALENT
   * - ``clock-report``
     - failed on insertion as listed: ``clk_core`` 4.997 ns at ss_100C_1v60
       (limit 4.5 ns), skew 0.486 ns, port registers within +0.275 ns;
       1.821 ns, 0.163 ns and +0.089 ns at ff_n40C_1v95. ``clk_fe`` 1.289 ns
       and ``pclk`` 0.966 ns at ss
   * - ``worst-paths``
     - written; the worst ``clk_core`` setup path at ss is ``scan_in[9]`` to
       ``u_regfile.thresh_high[22]`` at +0.023 ns, then the finger's
       ``tap[34]`` to ``product_iq[1][22]`` at +0.286 ns; the worst hold path
       at ff is +0.117 ns

Worst paths
-----------

``make worst-paths`` read the sign-off's parasitics of the run. The five worst
``clk_core`` setup paths of ``func`` at ss_100C_1v60 and hold paths at
ff_n40C_1v95:

.. code-block:: text

   setup  +0.023  scan_in[9]                                   -> u_regfile.thresh_high[22] (SCD)
   setup  +0.286  g_finger[1].u_finger.tap[34]                 -> g_finger[1].u_finger.product_iq[1][22]
   setup  +0.315  g_finger[0].u_finger.product_qq[1][0]        -> g_finger[0].u_finger.acc_i[26]
   setup  +0.337  g_finger[0].u_finger.product_qq[1][0]        -> g_finger[0].u_finger.acc_i[12]
   hold   +0.117  g_finger[2].u_finger.g_tap[13].word[35]      -> g_finger[2].u_finger.g_tap[12].word[7]
   hold   +0.122  g_finger[3].u_finger.g_tap[5].word[4]        -> g_finger[3].u_finger.g_tap[20].word[14]
   hold   +0.125  g_finger[3].u_finger.g_tap[7].word[63]       -> g_finger[3].u_finger.g_tap[8].word[63]
   hold   +0.131  g_finger[3].u_finger.g_tap[3].word[1]        -> g_finger[3].u_finger.g_tap[4].word[1]
   hold   +0.132  g_finger[3].u_finger.g_tap[15].word[47]      -> g_finger[3].u_finger.g_tap[3].word[40]

The report lists four ``clk_core`` setup paths with the five paths of each
other group, so the fifth is not in it. The worst setup path takes 3.875 ns of
input delay from a reference register whose clock arrives at 4.90 ns, and
then 4.3 ns through nine buffers and inverters from the west edge to the
register file. Its capture register's clock arrives at 4.41 ns, so the
reference's late branch costs about 0.5 ns. A reference register on an
earlier branch, or the scan inputs retimed near their pins, would be tried
next. The hold paths are tap-word shifts between neighbouring gated words, met
with the hold margin of the repair.

The SRAM read arc ``clk0`` to ``dout0[0]`` of a chip buffer RAM comes from the
typical view (``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C``) at 0.394 ns,
and is timed at 0.433 ns on the setup path at ss and 0.354 ns on the hold path
at ff, the view's delay with the 10% derate of the constraints.

Not checked in this run: the hand-off parasitics against the sign-off's
extraction, which was compared on close-3 only (``doc/integration.rst``).

Closing run close-1
===================

``make signoff`` ran once from a clean checkout with an empty ``build/`` at
commit ``96d953a`` (147 minutes). It rebuilt the layout without ``and2_0``,
ran the whole sign-off and the project's checks beside it. The check lines are
in ``close-1-signoff.txt``.

Verdict: SIGNOFF FAIL, 27 checks passed, failed rtl, antenna and drc.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers. It failed only because ``signoff/pending`` still held the row
       of run drc-2's 67 npc.2 markers, which is now removed.
   * - antenna
     - one net, ``u_searcher.ram_addr[0][5]``, at the energy RAM's ``addr0[5]``
       pin, met3 side-area ratio 897.73 against 400. The flow's own check
       credits the driver's diffusion there and reads 110.40 against 2778.20.
   * - rtl
     - 8,304 of 20,289 registers and 18 SRAM inputs reported as differing
       from the RTL. Run full-2 passed this check. The equivalence check, the
       gate-level bench and every netlist check of this run passed, and the
       cause was not looked into.
   * - slack, corners
     - met at every corner in both modes; worst setup +0.097 ns, worst hold
       +0.110 ns (the run's figures)
   * - lvs, routing, ir, power, clocks, electrical, gatesim, equiv, mutants,
       coverage
     - passed

Figures of the run: 88,417 cells synthesized, die 6,584,100 um2, power
154.83 mW.

Project checks: scan shift, reset check, IHP bench, beats and endpoints, the
floorplan check and the hand-off checks passed with their fault tests.
``unit-mutants`` failed with its six listed survivors. The clock report failed:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - port registers (ns)
   * - ss_100C_1v60
     - 5.924
     - 0.750
     - within 0.299
   * - ff_n40C_1v95
     - 2.107
     - 0.233
     - within 0.100

Against run full-2 (4.877 and 0.519 ns at ss) the tree of this layout is about
1 ns later and its skew over the limit, though only the cells that repair may
pick changed. The tree builder's result moves by this much between
placements (``009-clock-leaves.rst``). Not done: a look at the latest branch
of this tree, the cause of the register check's report, and a fix of the
antenna net. They are the next work, followed by another closing run and the
release run.

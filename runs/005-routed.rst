First routed layout and first whole sign-off
============================================

The flow now runs on from detailed placement through the clock trees, global
and detailed routing, fill and the GDS merge (commit ``402b750``). The first
global route overflowed in the channel between the two energy RAMs on the east
edge. Global placement had packed the combiner there (1,878 of its registers
and most of its output multiplexers), beside the energy RAMs' pins and the
symbol ports. A soft placement blockage now keeps global placement out of that
channel. Only the registers that are moved to the RAMs' read pins are legalized
there. The next global route had no overflow, and detailed routing ended with
no marker.

The first whole sign-off ran on that layout (run ``full-1``, stopped during DRC
once its other results were in). It failed on four checks. Each was mended or
is listed below.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - action
   * - structure
     - ``paddr[1:0]`` and ``penable`` are never read
     - listed under ``[[allow]]``, since ``doc/interface.rst`` leaves them unread
   * - electrical
     - 5 pins at 1.186 ns slew on one net, limit 1.0 ns, at the slow corner with
       maximum RC
     - the repair after routing keeps 25% slew and 10% capacitance margin
   * - clocks
     - 13,173 of 22,927 clock pins over 150 ps of slew at the typical corner
       (worst 211 ps)
     - leaf clusters span at most 30 um
   * - rtl
     - 126 registers of ``u_searcher.pn_load`` and both PN generators reported
       as different from the RTL
     - listed under ``[[retimed]]``. The equivalence checker proves the routed netlist equal to
       the RTL with these registers, and the netlist passes every bench run.

The layout had no LVS result, because the GDS carried the placement blockages
on layer 14/0, which the kit does not define, and the extraction stopped
there. The GDS merge now leaves them out.

Clock tree
----------

The first tree had a hand-placed trunk to the die centre and a separate tree
for each of the 153 gated clock nets. The builder does not balance separate
nets against each other, so the estimated skew reached 7.3 ns. One tree for
each clock, built through the clock gates, is balanced. Then the settings were
compared at the clock tree stage with estimated parasitics, at the slow corner:

.. list-table::
   :header-rows: 1

   * - slew aim (ns)
     - leaf cluster
     - skew bound (ns)
     - estimated latency (ns)
     - largest sink slew (ps)
   * - none
     - 
     - 
     - 4.51 to 5.10
     - 197
   * - 0.4
     - 40 sinks
     - 0.5
     - 3.91 to 4.30
     - 311
   * - 0.3
     - 40 sinks
     - 0.5
     - 4.31 to 4.71
     - 241
   * - 0.25
     - 40 sinks
     - 0.5
     - 4.97 to 5.22
     - 222
   * - 0.4
     - 40 sinks, 30 um
     - 0.5
     - 3.82 to 4.34
     - 127

The last row is the flow's setting. Copies of clock gates, larger or smaller
leaf clusters and the trunk rule on six levels in place of three each came out
later. On the routed layout the tree of the row above it measured 4.883 ns of
insertion delay at ss_100C_1v60 with the sign-off's extraction, against the
4.5-ns limit. The deepest sinks are tap words of the fingers, behind six levels
of the tree, a clock gate and two levels below it. The registers without a gate
are delayed by the tree to match them.

Second whole sign-off
---------------------

Run ``full-2`` took the layout of commit ``4ae6de0`` (the fixes above) through
the whole sign-off in both modes and at every corner. Its verdict was SIGNOFF
FAIL, on DRC alone: the kit's KLayout deck had not finished after the check's
90-minute time-out, about two thirds through its rules. Every other check passed,
LVS among them, except mutants, whose figures are those of the testbench before
the ``manager`` run (it passes in ci-3). The check lines are in
``full-2-signoff.txt``. The project's clock report on the same layout, with the
run's extraction, measures:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (ns)
     - skew (ns)
     - port registers, worst offset (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 4.877 (limit 4.5)
     - 0.519
     - -0.191
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.766
     - 0.178
     - +0.048
   * - ``clk_fe``
     - ss_100C_1v60
     - 1.241
     - 0.048
     - -0.030
   * - ``pclk``
     - ss_100C_1v60
     - 1.143
     - 0.007
     - +0.004

Worst slacks of run ``full-2``, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, ss_100C_1v60
     - hold, ss_100C_1v60
     - setup, ff_n40C_1v95
     - hold, ff_n40C_1v95
   * - func
     - +0.117
     - +0.518
     - +3.815
     - +0.116
   * - shift
     - +1.679
     - +0.543
     - +6.766
     - +0.116

The static IR drop at the typical corner, fed at both ends of each met5
strap and with every SRAM at 5 mW, is 5.37 mV on ``VPWR`` (0.30%)
and 5.14 mV on ``VGND`` (0.29%).

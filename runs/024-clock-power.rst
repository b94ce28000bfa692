Clock power of the clk_core tree
================================

The designed tree of close-6 took 40.58 mW of clock power in the sign-off's
power check (typical corner, the bench's workload), against 21.70 mW for the
tree builder's tree of close-5. The aim was at most 24.0 mW with every clock
limit kept. Three restructured trees were routed; each came within 0.6 to
1.9 mW of the aim, and each missed the ``clk_core`` skew limit of 0.7 ns. The
release keeps the close-6 tree (commit ``ea0802e``), and the power aim stays
open.

Where the power went
--------------------

``scripts/clock_power.py`` splits the sign-off's per-instance power table
(``power/instances.tsv``) by stage of the designed tree. Before, on the
close-6 layout::

    stage                 cells  internal  switching  total mW
    trunk                     2      0.02       0.15      0.16
    H-tree and taps          63      0.50       3.14      3.64
    gate collectors         232      1.72       6.67      8.40
    gates                  2188      6.95       0.46      7.41
    pads                    354      1.52       1.11      2.63
    leaves, gated          2220      2.67       2.59      5.26
    leaves, ungated         354      6.46       6.18     12.65
    designed tree          5413                          40.15

Each of the 2,188 gates and gate copies clocks its latch in every cycle, about
3.4 uW at the typical corner, and the collectors that drive their clock pins
switch in every cycle too. The gated leaves cost little, since the tap gates
are open in about one cycle in 1,500 of the workload. The ungated leaves are
the largest part and cannot be gated: 5,042 registers clocked in every cycle,
whose pins and wires alone take about 6.2 mW. The registers' clock pins
appear in the leaves' switching power, and the flip-flops' own internal power
(34.9 mW in every run below) in the sign-off's sequential group.

Structures at the clock tree stage
----------------------------------

Each structure was built on a placed database and judged on the placement
estimate: the latest and earliest register from the trim log, and the clock
group of the flow's ``report_power`` at the typical corner with the close-6
workload's activity set on every register output and gate enable. That
power session was a scratch script and is not part of the project. The a to
e runs used the close-6 placement with the platform's estimate rules, the r
runs the kit's max rules, which read about 0.15 ns later.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - gates and copies
     - trimmed branches' latest registers, earliest to latest (ns)
     - clock power estimate (mW)
   * - m1r
     - the close-6 tree
     - 2,188
     - 3.53 to 3.96
     - 42.4
   * - a1, a2, a3
     - gate copies of 64, 48 or 32 registers within 400, 320 or 240 um,
       each gate driving its leaves, leaves of 16 sized to their loads,
       ungated leaves on pad-fed collectors
     - 362, 742, 1,253
     - 3.41 to 4.71, 3.42 to 3.91, 3.43 to 3.89
     - 25.5, 28.3, 31.4
   * - b1, b2, b3
     - a buffer behind each gate, 64/400, 96/500, 48/320
     - 362, 249, 742
     - 3.45 to 4.18, 3.40 to 4.21, 3.45 to 3.96
     - 27.4, 26.5, 31.1
   * - c1, c2
     - b with delay-cell pads up to ``clkdlybuf4s50``, ungated collectors
       sized, 96/500 and 64/400
     - 249, 362
     - 3.58 to 4.36, 3.49 to 4.23
     - 26.1, 27.1
   * - d1, d2
     - c with the gate buffers, collectors and H-tree sized from the
       smallest cell up
     - 362, 249
     - 3.78 to 4.65, 3.77 to 4.77
     - 26.4, 25.7
   * - e1, e2
     - c with leaves held to 160 um
     - 249, 362
     - 3.48 to 4.51, 3.49 to 4.49
     - not run
   * - g1
     - the tree builder on the placement of r1
     - 153
     - not read
     - 25.2

A gate cannot drive its leaves across a cluster of 64 registers in time
(a1: 4.71 ns), so b to e put a ``clkbuf_16`` behind each gate. Sizing the
inner cells from the smallest up (d) saved 0.4 mW and cost 0.3 to 0.4 ns of
insertion. The estimate reads the clock power 4 to 8% above the sign-off
(m1r: 42.4 against 40.58 mW, r1: 26.5 against 24.56 mW).

Routed attempts
---------------

Each was built from scratch at eight threads with the flow of commit
``cf887ec`` (r3; r1 with 96 registers within 500 um and the gate buffers
trimmed with the collectors, r2 with 64 within 400 um and the buffers
trimmed), then measured with ``signoff run --only
power,clocks,slack,electrical`` and ``make clock-report`` on that run's
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - close-6
     - r1
     - r2
     - r3
     - limit
   * - clock power (mW)
     - 40.58
     - 24.56
     - 25.48
     - 25.84
     - 24.0
   * - total power (mW)
     - 164.67
     - 148.83
     - 150.04
     - 150.27
     -
   * - insertion at ss (ns)
     - 4.064
     - 4.621
     - 4.415
     - 4.339
     - 4.5
   * - skew at ss (ns)
     - 0.486
     - 0.933
     - 0.769
     - 0.858
     - 0.7
   * - port registers at ss (ns)
     - 0.181
     - 0.355
     - 0.251
     - 0.194
     - 0.3
   * - skew at ff (ns)
     - 0.176
     - 0.343
     - 0.323
     - 0.335
     - 0.7
   * - worst clock pin slew at tt (ps)
     - 128.9
     - 145.3
     - 142.2
     - 146.0
     - 150
   * - setup func ss, hold ff (ns)
     - +0.071, +0.093
     - +0.200, +0.124
     - +0.219, +0.071
     - +0.451, +0.088
     - 0

By stage, r1 (the lowest power)::

    stage                 cells  internal  switching  total mW
    trunk                     2      0.02       0.15      0.16
    H-tree and taps          63      0.38       2.24      2.61
    gate collectors          44      0.21       0.94      1.15
    gates                   248      0.83       0.05      0.88
    gate buffers            248      0.26       0.77      1.04
    pads                     55      0.41       0.09      0.50
    ungated collectors       55      0.55       1.72      2.28
    leaves, gated          1519      1.84       2.70      4.54
    leaves, ungated         376      4.42       6.54     10.96
    designed tree          2610                          24.12

The gates and their collectors fell from 15.8 to 2.0 mW. The ungated leaves,
now sized to their loads, fell from 15.3 mW with their pads to 13.7 mW with
their collectors and pads, and that part sets the floor.

The routed skew is where all three failed. In r1 and r2 the trim had stepped
gate buffers down to ``clkbuf_8`` and ``clkbuf_2`` on branches that were early
on the estimate. Routed, those weak buffers drove their leaves' long wires with
slow edges, and their branches came out the latest (r1:
``clkbuf_gate_159`` 0.650 ns and its leaf 0.592 ns, to 4.621 ns). r3 left the
buffers at ``clkbuf_16``. Its latest branch fell to 4.339 ns, but the branches
that the trim had slowed came out early instead (earliest 3.481 ns at
``g_finger[3].u_finger.window[3][75]``), and the skew stayed at 0.858 ns. Each
run's estimate had already shown a spread of 0.75 to 0.79 ns, so the three
should not have been routed as they stood.

What limits it
--------------

The best figure is 24.56 mW (r1), with the insertion delay, the skew and the
port registers missed. A tree that balances the buffered gate branches
without weak cells on long wires is needed: the trim stepped against the
latest register alone and with no slew bound, so a step could leave a
``clkbuf_2`` on a 500-um cluster. Bounding each step by the inner slew and
trimming against the earliest register too are the next changes; neither was
built or routed here. The review of the change is in
``doc/design_review.rst`` (Clock power review).

Not run
-------

The DRC, LVS, antenna, netlist and hand-off checks on r1 to r3, their shift
mode at the typical corner apart from the sign-off's slack check, and the
power session on e1 and e2.

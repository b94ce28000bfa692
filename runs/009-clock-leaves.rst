Clock gates at the leaves
=========================

``clk_core`` reached its latest register 4.877 ns after the port at
ss_100C_1v60 in run full-2, against a limit of 4.5 ns. The latest branch ran
through five levels of ``clkbuf_16``, a leaf buffer, a tap word gate and three
more levels under the gate, and the balanced tree delayed the ungated
registers to match.

The fourth attempt put the gates at the leaves (commit ``7a69976``). A flow
stage after detailed placement copied each gate once for every cluster of its
registers, placed each copy at the centre of its cluster, gave the ungated
registers and each SRAM clock pin leaf buffers of their own, and let the tree
builder build only above these leaves. Every variant was judged at the clock
tree stage with ``make clock-report-placed`` (placement parasitics, no
derates), at four threads. The old tree reads 4.922 ns there and 4.877 ns
routed, so the estimate runs about 0.05 ns high.

.. list-table::
   :header-rows: 1

   * - run
     - leaves
     - tree above the leaves
     - insertion ss (ns)
     - skew ss (ns)
   * - old tree (full-2 database)
     - gates near the root, 153
     - builder, 40 within 30 um, slew 0.4 ns
     - 4.922
     - 0.466
   * - A
     - 12 registers within 80 um: 4,814 gates, 750 buffers
     - builder, 24 within 100 um, slew 0.25 ns
     - 4.703
     - 0.403
   * - B
     - as A
     - builder, 40 within 200 um, slew 0.25 ns
     - 4.694
     - 0.462
   * - H
     - as A
     - as A, buffers at most 600 um apart
     - 4.854
     - 0.395
   * - L
     - as A, and at most 38 fF a gate, 60 fF a buffer
     - as A
     - 5.059
     - 0.420
   * - K
     - 16 registers, 38 fF a gate, 60 fF a buffer: 3,297 gates, 505 buffers
     - as A
     - 5.214
     - 0.327
   * - M
     - as K
     - as B
     - 4.956
     - 0.339
   * - N
     - as K
     - builder, 16 within 60 um
     - 5.049
     - 0.366
   * - O
     - gates copied by region, 160 registers within 400 um, trees under them
     - builder as the old tree
     - 5.389
     - 0.536
   * - P
     - as O, 80 registers within 250 um
     - builder as the old tree
     - 5.318
     - 0.476
   * - C
     - gates near the root, the tree builder's own gate copies
     - as the old tree
     - 5.307
     - 0.612
   * - F
     - as A
     - own tree: trunk of two buffers, binary then four-way splits, 11 leaves a tap
     - 5.816
     - 1.134
   * - G
     - as A
     - own tree: one binary split, then four-way, 44 leaves a tap
     - 5.949
     - 1.350

Variant A was routed. With the sign-off's extraction its insertion delay was
4.690 ns at ss (skew 0.525 ns, port registers within 0.206 ns) and 1.707 ns at
ff, and setup (+0.123 ns) and hold (+0.132 ns) were met. The sign-off's clock
check failed it all the same:

::

    FAIL  clocks       20 of 22 items passed, 1208 s
            fail slew/func/tt_025C_1v80: 164.13 ps (at most 150), g_finger[0].u_finger.acc_i[20]$_DFFE_PN0P_/CLK; 276 of 22927 pins over

An ``sdlclkp_4`` reaches 150 ps of slew at the typical corner with about
45 fF, and twelve reset flip-flops (2.44 fF a clock pin) with 100 um of wire
are more. Once each gate copy was held to 38 fF (runs K to N) the leaves grew
from about 5,500 to about 3,800, but the tree above them came out no earlier
than the old tree, because the tree builder still needed nine to ten levels
above the leaves. In every variant its stages cost 0.30 to 0.50 ns at ss.

The latest branch at ss from ``make clock-report``, before (run full-2) and
after (run A, routed), each with the sign-off's parasitics of its own layout:

::

    slow clk_core: latest sink's branch, port first
      level  arrival  stage    cell                          pin
         11    0.000  +0.000   port                          clk_core
         10    0.443  +0.443   sky130_fd_sc_hd__clkbuf_16    clkbuf_0_clk_core/X
          9    0.965  +0.522   sky130_fd_sc_hd__clkbuf_16    clkbuf_1_0_0_clk_core/X
          8    1.614  +0.649   sky130_fd_sc_hd__clkbuf_16    clkbuf_2_0_0_clk_core/X
          7    2.171  +0.557   sky130_fd_sc_hd__clkbuf_16    clkbuf_3_1_0_clk_core/X
          6    2.686  +0.515   sky130_fd_sc_hd__clkbuf_16    clkbuf_4_2__f_clk_core/X
          5    3.079  +0.393   sky130_fd_sc_hd__clkbuf_8     clkbuf_leaf_12_clk_core/X
          4    3.456  +0.376   sky130_fd_sc_hd__sdlclkp_2    g_finger[3].u_finger.g_tap[4].u_tap_gate.u_cell/GCLK
          3    3.841  +0.385   sky130_fd_sc_hd__clkbuf_16    clkbuf_0__000698_/X
          2    4.455  +0.614   sky130_fd_sc_hd__clkbuf_4     clkbuf_2_3__f__000698_/X
          1    4.876  +0.421   sky130_fd_sc_hd__clkbuf_4     clkbuf_leaf_35__000698_/X
          0    4.877  +0.000   sink                          g_finger[3].u_finger.g_tap[4].word[21]$_DFF_P_/CLK

::

    slow clk_core: latest sink's branch, port first
      level  arrival  stage    cell                          pin
         13    0.000  +0.000   port                          clk_core
         12    0.376  +0.376   sky130_fd_sc_hd__clkbuf_16    clkbuf_0_clk_core/X
         11    0.788  +0.412   sky130_fd_sc_hd__clkbuf_16    clkbuf_1_0_0_clk_core/X
         10    1.271  +0.483   sky130_fd_sc_hd__clkbuf_16    clkbuf_2_0_0_clk_core/X
          9    1.768  +0.497   sky130_fd_sc_hd__clkbuf_16    clkbuf_3_1_0_clk_core/X
          8    2.153  +0.385   sky130_fd_sc_hd__clkbuf_16    clkbuf_4_3_0_clk_core/X
          7    2.552  +0.400   sky130_fd_sc_hd__clkbuf_16    clkbuf_5_6_0_clk_core/X
          6    2.932  +0.380   sky130_fd_sc_hd__clkbuf_16    clkbuf_6_13_0_clk_core/X
          5    3.228  +0.296   sky130_fd_sc_hd__clkbuf_8     clkbuf_7_39_0_clk_core/X
          4    3.525  +0.297   sky130_fd_sc_hd__clkbuf_8     clkbuf_8_92_0_clk_core/X
          3    3.829  +0.304   sky130_fd_sc_hd__clkbuf_8     clkbuf_9_37__f_clk_core/X
          2    4.233  +0.404   sky130_fd_sc_hd__clkbuf_4     clkbuf_leaf_739_clk_core/X
          1    4.689  +0.456   sky130_fd_sc_hd__sdlclkp_4    g_finger[0].u_finger.u_finger_gate.u_cell_leaf30/GCLK
          0    4.690  +0.001   sink                          g_finger[0].u_finger.product_iq[1][7]$_DFF_PN0_/CLK

The latest branch of M, at the clock tree stage, against the budget that the
plan held for the attempt:

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - M (ns)
   * - trunk, port to the third level
     - 1.35
     - 1.43
   * - branches
     - 1.80
     - 2.62
   * - cluster buffer
     - 0.50
     - 0.43
   * - leaf gate
     - 0.45
     - 0.48
   * - total
     - 4.10
     - 4.96

The branches missed their budget: the builder made eight levels where the plan
counted five, each splitting in two. The own trees (F, G) had the stages that
the plan counted, but their buffers were placed at the centres of their
leaves and sized alike, so that loads were uneven, the first trunk buffer
stood 770 um from the port and was driven by the port alone (1.175 ns), and
nothing balanced the branches (skew over 1.1 ns). Re-placing the cells with
the leaf nets in place (run J) left the clusters as wide as before (median
half perimeter 201 um before, 206 um after), so the gated registers stay
spread over their unit's area and cannot share a few leaves.

The attempt was taken back out (commit ``a29ec19``), since it gained no
insertion delay once the slew limit held, and added about 3,300 gates and 500
buffers. A copy of a gate is also clocked every cycle in its latch, about
13 mW more at the typical corner for 4,661 copies. The row in
``signoff/pending`` keeps the routed figure of the old tree, 4.877 ns.

What would be tried next: an own tree from the southwest port with taps at
fixed points over the logic, each tap buffer sized to its measured load and
the short branches padded to the longest, so that the latest register is
reached in about eight stages; or fewer, larger gated groups, which needs the
registers of one gate to be placed together.

Not run: the variants other than A were not routed, and none went through the
whole sign-off.

Clock tree leaves and estimates
===============================

The close-3 layout reached its latest ``clk_core`` register 5.924 ns after the
port at ss_100C_1v60, with 0.750 ns of skew. Its tree had 11,239 buffers for
22,927 registers and SRAM clock pins, and 10,110 of them were leaf buffers
with 2.3 sinks each, because of the leaf span of 30 um. At the die's
register density of about 3,500 a square millimetre a circle of 30 um holds two
or three registers, so the 40 sinks a leaf that the plan meant were never
reached, and the builder needed about twelve levels to join the leaves.

Two smaller causes were found on the same layout. The builder sized 145 of the
153 clock gates down (``015-close-3.rst``), and the placement estimate of the
clock wires was 28% below the sign-off's extraction of the same routed nets:
98.2 pF against 125.4 pF over the 11,353 clock nets, read in one timing session
on ``final.odb`` with the sign-off's ``ss_100C_1v60.spef``. The tree was therefore built for
lighter loads than it drives, and every routed stage came out slower than the
tree stage had estimated.

Runs
----

Each run was built from the same synthesized netlist through GDS in a scratch
copy of the flow, and measured with ``make clock-report`` on the sign-off's
extraction of its own layout (``signoff run --only parasitics``, which also
writes the slack of every mode and corner). Clock-1 to clock-4 and clock-6 used
settings given on make's command line. Commit ``ac9bdc1`` holds the settings of
clock-5, and rebuilt it in ``build/`` with the same netlist and routed slack to
the last digit.

.. list-table::
   :header-rows: 1

   * - run
     - change against close-3
     - clock buffers
     - insertion ss (ns)
     - skew ss (ns)
     - setup func ss (ns)
     - hold ff (ns)
   * - close-3
     - none (rebuilt at ``f48601d``, same figures)
     - 11,239
     - 5.924
     - 0.750
     - +0.116
     - +0.110
   * - clock-1
     - estimates from the extraction rules, gates held
     - 11,131
     - 5.582
     - 0.925
     - -0.308
     - +0.110
   * - clock-2
     - estimates from the rules, the builder's gate copies
     - 10,952
     - 5.809
     - 0.631
     - -0.088
     - +0.101
   * - clock-3
     - clock-1 with leaves of 24 within 100 um, slew 0.25 ns
     - 4,532
     - 5.933
     - 0.349
     - +0.101
     - +0.080
   * - clock-4
     - clock-3 with the inner slew at 0.4 ns and the sinks held to 0.27 ns
     - 4,008
     - 5.828
     - 0.591
     - +0.061
     - +0.106
   * - clock-5
     - clock-4 with probe and lpflow cells barred from repair
     - 4,005
     - 4.971
     - 0.420
     - +0.021
     - +0.117
   * - clock-6
     - clock-5 with the builder's gate copies, gates free, four threads
     - 3,741
     - 4.851
     - 0.398
     - +0.255
     - +0.121
   * - clock-7
     - clock-5 with 206 leaves sized up after the tree
     - 4,005
     - 4.997
     - 0.486
     - +0.022
     - +0.117

Clock-1 failed setup at ss by 0.308 ns, with the tree's skew at 0.925 ns. Clock-2 and clock-6 copied the 153
gates into 490 and sized them freely. A first try of clock-6 stopped in
detailed routing, because repair had placed a ``probe_p_8`` as a buffer and the
router found no access to its output (``DRT-0073``). The flow now bars the
probe and lpflow cells from repair, as synthesis already did.

The sign-off's clock check failed clock-5 at the typical corner: seven
register clock pins of the leaf ``clkbuf_leaf_9__000671_``, a ``clkbuf_4``
under a Walsh gate of the combiner, had 157.69 ps against 150 ps (265 ps at
the slow corner). A routed repair of the clock-5 tree by the router's own
clock repair at a 0.22 ns aim (clock-5r) kept one round that left the worst
setup slack at 0 and fast hold at +0.016 ns, with 0.713 ns of skew, and was
dropped. Clock-7 sizes up, after the tree is built, every leaf whose registers
see more than 0.2 ns on the estimate at the slow corner (206 leaves, ``clkbuf_4``
to ``clkbuf_8`` or ``clkbuf_8`` to ``clkbuf_16``). The tree above the leaves is
that of clock-5, and on the sign-off's extraction the worst register clock pin
at the typical corner then has 138.8 ps, under a ``clkbuf_4`` leaf of a tap
gate. The port registers lie within +0.275 ns of the mean. The sign-off's clock check passed
clock-7 (``signoff run --only clocks``, 22 of 22 items). Clock-7 is the
committed flow (commit ``7ff9d01``).

The setup slack of ``func`` at ss fell from +0.116 ns in close-3 to +0.022 ns
in clock-7. The worst path runs from the scan input ``scan_in[9]`` through nine
buffers and inverters (4.3 ns) to the scan data pin of
``u_regfile.thresh_high[22]``, and the next is a finger multiplier path at
+0.286 ns. The router's own extraction read the same layout +0.281 ns, so the
routed repair did not see this path as the sign-off does.

Clock-6 was about 0.1 ns earlier than clock-5. It was run at
four threads and would need another run at the flow's eight, and its gate
copies would need the equivalence proof and the scan checks again, so it was
not taken.

Clock-4 and clock-5 differ only in the cells that repair may pick, yet their
insertion delays differ by 0.86 ns. The builder's binary levels reach the far
corner of the die by different branches, and which branch the latest gated
register lands on moves the result by this much. The figure of clock-5 is
therefore one draw, repeated exactly at eight threads, and not a margin.

The latest branch
-----------------

.. code-block:: text

   slow clk_core: latest sink's branch, port first (clock-5)
     level  arrival  stage    cell                          pin
        11    0.480  +0.480   sky130_fd_sc_hd__clkbuf_16    clkbuf_0_clk_core/X
        10    1.017  +0.537   sky130_fd_sc_hd__clkbuf_16    clkbuf_1_0_0_clk_core/X
         9    1.389  +0.372   sky130_fd_sc_hd__clkbuf_16    clkbuf_2_1_0_clk_core/X
         8    1.680  +0.292   sky130_fd_sc_hd__clkbuf_16    clkbuf_3_2_0_clk_core/X
         7    2.007  +0.327   sky130_fd_sc_hd__clkbuf_8     clkbuf_4_2_0_clk_core/X
         6    2.525  +0.518   sky130_fd_sc_hd__clkbuf_16    clkbuf_5_5__f_clk_core/X
         5    3.038  +0.513   sky130_fd_sc_hd__clkbuf_16    clkbuf_leaf_10_clk_core/X
         4    3.675  +0.637   sky130_fd_sc_hd__sdlclkp_4    g_finger[3].u_finger.g_tap[8].u_tap_gate.u_cell/GCLK
         3    4.196  +0.522   sky130_fd_sc_hd__clkbuf_16    clkbuf_0__000702_/X
         2    4.574  +0.377   sky130_fd_sc_hd__clkbuf_8     clkbuf_2_3__f__000702_/X
         1    4.969  +0.395   sky130_fd_sc_hd__clkbuf_4     clkbuf_leaf_10__000702_/X
         0    4.971  +0.002   sink                          g_finger[3].u_finger.g_tap[8].word[47]$_DFF_P_/CLK

The branch has as many stages as the latest branch of close-3, seven above
the gate and three under it, but the seven above it take 3.04 ns against
4.16 ns, with no ``clkbuf_4`` among them. The gated tail is 1.93 ns, the gate
and three levels under it, against 1.78 ns in close-3. Each tap gate drives the 64 registers of its tap word,
which lie spread along the finger's datapath, so the tail is set by the
placement of those registers and not by the tree's settings. Bringing each tap
word's registers together, or a gate at each leaf, are the changes that
remain.

Not checked in these runs: DRC, LVS, antenna and the project's netlist checks,
which the closing run covers. The placed clock report of clock-5, whose
estimate takes the platform's wire values and not the flow's, reads 5.207 ns
and 0.473 ns at the tree stage, against 4.971 and 0.420 ns routed.

Designed clk_core tree
======================

The tree builder's ``clk_core`` tree of run close-5 reached its latest register
4.997 ns after the port at ss_100C_1v60, against the 4.5 ns that the
neighbouring blocks were given. Its latest branch had six builder levels
(2.31 ns), a leaf buffer, the tap word gate and three levels under the gate
(2.32 ns together). This record covers the structures that replaced it in
scratch databases and three routed layouts. The third, m1r, met every clock
limit, and the flow builds it by default since commit ``2d5f042``
(``CLOCK_STRUCTURE = designed``); the same flow, at eight threads, rebuilds its
DEF and routed netlist bit for bit.

Stage delays
------------

``make clock-stages`` builds each planned stage beside the placed design and
times it at the slow corner on the placement estimate (extraction rules, no
derates). A ``clkinv_16`` stage costs about half of a ``clkbuf_16`` stage over
the same wire, which decided the inverter trunk and H-tree. The
``clkbuf_16`` chain figures come from the same session with ``clkbuf_16`` in
place of the inverter.

.. code-block:: text

   stage            cell                         loads delay (ns)  slew (ns)
   trunk_1200       sky130_fd_sc_hd__clkinv_16       1      0.266      0.261
   trunk_1000       sky130_fd_sc_hd__clkinv_16       1      0.238      0.230
   trunk_800        sky130_fd_sc_hd__clkinv_16       1      0.215      0.201
   h_700            sky130_fd_sc_hd__clkinv_16       2      0.293      0.302
   h_350            sky130_fd_sc_hd__clkinv_16       2      0.220      0.206
   h_175            sky130_fd_sc_hd__clkinv_16       2      0.178      0.152
   h_340            sky130_fd_sc_hd__clkinv_16       2      0.215      0.199
   h_170            sky130_fd_sc_hd__clkinv_16       2      0.175      0.148
   tap              sky130_fd_sc_hd__clkinv_16       3      0.151      0.115
   collector        sky130_fd_sc_hd__clkbuf_16      12      0.386      0.240
   gate             sky130_fd_sc_hd__sdlclkp_4       1      0.373      0.087
   pad              sky130_fd_sc_hd__clkbuf_2        1      0.351      0.104
   pad_small        sky130_fd_sc_hd__clkbuf_1        1      0.473      0.210
   leaf             sky130_fd_sc_hd__clkbuf_16      24      0.428      0.291

   clkbuf_16 chains: 0.39 ns a stage at 500 um, 0.56 at 1,000 um, 0.67 to 0.75 at 1,500 um

Structures at the clock tree stage
----------------------------------

Each was built in a scratch copy of the placed database of commit ``6f129fe``
(the close-5 placement) at four threads and judged with
``make clock-report-placed``, whose estimate takes the platform's wire values
and reads the builder's close-5 tree at 5.207 ns and 0.473 ns.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - insertion ss (ns)
     - skew ss (ns)
     - port registers
   * - g16
     - builder, gates copied for every 16 registers
     - 5.202
     - 0.500
     - pass
   * - d1 to d3
     - ``clkbuf_16`` trunk and H-tree, collectors, gate copies of 24
     - 5.583, 5.420, 5.321
     - 1.084, 0.943, 0.844
     - fail
   * - e1
     - as d2 with ``clkinv_16`` trunk and H-tree, five levels
     - 3.972
     - 0.553
     - pass (-0.279 ns)
   * - f1 to f5
     - e1 with leaves held to a span, pads driving several leaves
     - 4.36 to 5.55
     - 0.99 to 2.17
     - fail
   * - i1
     - e1 with leaves, gate copies and pads of 24 within 160 um, ``clkbuf_1``
       pads, the H-tree's box from the registers
     - 4.183
     - 0.660
     - pass (-0.255 ns)
   * - i2
     - i1 with early collectors a size smaller, once (commit ``c10d030``)
     - 4.183
     - 0.609
     - pass (-0.286 ns)
   * - j1, k1, m1
     - i2 with up to three trimming rounds, with and without an aim, and
       delay cells in the pads' place
     - 4.763, 4.345, 4.422
     - 1.144, 0.726, 0.588
     - fail
   * - n1
     - no gate copies: each gate beside a driver and collectors, hung two
       H-tree levels above the taps
     - 5.057
     - 1.270
     - fail

Routed layouts
--------------

Two were routed at eight threads through GDS and measured with
``make clock-report`` on the sign-off's extraction of their own layout.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - insertion ss / ff (ns)
     - skew ss / ff (ns)
     - port registers ss
     - setup func ss, hold ff (ns)
   * - close-5
     - tree builder
     - 4.997 / 1.821
     - 0.486 / 0.163
     - within 0.275
     - +0.022, +0.117
   * - d1
     - e1 (``clkbuf_2`` pads, gate copies of 24, no span)
     - 4.026 / 1.591
     - 0.699 / 0.236
     - -0.322 (fail)
     - +0.360, +0.119
   * - i2
     - commit ``c10d030``
     - 4.060 / 1.546
     - 0.784 / 0.278
     - -0.361 (fail)
     - +0.011 and +0.127 on the router's extraction
   * - m1r
     - i2 with early collectors and pads slowed a step a round towards a fixed
       aim, up to three rounds (the committed designed tree)
     - 4.064 / 1.539
     - 0.486 / 0.176
     - within 0.181
     - +0.071, +0.093

All three meet the insertion delay with 0.44 ns to spare. d1 and i2 fail the
port registers, and i2 the skew. m1r meets all three clock limits at both
corners, and its setup and hold pass in both modes at every corner on the
sign-off's extraction (shift setup +0.317 ns at ss, hold +0.093 ns at ff).
The sign-off's clock check passed m1r (22 of 22 items, the clock-pin slew at
the typical corner among them) and its electrical check too (19 of 19). The
worst functional setup path of m1r runs from ``g_finger[3].u_finger.tap[24]``
to ``metric_term[14]`` at +0.071 ns. In d1, 7,171 of 22,504 clock pins had more than
150 ps of slew at the typical corner, under leaves whose boxes measured up to
849 um; i2 holds leaves to 160 um, and its worst register clock pin read
0.210 ns at the slow corner on the estimate. The sign-off's clock check was not
run on either. The latest branch of i2 at ss:

.. code-block:: text

     level  arrival  stage    cell                          pin
        12    0.000  +0.000   port                          clk_core
        11    0.398  +0.398   sky130_fd_sc_hd__clkinv_16    clkinv_trunk_0/Y
        10    0.729  +0.331   sky130_fd_sc_hd__clkinv_16    clkinv_trunk_1/Y
         9    1.202  +0.473   sky130_fd_sc_hd__clkinv_16    clkinv_h_h/Y
         8    1.582  +0.380   sky130_fd_sc_hd__clkinv_16    clkinv_h_h0/Y
         7    1.885  +0.303   sky130_fd_sc_hd__clkinv_16    clkinv_h_h01/Y
         6    2.134  +0.249   sky130_fd_sc_hd__clkinv_16    clkinv_h_h010/Y
         5    2.353  +0.219   sky130_fd_sc_hd__clkinv_16    clkinv_h_h0100/Y
         4    2.789  +0.436   sky130_fd_sc_hd__clkinv_16    clkinv_h_h01000/Y
         3    3.333  +0.544   sky130_fd_sc_hd__clkbuf_16    clkbuf_collector_43/X
         2    3.711  +0.378   sky130_fd_sc_hd__sdlclkp_4    g_finger[3].u_finger.u_finger_gate.u_cell_copy4/GCLK
         1    4.054  +0.343   sky130_fd_sc_hd__clkbuf_16    clkbuf_leaf_core_1593/X
         0    4.060  +0.006   sink                          g_finger[3].u_finger.tap[31]$_DFFE_PN0P_/CLK

The trunk took 0.73 ns, the H-tree 2.06 ns, the collector, gate and leaf
1.27 ns. The first trunk net of d1 carried 974 ohm over 1.2 mm, because its
double-width met3 fitted nowhere between the met3 pads of the grid's via
stacks and jogged to met4 at every strap (358 segments, 176 vias). With double
width on met4 alone, the same net in i2 had 28 segments and 12 vias, and the
root stage fell from 0.624 to 0.473 ns.

The earliest registers of i2 (``g_chip_buffer[1].u_chip_buffer.ram_wdata[0]``
at 3.276 ns) hang under collectors with three to eight loads, already a size
smaller, near the SRAM rows. Stepping every early collector again in each
round moved others past the latest (run j1, 4.763 ns placed). With the aim
fixed at the untrimmed tree's latest register and a step taken back where it
passes the aim, collectors and then the pads (``clkbuf_1`` to the
``clkdlybuf4s`` delay cells) came within 0.15 ns of the aim on the flow's
estimate, and the routed skew of m1r fell to 0.486 ns. The platform's estimate
in ``make clock-report-placed`` had read run m1, which also stepped the gates
to smaller cells to no effect, at 4.422 ns and 0.588 ns, and the routed layout came out between the two estimates.

The latest branch of m1r at ss:

.. code-block:: text

     level  arrival  stage    cell                          pin
        12    0.000  +0.000   port                          clk_core
        11    0.399  +0.399   sky130_fd_sc_hd__clkinv_16    clkinv_trunk_0/Y
        10    0.732  +0.333   sky130_fd_sc_hd__clkinv_16    clkinv_trunk_1/Y
         9    1.204  +0.472   sky130_fd_sc_hd__clkinv_16    clkinv_h_h/Y
         8    1.582  +0.378   sky130_fd_sc_hd__clkinv_16    clkinv_h_h0/Y
         7    1.884  +0.301   sky130_fd_sc_hd__clkinv_16    clkinv_h_h01/Y
         6    2.132  +0.248   sky130_fd_sc_hd__clkinv_16    clkinv_h_h010/Y
         5    2.351  +0.219   sky130_fd_sc_hd__clkinv_16    clkinv_h_h0100/Y
         4    2.736  +0.385   sky130_fd_sc_hd__clkinv_16    clkinv_h_h01000/Y
         3    3.348  +0.612   sky130_fd_sc_hd__clkbuf_4     clkbuf_collector_33/X
         2    3.750  +0.402   sky130_fd_sc_hd__sdlclkp_4    g_finger[3].u_finger.g_tap[5].u_tap_gate.u_cell/GCLK
         1    4.052  +0.302   sky130_fd_sc_hd__clkbuf_16    clkbuf_leaf_core_1492/X
         0    4.064  +0.012   sink                          g_finger[3].u_finger.g_tap[5].word[52]$_DFF_P_/CLK

Equivalence
-----------

The equivalence checker proved the close-5 netlist against the RTL in about
four minutes at four threads. On the routed netlist of i2, with 2,035 gate
copies, it was still searching after 3,600 s at eight threads, and with
``clock_gates: as_enables`` after 1,500 s, when it was stopped. The same
netlist with the copies taken out again (each copy's registers on its gate)
was proved in under two minutes, and so was the close-5 netlist with two
inverters ahead of its root, so the copies and not the inverters held the
checker up (it ended at 3,600 s with exit 2, 1,038 points undecided and 2,039
registers without a partner, the copies' latches). With ``registers: paired``
and ``cloned_gates: allow`` the job proved the i2 netlist in about two minutes
and the close-5 netlist in about three, both at four threads, and
``tools/equivalence.yaml`` now holds both keys. ``make equivalence`` proved the
m1r netlist with it (EQUIVALENT, mode strict). The tree without copies (n1)
needs more stages under the large gates and missed by far.

Register check without the retimed entry
----------------------------------------

Run rtl-2 (``signoff run --only rtl`` on the synthesized netlist of commit
``6f129fe``, with the ``[[retimed]]`` entry removed) failed in 2,008 s:

::

    FAIL  rtl          4 of 6 items passed, 2008 s
            fail registers: 8447 of 20430 registers' next states differ from the RTL: u_searcher.g_pn[0].u_pn_gen.busy, ...
            fail macros: 18 of 586 macro inputs differ from the RTL: u_searcher.u_energy_ram_1.u_macro/addr0[0], ...

The entry stays, and its reason names this run.

Clock power
-----------

The sign-off's power check (typical corner, the workload of the bench) on the
close-5 layout, rebuilt from commit ``2a8e238`` (run c5-power, 1,653 s), and on
m1r (run m1r-power):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - close-5, tree builder
     - m1r, designed tree
   * - clock
     - 21.70
     - 40.58
   * - sequential
     - 34.94
     - 34.97
   * - combinational
     - 12.14
     - 12.17
   * - macros
     - 76.94
     - 76.95
   * - total
     - 145.72
     - 164.67

The designed tree takes 18.9 mW more. Its 2,188 gate copies clock their
latches in every cycle, where 153 gates did, each drives a ``clkbuf_16`` leaf,
and the trunk and H-tree inverters have 38 fF inputs. Smaller leaves behind
the gates and fewer copies are the first places to look.

Worst functional path
---------------------

``make worst-paths`` now also reports the worst path of the functional mode
with the scan ports left out. On the close-5 layout it reads +0.286 ns at ss
(``u_reset_sync_core.held_n`` to ``g_chip_buffer[1].u_chip_buffer.ram_addr[0]``)
beside the worst path of +0.023 ns from ``scan_in[9]``, and +0.117 ns of hold
at ff. Its check failed, as it must, on a copy of the report without the
functional path.

Not run
-------

The sign-off's clock, DRC, LVS, antenna and netlist checks on d1 and i2, the
shift mode on i2, and DRC, LVS, antenna, the netlist simulations, the hand-off
views and a closing run on m1r. The closing run close-6 then rebuilt m1r
byte for byte and ran all of them (``022-close-6.rst``).

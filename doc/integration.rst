rake_rx integration notes
=========================

The sky130 block keeps the ports, clocks, port budgets and latency of the IHP
SG13G2 design, so it drops into the same place in the modem. It is one hard
block with ten SRAM macros, delivered as the views listed at the end of this
page. Figures below come from the routed layout of the closing run
``close-14`` (commit ``d56ec94``) unless a table says otherwise. Release 1.5
is that layout, with the chip queue of commit ``81b26fd``. Release 1.5.1
(commit ``a617eb7``) has the same RTL and layout and three more checks in the
testbench; its closing run ``close-15`` built the same ``final.def`` and gave
the same figures. Release 1.4 (commit
``4c53976``) is the layout of run ``close-13``, release 1.3 (commit
``817490b``) that of run ``close-9``, release 1.2
(commit ``d68295b``) is the layout of run ``close-7``, release 1.1 (commit
``fd08e11``) that of run ``close-6`` and release 1.0 (commit ``8994fd3``)
that of run ``close-3``. None is signed off (``README.md``, Status).

Port from IHP SG13G2
--------------------

Both builds synthesize the same RTL. Every kit cell sits behind one of six
wrappers with identical ports, a sky130 set in ``rtl/sky130/`` and an IHP set in
``rtl/ihp/``.

.. list-table::
   :header-rows: 1
   :widths: 14 25 25 36

   * - wrapper
     - sky130
     - IHP SG13G2
     - what changed and why
   * - ``chipbuf_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 only, port 1 tied off
       (``csb1`` high, ``clk1`` and ``addr1`` low)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A only, port B idle
     - The IHP macro reads in a full cycle. The sky130 macro drives ``dout0``
       after the falling edge, so a read has half a period. The wrapper
       registers ``dout0`` at the next rising edge, in flops placed within
       100 um of the pins with no buffer on ``dout0``. The IHP wrapper has the
       same register, so both return data in cycle t + 2.
   * - ``energy_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, as above
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - as for ``chipbuf_ram``
   * - ``tap_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, as above
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - as for ``chipbuf_ram``
   * - ``clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
     - Cell only. Both are latch-based gates whose test enable is driven by
       ``test_mode``, which opens every gate in shift.
   * - ``reset_sync``
     - two flops and a ``sky130_fd_sc_hd__mux2_1`` test bypass
     - two flops and a ``sg13g2_mux2_1`` test bypass
     - Cell only. The bypass is a kit mux, so that with ``test_mode`` low the
       raw reset is cut off at that one cell.
   * - ``sync_cell``
     - two flops
     - two flops
     - none

On IHP the BIST pins are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, the
bit masks to all ones and the read enable to the inverted write enable.

Both builds read ``constraints/rake_rx_func.sdc`` and
``constraints/rake_rx_shift.sdc``. Clocks, uncertainty, 5% OCV, crossing bounds
and port budgets are the same. These items differ:

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - item
     - sky130
     - IHP SG13G2
     - reason
   * - ``driver_cell``
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - the kit's buffer that stands for the top's driver
   * - ``typical_only_macros``
     - both sky130 SRAMs, their cell delays derated by 10% in place of 5%
     - none
     - the sky130 SRAMs have a typical view only
   * - SRAM pin slew limit
     - 0.04 ns on address and mask pins, removed in run-time copies of the views;
       ``set_max_transition 1.0`` holds every net
     - not present
     - no cell meets it
   * - clocks in the hand-off SDC
     - propagated, port budgets from the built tree's mean arrival
       (``-reference_pin`` on the register nearest it)
     - ideal, port budgets from the clock port
     - the IHP reference is a synthesized netlist
   * - timing corners
     - ss_100C_1v60 setup, ff_n40C_1v95 hold
     - slow_1p08V_125C, fast_1p32V_m40C
     - the kits' own corners

Placing the block
-----------------

The outline is a rectangle of 3,029.56 by 2,173.28 um with its origin at the
southwest corner. Signals use met1 to met4, and the abstract blocks those
layers over the whole outline. met5 carries only the VPWR and VGND straps,
which the chip's straps overlap, so it is left free in the abstract.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position along the edge (um)
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south, at the southwest corner
     - met2
     - x = 119.4 and 120.3
   * - samples
     - ``clk_fe``, ``rst_fe_n``, ``samp_valid``, ``samp_data[19:0]``
     - west
     - met3
     - y = 1,481 to 1,596
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west, south of the samples
     - met3
     - y = 470 to 1,067
   * - soft symbols
     - ``sym_valid``, ``sym_ready``, ``sym_data[39:0]``
     - east
     - met3
     - y = 1,131 to 1,187
   * - APB
     - ``pclk``, ``presetn`` and the APB3 signals
     - north
     - met2
     - x = 1,469 to 1,570

The exact pin shapes are in ``rake_rx.lef``. The met5 straps run east and west
from x = 10.12 to 3,019.44 um, 3.2 um wide, at a pitch of 40.8 um for each net.
VGND centres lie at y = 31.28 + 40.8 k um (k = 0 to 52) and VPWR centres at
y = 51.68 + 40.8 k um (k = 0 to 51). The chip's met5 straps of the same nets must
lie on these lines, which fixes the block's y position on the chip's strap grid.
The block's static IR drop was measured by the sign-off of run ``close-14`` with
the supply fed at both ends of each met5 strap and each SRAM taken at 5 mW. It
was 0.31% (5.6 mV) on the worse rail, a ninth of the 3% limit per rail, and an
estimate, since the SRAMs' power is the figure given for them. Drops add,
so the chip's grid may lose at most 2.7% per rail up to the strap ends.

Resets are asserted asynchronously and released through synchronizers inside
the block, so the top may release them at any time. Each reset must be held low
for its minimum length with the clocks of all its domains running, at power-up
too.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - effect
     - minimum length
   * - ``rst_core_n``
     - ``clk_core``, ``pclk``
     - the whole core restarts, and APB accesses end with ``pslverr``
     - 4 ``pclk`` cycles (80 ns)
   * - ``rst_fe_n``
     - ``clk_fe``, ``clk_core``
     - the sample FIFO's write side and the chip assembler restart
     - 4 ``clk_fe`` cycles (102 ns)
   * - ``presetn``
     - ``pclk``, ``clk_core``
     - the APB bridge restarts, and the registers keep their contents
     - 4 ``pclk`` cycles (80 ns)

Every flop is on one of 16 scan chains, and no chain crosses a clock domain.
Shift runs at 25 MHz on every clock with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` opens the clock gates and bypasses the reset synchronizers. In
functional mode both are held at 0. Scan ports have 40% of the shift period
(16 ns) for input and output delay.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops per chain
   * - 0 to 13
     - ``clk_core``
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - 1,601 or 1,602 (22,417 in all)
   * - 14
     - ``clk_fe``
     - ``scan_in[14]``, ``scan_out[14]``
     - 366
   * - 15
     - ``pclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 89

Measured figures
~~~~~~~~~~~~~~~~

Clock figures are from the project's clock report (``make clock-report``) on
the sign-off extraction of run ``close-14`` (release 1.5), without derates. The
setup and hold slacks are the sign-off's of the same run. The SRAMs have
typical timing views only, so figures at ss and ff that include their paths are
estimates. The ``clk_core`` tree is the designed tree of ``doc/plan.rst``
(Designed tree): a trunk and H-tree of ``clkinv_16`` from the southwest port,
collectors, a copy of each clock gate per cluster of its registers, and
``clkbuf_16`` leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ss_100C_1v60
     - ff_n40C_1v95
     - run
   * - ``clk_core`` insertion delay
     - 4.5 ns
     - 4.131 ns
     - 1.588 ns
     - ``close-14``
   * - ``clk_core`` skew
     - 0.7 ns
     - 0.563 ns
     - 0.235 ns
     - ``close-14``
   * - ``clk_core`` port registers, worst offset from the mean arrival
     - 0.3 ns
     - 0.220 ns
     - 0.104 ns
     - ``close-14``
   * - ``clk_fe`` and ``pclk`` insertion delay
     -
     - 1.206 ns and 1.021 ns
     - 0.463 ns and 0.387 ns
     - ``close-14``
   * - worst setup slack, functional and shift mode
     - 0
     - +0.214 ns and +1.219 ns
     - +3.760 ns and +6.645 ns
     - ``close-14``
   * - worst hold slack, both modes
     - 0
     - +0.499 ns
     - +0.134 ns
     - ``close-14``

Hand-off views
--------------

``make handoff`` writes the sky130 views from the routed database, each timing
corner and parasitic corner in a session of its own. ``make check-handoff``
checks them, and ``make check-handoff-fault`` shows that each check refuses a
bad input (a model with one setup arc 0.5 ns longer, an abstract with a pin on
another side and one on another layer, an SDC that names a port the block does
not have). The views below were written from the database of the closing run
``close-14`` (commit ``d56ec94``), and the figures of their checks come from
``make check-handoff`` in that run.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - view
     - file
     - make target
     - check
   * - layout
     - ``final.gds``, with the cells' and SRAMs' drawn layouts
     - ``gds``
     - The sign-off of run ``close-14`` found DRC clean (0 markers), LVS
       clean and no antenna violation, and ``make antenna-check`` finds none
       either.
   * - abstract
     - ``rake_rx.lef``
     - ``handoff``
     - ``scripts/check_lef.py`` finds the 184 signal pins equal to the placed
       pins of ``final.def`` in name, layer, side and shape, the supplies on
       met5, and blockages on met1 to met4 but not on met5.
   * - timing models
     - ``rake_rx_slow.lib`` (ss_100C_1v60, max RC),
       ``rake_rx_typical.lib`` (tt_025C_1v80, nominal RC),
       ``rake_rx_fast.lib`` (ff_n40C_1v95, min RC)
     - ``handoff``
     - ``scripts/check_liberty.py`` times each APB, sample and symbol port at
       zero delay from its clock, in the model and in the routed database at
       the same corner. The 282 setup and hold slacks of 144 ports agree within
       0.007, 0.004 and 0.002 ns (limit 0.02 ns). ``paddr[1:0]`` and ``penable``
       reach no register.
   * - netlist
     - ``rake_rx.v`` without fill, decap and tap cells, ``final_power.v`` with
       them and with supply connections
     - ``handoff``
     - ``make equivalence`` proves the routed netlist after the ECO stage
       (``9_eco.v``) equal to the RTL (run ``close-14``, and every CI run). The
       hand-off files are written from the same database after fill and are
       not run through the equivalence checker themselves.
   * - parasitics
     - ``final_max.spef``, ``final_nom.spef``, ``final_min.spef``, from the
       kit's extraction rules of each RC corner
     - ``handoff``
     - They are read by the timing sessions of the model check and have no
       check of their own.
   * - constraints
     - ``rake_rx_func.sdc``, ``rake_rx_shift.sdc``
     - ``handoff``
     - ``scripts/check_sdc.py`` reads each into a timing session of its own
       with ``rake_rx.v`` and the kit's Liberty alone, with no warning, and
       finds plain SDC commands only.
   * - IHP netlist
     - ``build/flow-rake_rx_ihp/1_synth.v``, from the same RTL as the
       sky130 views
     - ``VARIANT=rake_rx_ihp synth``
     - The testbench, the beats and the endpoints are compared with the
       sky130 netlist (``make ihp-bench ihp-beats ihp-endpoints``).
   * - IHP constraints
     - ``rake_rx_func.sdc``, ``rake_rx_shift.sdc`` beside the IHP netlist
     - ``VARIANT=rake_rx_ihp handoff``
     - ``make check-handoff-ihp`` reads them as the sky130 SDC, with the IHP
       netlist and slow Liberty.

The sky130 files are in ``build/flow-rake_rx/``. The flow's own extraction,
``final.spef``, uses the platform's single set of rules and serves the flow's
timing repair, not the hand-off.

The hand-off parasitics are extracted by the router with the kit's rules and
the kit's contact resistances, and the sign-off extracts with OpenROAD from the
same rules and resistances. The router reads about 10% more capacitance over
the block (1,454.5 pF against 1,322.0 pF on close-6), more of it to ground and
less as coupling, so a path reads slower on the hand-off parasitics. The flow
repairs routed timing on the router's max-rule extraction, and its ECO stage
repairs setup again towards 0.1 ns, because timing sessions on the hand-off
parasitics read the release 1.5 layout about 0.07 ns worse at ss than the
router's own timer (``runs/023-extraction.rst``, ``runs/029-release-1-5.rst``).
On the release 1.5 layout the hand-off parasitics give +0.055 ns of
``clk_core`` setup at ss_100C_1v60 in the functional mode and +1.007 ns in
shift, TNS 0, and +0.139 ns of hold at ff, against +0.214 ns, +1.219 ns and
+0.134 ns on the sign-off's extraction. The slow model gives ``clk_core`` a
minimum period of 9.633 ns against the 9.688-ns period. The router's own timer
read +0.040 ns before the ECO stage's repair and +0.125 ns after it; on
release 1.1 the hand-off parasitics gave -0.066 ns and a minimum period of
9.755 ns.

``make handoff-paths`` times both modes at every corner on the hand-off
parasitics, each with the Liberty of the corner that the models pair with it
(run hp-6 on the release 1.5 layout, ``runs/029-release-1-5.rst``), TNS 0
everywhere:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - ss_100C_1v60, max RC
     - tt_025C_1v80, nominal RC
     - ff_n40C_1v95, min RC
   * - setup, func
     - +0.055
     - +2.986
     - +3.776
   * - setup, shift
     - +1.007
     - +4.972
     - +6.619
   * - hold, both modes
     - +0.534
     - +0.263
     - +0.139

The timing models are written without the port driving cells, which the top
supplies. Their setup and hold arcs include the block's 5% OCV derates, while
their delay arcs are written without them, so that the top's own derates apply
to the model as to any cell. Exceptions written with ``-to`` (the crossing
bounds between clocks and their hold waivers) are left out of the models, which
can make an arc between a port and another clock's registers tighter than in the
block's own timing. The SDC files name register clock pins of ``rake_rx.v`` as
reference pins, so they are read with that netlist.

rake_rx integration notes
=========================

The sky130 block keeps the ports, clocks, budgets and latency of the IHP SG13G2
design, so it drops into the same place in the modem. This page lists what
differs between the two builds of the same RTL.

Wrappers
--------

Every kit cell of the design sits behind one of six wrappers, with a sky130 set
in ``rtl/sky130/`` and an IHP set in ``rtl/ihp/`` of identical ports.

.. list-table::
   :header-rows: 1

   * - wrapper
     - sky130
     - IHP SG13G2
     - what changed
   * - ``chipbuf_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 only, port 1 tied off
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A only, port B idle
     - the sky130 macro gives read data after the falling edge; the wrapper
       registers ``dout0`` at the next rising edge, so both builds return data in
       the second cycle after the address
   * - ``energy_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - as above
   * - ``tap_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - as above
   * - ``clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
     - cell only
   * - ``sync_cell``
     - two flops
     - two flops
     - none
   * - ``reset_sync``
     - two flops and a test bypass
     - two flops and a test bypass
     - none

On IHP the BIST pins are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and
the bit masks to all ones.

Constraints
-----------

Both builds read ``constraints/rake_rx_func.sdc`` and
``constraints/rake_rx_shift.sdc``. Two variables differ:

.. list-table::
   :header-rows: 1

   * - variable
     - sky130
     - IHP SG13G2
   * - ``driver_cell``
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
   * - ``typical_only_macros``
     - the two sky130 SRAMs, derated by 10% because they have a typical view only
     - none

The sky130 SRAM views set a 0.04 ns slew limit on address and mask pins that no
cell meets. The flow reads run-time copies of the views without it, the SDC sets
a transition limit on every net, and sign-off lists the pins under
``[[timing.macro_pin]]``.

Hand-off views
--------------

``make handoff`` builds the sky130 views in ``build/flow-rake_rx/``. Each timing
model is written in a session that loads its corner alone, so that the fast
model carries no slow delays, and without the port driving cells, which the top
supplies.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final.gds``, with the cells' and SRAMs' drawn layouts
   * - abstract
     - ``rake_rx.lef``
   * - timing models
     - ``rake_rx_slow.lib`` (ss_100C_1v60), ``rake_rx_fast.lib`` (ff_n40C_1v95)
   * - netlist
     - ``final.v``, and ``final_power.v`` with supply connections
   * - parasitics
     - ``final.spef``, from the flow's extraction rules
   * - constraints
     - ``rake_rx_func.sdc``, ``rake_rx_shift.sdc``, with the port budgets taken at
       the built tree's mean arrival

The supplies are ``VPWR`` and ``VGND``, with pins on the met5 straps, which run
east and west at a 40.8-um pitch. The top feeds them at both ends of each strap.
The IHP reference is a netlist only (``make VARIANT=rake_rx_ihp synth``).

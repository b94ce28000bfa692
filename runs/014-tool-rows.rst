The rtl and antenna failures of close-1
=======================================

Both failures of run close-1 (commit ``96d953a``) were read on its layout in
the build folder of that run. Neither traces to the design.

Register check (rtl)
--------------------

.. list-table::
   :header-rows: 1

   * - what was read or run
     - finding
   * - the check's folder ``rtl/`` in close-1 and in full-2
     - full-2 holds one reading of the RTL, ``read_slang-written``, and its
       result pairs 20,285 of 22,998 registers by proof and the rest over the
       random runs. close-1 holds that reading and also
       ``read_slang-optimised`` (written an hour later), the reading that
       Yosys optimises.
   * - ``rtl/points.txt`` of close-1
     - the 2,613 registers of the RTL without a partner carry flattened names
       (``g_finger[0].u_finger.product_ii[47]``, ``u_searcher.ram_addr[17]``)
       where the netlist keeps the unpacked index
       (``product_ii[1][23]``, ``ram_addr[1][8]``): the reported result is the
       optimised reading's. Every one of the 8,304 registers and 18 SRAM
       address inputs reported as differing is reached through those unpaired
       registers, as the check's own note says.
   * - register names of the final netlists of full-2 and close-1
     - the same names in the same form for all 22,927 registers
       (``g_finger[3].u_finger.shifted_q[0][0]$_DFF_PN0_`` in both)
   * - run eq-close: ``make equivalence`` on the routed netlist of close-1
       (``9_detail_route.v``), 43 s
     - EQUIVALENT: the equivalence checker proves the routed netlist
       equivalent to the RTL with ``scan_en`` held at 0 and registers free
   * - run rtl-3: ``signoff run --only rtl`` again on the close-1 layout
       (2,682 s, under another load than in close-1)
     - the same result, line for line: 8,304 registers and 18 SRAM inputs,
       2,613 registers without a partner on each side, and both readings in
       its folder. The failure repeats on this netlist.

What makes the first reading fail to settle on this netlist, where it settled
on full-2's, was not found; the two netlists differ only by the mapping without
``and2_0``. The row ``rake_rx:rtl`` in ``signoff/pending`` is a tool row, and
``make equivalence`` stands in for the check; ``make signoff`` runs it.

Antenna check
-------------

.. list-table::
   :header-rows: 1

   * - what was read or run
     - finding
   * - the sign-off's ``antenna/antenna.rpt`` of close-1
     - the net ``u_searcher.ram_addr[0][5]`` has cell pins (``_109150_/B2``,
       ``hold35748/A``) whose met3 takes the driver's diffusion credit
       (limit 2778.20, ratio 116.54 and 143.89), and the SRAM pin
       ``u_energy_ram_0.u_macro/addr0[5]`` whose met3 is taken against its own
       0.06 um2 and no diffusion (897.73, limit 400)
   * - the route of that net in ``final.def``
     - the SRAM pin is reached by a via2 from a met2 stub, which runs on met1
       to the cell pins; the met3 wires join the two halves of the net. At the
       met3 step the SRAM pin, the cell gates and the driver are one piece.
   * - the place-and-route tool's own ``check_antennas`` on the flow's final
       database, and on ``final.def`` read with the same four LEFs as the
       sign-off's layout step
     - 0 nets, 0 pins in both
   * - the sign-off's layout database
     - written by an older database schema (0.129) than the flow's (0.139);
       the two checkers differ in how a macro pin's shapes join its net

The row ``rake_rx:antenna`` is a tool row. ``make antenna-check`` runs the
place-and-route tool's checker on the final DEF and stands in for the
sign-off's; ``make antenna-check-fault`` gives it SRAM LEFs with
``ANTENNAGATEAREA 0.0006`` and it reports 420 nets and 452 pins (run on the
close-1 layout), as it must.

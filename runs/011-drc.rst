DRC
===

Run full-2 stopped the kit's KLayout deck after its 90-minute time-out. Run
drc-2 took the sign-off's DRC check alone on the same GDS (commit ``0fa7b90``,
``patience = 8``) and finished in 5,691 s:

::

    OPEN  drc          3 of 4 items passed, 5691 s
            fail rule/npc.2: 67 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
                at (1683.06, 1035.20) in rake_rx, (504.54, 912.40) in rake_rx, (2230.00, 735.92) in rake_rx and 64 more
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

Every other rule of the deck passed. The 67 markers are edge pairs 0.16 um
apart across a cell boundary. Each marker was matched to the cells that touch
it in the routed database:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cells at the marker
   * - npc.2
     - 21
     - ``and2_0`` beside ``decap_12``
   * - npc.2
     - 12
     - ``and2_0`` beside ``decap_8``
   * - npc.2
     - 9
     - ``and2_0`` beside ``decap_4``
   * - npc.2
     - 8
     - ``and2_0`` beside ``decap_6``
   * - npc.2
     - 7
     - ``and2_0`` beside ``decap_3``
   * - npc.2
     - 8
     - ``and2_0`` beside ``o21ai_0``
   * - npc.2
     - 2
     - ``and2_0`` beside ``o21ai_1``

All 67 have an ``and2_0`` on one side, whose implant comes close to its cell
edge, and the neighbour's implant comes close to the shared edge too.
Synthesis had placed only two ``and2_0``; the repairs of the layout stages
sized about 300 gates down to it. A free site on each side of it in every
legalization, as the tie cell has, was tried first: the fill stage then put
decap cells into those sites, and 156 ``and2_0`` still touched a decap in the
routed database. The fix keeps ``and2_0`` out of synthesis and out of every
repair (``LAYOUT_DONT_USE`` in ``flow/flow.mk``, applied by
``set_dont_use``), so the routed layout has none. Routed timing with the
flow's extraction improved from +0.101 to +0.205 ns of setup at ss, and hold
at ff is +0.110 ns, with 0 router markers. The markers lie between standard
cells, not inside a kit SRAM.

The deck takes about 95 minutes on this die. ``patience = 5`` gives the check
a time-out of 150 minutes. At 4 it would have 120 minutes, 25 more than it took
beside other runs, and at 3 it stopped.

Not run yet: the deck on the layout without ``and2_0``. The SRAMs are black boxes to the
deck and density is not checked by it.

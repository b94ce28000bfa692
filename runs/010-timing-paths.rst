Worst paths of the routed layout
================================

``make worst-paths`` reads the routed netlist of run full-2 with the sign-off's
parasitics of that run, the functional constraints (5% OCV, 0.29 ns of setup
uncertainty) and propagated clocks, one corner a session. The flow at commit
``a29ec19`` rebuilds the same DEF and netlist as full-2 (equal checksums), so
these paths hold for it too.

Setup at ss_100C_1v60
---------------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - largest delays on the path (ns)
   * - +0.117
     - ``g_finger[0].u_finger.tap[47]``
     - ``g_finger[0].u_finger.metric_term[13]``
     - 1.192 ``fa_2`` sum, 1.129 clock to Q (``sdfrtp_4``), 1.031 ``fa_2`` carry
   * - +0.145
     - ``g_finger[0].u_finger.tap[47]``
     - ``g_finger[0].u_finger.metric_term[16]``
     - the same cells
   * - +0.170
     - ``g_finger[2].u_finger.early[1]``
     - enable of ``g_finger[2].u_finger.g_tap[21].u_tap_gate``
     - 0.844 clock to Q (``sdfrtp_2``), 0.721 and 0.330 buffers
   * - +0.181
     - ``g_finger[0].u_finger.tap[47]``
     - ``g_finger[0].u_finger.metric_term[9]``
     - the same cells as the first
   * - +0.191
     - ``g_finger[0].u_finger.tap[47]``
     - ``g_finger[0].u_finger.product_ii[1][22]``
     - 1.193 and 1.114 ``fa_1`` sums, 1.129 clock to Q

The worst path is the NLMS metric term of finger 0: a tap register through a
product of four full-adder levels and a carry-propagate tail into
``metric_term``. Full adders cost 0.45 to 1.2 ns each at this corner. The path
also loses 0.29 ns to skew, since it launches at 4.752 ns and captures at
4.462 ns. Next to try: size the adder cells of that cone up in the repair
after routing, or balance the launch and capture leaves of the finger's tap
and metric registers; an RTL change would split the metric sum over two cycles.

Hold at ff_n40C_1v95
--------------------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - largest delays on the path (ns)
   * - +0.116
     - port ``sym_ready``
     - ``u_combiner.sym_valid``
     - 0.167 ``nand2b_4``, 0.092 input buffer
   * - +0.128
     - ``g_finger[2].u_finger.g_tap[14].word[60]``
     - scan input of ``g_finger[2].u_finger.g_tap[10].word[60]``
     - 0.198 clock to Q (``sdfxtp_1``)
   * - +0.129
     - ``u_combiner.g_walsh[15].pair[46]``
     - scan input of ``u_combiner.g_walsh[3].pair[46]``
     - 0.190 clock to Q
   * - +0.130
     - ``g_finger[0].u_finger.g_tap[9].word[8]``
     - scan input of ``g_finger[0].u_finger.g_tap[7].word[8]``
     - 0.188 clock to Q
   * - +0.131
     - ``g_finger[2].u_finger.g_tap[15].word[60]``
     - scan input of ``g_finger[2].u_finger.g_tap[17].word[48]``
     - 0.189 clock to Q

The hold paths are short scan links between neighbouring registers behind
different tap word gates, and the ``sym_ready`` input, which the repair held at
its 0.1 ns margin.

SRAM arcs
---------

The SRAMs have only typical timing views, and the constraints derate their
cells by 10% (1.10 late, 0.90 early). The same report shows the read arc of
``g_chip_buffer[0].u_chip_buffer.u_ram.u_macro`` from ``clk0`` to
``dout0[0]``:

.. list-table::
   :header-rows: 1

   * - corner
     - the view's own delay (``report_dcalc``, TT 1.8 V 25 C)
     - on the timed path
     - ratio
   * - ss_100C_1v60, setup
     - 0.394 ns
     - 0.433 ns
     - 1.10
   * - ff_n40C_1v95, hold
     - 0.393 ns
     - 0.354 ns
     - 0.90

Both corners thus time the SRAM arcs with the typical view and its derate. The
figures on SRAM paths remain estimates, since no slow or fast view exists.

Hand-off parasitics against the sign-off's extraction
=====================================================

On the close-6 layout the hand-off parasitics ``final_max.spef`` gave -0.066 ns
setup at ss_100C_1v60 on four endpoints of finger 3, ``tap[24]`` to
``metric_term[14]`` to ``[17]`` (TNS -0.163 ns). The sign-off's extraction of the
same layout gives +0.071 ns on that path. Both extractions read the same routed
DEF and the kit's max rules. The hand-off SPEF is written by the router's own
extractor, and the sign-off's by OpenROAD's.

Cause
-----

Two differences were found. The first is the cut resistance. The technology
LEF gives the cut layers no resistance, so the flow's database kept the values that
``flow/timing.tcl`` sets for the placement estimate, from the sky130hd
platform's RC settings. The sign-off sets the values that the sky130A Magic technology
file gives (extract section, typical variant) before it extracts. The two
agree on mcon, via and via2, but via3 was a ninth of the kit's value and via4
a sixty-fifth.

.. list-table:: Cut resistance (ohm)
   :header-rows: 1

   * - cut
     - technology LEF
     - flow database (close-6)
     - sign-off
     - kit, typical
     - kit, high-resistance corner
   * - mcon
     - none
     - 9.249
     - 9.3
     - 9.3
     - 23
   * - via
     - none
     - 4.5
     - 4.5
     - 4.5
     - 15
   * - via2
     - none
     - 3.369
     - 3.41
     - 3.41
     - 8
   * - via3
     - none
     - 0.377
     - 3.41
     - 3.41
     - 8
   * - via4
     - none
     - 0.0058
     - 0.38
     - 0.38
     - 0.891

The cut resistance made the hand-off faster, not slower, so it does not
explain the miss. The second difference does. The router's extractor finds 10%
more capacitance over the whole block than OpenROAD's (1,454.5 pF against
1,322.0 pF). It grounds more of it and couples less. On the small nets of the
path it adds 0.2 to 0.4 fF, up to twice the sign-off's figure, and on the
long buffered nets it adds 4 to 8 fF. The data path from ``tap[24]/CLK`` to
``metric_term[14]/D`` is therefore 0.174 ns slower (8.743 ns against 8.569 ns),
while the launch clock arrives 0.054 ns earlier.

The other settings were ruled out. The sign-off defines process corner 0
before it extracts, but the max rules hold one model only. Giving the
router the process corner and OpenROAD's default extraction options
(``-max_res 50 -coupling_threshold 0.1 -cc_model 10 -context_depth 5``) left
its SPEF byte for byte the same. Reading ``final.def`` in place of
``final.odb`` gave the same parasitics on every net of the path. The sign-off
reads a database rebuilt from that DEF.

Fix
---

The flow now sets the kit's typical contact resistances in every session
(``flow/cuts.tcl``, sourced by ``flow/timing.tcl`` and ``flow/extract.tcl``),
so the placement estimates, the routed repair and the hand-off extraction all
read them. The routed repair and the routed timing also extract with the
kit's maximum-RC rules (``RCX_RULES``), which the hand-off parasitics and the
sign-off's slow corner read, in place of the platform's pattern rules. The
repair therefore closes setup on the router's extraction, the worse of the two,
and the sign-off's extraction of the same layout can only read better.

The extractor itself was left as it is. OpenROAD run on the same script and
on ``final.def`` writes the sign-off's SPEF byte for byte below its date line,
but the router extracts and routes the block in one session, and its 10% more
capacitance is on the safe side for an integrator. ``doc/integration.rst``
states the difference.

Runs
----

Each run extracted the close-6 layout at the max corner in a scratch folder.
``scripts/compare_parasitics.py`` compared the SPEFs on the 38 nets of the
worst path and both clock branches. The path was timed as ``make worst-paths``
times it, on the routed netlist with the func constraints at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - run
     - extraction
     - R, 38 nets (ohm)
     - C ground / coupling (fF)
     - WNS (ns)
     - TNS (ns)
   * - close-6 hand-off
     - router, flow database's cut values
     - 8,140
     - 1,581.5 / 611.2
     - -0.066
     - -0.163, 4 endpoints
   * - xtr-router
     - router, kit's cut values
     - 8,624
     - 1,581.5 / 611.2
     - -0.071
     - -0.186, 5 endpoints
   * - xtr-openroad
     - OpenROAD on ``final.def``, kit's cut values
     - 8,997
     - 1,480.0 / 707.3
     - +0.071
     - 0
   * - sign-off
     - sign-off's own
     - 8,997
     - 1,480.0 / 707.3
     - +0.071
     - 0

The xtr-openroad SPEF equals the sign-off's ``ss_100C_1v60.spef`` byte for
byte below its date line, so its timing is the sign-off's. It was not timed
again. On xtr-router ``product_qq[0][23]`` of finger 3 joins the four
endpoints at -0.004 ns.

The worst-path report at ss_100C_1v60, before and after on the router's
extraction::

    tns max -0.163                       tns max -0.186
    worst slack max -0.066               worst slack max -0.071

Ten of the 38 nets, from ``scripts/compare_parasitics.py`` (R in ohm, C in fF):

.. list-table::
   :header-rows: 1

   * - net
     - R hand-off
     - R fixed
     - R sign-off
     - Cg hand-off
     - Cg sign-off
     - Cc hand-off
     - Cc sign-off
   * - ``clk_core_h_h01000``
     - 742.8
     - 921.0
     - 944.5
     - 182.03
     - 181.78
     - 128.18
     - 134.48
   * - ``clk_core_leaf_1558``
     - 269.1
     - 269.7
     - 278.3
     - 23.13
     - 19.79
     - 12.29
     - 14.15
   * - ``g_finger[3].u_finger.tap[24]``
     - 57.7
     - 57.9
     - 59.6
     - 2.20
     - 1.40
     - 1.39
     - 1.61
   * - ``net2708``
     - 558.0
     - 576.9
     - 597.0
     - 66.23
     - 55.57
     - 24.15
     - 29.16
   * - ``net28053``
     - 885.7
     - 904.6
     - 937.9
     - 89.14
     - 76.18
     - 47.81
     - 52.98
   * - ``_005656_``
     - 782.2
     - 823.0
     - 854.0
     - 75.45
     - 66.00
     - 37.91
     - 42.87
   * - ``_033898_``
     - 30.7
     - 30.8
     - 31.2
     - 0.48
     - 0.19
     - 0.31
     - 0.25
   * - ``_065841_``
     - 20.1
     - 20.2
     - 21.0
     - 0.33
     - 0.17
     - 0.00
     - 0.00
   * - ``_065842_``
     - 88.6
     - 101.0
     - 104.0
     - 30.87
     - 29.97
     - 9.11
     - 10.87
   * - ``clk_core_leaf_1614``
     - 708.2
     - 709.6
     - 734.2
     - 34.42
     - 24.03
     - 11.57
     - 14.08

Neither SPEF names the layer of a resistor, so the layers were read from the
routes in ``final.def``. The two nets whose resistance moved most carry via3
cuts. ``clk_core_h_h01000`` has 58 and ``_065842_`` has 4, and 3.03 ohm more
on each accounts for the 178 ohm and 12 ohm rise. Over the whole block the
router's resistance stays 3.2% below OpenROAD's after the fix, because the
two extractors model the metal differently.

Release layout
--------------

The flow of commit ``ea0802e`` (these settings with the close-6 clock tree)
was built from scratch at eight threads in run fb. Its routed repair reported
+0.187 ns of setup at ss and +0.108 ns of hold at ff on the router's max-rule
extraction. ``make worst-paths`` with ``CLOCK_SPEF_SLOW=final_max.spef`` and
``CLOCK_SPEF_FAST=final_min.spef``, in each mode:

.. list-table::
   :header-rows: 1

   * - figure
     - close-6, hand-off
     - fb, hand-off
   * - worst setup at ss, func
     - -0.066 ns, TNS -0.163 ns
     - +0.165 ns, TNS 0
   * - worst setup at ss, shift
     - not run
     - +0.225 ns, TNS 0
   * - worst hold at ff, both modes
     - +0.097 ns
     - +0.110 ns
   * - ``clk_core`` minimum period of the slow model
     - 9.755 ns
     - 9.525 ns

``make check-handoff`` passed on fb: the slow, typical and fast models lie
within 0.007, 0.004 and 0.003 ns of the block on 282 port slacks. The
sign-off's own slack check passed on the same layout (45 of 45). The closing
run of release 1.2 rebuilt this layout (``runs/025-close-7.rst``).

Not run
-------

Only the max corner was extracted and timed on the close-6 layout. The nom and
min SPEFs were read only through the timing models and the hold paths of run
fb. The kit's high-resistance contact values were not tried, because the
sign-off takes the typical ones at every corner.

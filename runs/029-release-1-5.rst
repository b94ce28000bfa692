Release 1.5: a take keeps the chip queue's reference, rules for streams that lose or add samples, closing run close-14
======================================================================================================================

Release 1.5 is commit ``d56ec94``. It mends one fault of the chip queue
of ``sample_frontend`` (commit ``81b26fd``, with the specification text that it
changes), states in ``doc/interface.rst`` (Samples) the rules under which a
stream that loses or adds samples costs exactly its lost chips, adds trials of
both to the testbench and checks of both to the model, and lays the block out
once more in a new run of the unchanged flow. The ECO stage now resizes no cell
and only repairs setup. Its resize list of release 1.4 is kept, read by no
target, in ``flow/eco-release-1-4.mk``; it ran from ``flow/eco.mk`` at commit
``4c53976``. No metal-only change was made.

The fault
---------

A chip still being assembled at the take of its period moves to the next
period. Release 1.4's take also emptied the whole reference, the anchors of the
last complete chip among them. With chips on cycles 0 to 11, a chip that sent
samples 0 to 5 only and a silent period after it, the next chip was placed on
the empty reference in the silent period, completed before that take, and set
the reference one period early: every later frame took the chip after its own,
and ``MISSED_CHIP_COUNT`` counted one of the two lost chips. Now the take
empties only the moved chip's own anchors, so the partial chip's anchors keep
the next chip in its own period. Unit mutant S17 puts the old take back.

Rules for streams that lose or add samples
------------------------------------------

Some streams that lose or add samples look the same at the ports as others, so
the block can follow only one of each such pair. ``doc/interface.rst`` now
states three rules that a stream must keep to cost exactly its lost chips,
measured against the reference, and what follows when each is broken. The model
checked the text as it was written (``model/check_model.py``), with randomized
streams and a sweep of added runs, and the text was amended four times on its
findings:

.. list-table::
   :header-rows: 1

   * - commit
     - stream that kept the rules and lost frames
     - amendment
   * - ``69b9b05``
     - an added sample that joined the reference 15 cycles after its earliest
       anchor, so that the next chip fitted no period; a lost tail continued
       by the next chip's lost head, stored as one chip
     - the second rule holds every anchor of the reference within 20 cycles; a
       third rule excludes the continued chip
   * - ``bbd6ca4``
     - an added sample that fitted no period and started the reference alone;
       an added index 0 standing in for a lost one
     - the first two rules hold for added samples in the period in which they
       are sent; 12 samples in order within one period are taken as that chip
   * - ``425ad21``
     - an index 0 added in the period before a chip that lost its own
     - the third rule covers added samples continued by another chip
   * - ``810f2b7``
     - an added run across a period boundary continued by a chip's samples 2
       to 11
     - the third rule is stated for the 12 samples stored in order

Three smaller corrections followed from the sweep and the trials: a broken
third rule can also drop the samples as a chip without a period
(``b6e5056``), the stream with an added index 0 is taken late only where the
next chip starts after the take of the period before its own (``71c1d9a``),
and a moved chip's own anchors and the reference are defined as the block keeps
them (``1127e4e``). At the end, ``make model-check`` passed 23 of 23, with no failing stream among
1,586 streams that only lose samples, 1,781 that lose or add them and 811 that
do neither, nor among 20,000 more drawn for each at other seeds, and the sweep
of added runs found every stream that breaks the third rule giving what the
text states.

Tests
-----

The trials are in the ``manager`` stream, at the manager's take (cycle 28 of
the next period), and in ``phase``, where frames start on chips on cycles 0 to
11 and the take falls in cycle 8. Each manager trial also sends a bad tag in
its sixth chip, which costs that frame alone only while every frame takes its
own chip.

.. list-table::
   :header-rows: 1

   * - trial
     - stream
     - expected
     - release 1.4
   * - ``manager`` 850, 860
     - a chip sends samples 0 to 5 on cycles 0 to 5 (5 to 10), a silent period
     - the two frames write zeros, later frames take their own chips
     - fails at 853 (13 for 14); 860 run alone fails at 863
   * - ``manager`` 870
     - chips on 20 to 31, the partial chip on 15 to 20, later chips on 4 to 15
       (11 cycles earlier)
     - the same
     - fails at 873, run alone
   * - ``manager`` 880
     - the same with later chips on 3 to 14 (12 cycles earlier)
     - taken a period early until a chip on 20 to 31 completes after its take
     - passes
   * - ``manager`` 890, 900
     - chips on 20 to 31, one sends samples 0 to 7, later chips on 0 to 11,
       with and without the next chip's index 0
     - taken a period early until a chip on 20 to 31
     - passes
   * - ``manager`` 910, 920
     - chips on 8 to 19, 8 or 6 added samples from cycle 8, then chips on 20
       to 31
     - no chip lost
     - passes
   * - ``manager`` 930
     - chips on 20 to 31, one sends only its index 0 on cycle 16, later chips
       on 8 to 19
     - only that frame writes zeros
     - passes
   * - ``manager`` 940
     - an index 0 added on cycle 28 after a chip on 0 to 11, later chips on
       20 to 31, the next chip starting before the take
     - no chip lost
     - passes
   * - ``phase``
     - an index 0 added on cycle 24, later chips on 12 to 23 (20 cycles
       after its anchor) and on 13 to 24 (21 cycles); an index 0 added on
       cycle 28, later chips on 20 to 31
     - 20 cycles: every frame its own chip; 21 and the added index 0 on 28:
       taken a period late until a silent period and a chip 12 cycles earlier
     - passes

The three partial-chip trials fail on release 1.4 and pass on ``81b26fd`` in
the sign-off's simulator and in the project's; the other trials give the same
counts on both, since release 1.4 already followed those streams as the text
now states. The ``manager`` run keeps its 4,273.4 us; ``phase`` grows by
35.1 us. Run um-7 (``make unit-mutants`` at ``363f583``) caught 33 of 35
mutants, S17 by ``manager`` at period 853; F12 and S16 survive as before. The
model's cases did not change.

The layout
----------

Scratch run lay-2 (``make signoff`` with the RTL of ``81b26fd`` and
``ECO_RESIZE`` empty, 63 minutes) built a new layout: 88,994 cells synthesized,
no global-route overflow, 0 router DRC markers, and setup +0.040 ns before and
+0.125 ns after the ECO stage's repair on the router's extraction. The clock
report passed without the resize of release 1.4 (``clk_core`` port registers
within +0.220 ns at ss), and the sign-off's antenna check passed, so its tool
row was removed (commit ``23bd4d0``). The sign-off failed only its record check
(``excepted_endpoints`` 13,458 against 13,466) besides the open register
check. Record run rec-15 wrote all fourteen figures of ``runs/signoff.csv`` on
this layout, now after the ECO stage (``rec-15-signoff.txt``). Run hp-6
(``make handoff-paths`` at ``236f833``) timed the hand-off parasitics.

Closing run close-14 (``make signoff`` from a clean clone at ``d56ec94``, 72
minutes beside CI run ci-17, exit 0) built the same ``final.def`` and ended
``SIGNOFF OPEN rake_rx (not signed off): 29 passed; open: rtl; not applicable:
frozen, rebuilt, levels, faults`` (``close-14-signoff.txt``). The record check
passed 16 of 16 against rec-15's figures, and every project check passed with
its fault test. The twelve testbench runs took 92 s in its bench check, beside
CI; coverage was 98.92% of lines and 98.20% of branches, mutants 86.7% and
80.0% of control, the unit mutants 33 of 35.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (close-13)
     - release 1.5 (close-14)
   * - cells synthesized, registers
     - 88,429, 22,872
     - 88,994, 22,872
   * - func setup at ss, tt, ff (ns)
     - +0.216, +2.848, +3.859
     - +0.214, +2.967, +3.760
   * - shift setup at ss, tt, ff (ns)
     - +0.558, +4.660, +6.353
     - +1.219, +5.058, +6.645
   * - hold at ss, tt, ff (ns)
     - +0.500, +0.220, +0.115
     - +0.499, +0.255, +0.134
   * - hand-off func setup at ss, tt, ff (ns)
     - +0.055, +2.828, +3.862 (hp-5)
     - +0.055, +2.986, +3.776 (hp-6)
   * - ``clk_core`` insertion, skew, port registers at ss (ns)
     - 4.051, 0.476, +0.247
     - 4.131, 0.563, +0.220
   * - clock power of 164 mW
     - 40.54 mW
     - 40.07 mW
   * - utilization at floorplan, placed, routed
     - 56.0%, 60.5%, 62.6%
     - 56.0%, 60.6%, 62.7%
   * - sign-off antenna check
     - two energy RAM pins, tool row
     - passes

Open
----

The register check fell back again, as on every layout since release 1.3, and
stays under its tool row; ``make equivalence`` proved the netlist equivalent.
The clock power stays above its aim. The trials observe a frame's chip through
the counters and the bad-tag probes only, since the manager stream's chips
cannot be told apart by content. The rules rest on the model's randomized
draws and its sweep of added runs, not on a proof, and the model reads "one
chip period" as one of the front end's periods. No release run was made on
this layout.

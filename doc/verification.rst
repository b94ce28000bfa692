rake_rx verification
====================

The block is verified at its ports by one self-checking testbench,
``tb/tb_rake_rx.sv``, against a bit-exact reference model in ``model/``. The
model and the testbench are written from ``plan.rst`` and ``interface.rst``
alone. The model generates the stimulus of each model case, a seeded multipath
channel on two antennas and three carriers with noise, and the soft symbols that
the block must deliver for it, into ``tests/cases/NAME/``. ``make cases``
regenerates them with the committed generator.

Reference model
---------------

The model steps the block one frame at a time and is exact at the beats and the
registers. ``model/README.rst`` gives its commands, its timing assumptions for
APB accesses and its readings of the specification.
``python3 model/check_model.py`` checks the PN sequences, the Walsh despreading
and the committed cases without the RTL, and ``make cases`` regenerates the cases,
whose figures are in ``tests/cases/README.rst``.

Case files
----------

``stimulus.txt`` is read line by line. Blank lines and lines starting with ``#``
are ignored.

.. list-table::
   :header-rows: 1

   * - line
     - testbench action
   * - ``chip S0 S1 ... S11``
     - one chip period of 32 ``clk_fe`` cycles; ``Sj`` is a sample as five
       hexadecimal digits, driven with ``samp_valid`` high in cycle ``2j + 1``
       of the period, or ``-`` for no sample in that cycle
   * - ``idle N``
     - ``N`` chip periods without samples
   * - ``write A D``
     - an APB write of ``D`` to address ``A`` (hexadecimal), started at the
       beginning of the next chip period and run in parallel with the samples
   * - ``read A D``
     - an APB read of ``A`` started likewise, whose data must equal ``D``
   * - ``fereset J``
     - in the next chip period, ``rst_fe_n`` is low from the end of the cycle of
       sample ``J`` for four ``clk_fe`` cycles, so that samples ``J+1`` and
       ``J+2`` of that line are not sent
   * - ``corereset``
     - ``rst_core_n`` is low for 80 ns at the start of the next chip period; the
       generator follows it with at least eight idle periods, so that the RAM
       clear and flush end before the next chip

The testbench releases all resets together, waits 8 us, and then plays the file
from its first line, chip period 0 starting on a ``clk_fe`` edge. The block's
first frame therefore takes the file's first chip (``n = 0``).

``expected.txt`` holds one beat a line, ``sym_data`` as ten hexadecimal digits,
in delivery order. A line ``reset`` stands where a ``corereset`` falls: beats
before it that were not delivered when the reset was asserted are skipped. The
file lists the beats of every period whose last chip was combined while the file
still supplied chips. The testbench fails on the first beat that differs, and
when the stimulus and a drain time have ended with expected beats missing. Beats
after the last line are not checked.

Model cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload``
     - three paths, all carriers at PN offset 0, acquisition, NLMS tracking and
       the sustained symbol load
   * - ``offsets``
     - three different carrier PN offsets in acquisition
   * - ``reassign``
     - a path fades for long enough that its finger is dropped and saves its taps,
       then returns and is assigned again with those taps
   * - ``config``
     - ``W0`` in mid-dwell, a PN offset and a slew written in traffic
   * - ``tagerr``
     - bad carrier codes, out-of-order and missing samples, a ``clk_fe`` reset in
       the middle of a chip, and the counters read back
   * - ``short``
     - a short acquisition, used by the back-pressure, reset and random-start runs

Testbench
---------

The testbench instantiates the block as ``dut`` with its default parameters and
drives it only at its ports. ``+test=NAME`` selects the run. ``clk_core`` takes
its period from ``+period_ns`` (9.688 ns by default). ``clk_fe`` runs at 84/32 of
that period, so both clocks keep the chip rate, and ``pclk`` runs at 20 ns. The
clocks start at unrelated phases, and their edges are placed at absolute times,
so ``clk_fe`` never drifts against ``clk_core``. Inputs are driven at the falling
edge of their clock and outputs are sampled at the rising edge. The resets fall
before the first clock edge and are released together after 200 ns.

Every beat taken is compared with the next line of ``expected.txt``, and the run
stops at the first difference with both beats decoded. One APB master serves the
case and the bench's own accesses; case writes must give ``pslverr`` exactly when
the rules of ``interface.rst`` refuse them. ``sym_ready`` is held high or toggled
by a pseudo-random generator that is the same in every simulator.

.. list-table::
   :header-rows: 1

   * - port check
     - rule
   * - beat hold
     - ``sym_valid`` stays high with unchanged ``sym_data`` until a cycle with
       ``sym_ready``
   * - beat order
     - carrier 0 ``k = 0`` to carrier 2 ``k = 7`` within a period; the first
       period after a core reset is tagged first of a half-slot; at most 96
       periods pass between first tags, because a slew of -512 chips adds 32
   * - symbol timing
     - ``sym_valid`` and ``sym_data`` change only at a rising ``clk_core`` edge or
       when ``rst_core_n`` falls
   * - APB timing
     - ``pready`` and ``pslverr`` change only at a rising ``pclk`` edge, at a
       change of the master's signals, or when ``presetn`` falls; an access has at
       most 64 wait states
   * - unknown values
     - ``sym_valid``, and ``pready``, ``pslverr`` and read ``prdata`` in the access
       phase, are never unknown after reset

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
     - review findings
   * - ``workload``
     - case ``workload`` with ``sym_ready`` high; prints ``FIGURE symbol_cycles``,
       the ``clk_core`` cycles between the first and last period starts divided by
       16 per period; after the case, a slew applied at frame 3583 takes finger 0
       to a delay of 2 or 3, which drops it, and moves fingers 1 and 2 by twice
       the slew
     - R3
   * - ``offsets``, ``reassign``, ``config``, ``tagerr``
     - the cases of those names, every beat and every ``read`` line checked;
       ``reassign`` and ``tagerr`` toggle ``sym_ready``
     - R4, S1; R2; R3, S1, S3; R1, R7
   * - ``backpressure``
     - case ``short`` with ``sym_ready`` high half the time; then ``sym_ready``
       stays low for 1,600 cycles after six beats of a period, which then
       completes; output resumes with the next period tagged first, and
       ``OVERFLOW_COUNT`` reads 2 and clears
     - S5
   * - ``apb``
     - reset values, unmapped addresses, three patterns per field with every
       register compared after each write, refused writes, counters counted,
       read twice to show that a read does not clear them, and cleared
     -
   * - ``resets``
     - ``presetn`` in traffic, ``rst_core_n`` in the first dwell followed by the
       whole case again, ``rst_fe_n`` in mid-chip, and all resets together, each
       at its minimum length and followed by an access in the first ``pclk``
       cycle; first-beat latency stays within one ``clk_core`` period
     - R6, R7
   * - ``crossing``
     - an access during a core reset, and each reset, alone and together, in
       every ``pclk`` and ``clk_core`` cycle of a write and of a read; a write
       lands whole or not at all and in no other register; last, an access
       right after a ``presetn`` release ends exactly two ``pclk`` cycles sooner
       with ``test_mode`` high, because the two-stage synchronizer is bypassed
     - S2
   * - ``phase``
     - 84 core resets, each with the stream one ``clk_core`` period later; after
       21 chips ``CHIP_COUNT`` reads 19 with no missed chip, slip or bad tag; a bad
       tag and a ``clk_fe`` reset in mid-chip each cost one chip
     - R1
   * - ``random_start``
     - case ``short`` from a random start state
     - R6
   * - ``manager``
     - the finger manager at its registers, on a stream that the testbench
       builds (below); the ``FINGER`` and ``SAVED_VALID`` reads of the table
       below
     -

The ``manager`` run needs no model case. Its stream, built by the testbench,
holds up to three paths without noise. A path sends only its PN chips times its
amplitude, at PN offset 0 and alike on both antennas and all carriers, so that
chip ``T`` of a path at delay ``d`` half-chips is sample ``2T + d`` and the
samples of the other parity get nothing from it. The testbench computes the
energy of every hypothesis of the first dwell with the specification's formula
and writes the weakest path's energy into both thresholds, so that this path is
found only when its energy comes out exact. Before the stream, ``DWELL`` is set
to 1, ``DROP_COUNT`` to 1, ``TRACK_THRESH`` to 0x1000 and ``MU_SHIFT`` to 3.

.. list-table::
   :header-rows: 1

   * - stream periods
     - path 0
     - path 1
     - path 2
   * - amplitude
     - 36
     - 26
     - 16
   * - 0 to 1,099
     - 100
     - 140
     - 180
   * - 1,100 to 2,299
     - absent
     - 141
     - absent
   * - 2,300 to 3,299
     - absent
     - absent
     - absent
   * - 3,300 on
     - absent
     - absent
     - 180

Stream period ``k`` is taken by frame ``k``. The accesses in traffic are:

.. list-table::
   :header-rows: 1

   * - period
     - access and expected value
   * - 1,600
     - fingers 0 to 2 active and included at 100, 140 and 180 with no miss, the
       other ``FINGER`` registers 0, ``SAVED_VALID`` 0, then ``DROP_COUNT``
       written to 2 for the decisions from frame 3583 on
   * - 2,200
     - finger 1 at 141, moved later by its early-late metric at ``c = 1624``,
       then ``CTRL`` written to 0x3 (tracking off from frame 2559)
   * - 2,620
     - fingers 0 and 2 dropped, finger 1 active with no miss, ``SAVED_VALID``
       0x3 (the two saves take sets 0 and 1)
   * - 2,700
     - ``PN_OFFSET1`` written to 1 and both thresholds to 0x20000, because
       carrier 1 then shows path 2 at 128 half-chips less with a third of its
       energy
   * - 3,640
     - the offset change dropped every finger and discarded the decision in
       which finger 1 missed, so fingers 0 to 2 are inactive with no miss and
       ``SAVED_VALID`` is 0
   * - 4,625
     - finger 0 active at 180, finger 1 inactive at 141, both with no miss,
       ``SAVED_VALID`` 0

Not covered at the ports: counter saturation at 65,535 (too long to reach), a
counter clear in the same cycle as a counted event, an APB write aimed at the
apply frame's edge, and the exclusion of a finger until its window is full (R2),
which is an assertion inside the finger. R5 is an assertion in the searcher.
The scan inputs are held at 0, and ``test_mode`` is raised only in the last
check of the ``crossing`` run. Tap contents are seen only through the symbols of
the model cases, in which one finger at a time saves or loads a set, so an
assignment with two saves, a save and a load, or two loads is checked at the
registers only. No model case has a fourth finger, and no dwell longer than one
half-slot reaches an assignment (the one in ``config`` is discarded by the slew).

Run time
~~~~~~~~

The twelve runs took 108 s together in the sign-off's bench check at four
fingers, against an aim of 40 s, and the ``manager`` run took 18 s of that. The
eleven runs before it took 93 s (commit ``7988926``) and about 19 s in the
four-state simulator. The times move by about 10% with the load of the machine.
The RTL simulates at about 20,000 ``clk_core`` cycles a second there, and every
model case needs at least 1,535 frames before its first finger assignment, so
the model cases cannot be shortened much. The ``manager`` run needs 4,640
frames, because each of its four decisions comes one half-slot after the last.

Netlist checks
--------------

The sign-off runs the testbench on the synthesized and the routed netlist. The
project's own checks cover what it does not, each with a make target and a
fault target that must fail.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - check
     - fault that it must catch
   * - ``scan-shift``
     - routed
     - a distinct sequence through all 16 chains with ``scan_en`` and
       ``test_mode`` high and the resets released; every ``scan_out`` follows
       its ``scan_in`` after exactly the chain length that the stitch stage
       recorded, and every recorded flip-flop holds the bit that its position
       predicts
     - a chain cut short, two flip-flops exchanged in the record
   * - ``reset-unknowns``
     - routed, four states from an unknown start
     - each reset alone and all together, each held for its minimum length;
       from that length plus three cycles of the slowest clock that the reset
       reaches, ``sym_valid``, ``pready`` and ``pslverr`` are known in every
       cycle, and ``sym_data`` and ``prdata`` while they are qualified
     - ``pready``'s register without its reset
   * - ``ihp-bench``
     - IHP, synthesized
     - all twelve runs of the testbench with the IHP kit's models
     -
   * - ``ihp-beats``
     - IHP and sky130 routed
     - every beat and APB response of the ``workload`` and ``apb`` runs in the
       same ``clk_core`` cycle on both netlists
     - an IHP netlist with ``sym_data[0]`` inverted
   * - ``ihp-endpoints``
     - IHP and sky130 routed
     - the same timed endpoints with the same checks and exceptions under both
       kits' constraints, in both modes, scan pins aside
     - IHP constraints without the first ``set_max_delay``

The netlist simulations have no cell delays, so they say nothing of timing.

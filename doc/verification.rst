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
``python3 model/check_model.py`` checks the PN sequences, the Walsh despreading,
the chip queue and the committed cases without the RTL, and ``make cases``
regenerates the cases, whose figures are in ``tests/cases/README.rst``.

The chip queue checks include randomized streams that lose or add samples,
judged against what ``interface.rst`` (Samples) states for them
(``model/README.rst``, Self-checks). A stream that looks like one without lost or
added samples is judged as that one, and 12 samples stored in order within one
chip period are judged as the chip of that period.

.. list-table::
   :header-rows: 1

   * - streams
     - judged
     - failing
   * - with lost samples only, under the first and third rules
     - 1,586, and 1 judged without lost samples
     - 0
   * - with lost or added samples, under the three rules
     - 1,781, of which 2 with a chip read from added samples
     - 0
   * - without lost or added samples
     - 811
     - 0

A run of 20,000 more streams of each check, at seeds 1151 to 1153, found no
failure either (15,767 streams and 1 judged without lost samples, 11,568 and 6
judged without lost or added samples, and 16,217 without lost or added samples).

Streams that break the third rule are judged by what ``interface.rst`` states
for them, in four given streams and a sweep of added runs before a chip that
loses their indices. None fails.

.. list-table::
   :header-rows: 1

   * - streams
     - model
   * - takes on cycle 7, chips on cycles 0 to 11, an index 0 added on cycle 16
       of period 5, chip 6 without its index 0, and chips 11 to 14 on cycles 0,
       5, 10, 12, 14, 16 to 19, 21, 23 and 27
     - frame 6 takes the added sample with chip 6's samples 1 to 11,
       ``MISSED_CHIP_COUNT`` 0 for one lost chip
   * - takes on cycle 7, chips 0 to 3 on cycles 0 to 11 and the later chips on
       cycles 13 to 24, chip 6 silent with an index 0 added on its cycle 6, and
       chip 7 without its index 0
     - frame 6 writes zeros and frame 7 takes the added sample with chip 7's
       samples 1 to 11, ``MISSED_CHIP_COUNT`` 1 for two lost chips
   * - takes on cycle 27, chips 0 and 1 on cycles 20 to 31 and the later chips
       on cycles 11 to 22, a run of 2 or 8 samples added from cycle 31 of
       period 5, and chip 6 without the run's indices
     - frame 6 takes the added samples with chip 6's other samples,
       ``MISSED_CHIP_COUNT`` 0 for one lost chip
   * - sweep with the takes on cycles 7, 17 and 27: 834 of 9,261 streams
     - 63 as the row above, the others drop the 12 samples (``SLIP_COUNT`` 1)
       and frame 6 writes zeros (``MISSED_CHIP_COUNT`` 1)

Over every take from cycle 7 to 27 the sweep holds 4,395 streams that break
only the third rule, and none fails. Drawn as in the check with lost or added
samples, 1 of the 3,000 streams and 4 of 20,000 at seed 1152 break only the
third rule, and they also give what the text states.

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
   * - ``burst S0 S1 ... S23``
     - one chip period of 32 ``clk_fe`` cycles with ``Sj`` driven in cycle
       ``j + 8``, so that two chips can complete in one frame; never among the
       first two periods after the start or a ``corereset``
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
     - three different carrier PN offsets in acquisition, then a held tail in
       which every sample is 127 and NLMS runs at its largest step, so that chip
       estimates and pilot errors reach both 12-bit limits
   * - ``reassign``
     - a path fades for long enough that its finger is dropped and saves its taps,
       then returns and is assigned again with those taps
   * - ``config``
     - ``W0`` in mid-dwell, a PN offset and a slew written in traffic
   * - ``tagerr``
     - two chips in one chip period and chips sent a period ahead, so that
       chips are placed ahead of their periods or dropped, bad carrier codes,
       out-of-order and missing samples, a ``clk_fe`` reset in the middle of a
       chip, and the counters read back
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
       to a delay of 2 or 3, which drops it with its miss count kept, moves
       fingers 1 and 2 by twice the slew, and moves ``CHIP_COUNT`` by the slew
     - R3
   * - ``offsets``, ``reassign``, ``config``, ``tagerr``
     - the cases of those names, every beat and every ``read`` line checked;
       ``reassign`` and ``tagerr`` toggle ``sym_ready``; ``offsets`` and
       ``config`` go on after their case (below)
     - R4, S1; R2; R3, S1, S3; R1, R7
   * - ``offsets``, after the case
     - ``sym_ready`` low for 3,000 cycles from period 3,530 and a slew of 416
       chips at frame 3583, which drops finger 2 with its miss count kept while
       fingers 0 and 1 move by 832 half-chips; the first period after the stall
       is the first of the slewed half-slot, tagged first and on the period
       grid, and ``OVERFLOW_COUNT`` equals the periods discarded
     -
   * - ``config``, after the case
     - a core reset and a clean channel built by the testbench: one path at 120
       half-chips with fixed gains and no noise, pilot bursts, and all 16 Walsh
       codes of every carrier at equal amplitude with data bits from a hash;
       ``DWELL`` 2 applies at frame 511 and 3 at frame 1535, in mid-dwell, so
       the first dwell still ends after two half-slots (``FINGER0`` reads 0 at
       period 1,600 and finger 0 is active at 120 by period 2,620); with
       ``TRACK_THRESH`` 0, every data symbol of a period that a finger reaches
       has the sign sent (2,976 symbol halves), up to period 3,180
     -
   * - ``backpressure``
     - case ``short`` with ``sym_ready`` high half the time; then ``sym_ready``
       stays low for 1,600 cycles after six beats of a period, which then
       completes; output resumes with the next period tagged first, and
       ``OVERFLOW_COUNT`` reads 2 and clears
     - S5
   * - ``apb``
     - ``STATUS`` 100 and 400 cycles into the RAM clear, reset values, unmapped
       addresses, three patterns per field with every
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
       tag and a ``clk_fe`` reset in mid-chip each cost one chip; a core reset in
       traffic leaves at most one bad tag after the flush; a queued chip and five
       samples of the next start no frame, and a sixth sample starts them;
       with the first two chips at cycles 20 to 31 of their periods and later
       ones at 0 to 11, so that the queue holds two chips at every take, a bad
       tag, then two and then four silent periods give ``MISSED_CHIP_COUNT`` 1,
       3 and 7, with ``CHIP_COUNT`` following and no slip; with frames started
       on chips at cycles 0 to 11, so that the take falls before cycle 20, every
       other chip and then every chip moved to cycles 20 to 31 lose no chip, and
       after them a chip that ends after sample 7, followed by one whose sample 5
       carries index 9, costs the frames of these two chips alone; with the same
       start after one more core reset, an index 0 sent alone after a chip
       (added samples, below)
     - R1
   * - ``random_start``
     - case ``short`` from a random start state
     - R6
   * - ``manager``
     - the finger manager at its registers, on a stream that the testbench
       builds (below); the ``FINGER`` and ``SAVED_VALID`` reads of the table
       below; a bad tag at period 100 and three silent periods from 300, with
       the chip placement of ``phase``, give ``MISSED_CHIP_COUNT`` 1 and then 4,
       the chip queue trials below give the counts listed there, and the first
       assignment still finds every path at its delay
     - R1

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
   * - 3,300 to 4,619
     - absent
     - absent
     - 180
   * - 4,620 on
     - absent
     - absent
     - 181

Stream period ``k`` is taken by frame ``k``, in period ``k + 1``, so a counter
read at the start of period ``k + 2`` counts frame ``k`` and not frame ``k + 1``.
The take falls in cycle 28 of period ``k + 1``. A sample reaches the assembler
about four cycles after it is sent, so the samples sent up to cycle 24 are
handled before the take and later ones after it.
The chips are sent in consecutive cycles, on cycles 20 to 31 in periods 0 and 1
and on cycles 0 to 11 otherwise, except in the chip queue trials:

.. list-table::
   :header-rows: 1

   * - periods
     - stream
     - expected
   * - 400 to 459
     - even periods on cycles 20 to 31, odd ones on 0 to 11
     - no chip lost and no slip
   * - 500 to 539
     - cycles 20 to 31
     - no chip lost and no slip
   * - 560
     - one more sample in cycle 20, with carrier code 3
     - ``BAD_TAG_COUNT`` 2, no chip lost
   * - 580
     - one more sample in cycle 20, a second index 0
     - ``BAD_TAG_COUNT`` 3, no chip lost
   * - 619 to 679
     - 619 on cycles 2 to 13; 620 sends samples 0 to 5 in cycles 0 to 5,
       ``rst_fe_n`` is low from just before edge 11 of the period to just before
       edge 15, and samples 6 to 11 follow in cycles 23 to 28; 621 to 679 on
       cycles 20 to 31
     - only frame 620 writes zeros (``MISSED_CHIP_COUNT`` 5), no slip
   * - 680 and 681
     - 680 sends samples 0 to 7 in cycles 0 to 7, and 681 carries index 9 in
       cycle 5
     - frames 680 and 681 write zeros (6 and 7), frame 682 takes its chip,
       ``BAD_TAG_COUNT`` 3 more
   * - 719 to 721
     - 719 on cycles 20 to 31 after chips on 0 to 11, then 720 and 721 as 680
       and 681
     - frames 720 and 721 write zeros (8 and 9), ``BAD_TAG_COUNT`` 3 more, no
       slip
   * - 760 to 762
     - 760 on cycles 20 to 31 after chips on 0 to 11, 761 silent, 762 on cycles
       9 to 20, 11 cycles earlier than 760
     - frame 761 writes zeros (10 at the starts of periods 763 and 764), so
       frame 762 takes its own chip
   * - 800 to 805
     - 800 on cycles 20 to 31 after chips on 0 to 11, 801 silent, 802 to 804 on
       cycles 8 to 19, 12 cycles earlier than 800, and 805 on cycles 20 to 31
     - frames 801 to 803 take chips 802 to 804 (10 at the starts of periods 803
       and 805); chip 805 is still being assembled at the take of frame 804,
       which writes zeros (11 at the starts of periods 806 and 807), no slip
   * - 840 to 842
     - 840 on cycles 11 to 22 after chips on 0 to 11, 841 silent, 842 on cycles
       0 to 11, 11 cycles earlier than 840
     - frame 841 writes zeros (12 at the starts of periods 843 and 844), no slip
   * - 850 to 852
     - chips on cycles 0 to 11, 850 sends samples 0 to 5 in cycles 0 to 5, 851
       silent
     - frames 850 and 851 write zeros (13 and 14 at the starts of periods 852
       and 853), frame 852 takes its own chip
   * - 860 to 862
     - the same, with chips 858 to 864 on cycles 5 to 16
     - frames 860 and 861 write zeros (16 and 17)
   * - 870 to 874
     - 868 and 869 on cycles 20 to 31, 870 sends samples 0 to 5 in cycles 15 to
       20, 871 silent, 872 to 874 on cycles 4 to 15, 11 cycles earlier than 870
     - frames 870 and 871 write zeros (19 and 20)
   * - 880 to 884
     - as 870 to 874, but 882 and 883 on cycles 3 to 14, 12 cycles earlier than
       880, and 884 on cycles 20 to 31
     - frame 880 writes zeros (22), frames 881 and 882 take chips 882 and 883,
       and chip 884 completes after the take of frame 883, which writes zeros
       (23 at the start of period 885)
   * - 890 to 894
     - 888 to 890 on cycles 20 to 31, 890 ends after sample 7, 891 to 893 on
       cycles 0 to 11, 894 on cycles 20 to 31
     - frames 890 to 892 take chips 891 to 893, and frame 893 writes zeros (24
       at the start of period 894, 25 at 895)
   * - 900 to 904
     - as 890 to 894, but 901 lacks its index 0
     - chip 901's later samples complete chip 900 broken, so frame 900 writes
       zeros (27), frames 901 and 902 take chips 902 and 903, and frame 903
       writes zeros (28)
   * - 910 to 914
     - 908 and 909 on cycles 8 to 19, eight more samples with indices 0 to 7 in
       cycles 8 to 15 of period 910, then 910 to 913 on cycles 20 to 31
     - no chip lost (29)
   * - 920 to 924
     - as 910 to 914, with six added samples
     - no chip lost (30)
   * - 930 to 933
     - 928 and 929 on cycles 20 to 31, 930 sends its index 0 alone in cycle 16,
       931 to 933 on cycles 8 to 19
     - frame 930 writes zeros (32 at the start of period 932)
   * - 940 to 943
     - chips on cycles 0 to 11, one more index 0 in cycle 28 after chip 940, 941
       to 943 on cycles 20 to 31
     - no chip lost (33)
   * - 856 to 946, every tenth
     - a bad tag in sample 3
     - that frame alone writes zeros, and each of the ten trials before it adds
       2 to ``BAD_TAG_COUNT``, with no slip

Trials 760, 800 and 840 test the front end's rule for a chip after a period
without stored samples (``interface.rst``, Samples) at both ends of its bound.
Chips 760, 800 and 840 each send their first sample before the take of the
period before their own, so each is placed in the take after next. Chip 840
also completes before that take, while chips 760 and 800 send samples 5 to 11
after it.

The trials from 850 on test the two rules of ``interface.rst`` (Samples) for
streams that lose or add samples, and those streams of its two pairs that the
take of the manager stream can show. With X the first period of a trial's row,
``MISSED_CHIP_COUNT`` is read at the start of every period from X + 1 to X + 8.
In trials 850, 860 and 870 the partial chip is still being assembled at the take
of its period and moves to the next, and the reference keeps its anchors, so
chip X + 2 fits only its own period. Chip 872 lies 11 cycles before the partial
chip, the first rule's end point, and chip 882 lies 12 cycles before it. Trials
890 and 900 are the stream of the second pair that the block does not follow,
and trials 910 and 920 the stream that it follows. Trial 930 is the stream of
the first pair that the block follows. In trial 940 chip 941 sends its first
sample before the take, so period 941, which holds the added index 0 (anchor
-4), is the only one that it may use. It lies 24 cycles after that anchor, so it
is placed there by its own anchor, which alone starts the reference again, and
no chip is lost. The other stream of the first pair, in which the later chips
are taken a period late, and the second rule's end point need the take between
the added index 0 and the next chip's first sample, and are tested in the
``phase`` run (below). The bad tag six periods after each trial costs that frame
alone only while every frame takes its own chip.

The first search reads the chips of frames 464 to 1,070, and the three paths'
energies come from frames 514 to 649 (path 0 from 514 to 609, path 2 from 554 to
649), so the trials from 760 on change only hypotheses far from the paths. A
frame that takes the chip before or after its own from a trial to the end of the
stream moves every path by two half-chips at the fingers, and the ``FINGER1``
read at period 2,200 then finds another delay than 141 (139 when every frame
takes the chip after its own). The accesses in traffic are:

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
       and the delays of fingers 0 and 2, which may have moved there too, then
       ``CTRL`` written to 0x3 (tracking off from frame 2559)
   * - 2,553
     - fingers 0 to 2 active with no miss and ``SAVED_VALID`` 0: the decision of
       frame 2,543, which drops fingers 0 and 2, is made about six periods
       earlier but shows only from its apply frame 2,559
   * - 2,620
     - fingers 0 and 2 dropped, each keeping its delay and the miss count 1 that
       dropped it, finger 1 active with no miss, ``SAVED_VALID`` 0x3 (the two
       saves take sets 0 and 1); then ``SLEW`` written to 5 and back to 0 and
       ``PN_OFFSET1`` to 1 and back to 0, after which ``SAVED_VALID`` is still
       0x3, as a change written back before the apply frame changes nothing
   * - 2,700
     - both thresholds written to 0x20000 for the search from frame 3,583, in
       which carrier 1 shows path 2 at 128 half-chips less with a third of its
       energy
   * - 3,575
     - ``PN_OFFSET1`` written to 1, after the decision of frame 3,567, in which
       finger 1 misses, and before its apply frame 3,583
   * - 3,640
     - the offset change dropped every finger and discarded the decision in
       which finger 1 missed, so fingers 0 to 2 are inactive with their delays
       and miss counts kept (1, 0 and 1) and ``SAVED_VALID`` is 0, then ``CTRL``
       written to 0x5 (tracking on and NLMS off from frame 4607)
   * - 4,630
     - finger 0 active at 180 with no miss (it joins at the Walsh period from
       ``c = 4112``), finger 1 inactive at 141 with no miss, finger 2 inactive
       with miss count 1, ``SAVED_VALID`` 0
   * - 5,230
     - finger 0 still at 180 after the metric at ``c = 4696``, because without
       NLMS its taps keep their defaults, whose early and late metrics are 0

The last placement trial of ``phase`` starts frames after a core reset on chips
on cycles 0 to 11, as the moved placements do, so that the take falls in cycle 8
of the period after a frame's own and an index 0 sent alone in cycle 12 or later
is placed in the next period. Its chips are numbered from the first one after
the reset, and ``MISSED_CHIP_COUNT`` is read in cycle 16 of every period.

.. list-table::
   :header-rows: 1

   * - chips
     - stream
     - expected
   * - 6 to 11
     - chips on cycles 0 to 11, one more index 0 in cycle 24 after chip 6
       (anchor -8 in period 7), 7 to 9 on cycles 12 to 23, 20 cycles after it
     - every frame takes its own chip
   * - 12 to 23
     - the same with 13 to 17 on cycles 13 to 24, 21 cycles after it, a bad tag
       in 16, 18 silent, 19 on cycles 1 to 12, 12 cycles earlier than 17
     - frame 13 writes zeros, frames 14 to 16 take chips 13 to 15, frame 17
       writes zeros for the bad tag, frame 18 takes chip 17, and frame 19 its
       own chip
   * - 24 to 30
     - one more index 0 in cycle 28 after chip 24, 25 to 27 on cycles 20 to 31,
       28 silent, 29 on cycles 8 to 19, 12 cycles earlier than 27
     - frame 25 writes zeros, frames 26 to 28 take chips 25 to 27, and frame 29
       its own chip
   * - 21 and 31
     - a bad tag in sample 3
     - each costs its own frame alone; ``MISSED_CHIP_COUNT`` ends at 5,
       ``BAD_TAG_COUNT`` at 6 and ``SLIP_COUNT`` at 0

The second row is the second rule's end point and the third the stream of the
first pair that the block does not follow. A chip taken a period late completes
long before its take, so only a lost chip ends that, and a silent period
followed by a chip 12 cycles earlier places the next chip in its own period.

Not covered at the ports: counter saturation at 65,535 (too long to reach), a
counter clear in the same cycle as a counted event, an APB write aimed at the
apply frame's edge, and the exclusion of a finger until its window is full (R2),
which is an assertion inside the finger. R5 is an assertion in the searcher.
The scan inputs are held at 0, and ``test_mode`` is raised only in the last
check of the ``crossing`` run. Tap contents are seen only through the symbols of
the model cases, in which one finger at a time saves or loads a set, so an
assignment with two saves, a save and a load, or two loads is checked at the
registers only. No model case has a fourth finger, and no model case has a dwell
longer than one half-slot that reaches an assignment (the one in ``config`` is
discarded by the slew); the clean channel after that case has one of two
half-slots. That a sample on the ``clk_fe`` edge at which ``rst_fe_n`` falls is
written whole or dropped cannot be shown in a simulation without delays, and no
test covers it.

The ``random_start`` run passes in the sign-off's simulator, but fails in the
team's simulator with a two-state random start of the block at seeds 1 and 11
(not a project check; seen once by hand). Two causes were found. The
assertions of ``finger_manager`` and ``searcher`` sit in clocked blocks that
reset does not qualify, so the random state fires them at the first clock
edge, before the reset synchronizer's output falls. And that simulator clears
a register with an asynchronous reset only on a falling reset edge or a clock
edge: where the random start leaves the synchronizer's output low, registers
behind a closed clock gate (``est_i`` and ``est_q`` of an idle finger) keep
their random values, and the combiner sums them into the first symbol beat.
In the netlist and in silicon the reset level clears them, and the netlist's
four-state reset check sees every control output known. The assertions
now hold only out of reset, and the testbench's power-up gives every register a
reset edge before the first clock edge. Together they passed that run at six seeds
and the sign-off's bench check, and both are in the project
(``runs/012-random-start.rst``). The unit mutant runs' ``GATE_SIM_RANDOM_START``
gives an unknown start, not a random one.

Run time
~~~~~~~~

The twelve runs took 108 s together in the sign-off's bench check at four
fingers, against an aim of 40 s, and the ``manager`` run took 18 s of that. The
eleven runs before it took 93 s (commit ``7988926``) and about 19 s in the
four-state simulator. With the checks added for the unit mutants they took
134 s in the sign-off's bench check of ``runs/008-unit-mutants.rst``, on a
loaded machine, and the ``manager`` run took 21 s of that. In the closing run
close-3 (commit ``8994fd3``) they took 85 s, beside the project's checks. With
the tests for the unit mutants below (testbench of commit ``0172076``) they took 64 s in the
sign-off's bench and coverage checks alone. Those tests add no run and no
simulated time, so the difference is the load of the machine. The times move
with that load. The held tail of ``offsets`` (commit ``8c7e83d``) adds 372 frames
to that run, 2,509 us simulated against 2,206 us. Run alone on one core in the
sign-off's simulator, the run took 9.6 to 9.7 s before the tail and 11.0 to
11.3 s with it. In the sign-off's bench check on four cores of a loaded machine,
the twelve runs took 127 s at commit ``f48601d`` and 130 s at commit
``d26a52c``. In the closing run close-5 (commit ``2a8e238``) they took 159 s,
beside the project's checks, and 181 s in CI run ci-7 beside that closing run;
in the closing run close-6 (commit ``fd08e11``) 164 s. In the release run release-4 (sign-off 1.6d, layout of commit ``d68295b``),
beside one other sign-off run, they took 83 s; in close-7, beside
the release run and the project's checks, 152 s. The tests of release 1.3
add 3,073 us of simulated time (26,624 to 29,697 us), 2,595 us of it in the
clean channel of ``config``; in the closing runs close-8 and close-9 (commits
``1d45a40`` and ``817490b``), beside other runs, the twelve runs took 86 s and
83 s. The RTL simulates at about 20,000 ``clk_core`` cycles a second there, and every
model case needs at least 1,535 frames before its first finger assignment, so
the model cases cannot be shortened much. The ``manager`` run needs 5,240
frames, because each of its four decisions comes one half-slot after the last
and its NLMS check waits for the metric frame after that. Its chip queue trials
lie within that stream and add no simulated time, and the moved placements of
``phase`` add 43 us to that run. In the closing runs close-10, close-12 and
close-13 (commits ``bcc1f79``, ``0358916`` and ``4c53976``), beside other runs,
the twelve runs took 71 s, 73 s and 72 s.

The trials of lost and added samples add no simulated time to ``manager``
(4,273.4 us) and 35.1 us to ``phase`` (2,195.6 to 2,230.7 us). In the sign-off's
bench check on four cores the twelve runs took 76 s before and after them
(commits ``81b26fd`` and ``363f583``), and run alone in the sign-off's simulator
``manager`` took 13.0 to 13.2 s and ``phase`` 6.4 s with either testbench. In that
simulator each call site of a task that waits adds to the time of every run,
also of runs that never reach it, so each trial reads its counts from one call
site in a loop. With a call site per read, ``crossing`` took 1.92 s instead of
1.58 s. In the closing run close-14 (commit ``d56ec94``), beside CI run ci-17,
the twelve runs took 92 s, and in close-15 (commit ``a617eb7``, with the checks
of the finger manager's apply-frame status), beside CI run ci-19, 79 s.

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
       kits' constraints, in both modes, scan pins aside; each sky130 copy of
       a clock gate is folded onto its gate when constrained alike, and is a
       difference otherwise (seen failing on a listing with one copy's hold
       check removed, run ep-close6 in ``runs/022-close-6.rst``)
     - IHP constraints without the first ``set_max_delay``

The netlist simulations have no cell delays, so they say nothing of timing.

Unit mutants
------------

The sign-off's mutant check leaves out ``finger`` and ``sample_frontend``
(``[[mutants.keep]]`` in ``signoff/rake_rx.toml``). Its mutant flow rewrites
their variable part-select stores (``est_i`` and ``est_q`` of the finger,
``assembly_next`` of the front end) into selects that its own simulator evaluates
wrongly, so that every run fails with no mutant on. This is a fault of the
command, and the design is not changed for it. ``make unit-mutants`` stands in
for the check on these two units, with mutants written by hand in operators,
constants and conditions of both the datapath and the control logic.

``scripts/unit_mutants.toml`` gives each mutant as a line pattern, an original
text, its replacement, its kind and the change it makes. ``scripts/unit_mutants.py``
plants each mutant in its own copy of ``rtl/`` under ``build/unit-mutants/work/``,
and fails before any run if a pattern is not on exactly one line of its file or
the original text is not exactly once on that line. It runs every bench run of
``designs/rake_rx.json`` in the simulator (``RTL_SIM`` in ``tools/tools.mk``),
four at a time, first with no mutant, where every run must pass, and then for
each mutant in the listed order up to the first run that fails. The
``random_start`` run takes the random start option of the netlist runs
(``GATE_SIM_RANDOM_START``).

.. list-table::
   :header-rows: 1

   * - outcome
     - rule
   * - caught
     - a run prints ``BENCH FAIL``, or ends with exit 1 after the testbench
       printed its first line
   * - survived
     - every run ends with exit 0 and ``BENCH PASS``
   * - not run
     - a time-out (five times the run's time with no mutant, at least 120 s), a
       crash, a build error or a run with no verdict

The table goes to ``build/unit-mutants/report.txt``. The target fails on a
mutant that was not run, and on a survivor unless the ``unit-mutants`` row of
``signoff/pending`` names it, as the route check passes only the rows listed
there. ``make unit-mutants-fault`` replaces every bench run by a
command that prints ``BENCH PASS``, and passes only if every mutant is reported
as survived and the script fails. Both run in CI after the sign-off's bench
check, and in ``make signoff``.

Run um-2 (commit ``6172750`` with the testbench of ``runs/008-unit-mutants.rst``)
took 274 s with four runs at a time, and F03, F18, S06, S11, S15 and S16
survived it.

With the tests below, run um-3 (``make unit-mutants`` at commit ``0b7cb4d``) took
96 s with four runs at a time, and the twelve runs with no mutant took 32 s of
run time. Run um-4 (``make unit-mutants`` at commit ``d26a52c``), with the held
tail of ``offsets`` for F03, took 216 s with four runs at a time on a loaded
machine, and the twelve runs with no mutant took 59 s of run time. In the same
conditions the testbench of um-3 took 178 s, and 57 s with no mutant (commit
``f48601d``). Run um-5 (``make unit-mutants`` at commit ``9b53f59``, release
1.3) took 140 s with four runs at a time beside two sign-off runs. Run um-6
(``make unit-mutants`` at commit ``a35de67``, with the chip queue placed by
anchors and the manager trials at the ends of its bound) took 93 s with four
runs at a time, and the twelve runs with no mutant took 26 s of run time. It
gave the same counts as um-5, in which the chip queue and its four mutants were
those of release 1.3. Run um-7 (``make unit-mutants`` at commit ``363f583``,
with S17 and the trials of lost and added samples) took 89 s with four runs at a
time, and the twelve runs with no mutant took 25 s of run time. Its result is in
the table below.

.. list-table::
   :header-rows: 1

   * - unit
     - kind
     - mutants
     - caught
   * - ``finger``
     - datapath
     - 9
     - 9
   * - ``finger``
     - control
     - 9
     - 8
   * - ``sample_frontend``
     - datapath
     - 6
     - 6
   * - ``sample_frontend``
     - control
     - 11
     - 10

The mutants in this table are caught by tests written for them. None of these
tests adds a run. The test for F03 lengthens ``offsets``, and the moved
placements and added samples of ``phase``, which catch S11 and S06 first,
lengthen that run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test
     - caught by
   * - S06
     - anchors measured against the take after next are one ``clk_fe`` cycle
       short
     - chip 842 of the ``manager`` stream, 11 cycles earlier in its period than
       chip 840 across a silent period; chip 840 completes before the take of
       the period before its own, so every anchor of the reference comes out a
       cycle late with the mutant, chip 842 then lies within 20 cycles of it in
       the period of the next take, and frame 841 takes it instead of writing
       zeros; and chip 13 of the added samples of ``phase``, 21 cycles after an
       index 0 sent alone and placed in the take after next, which the mutant
       measures 20 cycles after it, so that frame 13 takes chip 13 instead of
       writing zeros
     - ``phase``, period 14; ``manager``, period 843
   * - S11
     - a chip goes to the take after next whenever its anchor fits there
     - the moved placements of ``phase``; and chip 802 of the ``manager``
       stream, 12 cycles earlier than chip 800 across a silent period, which fits
       the periods of both takes and goes to its own with the mutant, so that
       frame 801 writes zeros
     - ``phase``; ``manager``, period 803
   * - S17
     - a take that moves a chip still in assembly also empties the reference
     - chip 852 of the ``manager`` stream, after chip 850 stops after sample 5
       and period 851 is silent; chip 850 moves at the take of its period, and
       on the emptied reference chip 852 fits period 851, whose frame takes it
       instead of writing zeros
     - ``manager``, period 853
   * - F18
     - the late metric leaves out carrier 2
     - ``TRACK_THRESH`` 24,000 in case ``reassign``, between the margins by which
       finger 1's early metric exceeds its late metric at ``c = 1624`` with and
       without carrier 2, so that the finger moves only when carrier 2 is left out;
       the model checks that its own version of this fault changes the beats
     - ``reassign``, beat 2,424
   * - S15
     - the RAM clear stops after 256 words
     - a ``STATUS`` read 400 cycles after the core reset's release, when the
       512-cycle clear still runs
     - ``apb``
   * - F03
     - the 12-bit saturation gives 2046 at the positive end
     - the held tail of case ``offsets``, in which every sample is 127 with
       ``MU_SHIFT`` 0 and ``PILOT_AMP`` 255; the window's power lies just below
       ``2**18``, so the normalized step is 1.97; in the pilot burst from
       ``c = 2512`` an estimate or pilot error beyond 2,047 that comes out one
       less changes the tap update, and at this step the loop keeps the
       difference instead of letting it decay; the model checks that its own
       version of this fault changes the beats
     - ``offsets``, beat 3,771
   * - F11
     - a finger is included from a period whose first frame finds its fill
       count at 3
     - the slew of -67 chips in case ``config``, after which the next period
       starts three frames after the slew, before finger 0's window is full
     - ``config``

The trial of chip 762 catches neither S06 nor S11. Chip 760's samples 5 to 11
are measured against the next take, which S06 leaves exact, and they hold the
earliest anchor of the reference against which chip 762 is judged. S11 favours
the take after next, where chip 762 belongs anyway.

Two mutants survive, and the ``unit-mutants`` row of ``signoff/pending`` names
both, so the target passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - F12
     - an assigned finger's fill count starts at -2 instead of -3
     - Equivalent. A finger is assigned only at an apply frame without a slew,
       which starts a Walsh period, and inclusion is decided only in the first
       frame of a period. Either start value is below 4 in the assignment frame
       and 5 in the first frame of the next period.
   * - S16
     - reads go on for one cycle instead of two after a ``clk_fe`` reset
     - S16 survives with the FIFO's port register of release 1.3 too, and why it
       is equivalent at the ports with that register has not been worked out.
       Before the register, the FIFO took no sample once ``rst_fe_n`` was low,
       so the write pointer of the last sample changed before the reset, and in
       this simulation without delays its synchronizer in ``clk_core`` showed it
       no later than the reset's own synchronizer. The sample was therefore read
       in the first cycle of the tail, and its chip was queued with either tail.
       The second cycle covers a pointer synchronizer that resolves one cycle
       later than the reset's, which the simulator does not model. A ``clk_fe``
       reset just after sample 11, tried at all 84 ``clk_core`` phases of the
       ``phase`` run in release 1.2, lost no chip with or without the mutant.

S15 was listed as invisible at the ports, since every chip buffer word is
written before it is read, the first accumulation of a dwell writes its
energies, and a tap set is loaded only once a save has set its valid bit. That
holds for the RAM contents, but the clear's length is seen at the ports, in
``STATUS`` bit 1 and in when frames can start after a core reset.

F03 was listed as lost in the combiner and in the step normalization, because
NLMS trained on the model cases' channels keeps estimates far below 2,047 and a
difference of one in a Walsh sum is either clipped or rounded away by
``SCALE``. That holds at a normalized step near 1, where the loop lets a
difference in the error decay. A step near 2 keeps it, and the taps then swing
far enough for the estimates and errors to reach their limits.

Apply-frame status of the finger manager
----------------------------------------

``finger_manager`` is in the sign-off's mutant check, which draws its own
mutants. A fault of one line in it passed every test of the bench of release
1.5: the guard of the update of the miss counts and the saved sets' valid bits,
tags and pointer inverted (``end else if (!(apply_next)) begin``), so that the
update runs in every cycle except that of ``apply_next``. The ``manager`` run
now catches it three ways (the accesses of periods 2,553, 2,620 and 3,575 in
the table of the ``manager`` stream above): it reads the status between a
decision and its apply frame, writes a slew and a PN offset and writes each
back before the apply frame, and writes a PN offset change after the decision
that it discards. Each of the three fails alone with the fault planted in the
project's simulator, and the whole bench fails on it at period 2,553 in the
sign-off's (``runs/030-release-1-5-1.rst``). No check of the project plants
this fault again: ``scripts/unit_mutants.toml`` holds no mutant of
``finger_manager``, since the script needs at least ten mutants of both kinds
for each unit that it holds, and the faulty line has the same text as another
line of the file, which a line pattern cannot tell apart.

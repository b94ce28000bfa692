Unit mutants
============

The sign-off's mutant check carries no mutant in ``finger`` or
``sample_frontend`` (``runs/006-mutants.rst``), and the finger's NLMS loop is the
block's main risk. ``make unit-mutants`` now plants 34 hand-written mutants in
the two units, 18 in the finger and 16 in the front end, and runs the twelve
bench runs in the simulator on each. Its rules and the reasons for the
survivors are in ``doc/verification.rst`` (Unit mutants).

Run um-1 (commit ``6172750``, testbench unchanged) caught 24 of 34 in 245 s. The
ten survivors were the mutants whose effect no run checked exactly: NLMS_EN, the
chip counter after a slew, the frame start rule, the FIFO flush after a core
reset, the slip and queue wrap paths, the RAM clear, the reads after a
``clk_fe`` reset, positive saturation, and carrier 2 in the late metric.

Four of them were answered with checks derived from the specification:

* ``workload``: ``CHIP_COUNT`` read 20 frames apart across the slew must differ
  by 20 plus the slew.
* ``phase``: after a core reset in traffic at most one bad tag is counted,
  because the flush discards what the FIFO held and the stream goes on in order.
  A queued chip with five samples of the next must not start the frames
  (``STATUS[0]`` low, ``CHIP_COUNT`` 0), and a sixth sample must start them.
* ``manager``: ``CTRL`` is written to 0x5 (tracking on, NLMS off) for the
  assignment at frame 4607, and path 2 moves half a chip later from stream period
  4,620. Default taps have zero early and late metrics, so finger 0 must still
  be at 180 after the metric at ``c = 4696``. The run now needs 5,240 frames
  instead of 4,640.

The mutants failed these checks as follows:

.. code-block:: text

   workload: 20 frames over a slew of -74: CHIP_COUNT reads 3664, expected 3516
   phase: STATUS reads 00000001 with a queued chip and five samples of the next
   phase: BAD_TAG_COUNT reads 2 after a core reset in traffic
   manager: with NLMS off, after the metric at c = 4696: FINGER0 reads c00000b5,
       expected active 1, delay 180, 0 misses

Run um-2 (the same commit with these checks) caught 28 of 34 in 274 s, with four
runs at a time while other jobs ran on the machine.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - kind
     - change
     - um-1
     - um-2
   * - F01
     - finger
     - datapath
     - filter I sum adds the Q x Q product of antenna 0
     - workload
     - workload
   * - F02
     - finger
     - datapath
     - I chip estimate truncated instead of rounded
     - workload
     - workload
   * - F03
     - finger
     - datapath
     - 12-bit saturation to 2046 at the positive end
     - survived
     - survived
   * - F04
     - finger
     - datapath
     - window power leaves out Q squared of antenna 1
     - workload
     - workload
   * - F05
     - finger
     - datapath
     - NLMS step shift one larger
     - workload
     - workload
   * - F06
     - finger
     - datapath
     - pilot error I adds the estimate
     - workload
     - workload
   * - F07
     - finger
     - datapath
     - update term Q without the conjugate of the sample
     - workload
     - workload
   * - F08
     - finger
     - datapath
     - tap update I truncated instead of rounded
     - workload
     - workload
   * - F09
     - finger
     - datapath
     - early-late metric takes tap I of antenna 0 signed
     - workload
     - workload
   * - F10
     - finger
     - control
     - last pilot chip of the burst makes no update
     - workload
     - workload
   * - F11
     - finger
     - control
     - finger included one frame before its window is full
     - workload
     - workload
   * - F12
     - finger
     - control
     - assigned finger included in the seventh frame
     - workload
     - workload
   * - F13
     - finger
     - control
     - a move later rotates the taps the wrong way
     - workload
     - workload
   * - F14
     - finger
     - control
     - a dropped finger keeps its chip estimates
     - reassign
     - reassign
   * - F15
     - finger
     - control
     - filter sum restarts at tap 1
     - workload
     - workload
   * - F16
     - finger
     - control
     - NLMS_EN ignored
     - survived
     - manager
   * - F17
     - finger
     - control
     - carrier 2 updates with the step of carrier 1
     - workload
     - workload
   * - F18
     - finger
     - control
     - late metric leaves out carrier 2
     - survived
     - survived
   * - S01
     - sample_frontend
     - datapath
     - stream index antenna*2 + carrier
     - workload
     - workload
   * - S02
     - sample_frontend
     - datapath
     - I and Q exchanged in the chip word
     - workload
     - workload
   * - S03
     - sample_frontend
     - datapath
     - a frame without a chip writes a stale chip
     - tagerr
     - tagerr
   * - S04
     - sample_frontend
     - datapath
     - slew subtracted from the chip counter
     - survived
     - workload
   * - S05
     - sample_frontend
     - datapath
     - combiner chip one ahead of n - 511
     - workload
     - workload
   * - S06
     - sample_frontend
     - datapath
     - queue tail index not wrapped at 3
     - survived
     - survived
   * - S07
     - sample_frontend
     - control
     - bad-tag test of a chip start compares with 1
     - tagerr
     - tagerr
   * - S08
     - sample_frontend
     - control
     - a bad carrier does not take the expected place
     - tagerr
     - tagerr
   * - S09
     - sample_frontend
     - control
     - a broken chip is queued
     - tagerr
     - tagerr
   * - S10
     - sample_frontend
     - control
     - frames start with five samples of the next chip
     - survived
     - phase
   * - S11
     - sample_frontend
     - control
     - a slip at the take moves the head by one entry
     - survived
     - survived
   * - S12
     - sample_frontend
     - control
     - missed-chip event on a queue of one chip
     - tagerr
     - tagerr
   * - S13
     - sample_frontend
     - control
     - apply frames every 512 chips
     - workload
     - workload
   * - S14
     - sample_frontend
     - control
     - flush ends before the FIFO is empty
     - survived
     - phase
   * - S15
     - sample_frontend
     - control
     - RAM clear stops after 256 words
     - survived
     - survived
   * - S16
     - sample_frontend
     - control
     - reads stop one cycle sooner after a ``clk_fe`` reset
     - survived
     - survived

S15 also survived in four states, in which an SRAM word that was never written
reads as unknown, which agrees with the finding that no word is read before it
is written. For S16 a copy of the ``phase`` run with a ``clk_fe`` reset right
after sample 11 of one chip in each of its 84 trials was run outside the bench,
on the design and on the mutant. Neither lost a chip, so that check was not kept.

``make unit-mutants-fault`` reported 0 caught and 34 survived with every bench
run forced to pass, and passed. With the changed testbench the sign-off's
lock, design, bench, coverage and mutant checks (``--only``, four jobs, 36
minutes on a loaded machine) gave:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 814 s
           note: the runs took 134 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  mutants      4 of 4 items passed, 2147 s
   SIGNOFF PARTIAL rake_rx (not signed off): 5 passed

Its mutant check caught 26 of 30 over all modules and 15 of 20 in control logic,
as in run mut-2. A comment in the testbench was reworded after these runs.

Not done: the mutants ran in the team's simulator only, not in the sign-off's.
The simulator's random start of the RTL registers (seeds 1 and 11) makes the
``random_start`` run fail on the unchanged design, with an assertion of the
finger manager at 2 ns, before reset has acted, and a first beat of saturated
symbols. This was not diagnosed, and the mutant runs use the four-state start of
the netlist runs instead. F03 and F18 need a new model case, which was not
written. The ``make unit-mutants`` target fails while the six survivors stand.

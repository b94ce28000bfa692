rake_rx design review
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more later in the same way. Each finding
below was worked through a concrete case. The table keeps the failing case, its
severity, the fix that the specification now carries (or the reason for none)
and the bench run or flow result that covers it. Bench runs are the ``+test``
names of ``tb/tb_rake_rx.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both clocks are locked to the chip rate, so a chip completes at a fixed
       frame phase. Near the take point one frame finds no chip and the next
       finds two; taking the newest drops one, and every path moves by two
       hypotheses. A bad tag or a ``clk_fe`` reset in mid-chip loses a chip the
       same way.
     - serious
     - RAM clear and FIFO flush after a core reset, frames start at one and a
       half queued chips, every chip is placed in its chip period by the cycles of
       its samples and taken by that period's frame, a period without a chip is
       written as zeros and counted, and a chip left without a period is dropped
       and counted. All counts in ``clk_core``.
     - ``phase`` (84 stream phases, bad tag, ``clk_fe`` reset in mid-chip),
       ``tagerr``
   * - R2
     - The tap bank's clock gate opened only on pilot updates, so a tap load after
       a dwell was lost, and a moved finger fed stale samples to the combiner and
       the NLMS while its window refilled.
     - serious
     - The gate also opens on loads, shifts and initialization. A moved or
       assigned finger is excluded until its window is full (five frames, eight
       after an assignment).
     - ``reassign``
   * - R3
     - Writing ``W0`` moved every finger and the Walsh period, and a PN offset
       written in mid-half-slot trained the NLMS on MAC chips.
     - serious
     - Finger delays are relative to the combiner chip, whose latency is fixed.
       All configuration is shadowed and applied at half-slot boundaries. The
       effects of a slew, a PN offset and ``W0`` are specified.
     - ``config``
   * - R4
     - With carrier PN offsets such as 0, 320 and 704 chips no frame was free of
       accumulation for the energy scan.
     - serious
     - The final sums of each block go from the accumulation to the finger
       manager, which keeps a running peak list, so no scan is needed.
     - ``offsets``
   * - R5
     - The batch order and deadlines were unstated.
     - minor
     - Batches run block by block, six streams each, released when complete;
       the deadline is about 400 frames after release.
     - searcher assertion that no batch reads an overwritten word
   * - R6
     - Energies, unsaved tap sets and unwritten buffer words started random and
       could place fingers on random hypotheses.
     - serious
     - Every RAM is cleared after each core reset; saved-set valid bits are flops
       cleared by reset; the first accumulation of a dwell writes.
     - ``random_start``, ``resets``, gate simulation from random starts
   * - R7
     - A drop count kept in ``clk_fe`` during a reset needed an unlisted
       crossing.
     - minor
     - Missing chips and bad tags are counted in ``clk_core``.
     - ``tagerr``, ``phase``
   * - R8
     - Port-1 pins of every SRAM lie on all four sides, so tie-offs need routing
       room all round.
     - serious
     - Every port-1 input is tied; macros stay 20 um inside the core and 60 um
       apart.
     - floorplan check; sign-off macros check on the routed layout, 11 of 11
       (run full-2)
   * - R9
     - Rows of four 512-word macros needed a core over 3,000 um wide, reached
       only above about 0.97 mm2 of cells.
     - serious
     - Rows of three chip buffers and a tap RAM, energy RAMs at the east edge.
     - floorplan script and check at the chosen finger count and at three
   * - R10
     - A rotated tap RAM's supply bars run beside the met5 straps and cannot be
       reached.
     - serious
     - Macros are never rotated.
     - floorplan check (orientations), sign-off grid and macros checks, both
       passing on the routed layout (run full-2)
   * - R11
     - A flat 90,000-cell flow was expected to need hours to route, against a
       30-minute CI aim.
     - serious, not accepted
     - No change; the run time is measured and recorded in ``runs/``. The flow
       routes the full design in about ten minutes.
     - CI log of the full-size flow (``runs/004-ci.rst``, ``runs/007-ci-routed.rst``)
   * - R12
     - Sign-off holds port registers within 0.5 ns of the mean clock arrival,
       tighter than the 0.7 ns skew budget.
     - minor
     - The tree places port registers within 0.3 ns of the mean.
     - sign-off clocks check and ``make clock-report``: port registers within
       0.191 ns of the mean at ss_100C_1v60 (run full-2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The PN offset moved the pilot burst, but EV-DO slots follow system time in
       every sector. Carrier 1 at offset 8 had its burst expected at chips 976 to
       1071, so its search and NLMS used traffic chips, and its search block 0
       was complete only at chip 1086.
     - serious
     - The PN offset moves only the carrier's PN sequence. Burst, half-slots and
       Walsh periods are the same for all carriers.
     - ``offsets``, ``config``
   * - S2
     - A reset of one domain cleared flops that another domain was sampling: a
       write could land in part or in another register, and a failed read could
       look good.
     - serious
     - Resets reach other domains only through synchronizers, which block the
       crossing before the sending half clears it, three of its own cycles later.
       Held address, data and response have no reset. Minimum reset lengths
       include this time.
     - ``crossing`` (each reset in each cycle of a transfer)
   * - S3
     - A dwell restarted by a ``W0`` write kept the energies of the abandoned
       half-slots, and the manager placed a finger where there was no path.
     - serious
     - The first accumulation of a dwell writes instead of adding. A slew or a
       PN offset change restarts the dwell too.
     - ``config``
   * - S4
     - The energy RAMs covered the pin faces of both tap RAMs and left no cell
       area within 100 um of their read registers.
     - serious
     - 120-um cell channels between each tap RAM's pin face and the energy RAM.
     - floorplan script and check
   * - S5
     - After a long ``sym_ready`` stall the decoder could not tell that a Walsh
       period was lost, because only the first period of a half-slot is tagged.
     - serious
     - The new period is discarded whole and counted, and output resumes only
       with the next period tagged first of a half-slot.
     - ``backpressure``

Clock plan review
-----------------

The change to gates copied to leaf clusters, with the tree builder above the
leaves, was reviewed in the same way before it was routed, on its database at
the clock tree stage (run A of ``runs/009-clock-leaves.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A copy of a finger gate drove 12 reset flip-flops (2.44 fF a clock pin)
       over a 91 um half perimeter, about 50 fF, and its clock pins reached
       0.17 ns of slew at the typical corner against 150 ps. Twelve registers
       within 80 um does not bound the load.
     - serious
     - Leaves held to an estimated load (38 fF a gate, 60 fF a buffer) in
       place of a span. The routed run A failed the sign-off's clock check on
       276 pins, as found.
     - runs A (routed, sign-off clock check) and K to N
   * - C2
     - The latest register is 4.25 mm from the port, but the branch to a
       searcher leaf 1.87 mm away runs 3.7 mm through the centre of the die.
       Levels 5 to 10 cost 2.38 ns for 1.07 mm. The tree shape cannot reach
       4.3 ns, and the leaves do not change the number of levels.
     - serious
     - None kept: the attempt was taken out, and the miss stays listed with
       the old tree's 4.877 ns. A tree from the port with taps of measured
       load is the next attempt.
     - ``runs/009-clock-leaves.rst``, ``signoff/pending``
   * - C3
     - 3,660 of 4,814 gate copies drove one to three registers (tap word
       gates 2.4 on average), since a gate's registers are spread over
       230 x 310 um. Each copy's clock pin (4.3 fF) loads the tree more than
       the register it serves.
     - medium
     - Leaves sized by load (3,297 gates); the attempt was taken out.
     - runs K to N
   * - C4
     - Each copy's latch is clocked every cycle, about 13 mW more at the
       typical corner for 4,661 copies, which the enables do not gate.
     - minor
     - Taken out with the attempt.
     - none
   * - C5
     - The setup slack quoted for the attempt did not match the stage log
       (+0.142 ns there).
     - minor
     - Figures in ``runs/009-clock-leaves.rst`` are taken from the reports.
     - none

Checked without a fault: the gates' enable timing (worst +0.891 ns at ss
through five enable buffers), hold at ff in both modes (+0.100 ns at the
repair margin), gated against ungated skew (0.403 ns at ss, 0.178 ns at ff),
port registers (within 0.179 ns), SRAM clock pins (0.092 ns apart), and the
test enable of every copy traced to ``test_mode``.

Clock structure review
----------------------

The designed ``clk_core`` tree of ``flow/clock_distribution.tcl`` was reviewed
in the same way before it was routed a second time: on its database at the
clock tree stage (run e1, placement estimate) and on the first routed layout
(run d1, the router's extraction), by timing sessions of both
(``runs/021-clock-structure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - 7,171 of 22,504 ``clk_core`` clock pins under 343 of 1,014 leaves had
       more than 150 ps of slew at the typical corner on the routed layout
       (worst 234.5 ps at ``g_finger[3].u_finger.g_tap[9].word[16]``). Leaf
       clusters were cut by count alone, and 237 leaves measured more than
       300 um across and up together.
     - serious
     - Leaves, gate copies and pad clusters are held to 160 um across and up
       together. On the estimate, leaves over 200 um had carried nearly all
       the slow pins.
     - run i2 (worst register clock pin 0.210 ns at ss on the estimate); the
       sign-off's clock check was not run on it
   * - K2
     - A port register, ``u_finger_manager.u_tap_ram_0.rdata[30]``, arrived
       0.317 ns before the mean of the port registers at ss. The ``clkbuf_2``
       pad in place of a gate was 0.142 ns faster than the gate at ss and
       0.039 ns at ff.
     - serious
     - ``clkbuf_1`` pads, the H-tree's box taken from the registers alone, so
       that the SRAM pins at the die's edges join loaded regions, and early
       collectors and pads slowed step by step towards a fixed aim.
     - run m1r, routed: within 0.181 ns (run i2 without the steps: 0.361 ns
       outside)
   * - K3
     - Skew at ss was 0.647 ns on the router's extraction against the plan's
       aim of 0.6 ns, with ungated sinks earliest.
     - medium
     - As K2.
     - run m1r, routed: 0.486 ns (run i2: 0.784 ns)
   * - K4
     - The 32 taps drove 0 to 7 collectors, and ``clkinv_h_h00001`` drove
       nothing.
     - medium
     - H-tree nodes without loads below them are left out; the steps of K2
       even the light regions.
     - run i2 (62 H-tree inverters for 32 taps, none without load)
   * - K5
     - ``u_searcher.busy``, the enable of the searcher's gate, drove 55 gate
       copies over 1,653 um without a buffer at the clock tree stage (3.89 ns
       of slew at ss).
     - minor
     - ``repair_design`` runs once the gates are copied, with the tree held.
     - run i2 clock tree stage log
   * - K6
     - The leaf sizing after the tree could not act on ``clkbuf_16`` leaves.
     - minor
     - The span limit of K1 takes its place for ``clk_core``; the sizing stays
       for the ``clk_fe`` and ``pclk`` leaves of the tree builder.
     - run i2

Checked without a fault: every sink traced to the port through exactly eight
inverters, the enable, test enable and cell of each of the 636 gate copies of
run d1 equal to its gate's, every test enable traced to ``test_mode``, hold at
ff (+0.130 ns routed), the gates' enable setup (+0.52 ns routed), the SRAM
clock pins against their capture registers (-0.246 to +0.217 ns) with 3.486 ns
of setup slack on the half-cycle read, the reset synchronizers on the tree, and
the high phase shortened by at most 0.188 ns at ss. Not checked in the review:
the shift mode on the routed layout and the slack at the typical corner. Found
after the review: the equivalence job with free registers did not decide the
gate copies of run i2 within its hour; with registers paired and copies of
clock gates allowed it proves that netlist in about two minutes.

Clock power review
------------------

The tree with few gate copies, a buffer behind each gate and leaves sized to
their loads (``runs/024-clock-power.rst``) was given to one reviewer with the
requirements and the plan, for about ten minutes, on the clock tree stage
databases of attempts r1 and r2. The structure was not released, so no fix
below is in the release layout; the release keeps the close-6 tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Insertion over 4.5 ns at ss on the estimate already: 4.719 ns in r1
       at ``u_combiner.g_staging[23].beat[29]``, through a collector trimmed
       to ``clkbuf_4`` (0.595 ns) and a gate buffer trimmed to ``clkbuf_2``
       (0.419 ns). The trim's aim is the untrimmed tree's latest register,
       4.537 ns on the flow's estimate, with no bound.
     - serious
     - Bound the aim by the insertion budget less the routing margin, and
       never trim both a collector and the buffer below it on one branch.
     - routed r1: 4.621 ns, failed; not built further
   * - P2
     - Skew over 0.7 ns at ss on the estimate: 0.868 ns (r1) and 0.790 ns
       (r2) from ``g_finger[1].u_finger.fing_addr_b[2]``. The trim looks only
       at the latest register below a cell, so early sinks under an untouched
       collector stay early.
     - serious
     - Trim against the earliest register too, and stop the stage when the
       estimated skew exceeds about 0.55 ns.
     - routed r1 to r3: 0.933, 0.769 and 0.858 ns, failed; not built further
   * - P3
     - Trimmed collectors and gate buffers have no slew bound:
       ``clkbuf_collector_84`` at ``clkbuf_2`` gave 0.408 ns of slew at ss,
       and a ``clkbuf_2`` may drive a 500-um cluster's leaves.
     - medium
     - Take a trim step back when its loads would exceed the inner slew.
     - routed r1 and r2, whose latest branches ran through such buffers; r3
       left the buffers untrimmed
   * - P4
     - The gate enable setup loses the new buffer's delay: the worst GATE pin,
       ``g_finger[1].u_finger.g_tap[21].u_tap_gate.u_cell``, had +0.524 ns on
       the estimate, with its launch register at 4.273 ns and the gate's
       clock at 2.707 ns; 73 of 248 GATE pins under 1 ns.
     - medium
     - Budget the enable path in the plan, or feed the gates' clock pins
       later.
     - the sign-off's slack check passed on r1 to r3 (+0.200, +0.219 and
       +0.451 ns at ss)
   * - P5
     - Port registers within 60 to 80 ps of the 0.3-ns limit on the estimate.
     - minor
     - A collector of their own at the mean arrival.
     - routed r1: 0.355 ns, failed; r2 and r3 passed (0.251, 0.194 ns)

Checked without a fault on the estimate of r1: the SRAM clock pins (spread
0.326 ns at ss, worst half-cycle read +3.432 ns), the reset synchronizers
(recovery +3.002 ns at ss, removal +0.187 ns at ff), scan shift setup
(+1.175 ns), the ff skew (0.343 to 0.353 ns) and every gate copy's clock,
enable and test enable. Not checked: routed figures (none existed then), the
clock pin slew at the typical corner, and register-to-register hold apart
from the flow's own figure.

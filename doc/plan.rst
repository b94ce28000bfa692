rake_rx specification
=====================

rake_rx is the EV-DO Rev B rake-equalizer receiver of the handset modem. It takes
half-chip-spaced samples of three carriers on two antennas from the front end's
decimators and delivers despread soft symbols to the turbo decoder. It searches
for multipath components, assigns up to ``NUM_FINGERS`` fingers to the strongest,
equalizes each finger with an 8-tap NLMS filter per antenna trained on the pilot
burst, combines the fingers, descrambles and despreads the 16 Walsh codes of each
carrier. Configuration and status are on APB.

The block is built on sky130 (sky130_fd_sc_hd, sky130 SRAM macros) and the same
RTL, with its own memory and cell wrappers, builds the IHP SG13G2 reference
netlist. Ports and registers are specified in ``interface.rst``.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - relation
   * - ``clk_core``
     - 103.2192 MHz (84 times the chip rate)
     - 9.688 ns
     - asynchronous to the others
   * - ``clk_fe``
     - 39.3216 MHz (32 times the chip rate)
     - 25.431 ns
     - asynchronous
   * - ``pclk``
     - 50 MHz
     - 20.0 ns
     - asynchronous

The chip rate is 1.2288 Mchip/s. Every chip brings 12 samples (two antennas,
three carriers, two half-chip phases) in 32 ``clk_fe`` cycles, and the core has
84 cycles for each chip. Both front-end and core clocks are derived from the
same reference in the modem, so they do not drift, but their phase is unknown.

Numbers
-------

Samples are 8-bit two's complement I and Q. A complex product of ``a`` and ``b``
is ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)`` and the conjugate product
``a*conj(b)`` is ``(aI*bI + aQ*bQ, aQ*bI - aI*bQ)``. All sums are exact. The
following operations are used throughout, each applied to I and Q separately:

.. list-table::
   :header-rows: 1

   * - name
     - definition
   * - ``asr(v, s)``
     - arithmetic shift right, rounding towards minus infinity
   * - ``rnd(v, s)``
     - ``asr(v + 2**(s-1), s)`` for ``s > 0``, ``v`` for ``s = 0``
   * - ``sat(v, n)``
     - ``v`` limited to the range of an ``n``-bit signed number,
       ``-2**(n-1)`` to ``2**(n-1) - 1``

A PN bit ``b`` stands for the value ``1 - 2*b`` (bit 0 is +1).

Sample stream and chips
-----------------------

A sample is ``samp_data = {antenna, carrier[1:0], phase, Q[7:0], I[7:0]}``,
taken on each ``clk_fe`` edge with ``samp_valid`` high. The 12 samples of a
chip arrive in the order of their index ``phase*6 + antenna*3 + carrier``
(0 to 11): phase 0 of antenna 0 carriers 0 to 2, antenna 1 carriers 0 to 2,
then the same for phase 1. Phase 0 is the on-time sample of the chip and phase 1
the sample half a chip later. The front end may place the 12 samples on any
``clk_fe`` cycles of the chip's 32.

Samples cross into ``clk_core`` through an asynchronous FIFO of 16 samples with
Gray-coded pointers. While it is full, further samples are dropped. A sample is
registered at the port and written one ``clk_fe`` edge later, and the write
enable takes the ``clk_fe`` reset through a register beside it, so that every
flop of the word and of the pointers sees one settled enable even when
``rst_fe_n`` falls next to an edge. In
``clk_core`` the chip assembler takes one sample a cycle and applies these rules:

.. list-table::
   :header-rows: 1

   * - sample
     - action
   * - carrier code 3
     - dropped, counted in ``BAD_TAG_COUNT``, the chip being assembled is marked
       broken and the expected index advances by one, and the sample completes
       no chip
   * - index 0
     - starts a new chip (a partial chip is discarded, and counted in
       ``BAD_TAG_COUNT`` if it held any sample)
   * - index equal to the expected index
     - stored; the expected index advances
   * - any other index
     - stored in no chip, counted in ``BAD_TAG_COUNT``, the chip is marked broken
       and the expected index becomes the sample's index plus one

When index 11 has been handled the chip is complete. A chip is six 32-bit words,
one per stream ``s = antenna*3 + carrier``, each ``{Q1, I1, Q0, I0}`` (phase 1
in the upper half).

Chip queue
~~~~~~~~~~

The chip queue holds one entry for each of the next two takes (see Frame). While
frames run, every chip is placed in a chip period by the cycles on which its
samples arrive, and a complete chip that is not broken is written to the entry of
its period. A period without such a chip leaves its entry empty, whatever
happened to its samples, and its frame writes zeros.

The anchor of a sample is its ``clk_fe`` cycle less its index, the cycle of
index 0 had the samples been sent back to back. The anchors of a chip lie in the
first 21 cycles of its period, so two anchors of one period are at most 20 cycles
apart. Anchors of different chips are compared each within its own period, that
is less 32 cycles for every period between them. The reference is the set of
anchors of the stored samples of the last placed chip that completed unbroken
and of every chip placed since.

A chip is placed when the assembler stores its first sample, in the earliest
chip period that meets these rules:

* It is not before the period of the previous placed chip, and comes after it if
  that chip was complete (index 11 handled, broken or not).
* Its take is the next one or the one after.
* The sample's anchor lies within 20 cycles of every anchor of the reference.

A chip that meets the first two rules in some period but the third in none is
placed in the earliest period that meets the first two, and its anchor alone
starts the reference again. A chip that meets the first two in no period is
placed in none, and if it completes unbroken it is dropped and counted in
``SLIP_COUNT``. Every later stored sample of a placed chip whose anchor lies
within 20 cycles of every anchor of the reference joins the reference. When a
placed chip completes unbroken, its own joined anchors become the reference. A
chip that is still being assembled when its period is taken moves to the next
period. Its own anchors are dropped and made anew from its later stored samples
that join the reference, and the reference keeps every anchor that it holds.

When the front end loses and adds no sample, the anchors of every chip lie within
20 cycles of those of the chip before, so every chip is placed in its own period
whatever cycles the front end uses. A lost chip, whose 12 samples the assembler
does not store in order, and a sample that the front end adds are placed by
their stored samples like any other chip. A chip period in which the assembler
stores no sample is seen only from where the next chip falls. After a lost chip
or an added sample, the next chip is placed in the period before its own if its
first stored sample comes before that period's take and its anchor lies 12 or
more cycles earlier in its period than every anchor of the reference. It can be
placed in the period after its own if its anchor lies more than 20 cycles after
an anchor of the reference, which needs an added sample. In a stream that keeps
the rules of ``interface.rst`` (Samples), which exclude both, a broken, cut or
discarded chip costs only its own period. Before frames start, chips are not
placed, and a complete chip that is not broken replaces the one held in the
first entry.

The block measures anchors in eighths of a ``clk_core`` cycle from the slot in
which the assembler takes the sample (a ``clk_fe`` cycle is 21 eighths), relative
to the take of the sample's period. A sample reaches the assembler on the first
``clk_core`` edge after its write pointer has passed the synchronizer, so a
measured anchor is 21 eighths per ``clk_fe`` cycle plus a rounding of 0 to 7. Two
anchors 20 cycles apart therefore measure at most 427 eighths apart and two 21
cycles apart at least 434, and the block takes "within 20 cycles" as at most 430
eighths. A synchronizer resolves a cycle late only when the write pointer
changes at a ``clk_core`` edge, where the rounding is 0, and then reads 8 in its
place, so 20 cycles still measure at most 428 eighths and 21 at least 433.

Frame
-----

The core runs an 84-cycle frame, one chip per frame. The cycle within the frame
is its slot, 0 to 83. After a core reset the block first clears every RAM word
(512 cycles, all ten macros at once), then flushes the FIFO by reading and
discarding samples until it is empty, and resets the chip assembler and queue.
Frames start in the first cycle in which the queue holds a chip and the
assembler holds at least six samples of the next one (one and a half chips), so
that the latency after every reset is the same. Every frame then takes its entry
at the same point of the chip period after that entry's own, which its chip has
always completed by.

At slot 0 of every frame the entry of the frame's period is taken and written to
the six chip buffers, and the entry of the next period takes its place. An empty
entry writes a chip of zeros, and ``MISSED_CHIP_COUNT`` counts it. The chip that
holds the sample which starts frames is placed in the period of the second take,
and that sample's anchor is the first reference (Chip queue). The chip counter
therefore follows air time whatever chips are lost, and in a stream that keeps
the rules of ``interface.rst`` (Samples) every frame takes the chip of its own
period or writes zeros.

Counters and time base
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - meaning
   * - write address ``wp``
     - 9
     - chip buffer address of the frame's chip; 0 in the first frame, plus one
       every frame
   * - chip counter ``n``
     - 15
     - time base of the frame's chip; 0 in the first frame, plus one every frame,
       plus the slew at an apply frame
   * - combiner chip ``c``
     - 15
     - ``(n - 511) mod 32768``, the chip that the fingers and the combiner
       process in this frame
   * - half-slot
     - 5
     - ``c >> 10``; a half-slot is 1,024 chips and the PN period is 32 of them

The pilot burst is chips 464 to 559 of each half-slot of ``c``. Walsh periods are
the 16-chip groups with ``c mod 16`` from 0 to 15, 64 of them in a half-slot.
These positions are the same for every carrier. The PN offset of a carrier moves
only its PN sequence.

Apply frames and shadow registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose ``c``, advanced by one from the previous frame, is a multiple of
1,024 is an apply frame. At the edge that starts it, every configuration register
takes the value last written over APB (a write completed at that same edge
applies at the next apply frame), and a pending slew ``S`` is added to ``n`` and
then cleared. The apply frame's ``c`` is then ``1024*m + S``. The first apply
frame after a core reset is frame 511 (``n = 511``, ``c = 0``).

Configuration therefore changes only at half-slot boundaries. A register changes
when its applied value differs from the one before; a write of the same value or a
slew of 0 changes nothing. The effects of a change are:

.. list-table::
   :header-rows: 1

   * - change
     - effect at the apply frame
   * - slew ``S`` (chips, -512 to 511)
     - ``n`` and ``c`` move by ``S``; every active finger's delay ``d`` becomes
       ``d + 2*S`` half-chips and its window is refilled; a finger whose delay
       leaves 4 to 1,018 is dropped without saving and keeps the delay it had
       before the slew; saved tap sets are
       invalidated; the dwell restarts; no search starts in this frame; the
       combiner discards a partial Walsh period
   * - any PN offset
     - every finger is dropped without saving and keeps its delay from before
       the apply frame, also with a slew in the same frame; saved tap sets are
       invalidated; the dwell restarts
   * - ``W0``
     - the dwell restarts; fingers are unchanged
   * - other registers
     - used from this frame on; an assignment carried out at this frame uses the
       values with which it was decided; a new ``DWELL`` takes effect when the
       current dwell ends

Searches start at apply frames, so a slew, which moves the chip counter, is
followed by a half-slot without search. The symbol stream keeps the fixed
latency of the combiner chip, with the new half-slot and period alignment.

PN sequences
------------

The in-phase and quadrature sequences are the short PN sequences of the
polynomials

* ``PI(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1``
* ``PQ(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1``

extended to a period of 32,768 chips. For index ``i`` from 0 to 32,766 the bit is
the coefficient of ``x^14`` in ``x^i mod P(x)``; bit 32,767 is 0. Bits 32,767
and 0 to 13 are the run of 15 zeros. Carrier ``k`` with PN offset ``OFFSET_k``
(0 to 511, in units of 64 chips) uses index ``(t - 64*OFFSET_k) mod 32768`` for
chip ``t`` of the chip counter. A unit that needs the PN at an arbitrary chip
computes ``x^i mod P(x)`` by square-and-multiply over the 15 index bits, and a
unit that needs consecutive chips steps the state by multiplying by ``x``.
The chip PN is ``p = (1 - 2*bI, 1 - 2*bQ)``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``sample_frontend``
     - ``clk_fe``, ``clk_core``
     - sample capture, FIFO, chip assembly and queue, frame and counters,
       RAM clear, tag and chip counts
   * - ``chip_buffer`` (6)
     - ``clk_core``
     - one stream's 512-chip history, slot schedule of its port
   * - ``finger`` (``NUM_FINGERS``)
     - ``clk_core``
     - sample window, 8-tap filter per antenna and carrier, NLMS, early-late
       metric
   * - ``searcher``
     - ``clk_core``
     - 32 correlators, energy accumulation in the energy RAMs
   * - ``finger_manager``
     - ``clk_core``
     - peak list, finger assignment, timing moves, tap save and restore
   * - ``combiner``
     - ``clk_core``
     - finger sum, descrambling, Walsh despreading, scaling, output staging
   * - ``apb_bridge``
     - ``pclk``, ``clk_core``
     - APB slave, request and acknowledge crossing
   * - ``regfile``
     - ``clk_core``
     - registers, shadow copies, counters and status

Chip buffers
~~~~~~~~~~~~

Each chip buffer holds 512 chip words of one stream, at address ``wp`` of the
frame in which the chip was taken. Its single port is scheduled by slot:

.. list-table::
   :header-rows: 1

   * - slot
     - access
   * - 0
     - write of the frame's chip to all six buffers
   * - 1 to 2F
     - finger ``f`` reads word A in slot ``2f+1`` and word B in slot ``2f+2``,
       the same address in all six buffers (``F = NUM_FINGERS``)
   * - 2F+1 to 83
     - searcher reads, one buffer at a time

A read addressed in slot ``t`` is delivered to every finger and the searcher on
the read broadcast in slot ``t + 4``, counted on across the frame boundary. A
slot in which nobody reads leaves the port idle.

Fingers
~~~~~~~

A finger holds a path delay ``d`` in half-chips, 4 to 1,018, relative to the
combiner chip. For stream ``s`` it keeps a window of 10 samples ``W[0..9]``.
The sample at half-chip index ``2*r + phase`` is the ``phase`` half of the word
of chip ``r``. In each frame the finger reads the words of the chips holding
half-chip indices ``2c + d + 4`` and ``2c + d + 5`` (word A at address
``wp + 1 + floor((d+4)/2)``, word B at ``wp + 1 + floor((d+5)/2)``, both modulo
512), shifts its windows by two samples and appends those two samples, so that
``W[j]`` is the sample at ``2c + d - 4 + j``. ``W[4]`` is the on-time sample of
the path.

The window is refilled after the finger is assigned, moved or slewed: the fill
count starts at 0 (-3 for an assignment) and counts the frames whose reads used
the current delay, up to 5. Every chip of a Walsh period must be combined from
the same fingers, so inclusion changes only in the first frame of a period
(``c mod 16 = 0``). The finger is *included* in every frame of a period when its
fill count, after the reads of the period's first frame, is 5, and in none of
them otherwise. A finger whose window refills is therefore left out of the whole
period in which it refills, and joins at the first period that starts with a
full window. An assignment, a slew and a drop take effect at an apply frame and
exclude the finger from that frame on, until a period starts with a full window.
An excluded finger contributes zero to the combiner and makes no NLMS update.

For carrier ``k``, antenna ``a`` and tap ``t`` (0 to 7) the tap ``w[a][k][t]``
is a 16-bit complex number (``2**14`` is 1.0) and ``x[a][k][t] = W[t]`` of
stream ``a*3 + k``. For each carrier the finger computes

* ``acc = sum over a, t of w[a][k][t] * x[a][k][t]`` (exact, 28 bits)
* ``y = sat(rnd(acc, 14), 12)``, the chip estimate passed to the combiner

NLMS update, in a frame whose ``c mod 1024`` is 464 to 559 (a pilot chip), for an
included finger, when ``NLMS_EN`` is set, for each carrier:

* ``ref = PILOT_AMP * p_k(c)``, with ``PILOT_AMP`` unsigned, 8 bits
* ``e = sat(ref - y, 12)``
* ``P = sum over a, t of (xI**2 + xQ**2)`` (20 bits), ``L`` the position of its
  leading one (0 when ``P`` is 0)
* ``s = max(0, L + MU_SHIFT - 14)``
* for every ``a`` and ``t``: ``u = e * conj(x[a][k][t])``,
  ``w[a][k][t] = sat(w[a][k][t] + rnd(u, s), 16)``

The updated taps are used from the next frame's filter on. With seven fingers the
reads end at slot 14; the filter takes 8 cycles a carrier and the error,
normalization and update about 20 more, so carrier 2's taps are written by about
slot 62, well inside the frame.

Default taps are ``(8192, 0)`` at tap 4 of every antenna and carrier and zero
elsewhere.

Early-late metric, computed on the taps of an included finger in the frame with
``c mod 1024 = 600`` (after the burst's last update):

* ``early = sum over a, k of |w[a][k][3].I| + |w[a][k][3].Q|``
* ``late = sum over a, k of |w[a][k][5].I| + |w[a][k][5].Q|``

When ``TRACK_EN`` is set and ``late > early + TRACK_THRESH`` the finger moves one
half-chip later (``d + 1``, taps shift down: ``w[t] = w[t+1]``, ``w[7] = 0``);
when ``early > late + TRACK_THRESH`` it moves one half-chip earlier (``d - 1``,
``w[t] = w[t-1]``, ``w[0] = 0``). A move that would leave 4 to 1,018 is not made.
A move takes effect in the first frame of the next Walsh period
(``c mod 1024 = 608``), whose reads use the new delay and restart the fill count,
and the taps shift at that frame. The moved finger is then left out of the
period from 608 to 623. With ``TRACK_THRESH`` at its reset value a finger on a
still path can move in every half-slot, which costs it one period in 64.

Searcher
~~~~~~~~

A hypothesis ``h`` (0 to 1,023) is a delay of ``2*W0 + h`` half-chips, where
``W0`` (0 to 383 chips) is the search window start. Hypotheses come in 32 blocks
of 32. The searcher correlates the pilot burst of one half-slot, which it starts
at an apply frame with no slew when ``SEARCH_EN`` is set. Let the apply frame
have ``c = 1024*H`` and write address ``wp_a``. For block ``b`` and stream
``s = a*3 + k``, correlator ``j`` (``h = 32*b + j``) forms

``corr[j] = sum for i = 464 to 559 of x_s(2*(1024*H + i + W0 + 16*b) + j) * conj(p_k(1024*H + i))``

where ``x_s(m)`` is the sample at half-chip index ``m`` of the chip counter. The
batch reads the 111 chips from ``1024*H + 464 + W0 + 16*b`` on, at buffer
addresses ``wp_a + W0 + 16*b + q - 47`` for ``q`` from 0 to 110. Correlators
``2*i`` and ``2*i + 1`` use the PN of chip ``1024*H + 464 + q - i``, so a 16-chip
PN shift register serves all 32, and read ``q`` contributes to them when
``i <= q <= i + 95``.

A batch is released in the frame ``63 + W0 + 16*b`` frames after the apply
frame, when its newest chip has been written. Batches run block by block, the
six streams of a block in order, each batch's reads in consecutive searcher
slots. A block takes about ten frames and blocks are released every 16, so the
searcher never falls behind, and the oldest chip of a batch is overwritten only
about 400 frames after its release. With ``W0`` at most 383 the last block ends
before the next apply frame.

Energies, in the two energy RAMs (even ``h`` in RAM 0, odd in RAM 1, address
``h >> 1``):

* ``e = asr(corrI, 4)**2 + asr(corrQ, 4)**2``
* the first accumulation of a dwell (its first half-slot, stream 0) writes ``e``;
  later ones add ``e`` to the stored word

A dwell is ``DWELL`` consecutive searched half-slots (1 to 8). It restarts at an
apply frame that changes ``W0`` or a PN offset, or has a slew, or at which
``SEARCH_EN`` is clear. The sums of each block's last accumulation in the dwell
(last half-slot, stream 5) go to the finger manager in ascending ``h``.

Finger manager
~~~~~~~~~~~~~~

**Peak list.** The list holds up to eight entries ``(h, E)`` and is emptied when a
dwell starts. A final energy ``E`` of hypothesis ``h`` with ``E >= THRESH_LOW``
is a candidate, taken in ascending ``h``. Entries with ``h - h_e < SPACING`` are
its neighbours. If a neighbour has ``E_e >= E`` the candidate is discarded.
Otherwise its neighbours are removed, and the candidate takes the lowest free
entry, or, with none free, replaces the entry of lowest energy if ``E`` is
greater than that (the lowest entry index among equal energies). Entries are
therefore at least ``SPACING`` hypotheses apart.

**Assignment.** A dwell's result is applied at the first apply frame after its
last block, unless that apply frame has a slew or a PN offset change, which
discard it. An entry stands for the delay ``d_e = 2*W0 + h`` of its dwell's ``W0``;
entries outside 4 to 1,018 are discarded. Then, in order:

1. Each active finger, in ascending index, whose delay lies within ``SPACING`` of
   one or more unused entries (``|d_e - d| < SPACING``) is confirmed: its miss
   count is cleared and those entries are used. Any other active finger counts a
   miss, and is dropped when its miss count reaches ``DROP_COUNT`` or more.
2. Unused entries with ``E >= THRESH_HIGH`` in descending energy (lower ``h``
   first among equals) go to free fingers in ascending index, with a miss count
   of 0, including fingers dropped in step 1.
3. Each dropped finger saves its taps, in ascending finger index: into the lowest
   valid set whose delay tag is within ``SPACING`` of its delay, else into the
   lowest invalid set, else into the set that a round-robin pointer (0 to 9)
   names, which then advances. Invalidating the sets leaves the pointer as it
   is. The set's tag becomes the finger's delay.
4. Each newly assigned finger, in ascending index, loads the first valid set
   (ascending index) whose tag is within ``SPACING`` of its new delay, and that
   set becomes invalid; without one it takes the default taps.

A newly assigned finger reads at its new delay from the apply frame on, and its
fill count starts at -3 instead of 0. It is included from the second period of
the half-slot (``c mod 1024 = 16``). Saves read the frozen taps of dropped
fingers and finish before any load, and all transfers end within the three extra
frames. Saved
sets keep their valid bits in flops, cleared by reset.

**Tap RAMs.** Tap RAM ``a`` holds the antenna ``a`` half of each saved set: set
``m`` (0 to 9), carrier ``k``, tap ``t`` at address ``24*m + 8*k + t``, word
``{Q, I}``. A set moves in 24 cycles, both antennas in parallel.

**Timing moves** are made by the manager from the fingers' early-late metrics
as given above.

Combiner
~~~~~~~~

For carrier ``k`` in each frame:

* ``z = sum over included fingers of y`` (15 bits)
* ``v = z * conj(p_k(c))`` (16 bits)
* with ``i = c mod 16``, for each Walsh code ``w`` from 0 to 15,
  ``acc[w] = (i = 0 ? 0 : acc[w]) + (-1)**popcount(w & i) * v`` (21 bits)
* after ``i = 15``: ``sym[w] = sat(rnd(acc[w], SCALE), 8)``, and the clip flag
  of ``sym[w]`` is set when either half saturated

A period whose 16 chips the combiner did not all process since the last core
reset, slew or the first apply frame is discarded. The first period output after
a core reset therefore starts at ``c = 0`` and is tagged first of a half-slot.

**Output staging.** A finished period (48 symbols) is loaded into the staging
buffer, which delivers 24 beats in the order carrier 0 ``k = 0..7``, carrier 1,
carrier 2. A beat is

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 7:0, 15:8
     - I and Q of ``sym[2k]``
   * - 23:16, 31:24
     - I and Q of ``sym[2k+1]``
   * - 32
     - clip flag of ``sym[2k]``
   * - 33
     - clip flag of ``sym[2k+1]``
   * - 34
     - first period of a half-slot
   * - 37:35
     - ``k``
   * - 39:38
     - carrier

The first period of a half-slot is the first whole period that the combiner
finishes after an apply frame. Its first chip has ``c mod 1024 = 0``, or after a
slew ``S``, ``S`` rounded up to a multiple of 16 (modulo 1,024). Every apply
frame is followed by such a period, whatever its slew, and two apply frames less
than 16 frames apart share it.

``sym_valid`` rises with the first beat and holds with stable data until
``sym_ready``. If the staging buffer still holds a beat when the next period is
finished (in slot 66 of the frame that combines its last chip; its first beat is
offered in slot 72), that period is discarded whole and counted in ``OVERFLOW_COUNT``, and so
is every later period up to the next one that is first of a half-slot, with which
output resumes. Output therefore resumes at the latest in the half-slot after the
one in which the buffer drains, and the decoder never sees a period out of its
place.

With ``sym_ready`` high the 24 beats leave in 24 cycles, and a period is finished
every 1,344 cycles, one soft symbol per carrier every 84 cycles.

Output latency: chip ``c`` is combined in the frame in which chip ``c + 511`` is
written, and a period's first beat appears in the frame of its last chip's
combination.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - count
     - sky130 macro
     - IHP macro
     - words
   * - ``chipbuf_ram``
     - 6
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32
   * - ``energy_ram``
     - 2
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
   * - ``tap_ram``
     - 2
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32

Every wrapper has one access a cycle (``en``, ``we``, ``addr``, ``wdata``) and
returns ``rdata`` from a register: data addressed in cycle ``t`` (the inputs seen
at the edge that ends cycle ``t``) is valid in cycle ``t + 2``. On sky130 only port
0 is used and port 1 is tied off at every pin (``csb1`` high, ``clk1`` and
``addr1`` low). The sky130 macro gives read data after the falling edge, so the
wrapper registers ``dout0`` at the next rising edge in flops placed within
100 um of the pins, with no buffer on ``dout0``. The IHP wrapper registers its
macro's output too, so both netlists have the same latency.

Bandwidth per frame and chip buffer: one write, ``2F`` finger reads and
``83 - 2F`` searcher reads (69 at ``F = 7``). A batch needs 111 reads, so a
half-slot (192 batches) takes about 310 frames of 1,024.

Energy accumulation is a read and a write of each hypothesis on one port. The
block's final sums pass straight from the accumulation to the manager, so no other
access to the energy RAMs is needed whatever the PN offsets.

Clocks, resets and crossings
----------------------------

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. A reset reaches another domain only through a
``sync_cell`` there, which synchronizes its assertion as well as its release, and
there it blocks that domain's half of each crossing before the sending half is
cleared. Held address, data and response registers of a crossing have no reset.
Each reset must be held low for its minimum length with the clocks of all its
domains running, at power-up too.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - effect
     - minimum length
   * - ``rst_core_n``
     - ``clk_core``, ``pclk``
     - the whole core restarts (RAM clear, FIFO flush, frames from the start);
       an APB access completes at once with ``pslverr`` while the core is in
       reset
     - 4 ``pclk`` cycles (80 ns)
   * - ``rst_fe_n``
     - ``clk_fe``, ``clk_core``
     - the FIFO write side and the core's chip assembler restart, and the chip
       being assembled is lost without a count in ``BAD_TAG_COUNT``; queued
       entries stay, and frames go on and count
       missing chips
     - 4 ``clk_fe`` cycles (102 ns)
   * - ``presetn``
     - ``pclk``, ``clk_core``
     - the APB bridge restarts; the register file keeps its contents
     - 4 ``pclk`` cycles (80 ns)

A sending half clears its crossing state only from the third edge of its own
clock in reset. For the sample FIFO and the APB request this is later than the
receiving side blocks (at most three receiving cycles). For the APB acknowledge,
cleared 19 to 29 ns after ``rst_core_n`` falls, ``pclk`` sees the reset through a
synchronizer no later than the cleared toggle, and the refusal of the access takes
priority over an acknowledge in the same cycle.

Crossings:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - samples, ``clk_fe`` to ``clk_core``
     - FIFO words qualified by Gray pointers through two-stage synchronizers
   * - APB, ``pclk`` to ``clk_core`` and back
     - request and acknowledge toggles through two-stage synchronizers, held
       address, data and response
   * - resets
     - ``reset_sync`` in the own domain, ``sync_cell`` in each other domain

Every crossing path is bounded at 9.688 ns.

Clock gates sit on each finger's sample window, on each tap word of a finger
(pilot update cycles and every cycle that loads, shifts or clears it), on the
searcher, and on the combiner's Walsh accumulator pairs and staging beats. ``test_mode`` opens every clock gate
and bypasses the reset synchronizers.

Clock trees
-----------

``clk_core`` enters at the southwest corner and reaches about 22,500 register
and SRAM clock pins through the designed tree below, built after detailed
placement (``CLOCK_STRUCTURE = designed``, the default). ``clk_fe`` and
``pclk`` have small trees of their own beside their pins, from the tree
builder. Insertion delay and skew are measured by the project's clock script
at both corners on the routed layout with extracted parasitics, without
derates. The limits are 4.5 ns and 0.7 ns for ``clk_core``, with port
registers within 0.3 ns of the mean arrival, and clock pins within 150 ps of
slew at the typical corner. SRAM clock pins are sinks of the same tree as the
registers that capture their read data, and the timing repair after the tree
takes the port budgets at its mean arrival.

With ``CLOCK_STRUCTURE = builder`` the tree builder builds ``clk_core`` too,
balanced through the clock gates, in leaf clusters of at most 24 sinks within
100 um, with the gates held at their cells while it builds and the leaves
sized up after it. Its latest branch in run clock-7 had six builder levels
(2.31 ns), a leaf buffer (0.37 ns), the tap word gate (0.65 ns) and three
levels under the gate (1.68 ns), 5.00 ns in all, because each tap gate drives
the 64 registers of its tap word spread along the finger's datapath, and two
runs that differed only in the cells that repair may pick gave 4.97 and
5.83 ns. Gates copied to leaf clusters with the builder's tree above them
measured no earlier (``runs/009-clock-leaves.rst``).

Designed tree
~~~~~~~~~~~~~

The flow builds the ``clk_core`` tree from its own script
(``flow/clock_distribution.tcl``). Every position in it is computed from
the positions of the sinks, so a placement always gives the same tree.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - rule
   * - trunk
     - ``clkinv_16``
     - one at the port, then one at most 1,300 um further on, north and then
       east to the centre of the registers' box
   * - H-tree
     - ``clkinv_16``
     - five binary levels, each half of the box driven from its centre, 32
       taps; a node with no load below it is left out
   * - collectors
     - ``clkbuf_16``
     - the gates and pads of a tap's region in groups of at most 12 within
       400 um, each at its group's centre
   * - gates and pads
     - ``sdlclkp_4``, ``clkbuf_1``
     - a copy of a clock gate for each cluster of at most 24 of its registers
       within 160 um across and up together, and a pad buffer for each such
       cluster of ungated sinks
   * - leaves
     - ``clkbuf_16``
     - one beside each gate or pad, driving its cluster

Once the tree is built, a collector whose registers arrive more than 0.15 ns
before the latest register on the estimate takes the next slower cell
(``clkbuf_8``, ``clkbuf_4``, ``clkbuf_2``, ``clkdlybuf4s15``), and then a pad
the next slower one (``clkdlybuf4s15``, ``18``, ``25``), a step a round for up
to five rounds. A collector of a few gate copies with small leaves needs all
four steps. The aim
stays the latest register of the untrimmed tree, and a step that takes a cell
past it is taken back. Without this the regions that the H-tree reaches with
light loads, near the SRAM rows, arrived up to 0.8 ns early once routed.

The trunk and the H-tree are inverters, because a ``clkinv_16`` stage costs
about half of a ``clkbuf_16`` stage over the same wire at the slow corner
(0.24 against 0.56 ns over 1 mm), and their count on every branch is even. The
SRAM clock pins at the die's edges join the nearest region. A gate copy shares
its gate's clock, enable and test enable, so that only the gated clock net is
new. Leaves are held to 160 um because clock pins under leaves of more than
200 um reached over 0.2 ns of slew at the slow corner, about 150 ps at the
typical corner. The trunk nets and the first two H-tree levels take double
spacing, and double width on met4 alone: double-width met3 fits nowhere
between the met3 pads of the grid's via stacks, and jogged to met4 at every
strap.

The budget is set stage by stage from ``make clock-stages``, which builds each
planned stage beside the placed design and times it at the slow corner on the
placement estimate. Routed wires came out about 20% slower than that estimate,
so a stage's budget is its characterized delay and 20%, with room for the
port's driver and for the spread of a tap's loads. The last column is the
latest branch of the routed layout m1r (``runs/021-clock-structure.rst``), in
which the collector had been trimmed to ``clkbuf_4``.

.. list-table::
   :header-rows: 1

   * - stage
     - wire and loads
     - characterized (ns)
     - budget (ns)
     - routed m1r (ns)
   * - port and first trunk inverter
     - 1,200 um to the next inverter
     - 0.27
     - 0.45
     - 0.40
   * - second trunk inverter
     - 1,200 um to the root
     - 0.27
     - 0.32
     - 0.33
   * - H-tree root
     - two inverters 700 um either side
     - 0.29
     - 0.35
     - 0.47
   * - H-tree levels 1 to 4
     - two inverters at 350, 340, 175 and 170 um
     - 0.79
     - 0.95
     - 1.15
   * - tap
     - seven collectors over 350 x 340 um
     - 0.15
     - 0.30
     - 0.39
   * - collector
     - 12 gates and pads over 120 x 100 um
     - 0.39
     - 0.46
     - 0.61
   * - gate or pad
     - one leaf beside it
     - 0.37, 0.47
     - 0.56
     - 0.40
   * - leaf
     - 24 registers over 120 x 100 um
     - 0.43
     - 0.51
     - 0.31
   * - total
     -
     - 2.96
     - 3.90
     - 4.06

The H-tree, the tap and the collector took 0.56 ns over their budget on the
routed layout, and the port stage, the gate and the leaf gave 0.41 ns back, so
the branch ended 0.16 ns over the budget and 0.24 ns under the planned 4.3 ns. Run m1r met the insertion delay
(4.064 ns at ss), the skew (0.486 ns) and the port registers (within 0.181 ns),
with setup and hold met in both modes at every corner. The equivalence job
pairs registers one to one and allows copies of clock gates, which proves this
netlist in a few minutes.

Clock power
~~~~~~~~~~~

The tree's clock power in the sign-off's workload is about 40 mW of 164 mW,
against 21.70 mW of 145.72 mW for the tree builder's tree in close-5. The
gates and their collectors take 15.5 mW of it, because each of the 2,168 gates
and gate copies clocks its latch in every cycle, and the leaves of the 5,042
ungated registers with their pads take 15.1 mW (``runs/024-clock-power.rst``).
A tree with a copy for each cluster of up to 96 registers within 500 um, a
``clkbuf_16`` behind each gate to drive its leaves, leaves sized to their loads
and the ungated leaves on collectors of their own behind delay cells came to
24.56 mW, close to the aim of 24 mW. Its trim stepped buffers down on branches
that were early on the estimate, and those weak buffers drove long leaf wires
with slow edges, so that the routed skew reached 0.77 to 0.93 ns in three
attempts. Such a tree must bound each trim step by the inner slew of 0.35 ns
and balance against the earliest register as well as the latest; until it
does, the release keeps the tree above.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, with its core at 56%
utilization of cells and macros. Macros lie 20 um inside the core edges, pin
faces towards the centre, 60 um apart, never rotated (their met4 supply bars
must run north and south under the met5 straps).

.. list-table::
   :header-rows: 1

   * - place
     - macros, west to east
     - orientation
   * - north row
     - chip buffers of antenna 0, carriers 0, 1, 2 (a 120-um gap after the second
       for the APB pins), tap RAM 0
     - pin face south
   * - south row
     - a 120-um corner for the clock entry, chip buffers of antenna 1, carriers
       0, 1, 2, tap RAM 1
     - pin face north
   * - east edge, between the rows
     - energy RAM 0 above energy RAM 1, 120-um channels between each tap
       RAM's pin face and the energy RAM next to it
     - pin faces towards each other

The channel between the energy RAMs carries their pins' wires and those of the
symbol ports, and each tap channel the wires of its tap RAM's pins and those of
the energy RAM's pins on that side. Global placement keeps logic out of all three
channels, and only the RAMs' read registers are placed there. The logic fills the central band. Units are
not fenced, and the placer arranges them by their connections at a target
density of 0.62. The table gives where each unit's registers lie in the routed
layout of run full-2 (the middle 80% in each direction, in um from the die's
southwest corner).

.. list-table::
   :header-rows: 1

   * - unit
     - x
     - y
   * - ``sample_frontend``
     - 170 to 520
     - 500 to 1,670
   * - ``searcher``
     - 440 to 2,100
     - 1,300 to 1,620
   * - finger 1, finger 2
     - 440 to 830, 880 to 1,260
     - 500 to 1,340
   * - finger 0, finger 3
     - 1,140 to 2,030
     - 530 to 1,220 and 1,040 to 1,440
   * - ``finger_manager``
     - 1,740 to 2,140
     - 990 to 1,690
   * - ``combiner``
     - 2,000 to 2,270
     - 680 to 1,400
   * - ``apb_bridge``, ``regfile``
     - 1,460 to 1,730
     - 1,540 to 1,720

The front end thus sits at the west end beside the sample pins, the fingers in
the middle, and the finger manager and combiner at the east end beside the
energy and tap RAMs and the symbol pins, as planned, while the searcher spreads
along the north rows towards its energy RAMs. The APB bridge and register file
sit under the north channel. At this density the logic needs less than the
core, and a band 150 to 450 um wide along the west edge of the core carries
only the sample and scan wires, taps and fill. Fences were not tried. Sizes
follow from the synthesized area and are given in ``runs/``.

Power and routing
-----------------

Signals use met1 to met4. met5 carries only the VPWR and VGND straps, running east
and west, which are the chip's straps. met4 straps run north and south between
macros and over the logic, and rails are on met1. The grid reaches every SRAM's
``vccd1`` and ``vssd1``. Static IR drop, with each SRAM taken at 5 mW and the grid
fed at both ends of each met5 strap, is within 3% per rail.

Global routing keeps back 45% of met1, 35% of met2, 15% of met3 and 10% of met4
for vias and pin access, and repairs timing and antennas (``sky130_fd_sc_hd__diode_2``).
After detailed routing a scripted repair stage works on the routed database
with extracted wires: it repairs setup and hold (hold with the flow's 0.1 ns
margin), and slew and capacitance with margins of 25% and 10% of their
limits, because the sign-off reads the slow corner at maximum RC while the
flow extracts with the platform's rules. Each round routes the nets that it
touched again and is undone if it loses slack. The settings stand in
``flow/flow.mk`` (``HOLD_MARGIN``, ``SLEW_MARGIN``, ``CAP_MARGIN``) and the
router's own command in ``tools/routed_repair.tcl``. An ECO stage follows
(``flow/eco.tcl``): each instance that ``ECO_RESIZE`` in ``flow/eco.mk`` names
takes another master of the same width in place, the nets on its pins lose
their wires and are routed again, and every other wire stays as it was. The
stage then repairs setup on extracted wires towards ``ECO_SETUP_MARGIN``
(0.1 ns), as the routed repair does with a margin of 0, because the hand-off
parasitics and the project's timing sessions read the same layout about 0.05 ns
worse at ss than the router's own extraction. A change to ``flow/eco.mk``
starts the flow again from the routed database. Fill and decap follow,
and the GDS merge leaves out the placement blockages, which the kit does not
define as a layer.

Test
----

Every flop is a scan flop, stitched by location after global placement: 14 chains
in ``clk_core``, one in ``clk_fe`` and one in ``pclk``, none crossing a domain,
none ending on a synchronizer's first stage. ``scan_en`` gets a buffer tree. The
functional mode holds ``scan_en`` and ``test_mode`` at 0, the shift mode holds
both at 1 with every clock at 40 ns.

Unit interfaces
---------------

All signals below are in ``clk_core`` unless stated, active high, and driven from
registers except the finger manager's commands, which are decoded in slot 83 from
the fingers' metrics and the pending slew of that same slot. ``F`` is
``NUM_FINGERS``.

Frame timing
~~~~~~~~~~~~

Driven by ``sample_frontend`` to every core unit.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``frame_run``
     - 1
     - frames are running
   * - ``slot``
     - 7
     - slot of the current cycle, 0 to 83
   * - ``wr_addr``
     - 9
     - ``wp`` of the current frame
   * - ``chip_count``
     - 15
     - ``n`` of the current frame
   * - ``comb_chip``
     - 15
     - ``c`` of the current frame
   * - ``apply``
     - 1
     - the current frame is an apply frame (every slot of it)
   * - ``apply_next``
     - 1
     - slot 83 of the frame before an apply frame; registers apply at the edge
       that ends it
   * - ``slew_next``
     - 10
     - the pending slew, valid with ``apply_next`` (from the register file)
   * - ``clearing``, ``clear_addr``
     - 1, 9
     - RAM clear after a core reset; every RAM owner writes zero at
       ``clear_addr`` (and ``clear_addr[7:0]`` for the tap RAMs) while
       ``clearing`` is high
   * - ``chip_word[s]``
     - 6 x 32
     - the frame's chip, valid in slot 0

The register file drives the applied configuration (``cfg_*``, constant between
apply frames) and, valid with ``apply_next``, ``pn_change_next`` (a PN offset
will change) and ``w0_change_next``.

Chip buffer
~~~~~~~~~~~

``chip_buffer #(.STREAM(s), .NUM_FINGERS(F))`` holds ``chipbuf_ram u_ram``. Inputs:
the frame timing, its ``chip_word``, ``fing_addr_a[F]`` and ``fing_addr_b[F]``
(9 bits each, from the fingers, constant in a frame), and the searcher's
``srch_rd_en``, ``srch_rd_stream`` (3 bits) and ``srch_rd_addr`` (9 bits), valid
in the slot in which the read is addressed. Output ``rd_data`` (32 bits) carries
the word addressed in slot ``t`` in slot ``t + 4``. The top gathers the six outputs
into the read broadcast ``buf_data[6]``.

Finger
~~~~~~

``finger #(.INDEX(f))``. Inputs: frame timing, ``buf_data[6]``, ``pn_i[3]`` and
``pn_q[3]`` (the PN bits of chip ``c`` per carrier, valid from slot 16 to 83),
``cfg_mu_shift`` (4), ``cfg_pilot_amp`` (8), ``cfg_nlms_en``, ``test_mode``, and
from the manager:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cmd_valid``
     - 1
     - a command, taking effect at the edge that ends the cycle unless it is a
       timing move; the manager gives commands only in slot 83
   * - ``cmd_op``
     - 1
     - 0: set delay (active), 1: drop (inactive)
   * - ``cmd_delay``
     - 10
     - new delay in half-chips, for a set delay with ``cmd_shift`` 0
   * - ``cmd_shift``
     - 2
     - with set delay: 0 the new delay and a restarted fill count at once, taps
       kept; 1 or 2 a timing move, which waits for the edge that ends the Walsh
       period and then moves the delay by +1 with taps shifted down
       (``w[t] = w[t+1]``) or by -1 with taps shifted up (``w[t] = w[t-1]``),
       and restarts the fill count
   * - ``cmd_assign``
     - 1
     - with set delay: the fill count starts at -3 instead of 0
   * - ``tap_en``, ``tap_we``
     - 1, 1
     - tap port access (only while the finger is excluded)
   * - ``tap_index``
     - 5
     - ``8*k + t``, 0 to 23
   * - ``tap_wdata``
     - 64
     - ``{a1.Q, a1.I, a0.Q, a0.I}``

Outputs: ``fing_addr_a``, ``fing_addr_b``; ``tap_rdata`` (64 bits, the tap
addressed in the previous cycle); ``active``, ``included`` (valid from slot 24,
changed only by a command or in the first frame of a Walsh period),
``delay`` (10); ``early``, ``late`` (20 bits each, valid in slot 83, from the taps
after that frame's update); ``est_i[3]``, ``est_q[3]`` (12 bits each, the chip
estimate ``y`` per carrier, zero when excluded, valid from slot 64 to 83).

Searcher
~~~~~~~~

Holds ``energy_ram u_energy_ram_0`` and ``u_energy_ram_1``. Inputs: frame timing,
``buf_data[6]``, ``cfg_w0`` (9), ``cfg_pn_offset[3]`` (9 each), ``cfg_search_en``,
``cfg_dwell`` (4), ``pn_change_next``, ``w0_change_next``, ``test_mode``. Outputs:
``srch_rd_en``, ``srch_rd_stream``, ``srch_rd_addr``; to the manager
``dwell_start`` (one cycle, in the apply frame that starts a dwell),
``final_valid``, ``final_h`` (10), ``final_energy`` (32), one final sum a cycle in
ascending ``h`` within a block, and ``dwell_done`` (one cycle after the dwell's
last final sum) with ``dwell_w0`` (9), held until the next ``dwell_start``.

Finger manager
~~~~~~~~~~~~~~

Holds ``tap_ram u_tap_ram_0`` and ``u_tap_ram_1``. Inputs: frame timing, the
searcher's outputs above, per finger ``active``, ``included``, ``delay``,
``early``, ``late``, ``tap_rdata``, and ``cfg_thresh_low``, ``cfg_thresh_high``
(32 each), ``cfg_spacing`` (6), ``cfg_drop_count`` (4), ``cfg_track_en``,
``cfg_track_thresh`` (16), ``pn_change_next``. Outputs: per finger the command and
tap port signals, ``saved_valid`` (10) and per finger ``miss_count`` (4) for
status. The manager decides an assignment in the frame with
``c mod 1024 = 1008`` from the state then, and gives its commands with
``apply_next``. Slews and PN offset changes reach the fingers as its commands
with ``apply_next`` too.

Combiner
~~~~~~~~

Inputs: frame timing, ``est_i``, ``est_q`` of every finger, ``cfg_scale`` (4),
``cfg_pn_offset[3]``, ``sym_ready``, ``test_mode``. Outputs: ``pn_i[3]``,
``pn_q[3]``, ``sym_valid``, ``sym_data`` (40), ``overflow_event`` (one cycle per
discarded period).

APB bridge and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_bridge`` has the APB port in ``pclk`` and, in ``clk_core``,
``req_valid`` (one cycle), ``req_write``, ``req_addr`` (12), ``req_wdata`` (32),
held stable from ``req_valid`` until the response, and takes ``resp_valid``
(one cycle), ``resp_rdata`` (32), ``resp_err``. ``regfile`` answers a request in
the cycle after ``req_valid``. It takes the event pulses ``evt_bad_tag``,
``evt_missed_chip``, ``evt_slip`` (from ``sample_frontend``) and
``overflow_event``, at most one of each a cycle, and the status of the other
units.

rake_rx interface
=================

This page gives what is seen at the ports and registers of ``rake_rx``. The
behaviour behind them is in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge of the block
     - budget
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - southwest corner
     - reset asynchronous
   * - ``clk_fe``, ``rst_fe_n``
     - in
     - 1
     -
     - west, beside the samples
     - reset asynchronous
   * - ``samp_valid``, ``samp_data``
     - in
     - 1, 20
     - ``clk_fe``
     - west
     - input delay 0 to 11.4 ns
   * - ``sym_valid``, ``sym_data``
     - out
     - 1, 40
     - ``clk_core``
     - east
     - output delay 0 to 3.9 ns
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - input delay 0 to 4.3 ns
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - north, beside APB
     - reset asynchronous
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``pclk``
     - north
     - input delay 0 to 10 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - north
     - output delay 0 to 10 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - each chain's clock
     - west, south of the samples
     - shift mode only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - each chain's clock
     - west, south of the samples
     - 40% of the shift period

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF.
``scan_in[13:0]`` and ``scan_out[13:0]`` are the ``clk_core`` chains,
``scan_in[14]`` and ``scan_out[14]`` the ``clk_fe`` chain and ``scan_in[15]`` and
``scan_out[15]`` the ``pclk`` chain. ``scan_out`` is tied low in the RTL and
driven by the chains after scan insertion. ``test_mode`` opens the clock gates
and bypasses the reset synchronizers.

Samples
~~~~~~~

``samp_data`` is ``{antenna, carrier[1:0], phase, Q[7:0], I[7:0]}``, taken on
every ``clk_fe`` edge with ``samp_valid`` high. The stream has no ready. The
front end sends the 12 samples of a chip in the order of ``plan.rst`` on any of
the chip's 32 ``clk_fe`` cycles. Samples sent while either ``rst_fe_n`` or ``rst_core_n``
holds its side in reset are dropped. A sample on the edge at which ``rst_fe_n``
falls is taken whole or dropped. After ``rst_fe_n`` rises, samples are taken
from the third ``clk_fe`` edge.

The block places every chip in its own chip period, whatever cycles the front
end uses, as long as no sample is lost or added (``plan.rst``, Chip queue). A
chip is lost when the block does not store its 12 samples in order, because
some were lost, carried bad tags or were added. A sample that the front end adds
and the block stores, such as an index 0 sent alone, is placed like the first
sample of a chip. Chips are placed by the anchor (cycle less index) of their
first stored sample, measured against the reference, which holds the anchors of
the last complete chip and of the placed samples stored since, each within its
own chip period (``plan.rst``, Chip queue, gives which samples join it).

A stream that loses or adds samples costs exactly its lost chips, each in the
frame of its own period, which writes zeros, as long as it keeps three rules.
The first two hold for every sample that the front end adds and the block
stores, measured in the period in which it is sent, and for the first stored
sample of every chip that follows a lost chip or an added sample.

1. Its anchor lies less than 12 cycles earlier in its period than the earliest
   anchor of the reference.
2. Its anchor lies within 20 cycles of every anchor of the reference.
3. No 12 samples that the block stores in order lie in two chip periods and
   belong to more than one chip. This can happen only where the next sample of
   another chip, after a chip whose last samples are lost or after samples that
   the front end adds, carries the index that follows the last one stored.

A stream that only loses samples and keeps the first and third rules also keeps
the second. Samples that look like a whole chip at the ports, 12 in order within
one chip period, are taken as that chip even where some of them were added, and
a stream that looks the same at the ports as one that loses and adds no sample
is followed as that one.

If the first rule is broken and that sample comes before the take of the period
before its own, the frame of that period takes the chip, provided it completes
before that take, and later frames take their chips one period early in the same
way. The first frame whose chip completes after its take, or starts after it,
writes zeros, and later frames take their own chips again. If the second rule is
broken, the chip can be placed in the period before its own, with the same
outcome, or in the period after its own. Its own frame then writes zeros, and
later frames take the chip of the period before their own for as long as the
front end loses and adds no sample. If the third rule is broken, a frame can
take those samples as one chip in place of the zeros of a lost chip, or the
block drops them as a chip that fits no period and counts it in
``SLIP_COUNT``.

Some streams that lose or add samples look the same at the ports as others. The
block follows the one of each pair below that keeps the rules.

* Chips on cycles 0 to 11, one more index 0 on a cycle c from 12 to 31 after
  one of them, and the later chips on cycles 20 to 31. The added index 0 is
  placed in the next period with anchor c - 32, so the next chip breaks the
  second rule. If its first sample comes after the take of the period before
  its own, it and every later chip are taken one period late. The block
  follows the same samples as chips on cycles 20 to 31, of which one sends only
  its index 0 (on cycle c - 12) and the later ones are on cycles 8 to 19.
* Chips on cycles 20 to 31, one that sends only its first 6 or 8 samples, and
  the later chips on cycles 0 to 11. The first later chip breaks the first rule
  (20 cycles earlier), and its index 0 on cycle 0 always comes before the take
  of the period before its own, so it is taken one period early, with every
  later chip. If that chip is whole, the block follows the same samples as
  chips on cycles 8 to 19, 6 or 8 added samples from cycle 8 of the next
  period, whose chip follows on cycles 20 to 31, and later chips on cycles 20
  to 31.

Soft symbols
~~~~~~~~~~~~

``sym_data`` is one beat of two soft symbols, laid out as ``plan.rst`` gives
(Output staging). ``sym_valid`` holds with stable ``sym_data`` until a cycle with
``sym_ready`` high, which takes the beat. ``sym_ready`` may be high while
``sym_valid`` is low. After a core reset the first beat belongs to the period that
starts at ``c = 0``, about 527 chips after frames start.

APB
~~~

APB3 with wait states. The first access phase of a transfer is held with
``pready`` low until the request has crossed into ``clk_core`` and back, about
seven ``pclk`` cycles from the setup phase. The bridge opens at the fifth
``pclk`` edge after ``presetn`` is released. An access set up before then waits
for it and is then answered, with ``pslverr`` if the core is in reset.
``pslverr`` and ``prdata`` are valid with ``pready``. Addresses are byte addresses of 32-bit registers, ``paddr[1:0]``
ignored.

Registers
---------

Configuration registers are written at once but used only from the next apply
frame (``plan.rst``, Apply frames and shadow registers). A read returns the last
written value. Bits above a register's field are ignored and read as 0, and the
range rules apply to the field. Counters are 16 bits, stop at 65,535 and are
cleared by a write of any value. ``rst_core_n`` returns every register to its
reset value, and ``presetn`` changes none. The miss counts of ``FINGER0`` to
``FINGER7`` and ``SAVED_VALID`` change only at apply frames: an assignment shows
from the apply frame that carries it out, and one that a slew or a PN offset
change discards does not show.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - read
     - 0x5241_4B45
     - block identifier
   * - 0x004
     - ``CONFIG``
     - read
     - ``NUM_FINGERS``
     - [3:0] number of fingers
   * - 0x008
     - ``CTRL``
     - read, write
     - 0x7
     - [0] ``SEARCH_EN``, [1] ``NLMS_EN``, [2] ``TRACK_EN``
   * - 0x00C
     - ``STATUS``
     - read
     - 0
     - [0] frames running, [1] RAM clear in progress, [15:8] active fingers and
       [23:16] included fingers, one bit a finger
   * - 0x010
     - ``CHIP_COUNT``
     - read
     - 0
     - [14:0] chip counter ``n``
   * - 0x014
     - ``W0``
     - read, write
     - 0
     - [8:0] search window start in chips, 0 to 383
   * - 0x018, 0x01C, 0x020
     - ``PN_OFFSET0`` to ``PN_OFFSET2``
     - read, write
     - 0
     - [8:0] PN offset of carrier 0 to 2, in units of 64 chips
   * - 0x024
     - ``SLEW``
     - read, write
     - 0
     - [9:0] pending slew in chips, two's complement; reads 0 once applied
   * - 0x028
     - ``DWELL``
     - read, write
     - 2
     - [3:0] half-slots in a dwell, 1 to 8
   * - 0x02C
     - ``THRESH_LOW``
     - read, write
     - 0x0001_0000
     - peak list entry threshold
   * - 0x030
     - ``THRESH_HIGH``
     - read, write
     - 0x0004_0000
     - assignment threshold
   * - 0x034
     - ``SPACING``
     - read, write
     - 4
     - [5:0] minimum peak spacing in half-chips, 1 to 63
   * - 0x038
     - ``DROP_COUNT``
     - read, write
     - 2
     - [3:0] misses that drop a finger, 1 to 15
   * - 0x03C
     - ``MU_SHIFT``
     - read, write
     - 4
     - [3:0] NLMS step as a power of two
   * - 0x040
     - ``PILOT_AMP``
     - read, write
     - 64
     - [7:0] pilot reference amplitude
   * - 0x044
     - ``TRACK_THRESH``
     - read, write
     - 256
     - [15:0] early-late margin for a timing move
   * - 0x048
     - ``SCALE``
     - read, write
     - 4
     - [3:0] soft symbol shift
   * - 0x050
     - ``BAD_TAG_COUNT``
     - read, clear
     - 0
     - samples with a bad or out-of-order tag, and discarded partial chips
   * - 0x054
     - ``MISSED_CHIP_COUNT``
     - read, clear
     - 0
     - frames that found no chip in their period
   * - 0x058
     - ``SLIP_COUNT``
     - read, clear
     - 0
     - complete chips dropped because no chip period was left for them
   * - 0x05C
     - ``OVERFLOW_COUNT``
     - read, clear
     - 0
     - symbol periods discarded
   * - 0x060
     - ``SAVED_VALID``
     - read
     - 0
     - [9:0] valid bits of the saved tap sets
   * - 0x080 + 4f
     - ``FINGER0`` to ``FINGER7``
     - read
     - 0
     - [9:0] delay in half-chips, [19:16] miss count, [30] included, [31] active;
       0 for ``f`` at or above ``NUM_FINGERS``; a dropped finger keeps its last
       delay and miss count

Errors
~~~~~~

An access completes with ``pslverr`` high, and changes nothing, when it

* addresses no register in the table,
* writes a read-only register,
* writes ``W0`` above 383, ``DWELL`` outside 1 to 8, ``SPACING`` of 0 or
  ``DROP_COUNT`` of 0,
* or finds the core in reset (``rst_core_n`` low at the two ``pclk`` edges before
  the one that ends its setup phase, or its release not yet seen in ``pclk``); it
  then completes in the cycle after its setup phase.

An access set up sooner after the fall of ``rst_core_n`` is refused as one that
the reset met while it waited.

A read with an error returns 0.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - APB write and the apply frame's edge
     - the write lands in the written copy; the apply takes the value from before
       the write, and the new value applies at the next apply frame
   * - counter clear and a counted event in the same cycle
     - the counter reads 1 afterwards
   * - APB access while ``rst_core_n`` is low
     - completes at once with ``pslverr`` (``rst_core_n`` low at the two ``pclk``
       edges before the one that ends its setup phase, or its release not yet
       seen in ``pclk``); nothing is written
   * - ``rst_core_n`` falls while an access waits for the core
     - the access completes with ``pslverr`` within four ``pclk`` cycles, and
       every register is then at its reset value
   * - ``presetn`` falls while a request is in the core
     - the core finishes that request, and its register is written whole or not
       at all; a new request is taken only after ``presetn`` is released
   * - energy RAM port: accumulation and the manager
     - no conflict: the manager takes the final sums from the accumulation
   * - tap RAM port: save and load of one assignment
     - saves of every dropped finger come before any load
   * - finger tap bank: NLMS update and a tap load
     - no conflict: loads reach only excluded fingers, which make no update
   * - shadow registers and the searcher
     - a search uses the registers applied at its apply frame until it ends
   * - staging buffer full when a period finishes
     - the period is discarded and counted, and so is every period up to the next
       first period of a half-slot (the first whole period after an apply frame,
       whatever its slew), which resumes the output
   * - sample FIFO full
     - the sample is dropped, and its chip is lost at assembly
   * - a chip whose first sample is stored before the take that precedes the
       previous complete chip's take
     - the chip is dropped and counted in ``SLIP_COUNT``
   * - ``clk_fe`` reset in the middle of a chip
     - that chip is lost, and its frame writes zeros and counts it in
       ``MISSED_CHIP_COUNT``; the samples of the chip that arrive after the reset
       may add to ``BAD_TAG_COUNT``, by an amount that depends on the
       synchronizers

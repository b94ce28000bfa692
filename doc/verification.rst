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

Random start in the team's simulator
====================================

The ``random_start`` bench run passes in the sign-off's simulator. Run in the
team's simulator with a two-state random start of the block (seeds 1 and 11),
it failed on the RTL of commit ``ae03a62``:

::

    finger_manager.sv:937 immediate assertion failed, Time: 2000
    BENCH FAIL: beat 0 (period 0) of short differs: got 07807f7f80 (... clip 11 sym0 -128/127 sym1 127/-128),
        expected 0400000000 at 438170.864 ns

The assertions of ``finger_manager`` (three) and ``searcher`` (three) sit in a
clocked block that reset does not qualify. Where the random start leaves the
core reset synchronizer's output ``held_n`` at 0, nothing is cleared before the
first ``clk_core`` edge at 2 ns, and the assertions read the random state. Over
seeds 1 to 14, ``held_n`` started at 0 in seeds 1, 2, 3, 4, 6, 7 and 11, and an
assertion fired in every one of them. Each assertion now holds only while
``rst_n`` is high (commit ``287577f``). This is the first change to
``rtl/`` since the freeze. It changes no synthesized logic.

The saturated first beat has a second cause. That simulator clears a register
with an asynchronous reset only on a falling reset edge or on a clock edge.
With ``held_n`` at 0 from the start there is no falling edge, and the
estimates ``est_i`` and ``est_q`` of an idle finger sit behind a clock gate that
stays closed in reset, so they keep their random values and the combiner sums
them into the first symbol beat. In the netlist and in silicon the reset level
clears them. The testbench now raises ``test_mode`` for the first 0.5 ns of
power-up, before any clock edge, so that the raw reset's falling edge reaches
every register past the synchronizers. Registers without a reset and the RAMs
keep their random contents.

.. list-table::
   :header-rows: 1

   * - RTL and testbench
     - seeds
     - result
   * - unchanged
     - 1, 11
     - assertion at 2 ns, beat 0 differs
   * - unchanged
     - 5
     - pass (``held_n`` started at 1)
   * - assertions qualified
     - 1, 11, 2, 6
     - no assertion; 1, 11 and 6 fail on beat 0, 2 passes
   * - both changes
     - 1, 11, 2, 5, 6, 8
     - pass, 1,920 of 1,920 beats
   * - both changes, ``workload``
     - 11
     - pass, ``symbol_cycles`` 84

The sign-off's bench check passed on a copy with both changes (17 items, runs
143 s together). The netlist's four-state reset check (``make reset-unknowns``)
could not have seen this: the kit's cell models clear a register on the reset
level, a four-state run starts from unknown and so has a reset edge, and the
check looks for unknown values, not wrong ones. The unit mutant runs take
``GATE_SIM_RANDOM_START``, which gives an unknown start rather than a random one,
so they do not exercise a random start either.

Unit mutant F03
===============

F03 limits the finger's 12-bit chip estimate and pilot error to 2046 at the
positive end instead of 2047. It survived runs um-2 and um-3, because NLMS
trained on the model cases' channels keeps every estimate far below the limit,
and a difference of one is either clipped or rounded away in the Walsh sums.
The design is unchanged.

Once the window's power ``P`` reaches ``2**14``, the normalized step of NLMS is
``P / 2**L`` times ``2**-MU_SHIFT``. With ``MU_SHIFT`` 0 it then lies between 1
and 2, and it is close to 2 when the power lies just below a power of two. The case ``offsets`` now ends in a held
tail: from chip 2,560 every sample of every stream is 127, whose window power
of 258,064 gives a step of 1.97, and ``MU_SHIFT`` 0 and ``PILOT_AMP`` 255 apply
from frame 2559. In the pilot burst from ``c = 2512`` the taps swing across
their range, and in the model's run the chip estimates are limited at 2,047 31
times and at -2,048 23 times, the pilot errors 26 and 40 times. At this step
the loop keeps a difference of one in the tap update instead of letting it
decay. The generator checks that the tail and its writes leave the beats of the
first 2,700 periods as they were, and ``check_model.py`` checks that the
model's own version of the fault changes the beats of the case. A sample of
128 would put the power at ``2**18`` exactly, and the step would fall to 1.

.. list-table::
   :header-rows: 1

   * - mutant
     - um-3 (commit ``0b7cb4d``)
     - um-4 (commit ``d26a52c``)
     - test
   * - F03, saturation at 2046
     - survived
     - caught, ``offsets`` beat 3,771
     - held tail of ``offsets`` at a normalized step of 1.97
   * - S16, one read cycle less after a ``clk_fe`` reset
     - survived
     - survived
     - equivalent at the ports in a simulation without delays

.. code-block:: text

   caught: finger datapath 9 of 9, finger control 9 of 9, sample_frontend datapath 6 of 6, sample_frontend control 9 of 10
   result: 33 caught, 1 survived, 0 not run, of 34 mutants

The first beat that F03 changes is in the first period of the burst:

.. code-block:: text

   offsets: beat 3771 (period 157) of offsets differs: got 192bde807f (carrier 0 k 3 first 0 clip 01 sym6 127/-128 sym7 -34/43), expected 192cde807f (carrier 0 k 3 first 0 clip 01 sym6 127/-128 sym7 -34/44)

Run um-4 took 216 s with four runs at a time on a loaded machine, and the
twelve runs with no mutant took 59 s of run time. Run um-3's testbench
(commit ``f48601d``) took 178 s and 57 s in the same conditions. The tail adds
372 frames to ``offsets``, 2,509 us simulated against 2,206 us. That run took
9.6 to 9.7 s before and 11.0 to 11.3 s after, alone on one core in the
sign-off's simulator, and the sign-off's bench check of the twelve runs took
127 s and 130 s on four cores. ``make unit-mutants-fault`` passed beside it.
``make ci-bench`` on the testbench and cases of commit ``d26a52c`` passed lock,
design, bench, coverage and mutants, with lines at 98.6%, branches at 97.9% and
26 of 30 and 15 of 20 sign-off mutants caught. It took 42 minutes on four cores,
and its bench runs took 167 s beside the coverage runs.

The target still fails on S16. The tail drives the estimates and errors to
their limits on one window value and in one pilot burst. The 16-bit tap
saturation is reached only at 32,767, never at -32,768, and no test checks a
saturated symbol of ``SCALE`` 0.

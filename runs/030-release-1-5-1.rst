Release 1.5.1: the finger manager's status timing under test
============================================================

Release 1.5.1 changes the testbench and the documents only; its RTL, flow and
layout are release 1.5's. A fault of one line in ``rtl/finger_manager.sv`` passed
every test, and the ``manager`` run now has three checks that each fail on it.

The fault
---------

Line 619, ``end else if (apply_next) begin``, guards the update of the miss
counts and of the saved sets' valid bits, tags and pointer. Inverted, as
``end else if (!(apply_next)) begin``, the update runs in every cycle except
that of ``apply_next``:

* a decision shows in ``FINGER0`` to ``FINGER7`` and ``SAVED_VALID`` from the
  cycle after it is made instead of from its apply frame;
* a pending slew or PN offset change invalidates the saved sets at once, even
  when it is written back before the apply frame and so changes nothing;
* a decision made before a slew or PN offset change is written sets the miss
  counts, although that apply frame discards it.

At the registers the end state after an apply frame was the same as without
the fault in every stream of the bench: it read the status only after apply
frames, and its one discarded decision (frame 3,567) was made with the PN
offset change already pending. The RTL is unchanged; the fault is a test gap.

Tests
-----

The ``manager`` run now makes these accesses besides those it made before
(``doc/verification.rst``, the table of accesses in traffic):

.. list-table::
   :header-rows: 1

   * - period
     - access and expected value
     - with the fault
   * - 2,553
     - fingers 0 to 2 active with no miss, ``SAVED_VALID`` 0, between the
       decision of frame 2,543 and its apply frame 2,559
     - ``FINGER0`` reads miss count 1 (0xc0010063)
   * - 2,620
     - ``SLEW`` 5 then 0, ``PN_OFFSET1`` 1 then 0, then ``SAVED_VALID`` still 0x3
     - ``SAVED_VALID`` reads 0; so it does with the slew pair alone and with the
       PN offset pair alone
   * - 3,575
     - ``PN_OFFSET1`` written to 1 after the decision of frame 3,567, in which
       finger 1 misses, and before its apply frame 3,583 (it was written in
       period 2,700 before); ``FINGER1`` read at 3,640 with no miss
     - ``FINGER1`` reads miss count 1 (0x0001008d)

In the project's simulator, the decision's plan was ready in period 2,547 and
``apply_next`` came in period 2,561, with the four reads done in period 2,554;
the late PN offset write was done in period 3,576, between the plan of period
3,570 and ``apply_next`` in period 3,585 (a probe of the run's times, not
committed). The ``manager`` run keeps its 4,273.4 us of simulated time.

Runs
----

Run fm-1 (commit ``49f9c35``, the testbench of this release) ran ``manager``
in the project's simulator with and without the fault planted, on the
testbench with all three checks, with each check alone, with the two write
pairs each alone, and on the testbench of ``b828a8d`` (the same accesses
reordered as before). Without the fault every variant passed. With it every
variant with a new check failed at that check, and the testbench of
``b828a8d`` passed, as reported. Run fm-2 ran the sign-off's bench check on a
clone of ``b828a8d`` with the testbench of ``49f9c35`` and the fault planted: ``manager`` failed at period 2,553
(``FINGER0`` reads 0xc0010063), and the other sixteen items passed. The fault
is not added to ``scripts/unit_mutants.toml``, whose units need ten mutants of
both kinds each and whose line patterns must be unique, and the sign-off draws
its own mutants, so no check of the project plants this fault again.

Run bench-1 (the sign-off's lock, design, bench, coverage and mutants checks on
the files of ``49f9c35``, as CI runs them, 11 minutes) passed: the twelve runs
took 125 s in its bench check, beside run fm-2, coverage was 98.92% of lines and
98.20% of branches and mutants 86.7% and 80.0% of control, as in close-14.

Layout and sign-off
-------------------

Closing run close-15 (``make signoff`` from a clean clone at ``a617eb7``, 77
minutes beside CI run ci-19, exit 0) built the same ``final.def`` as close-14
(md5 9319b2d8339b1b3d24f8fc785625b893) and ended ``SIGNOFF OPEN rake_rx (not
signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels,
faults`` (``close-15-signoff.txt``). Its figures are those of close-14: slack in
every mode and corner, the record check 16 of 16, the register check's fall-back
(8,318 of 20,249 registers and 18 energy RAM 1 address inputs), coverage 98.92%
and 98.20%, mutants 86.7% and 80.0% (eight survivors), the clock
report (``clk_core`` insertion 4.131 ns, skew 0.563 ns, port registers within
+0.220 ns at ss), and every project check passed with its fault test, the unit
mutants 33 of 35 with F12 and S16 under their row. The twelve runs took 79 s in
its bench check, and the testbench on the RTL and on both netlists passed (gatesim
24 of 24; IHP bench 12 of 12).

CI run ci-19 (``.ci/run`` from a clean clone at ``a617eb7`` with an empty home)
passed in 819 s beside close-15; its unit mutants caught 33 of 35 in 107 s. CI
run ci-20 at ``acd9c94``, which adds the records of these runs, passed in 780 s
alone.

Open
----

No check of the project plants the fault of this release again (above). The
eight survivors of the sign-off's own mutant draw, six of them inside
``finger_manager``, were not examined. No release run was made.

Mutants
=======

The sign-off's mutant flow could not run at first. It rewrites the variable
part-select stores of ``finger`` (``est_i``, ``est_q``) and ``sample_frontend``
(``assembly_next``) into selects that its own simulator evaluates wrongly, so
the workload run fails with no mutant on. Both units are now listed under
``[[mutants.keep]]`` and carry no mutant. The design was not changed.

The first run that went through (mut-0, commit ``402b750`` with that list)
caught 20 of 30 mutants over all modules and 13 of 20 in control logic, against
26 and 14 needed. The survivors were answered with tests (commit ``ec496d2``).
A new ``manager`` run checks the finger manager at its registers on a stream
that the testbench builds, the ``apb`` run reads the counters twice, and the
``crossing`` run checks the ``presetn`` synchronizer bypass in test mode.

.. list-table::
   :header-rows: 1

   * - figure
     - mut-0
     - mut-2
   * - caught over all modules (26 needed)
     - 20 of 30
     - 26 of 30
   * - caught in control logic (14 needed)
     - 13 of 20
     - 15 of 20
   * - bench runs, time together
     - 11, 98 s
     - 12, 108 s

Nine survivors stay. Five change which set or finger a tap transfer serves,
or a decision state, and show only in tap contents, since the model cases save
or load one finger at a time. Two sit in the fourth finger, which no case
assigns. One needs a dwell longer than one half-slot to reach an assignment.
A clock inverted into one staging gate only moves an edge of a beat that is not
read in that cycle. ``doc/verification.rst`` lists what is not
covered. The bench time stays over the 40 s aim.

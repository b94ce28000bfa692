Unit mutants after close-3
==========================

Six hand-written mutants of ``finger`` and ``sample_frontend`` survived
``make unit-mutants`` in run um-2 and again in close-3. Four now have a test
that catches them, and the design is unchanged. The tests and the reasons for
the two survivors are in ``doc/verification.rst`` (Unit mutants).

.. list-table::
   :header-rows: 1

   * - mutant
     - close-3 (commit ``8994fd3``)
     - um-3 (commit ``0b7cb4d``)
     - test
   * - S06, queue tail not wrapped at 3
     - survived
     - caught, ``tagerr`` beat 1,824
     - burst lines that queue three chips at one take, three times
   * - S11, a slip moves the head by one entry
     - survived
     - caught, ``tagerr`` beat 1,824
     - as S06
   * - F18, late metric without carrier 2
     - survived
     - caught, ``reassign`` beat 2,424
     - ``TRACK_THRESH`` between the two metrics' margins
   * - S15, RAM clear stops after 256 words
     - survived
     - caught, ``apb``
     - ``STATUS`` read 400 cycles into the 512-cycle clear
   * - F03, saturation at 2046
     - survived
     - survived
     - none written
   * - S16, one read cycle less after a ``clk_fe`` reset
     - survived
     - survived
     - equivalent at the ports in a simulation without delays

.. code-block:: text

   caught: finger datapath 8 of 9, finger control 9 of 9, sample_frontend datapath 6 of 6, sample_frontend control 9 of 10
   result: 32 caught, 2 survived, 0 not run, of 34 mutants

Run um-3 took 96 s, and ``make unit-mutants-fault`` passed beside it (every
mutant survives a bench that always passes, and the run fails). The expected
beats of ``tagerr`` and ``reassign`` are unchanged by the new stimulus and
register writes. The layout, the sign-off run close-3 and the release run
release-1 used the testbench before these tests, so their bench, coverage and
mutant figures are of that testbench.

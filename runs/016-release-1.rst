Release run release-1
=====================

``signoff run signoff/rake_rx.toml --release`` ran once on the layout of the
closing run close-3 (commit ``8994fd3``), in the same build folder, in
3,144 s beside the record run. A release allows no open item, so the two items
that close-3 left open under tool rows fail here. The check lines are in
``release-1-signoff.txt``.

Verdict: SIGNOFF FAIL, 28 checks passed, failed rtl and antenna.

.. list-table::
   :header-rows: 1

   * - check
     - close-3
     - release-1
   * - antenna
     - OPEN, ``rake_rx:antenna`` (tool row)
     - FAIL, the same net and ratio (897.73 against 400)
   * - rtl
     - OPEN, ``rake_rx:rtl`` (tool row)
     - FAIL, the same 8,301 registers and 18 SRAM inputs
   * - drc, lvs, slack, corners and the other 24 judged checks
     - PASS
     - PASS, with the same figures
   * - record
     - PASS, 16 of 16
     - PASS, 16 of 16

Release 1.0 is commit ``8994fd3`` with these two items failing, and with the
project's own misses listed in ``signoff/pending`` (``clock-report``,
``unit-mutants``). The block is not signed off.

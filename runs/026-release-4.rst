Release 1.2: release run release-4, record run rec-8, hand-off timing hp-1
==========================================================================

These runs judge the release 1.2 layout (``025-close-7.rst``) with sign-off
version 1.6d, which this machine had when they were run. Release 1.2 stays
commit ``d68295b``.

The layout
----------

``make gds handoff picture-routed`` rebuilt the layout in a clean clone at
commit ``6e782ed``, with an empty ``build/``, in 8 minutes. No flow,
constraint or RTL file changed between ``d68295b`` and ``6e782ed``; only
documents, ``runs/``, ``runs/signoff.csv`` and ``signoff/pending`` did. The
picture of the rebuilt layout at 640 pixels is byte for byte
``doc/img/routed.png`` of close-7, and every figure of the release run below
equals close-7's (``025-close-7.rst``): cell area 1,343,127 um2, 111,967
placed cells, wire 6,790,716 um, power 164.32 mW, the same slacks to the
picosecond. Checksums of the rebuilt files (md5):

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - ``final.def``
     - ``6faf8019f424e8721f64572c2dd5f84b``
   * - ``final.v``
     - ``d01160cfb4c8a9e22639c88de8b307fd``
   * - ``1_synth.v``
     - ``6011d1668ec46ff98bf74d145b54ea82``

``final.gds`` differs between two builds only in the date fields of its
library and structure records (4,464 bytes, eight in each of 558 records).

Release run release-4
---------------------

``signoff run signoff/rake_rx.toml --release -j 8 --out
build/signoff-release`` in that clone: 72 minutes, beside the record run below
for its last 19. Its check lines are in ``release-4-signoff.txt``. Verdict::

    SIGNOFF FAIL rake_rx (not signed off): 28 passed; failed: rtl, antenna; not applicable: frozen, rebuilt, levels, faults

- antenna: the same two nets as in close-7, ``u_searcher.ram_addr[0][6]`` and
  ``[0][8]`` at the energy RAM's ``addr0[6]`` and ``addr0[8]`` (ratios
  1,646.53 and 910.53 against 400). A release allows no open item, so the tool
  row ``rake_rx:antenna`` fails it.
- rtl: this time the check fell back to its optimised reading of the RTL on
  the same netlist whose first reading close-7 kept: 8,299 of 20,289
  registers' next states and 18 of 586 macro inputs (the energy RAMs'
  ``addr0[0]`` to ``[8]``) reported as differing, 2,613 registers on each side
  without a partner (the RTL's ``g_finger[3].u_finger.shifted_q[0]`` and the
  like against the netlist's ``filter_carrier[1][0]`` and the like), and a
  note that every difference comes through those registers. Its folder
  ``rtl/`` holds the points of that reading only (``points.txt``: 8,299
  unmatched registers, 18 unmatched macro inputs, 204 undecided registers,
  5,226 lines of registers found on one side only) and an empty log of the
  first reading (``read_slang-written/read.log``, run quiet). What left the
  first reading unsettled on this run is therefore not in the folder. The
  first reading was written about three minutes into the run and the
  fallback's about an hour in. On close-7 the first reading was kept (``025-close-7.rst``: 2,710
  undecided, the searcher's ``ram_en[2]`` and ``ram_we[2]`` differing). The
  reading that the check takes thus changes from run to run on the same
  netlist and RTL. The row ``rake_rx:rtl`` says so.
- Passed: lock, design, size, structure, equiv, crossings, bench (17 of 17,
  the runs took 83 s), placement, grid, parasitics, electrical, slack (45 of
  45), corners, coverage, exceptions, constrained, clocks (22 of 22), sdc,
  macros, power, LVS, routing, DRC (0 markers), IR, gatesim (24 of 24),
  mutants, goals and record (16 of 16: ``runs/signoff.csv`` holds these
  figures within its tolerances).

Figures of the release run (``report.json``), equal to close-7's:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func (ns)
     - +0.311
     - +2.958
     - +3.864
   * - setup slack, shift (ns)
     - +0.411
     - +4.645
     - +6.386
   * - hold slack, both modes (ns)
     - +0.444
     - +0.195
     - +0.098
   * - ``clk_core`` mean arrival (ns)
     - 3.840
     - 2.164
     - 1.461
   * - wire capacitance (pF)
     - 1,339.7
     - 1,213.1
     - 1,078.9

Clock skew 0.566 ns, port skew 0.162 ns, clock slew 124.1 ps, clock power
40.12 mW of 164.32 mW, IR drop 0.319% (5.7 mV), utilisation 62.7%.

Hand-off timing hp-1
--------------------

``make handoff-paths`` (commit ``7b81b99``) times the routed netlist with
the hand-off parasitics ``final_max``, ``final_nom`` and ``final_min.spef``,
each with the Liberty of the corner that the hand-off models pair with it, in
both modes. Run in a clone with the rebuilt layout:

.. list-table::
   :header-rows: 1

   * - mode, check
     - ss_100C_1v60, max RC
     - tt_025C_1v80, nominal RC
     - ff_n40C_1v95, min RC
   * - func setup (WNS, TNS) (ns)
     - +0.165, 0
     - +2.944, 0
     - +3.866, 0
   * - func hold (ns)
     - +0.477, 0
     - +0.218, 0
     - +0.110, 0
   * - shift setup (ns)
     - +0.225, 0
     - +4.603, 0
     - +6.370, 0
   * - shift hold (ns)
     - +0.477, 0
     - +0.218, 0
     - +0.110, 0

The sign-off's extraction gives the figures of the release run above. The
block closes on both; the hand-off parasitics are the worse at ss and tt
setup, the sign-off's at ss and tt hold.

Record run rec-8
----------------

``signoff run signoff/rake_rx.toml --record -j 7 --out build/signoff-record``
with no check left out, in a second clone with a copy of the same layout. Its
first start was ended at its 26th minute by the memory guard of these runs,
when the free memory fell under 3 GB: a scratch series of timing sessions on
the hand-off parasitics (the sessions that ``make handoff-paths`` now runs
one after another) had been started beside the two sign-offs. The second start
ran 81 minutes, the release run's last 20 beside it. Its check lines are in
``rec-8-signoff.txt``. Verdict::

    SIGNOFF OPEN rake_rx (not signed off): 27 passed; open: rtl, antenna; not applicable: frozen, rebuilt, levels, faults, record

The antenna and register checks reported as in release-4, the register check
again by its fallback reading with the same counts, and every other check
passed. It wrote all 14 figures to ``runs/signoff.csv``: against the file
that rec-4, rec-5 and rec-7 had left, the cell area (1.34313e+06 um2), power
(164.318 mW), timed endpoints (110,009) and wire length (6.79072e+06 um)
changed to the release layout's; the other ten were equal.

CI
--

``.ci/run`` from a clean clone at commit ``7b81b99`` with an empty home
passed in 875 s (``make check``), beside the record run's last phase.

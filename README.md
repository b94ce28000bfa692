# rake_rx

rake_rx is the EV-DO Rev B rake-equalizer receiver of a handset modem: three
carriers on two antennas in, despread soft symbols to the turbo decoder out. A
pilot searcher with 32 correlators finds the paths, a finger manager assigns
`NUM_FINGERS` (4) fingers with hysteresis and saves and restores their taps, each
finger equalizes its path with 8-tap NLMS filters trained on the pilot burst, and
a combiner descrambles and despreads the 16 Walsh codes of each carrier. Ten SRAM
macros hold the chip history, the search energies and the saved taps. The block
is built on sky130 (sky130_fd_sc_hd) and the same RTL builds the IHP SG13G2
reference netlist.

![routed layout at four fingers](doc/img/routed.png)

The picture is the routed layout of run close-14, release 1.5, which closing run
close-15 of release 1.5.1 built again unchanged (`flow/picture.tcl` with
`PICTURE_WIDTH=640`): chip buffers in the north and south rows, tap
RAMs at their east ends, energy RAMs on the east edge, logic in the central
band, and the symbol channel between the energy RAMs and the tap channels
beside them kept free of logic.

## Targets and results

The block is at release 1.5.1, commit a617eb7, judged by the closing run
close-15 (`make signoff` from a clean checkout at that commit). Release 1.5.1
changes the testbench and the documents only: the `manager` run now reads the
finger manager's miss counts and saved sets between a decision and its apply
frame, after a slew and a PN offset written and written back, and after a PN
offset change written once its decision was made, so that a fault which let
them change outside apply frames fails (`runs/030-release-1-5-1.rst`). Its RTL,
flow and layout are those of release 1.5, commit d56ec94 (closing run
close-14): close-15 built the same `final.def` (md5
9319b2d8339b1b3d24f8fc785625b893) and gave the same figures in every row of the
table below. Release 1.5 mends the chip queue, whose take no longer empties the reference when it moves a chip still in
assembly (commit 81b26fd, with the specification text that it changes), and
states the rules under which a stream that loses or adds samples costs exactly
its lost chips (`doc/interface.rst`, Samples). The block was laid out once more
in a new run of the flow, and the ECO stage now only repairs setup towards
0.1 ns (`runs/029-release-1-5.rst`). It is not signed off (see Status): the
register check stays open under its tool row. The figures below come from
close-15 unless the run column names another run. Timing is the sign-off's, on
its own extraction, with 5% OCV and the specification's clock uncertainty
(0.29 ns setup, 50 ps hold); the hand-off parasitics give the figures named as
such. The SRAMs have typical timing views only, so slacks of paths through them
at ss and ff are estimates. Release 1.5 is commit d56ec94 (close-14), release
1.4 commit 4c53976 (close-13), release
1.3 commit 817490b (close-9), release 1.2 commit d68295b (close-7), release 1.1
commit fd08e11 (close-6) and release 1.0 commit 8994fd3 (close-3); none was
signed off.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` 103.2192 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.214 ns, TNS 0 (+2.967 ns at tt, +3.760 ns at ff); on the hand-off parasitics +0.055 ns, TNS 0 (+2.986 ns at tt, +3.776 ns at ff), and the slow Liberty model's minimum period 9.633 ns | close-15; hand-off: hp-6 (`make handoff-paths`) |
| scan shift at 25 MHz, setup at ss_100C_1v60 | slack >= 0 | +1.219 ns, TNS 0 (+5.058 ns at tt, +6.645 ns at ff); on the hand-off parasitics +1.007 ns, TNS 0 (+4.972 ns at tt, +6.619 ns at ff) | close-15; hand-off: hp-6 |
| hold, both modes | slack >= 0 | +0.134 ns at ff_n40C_1v95, +0.255 ns at tt, +0.499 ns at ss; on the hand-off parasitics +0.139 ns at ff, +0.263 ns at tt, +0.534 ns at ss, in both modes | close-15; hand-off: hp-6 |
| `clk_fe` 39.3216 MHz and `pclk` 50 MHz, asynchronous | slack >= 0, crossings bounded | met in every mode and corner; the sign-off's crossing check passes | close-15 |
| port budgets: samples 11.4 ns in, symbols 3.9 ns out, ready 4.3 ns in, APB 10 ns | slack >= 0 | met in every mode and corner; the hand-off Liberty within 0.007 ns of the block's port timing | close-15, `make check-handoff` |
| `clk_core` insertion delay | <= 4.5 ns | 4.131 ns at ss_100C_1v60, 1.588 ns at ff_n40C_1v95 | close-15, `make clock-report` |
| `clk_core` skew | <= 0.7 ns | 0.563 ns at ss_100C_1v60, 0.235 ns at ff_n40C_1v95 | close-15, `make clock-report` |
| port registers of `clk_core` | within 0.3 ns of the mean arrival | within 0.220 ns at ss, 0.104 ns at ff | close-15, `make clock-report` |
| clock pins at tt_025C_1v80 | slew <= 150 ps | worst 128.2 ps; the sign-off's clock check 22 of 22 items, its electrical check 19 of 19 | close-15 |
| clock power | at most 24.0 mW | open: 40.07 mW of 164.05 mW; three routed trees of release 1.2 reached 24.56 to 25.84 mW but missed the skew | close-15; r1 to r3 |
| pin sides | `clk_core` southwest, samples and scan west, symbols east, APB north | 184 pins on their sides | close-15, `make check-floorplan` |
| outline | rectangle, 1.4:1 | die 3,030.94 x 2,173.28 um (1.395:1), 6,587,081 um2 against the goal of 6,620,000 | close-15 |
| utilization | 56% at the start | 56.0% at the floorplan, 60.6% placed, 62.7% routed | close-15 |
| layers | signals on met1 to met4, met5 power only | 0 nets above met4; met5 carries VPWR and VGND only | close-15 |
| static IR drop, each SRAM at 5 mW | <= 3% per rail | 0.31% (5.6 mV) worst rail (estimate) | close-15 |
| cells | about 90,000 | 88,994 synthesized, 22,872 registers; 112,207 placed with the tree, repair and physical cells | close-15 |
| SRAM macros | ten | ten | close-15 |
| throughput | one soft symbol per carrier every 84 `clk_core` cycles | 84 | close-15 |
| routing | no open, short or violation | 0 open nets, 0 violations | close-15 |
| DRC and LVS | clean | DRC 0 markers, LVS clean | close-15 |
| antenna | no violation | the sign-off's check passes; `make antenna-check` finds 0 nets | close-15 |
| equivalence of the routed netlist to the RTL | proved | equivalent, scan held off | close-15 (`make equivalence`) |
| register check against the RTL | every register matches | open under a tool row: on close-15 the check fell back to its flattening reading (8,318 of 20,249 registers and 18 energy RAM address inputs reported as differing); `make equivalence` stands in | close-15 |
| testbench on RTL and netlist | passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four start states each | close-15 |
| RTL coverage | 90% lines and branches | 98.92% lines, 98.20% branches | close-15 |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80.0% (16 of 20) | close-15 |
| mutants of `finger` and `sample_frontend` (own check, standing in for the sign-off's) | every mutant caught, or a better test | 33 of 35 caught; F12 (equivalent) and S16 survive under the `unit-mutants` row | close-15, `make unit-mutants` |
| scan chains | every chain shifts | 16 of 16 chains on the final netlist | close-15, `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | close-15, `make reset-unknowns` |
| IHP reference from the same RTL | synthesizes with no unmapped cell, same endpoints, bench cycle for cycle | no unmapped cell; 12 of 12 runs; beats identical; endpoints timed alike | close-15, `make ihp-bench ihp-beats ihp-endpoints` |
| power | (no limit) | 164.05 mW in the workload, 40.07 mW of it in the clock tree, SRAMs included (estimate) | close-15 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
check lines of the closing run of this release in
[runs/close-15-signoff.txt](runs/close-15-signoff.txt), and its record in
[runs/030-release-1-5-1.rst](runs/030-release-1-5-1.rst); those of release 1.5
are in [runs/close-14-signoff.txt](runs/close-14-signoff.txt) and
[runs/029-release-1-5.rst](runs/029-release-1-5.rst). The sign-off's main
figures are in [runs/signoff.csv](runs/signoff.csv), written by the sign-off
command's `--record`, all fourteen by run rec-15 on the release 1.5 layout
after the ECO stage ([runs/rec-15-signoff.txt](runs/rec-15-signoff.txt));
the record checks of close-14 and close-15 passed 16 of 16 against them.

## Status

The block is not signed off. It is at release 1.5.1, commit a617eb7, with the
RTL and layout of release 1.5. Its closing run close-15 (`make signoff` from a
clean checkout at that commit, 77 minutes beside CI run ci-19) ended as close-14
had on release 1.5:

    SIGNOFF OPEN rake_rx (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults

The 29 checks that passed include DRC, LVS, antenna, timing in both modes at
every corner, the clock, electrical, crossing, power and IR checks, bench,
coverage, gatesim, mutants and the record (16 of 16 against
`runs/signoff.csv`). The register check stays open under its tool row, and a
release allows no open item. Every project check of `make signoff` passed:
clock report, scan shift, reset check, IHP comparisons, unit mutants under
their pending row, hand-off checks, antenna check and equivalence, each with
its fault test. Scratch run lay-2, close-14 and close-15 built the same layout
from the same RTL (`final.def` md5 9319b2d8339b1b3d24f8fc785625b893,
`runs/029-release-1-5.rst`).
No release run was made on this layout.

The chip queue places every chip in a chip period by the anchors of its
samples (`doc/plan.rst`, Chip queue), so a stream that loses and adds no
sample is followed exactly for every placement. A stream that loses or adds
samples costs exactly its lost chips, each at its own frame, as long as it
keeps the three rules of `doc/interface.rst` (Samples), which also gives what
follows when a rule is broken and, for the streams that the ports cannot tell
apart, which of them the block follows. The testbench has trials of those
streams and of the rules' end points, and the model checks the rules on
randomized streams (`doc/verification.rst`). The layout is a new run of the
flow. Its ECO stage (`flow/eco.tcl`, margin in `flow/eco.mk`) repairs setup
on the routed layout towards 0.1 ns and resizes no cell. The resize list of
release 1.4, which slowed one pad of that layout's clock trim, is kept outside
the build in `flow/eco-release-1-4.mk`; it runs at commit 4c53976, where
`flow/eco.mk` holds it. No metal-only change was made.

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; changed since by 287577f, which
qualifies six assertions with reset, by 4e9355b, by 4e63c64 and by 81b26fd), the testbench,
the constraints of both modes, the flow from synthesis to GDS with its ECO
stage, and the hand-off views with their checks. Timing is met in both modes at every corner on both
extractions, DRC and LVS are clean, the `clk_core` tree meets its insertion
delay, skew, port-register and clock-pin slew limits, and the IHP reference
synthesizes from the same RTL and passes the same testbench with the same
beats and timed endpoints.

Open items follow. The register check has the tool row `rake_rx:rtl` in
`signoff/pending`, the clock power the row `clock-power`, the unit mutants the
row `unit-mutants`, and the rest are weaknesses that no check fails on.

- Register check (tool row): on close-15 and close-14, as on every layout since
  release 1.3, the check fell back to a reading that flattens unpacked arrays
  (8,318 of 20,249 registers and 18 energy RAM address inputs reported). On close-7
  it had kept its first reading. Its folder keeps no record of the first
  reading when it falls back. `make equivalence` proves the routed netlist
  equivalent and stands in.
- Clock power: 40.07 mW against the aim of 24.0 mW. Three routed trees of
  release 1.2 with few gate copies, a buffer behind each gate and leaves sized
  to their loads reached 24.56 to 25.84 mW but missed the `clk_core` skew
  (0.769 to 0.933 ns), because their trim left weak buffers on long leaf wires
  and balanced against the latest register alone
  (`runs/024-clock-power.rst`).
- `finger` and `sample_frontend` carry no mutant of the sign-off, because its
  mutant flow rewrites their variable part-select stores into selects that its
  simulator evaluates wrongly. `make unit-mutants` stands in, in CI too, and
  catches 33 of 35 hand-written mutants. F12 is equivalent under the
  Walsh-period inclusion. S16 survives, and why it is equivalent at the ports
  with the FIFO's new port register has not been worked out
  (`doc/verification.rst`, Unit mutants). Nine survivors of the sign-off's own
  draw are in `runs/006-mutants.rst`.
- The fault of `runs/030-release-1-5-1.rst`, which let the finger manager's
  miss counts and saved sets change outside apply frames, fails three checks
  of the `manager` run, but no check of the project plants it again: the unit
  mutants hold no mutant of `finger_manager`, and the sign-off draws its own.
  That draw left eight survivors on close-15, six of them inside
  `finger_manager`; they were not examined.
- The chip queue follows a stream that loses or adds samples only under the
  three rules of `doc/interface.rst` (Samples). Where the ports cannot tell two
  such streams apart, it follows the one that keeps the rules, and the other
  is taken a period early or late until the stream changes as that section
  says. The rules were checked on the model's randomized streams and a sweep of
  added runs, and the testbench holds trials at their end points and of both
  streams of each pair named there; a stream of another shape is covered only
  by the model's draws. The testbench observes which chip a frame takes
  through the counters and a bad tag after each trial, since the manager
  stream's chips cannot be told apart by content.
- That a sample on the `clk_fe` edge at which `rst_fe_n` falls is written
  whole or dropped rests on an argument (commit 4e9355b); no simulation
  without delays can show it, and no test covers it.
- The router's extraction reads about 10% more capacitance than the
  sign-off's on the same layout, and the project's timing sessions on the
  hand-off parasitics read the release 1.5 layout about 0.07 ns worse at ss
  than the router's own timer after the ECO stage. The ECO stage therefore
  repairs setup towards 0.1 ns, and the hand-off parasitics give +0.055 ns,
  against +0.214 ns on the sign-off's extraction (`doc/integration.rst`).
- The searcher's PN load strobes and generators stay listed under `[[retimed]]`
  with a tool reason. The register check failed without the entry (run rtl-2:
  8,447 of 20,430 registers' next states differ).
- The testbench's twelve runs took 79 s in the sign-off's bench check of
  close-15 (92 s in close-14), each beside CI, against an aim of 40 s
  (`doc/verification.rst`, Run time). The trials of release 1.5 add 35.1 us
  of simulated time, in `phase`; those in the `manager` stream and the
  checks of release 1.5.1 add none.
- Units are not fenced; the placer puts them in the plan's order from west to
  east (`doc/plan.rst`, Floorplan).

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: the sign-off of the RTL and bench (lock, design, bench, coverage, mutants) and then the unit mutants with their fault test, beside the flow at full size through detailed routing, the floorplan and route checks with their fault tests, early sign-off of the placed layout and of the IHP netlist, equivalence of the routed netlist after the ECO stage with the RTL |
| `make gds handoff` | synthesis to GDS and the hand-off views, in `build/flow-rake_rx/` |
| `make eco` | the scripted ECO of the routed layout (`flow/eco.tcl`, with the list and margin in `flow/eco.mk`), which the finish stage reads |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (clock report, scan shift, reset check, IHP comparisons, unit mutants, hand-off checks, antenna check, equivalence, each with its fault test); outside CI |
| `make clock-report` | insertion delay, skew, port registers and the latest branch of each clock, on the routed netlist with the sign-off run's parasitics |
| `make clock-stages` | delay of each stage of the designed `clk_core` tree at the slow corner on the placement estimate, the basis of its budget in `doc/plan.rst` |
| `make worst-paths` | the worst setup paths at ss and hold paths at ff, and an SRAM read arc with its derate |
| `make handoff-paths` | worst paths, slack and TNS of both modes at each corner on the hand-off parasitics, with a summary |
| `make unit-mutants` | hand-written mutants of `finger` and `sample_frontend` against the testbench, in the simulator; a survivor passes only if the `unit-mutants` row of `signoff/pending` names it |
| `make antenna-check` | antenna ratios of the final layout by the place-and-route tool's checker, standing in for the sign-off's check |
| `make equivalence` | the routed netlist against the RTL in the equivalence checker, standing in for the sign-off's register check |
| `make check-handoff` | the hand-off Liberty against the block's own timing at each corner, the LEF against the placed pins, each SDC in a clean timing session |
| `make cases` | regenerates `tests/cases/` from the model |

`bash .ci/run` installs what CI needs and runs `make check`; from a clean
checkout with an empty home it took 780 s at commit acd9c94 (run ci-20 in
`runs/runs.rst`, alone; 819 s at commit a617eb7 in run ci-19, beside a closing
run). `make signoff` took 77 minutes in run close-15, beside CI.

Needed on the machine: the sign-off command `signoff`, which is the project's
sign-off, the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's
Python module, Yosys, Verilator, Python 3 with NumPy, and the sky130A and
ihp-sg13g2 kits under `$PDK_ROOT`. `build/` may be a link to a larger disk.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with frame, units, memories,
  clocks, clock trees, resets, floorplan and unit interfaces.
- [doc/interface.rst](doc/interface.rst): ports, registers and concurrent requests.
- [doc/verification.rst](doc/verification.rst): model, case files, bench runs and
  netlist checks.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers them.
- [doc/integration.rst](doc/integration.rst): the port note between the sky130
  and IHP builds, what chip integration needs to place the block, and the
  hand-off views.

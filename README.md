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

The picture is the routed layout of run close-9, release 1.3 (`flow/picture.tcl`
with `PICTURE_WIDTH=640`): chip buffers in the north and south rows, tap
RAMs at their east ends, energy RAMs on the east edge, logic in the central
band, and the symbol channel between the energy RAMs and the tap channels
beside them kept free of logic.

## Targets and results

The block is at release 1.3: the layout of the closing run close-9 (`make
signoff` from a clean checkout at commit 817490b). Release 1.3 mends six
faults of the RTL, with a test for each of the five that a simulation without
delays can show, and lays the block out once, in a new run of the flow with the
tap channels kept free of logic and a longer clock trim
(`runs/027-release-1-3.rst`). It is not signed off (see Status): the register
check stays open under its tool row. The figures below come from close-9, or
from record run rec-13 on the same layout (the same `final.def`), unless the
run column names another run. Timing is the sign-off's, on its own
extraction, with 5% OCV and the specification's clock uncertainty (0.29 ns
setup, 50 ps hold); the hand-off parasitics give the figures named as such.
The SRAMs have typical timing views only, so slacks of paths through them at
ss and ff are estimates. Release 1.2 is commit d68295b (close-7), release 1.1
commit fd08e11 (close-6) and release 1.0 commit 8994fd3 (close-3); none was
signed off.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` 103.2192 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.349 ns, TNS 0 (+3.066 ns at tt, +3.900 ns at ff); on the hand-off parasitics +0.149 ns, TNS 0 (+3.012 ns at tt, +3.892 ns at ff), and the slow Liberty model's minimum period 9.540 ns | close-9, rec-13; hand-off: hp-3 (`make handoff-paths`) |
| scan shift at 25 MHz, setup at ss_100C_1v60 | slack >= 0 | +1.354 ns, TNS 0 (+5.144 ns at tt, +6.692 ns at ff); on the hand-off parasitics +1.207 ns, TNS 0 (+5.127 ns at tt, +6.690 ns at ff) | close-9, rec-13; hand-off: hp-3 |
| hold, both modes | slack >= 0 | +0.110 ns at ff_n40C_1v95, +0.210 ns at tt, +0.464 ns at ss; on the hand-off parasitics +0.112 ns at ff, +0.209 ns at tt, +0.466 ns at ss, in both modes | close-9, rec-13; hand-off: hp-3 |
| `clk_fe` 39.3216 MHz and `pclk` 50 MHz, asynchronous | slack >= 0, crossings bounded | met in every mode and corner; the sign-off's crossing check passes | close-9 |
| port budgets: samples 11.4 ns in, symbols 3.9 ns out, ready 4.3 ns in, APB 10 ns | slack >= 0 | met in every mode and corner; the hand-off Liberty within 0.007 ns of the block's port timing | close-9, `make check-handoff` |
| `clk_core` insertion delay | <= 4.5 ns | 4.110 ns at ss_100C_1v60, 1.588 ns at ff_n40C_1v95 | close-9, `make clock-report` |
| `clk_core` skew | <= 0.7 ns | 0.610 ns at ss_100C_1v60, 0.244 ns at ff_n40C_1v95 | close-9, `make clock-report` |
| port registers of `clk_core` | within 0.3 ns of the mean arrival | within 0.242 ns at ss, 0.110 ns at ff | close-9, `make clock-report` |
| clock pins at tt_025C_1v80 | slew <= 150 ps | worst 130.8 ps; the sign-off's clock check 22 of 22 items, its electrical check 19 of 19 | close-9 |
| clock power | at most 24.0 mW | open: 40.27 mW of 164.80 mW; three routed trees of release 1.2 reached 24.56 to 25.84 mW but missed the skew | rec-13; r1 to r3 |
| pin sides | `clk_core` southwest, samples and scan west, symbols east, APB north | 184 pins on their sides | close-9, `make check-floorplan` |
| outline | rectangle, 1.4:1 | die 3,032.32 x 2,173.28 um (1.395:1), 6,590,080 um2 against the goal of 6,620,000 | close-9 |
| utilization | 56% at the start | 56.0% at the floorplan, 60.6% placed, 62.8% routed | close-9 |
| layers | signals on met1 to met4, met5 power only | 0 nets above met4; met5 carries VPWR and VGND only | close-9 |
| static IR drop, each SRAM at 5 mW | <= 3% per rail | 0.32% (5.7 mV) worst rail (estimate) | close-9 |
| cells | about 90,000 | 89,341 synthesized, 22,981 registers; 111,821 placed with the tree, repair and physical cells | close-9 |
| SRAM macros | ten | ten | close-9 |
| throughput | one soft symbol per carrier every 84 `clk_core` cycles | 84 | close-9 |
| routing | no open, short or violation | 0 open nets, 0 violations | close-9 |
| DRC and LVS | clean | DRC 0 markers, LVS clean | close-9 |
| antenna | no violation | no violation; `make antenna-check` finds 0 nets too | close-9 |
| equivalence of the routed netlist to the RTL | proved | equivalent, scan held off | close-9 (`make equivalence`) |
| register check against the RTL | every register matches | open under a tool row: on close-9 the check fell back to its flattening reading (8,319 of 20,358 registers and 18 energy RAM address inputs reported as differing); `make equivalence` stands in | close-9 |
| testbench on RTL and netlist | passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four start states each | close-9 |
| RTL coverage | 90% lines and branches | 98.71% lines, 98.10% branches | close-9 |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80.0% (16 of 20) | close-9 |
| mutants of `finger` and `sample_frontend` (own check, standing in for the sign-off's) | every mutant caught, or a better test | 32 of 34 caught; F12 (equivalent) and S16 survive under the `unit-mutants` row | close-9, `make unit-mutants` |
| scan chains | every chain shifts | 16 of 16 chains on the final netlist | close-9, `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | close-9, `make reset-unknowns` |
| IHP reference from the same RTL | synthesizes with no unmapped cell, same endpoints, bench cycle for cycle | no unmapped cell; 12 of 12 runs; beats identical; endpoints timed alike | close-9, `make ihp-bench ihp-beats ihp-endpoints` |
| power | (no limit) | 164.80 mW in the workload, 40.27 mW of it in the clock tree, SRAMs included (estimate) | rec-13 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
check lines of the closing runs of this release in
[runs/close-9-signoff.txt](runs/close-9-signoff.txt) and
[runs/close-8-signoff.txt](runs/close-8-signoff.txt) and of the release run in
[runs/release-5-signoff.txt](runs/release-5-signoff.txt), and their record in
[runs/027-release-1-3.rst](runs/027-release-1-3.rst). The sign-off's main
figures are in [runs/signoff.csv](runs/signoff.csv), written by the sign-off
command's `--record`, all fourteen by run rec-13 on the release 1.3 layout
([runs/rec-13-signoff.txt](runs/rec-13-signoff.txt)).

## Status

The block is not signed off. It is at release 1.3, the layout of the closing
run close-9 (`make signoff` from a clean checkout at commit 817490b), which
ended:

    SIGNOFF FAIL rake_rx (not signed off): 28 passed; failed: record; open: rtl; not applicable: frozen, rebuilt, levels, faults

The record check failed because the checkout's `runs/signoff.csv` still
held release 1.2's figures: the excepted endpoints (13,458 against 14,058)
and the wire length (6,578,739 um against 6,790,716 um) moved by more than 2%.
Record run rec-13 then wrote the release 1.3 figures into `runs/signoff.csv`
(commit 4b91520), and the release run release-5 (`signoff run --release`) on
the same layout with that file ended:

    SIGNOFF FAIL rake_rx (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

Its record check passed 16 of 16. The register check stays open under its tool
row, and a release allows no open item. The 28 checks that passed include DRC, LVS,
antenna, timing in both modes at every corner, the clock, electrical,
crossing, power and IR checks, gatesim and mutants. Every project check of
`make signoff` passed: clock report, scan shift, reset check, IHP comparisons,
unit mutants under their pending row, hand-off checks, antenna check and
equivalence, each with its fault test. Closing run close-8 at commit 1d45a40,
before the longer clock trim, had the same verdict and missed the `clk_core`
skew (0.715 ns at ss, `runs/027-release-1-3.rst`).

Release 1.3 mends six faults of the RTL frozen at commit ae03a62 (commit
4e9355b, with the specification text that they change): a lost chip no longer
moves later frames off their air chip, every chip of a Walsh period is combined
from the same fingers, a dropped finger keeps its miss count, a `DWELL`
applied in mid-dwell waits for the next dwell, output resumes after an
overflow whatever slews the apply frames carry, and the sample FIFO's write
enable no longer takes the asynchronous `clk_fe` reset. The testbench has a
test for each of the first five, each failing on the frozen RTL. The layout is
a new run of the flow, with the tap channels kept free of logic and a longer
clock trim (`runs/027-release-1-3.rst`). No ECO script or patch belongs to
this release.

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; changed since by 287577f, which
qualifies six assertions with reset, and by 4e9355b), the testbench, the
constraints of both modes, the flow from synthesis to GDS, and the hand-off
views with their checks. Timing is met in both modes at every corner on both
extractions, DRC and LVS are clean, the antenna check passes, the `clk_core`
tree meets its insertion delay, skew, port-register and clock-pin slew limits,
and the IHP reference synthesizes from the same RTL and passes the same
testbench with the same beats and timed endpoints.

Open items follow. The register check has the tool row `rake_rx:rtl` in
`signoff/pending`, the clock power the row `clock-power`, the unit mutants the
row `unit-mutants`, and the rest are weaknesses that no check fails on.

- Register check (tool row): on close-9, as on close-8 and on most layouts
  before, the check fell back to a reading that flattens unpacked arrays
  (8,319 of 20,358 registers and 18 energy RAM address inputs reported). On close-7 it had kept its first reading. Its
  folder keeps no record of the first reading when it falls back. `make
  equivalence` proves the routed netlist equivalent and stands in.
- Clock power: 40.27 mW against the aim of 24.0 mW. Three routed trees of
  release 1.2 with few gate copies, a buffer behind each gate and leaves sized
  to their loads reached 24.56 to 25.84 mW but missed the `clk_core` skew
  (0.769 to 0.933 ns), because their trim left weak buffers on long leaf wires
  and balanced against the latest register alone
  (`runs/024-clock-power.rst`).
- `finger` and `sample_frontend` carry no mutant of the sign-off, because its
  mutant flow rewrites their variable part-select stores into selects that its
  simulator evaluates wrongly. `make unit-mutants` stands in, in CI too, and
  catches 32 of 34 hand-written mutants. F12 is equivalent under the
  Walsh-period inclusion. S16 survives, and why it is equivalent at the ports
  with the FIFO's new port register has not been worked out
  (`doc/verification.rst`, Unit mutants). Nine survivors of the sign-off's own
  draw are in `runs/006-mutants.rst`.
- The chip queue places every chip in its own chip period whatever cycles the
  front end uses, as long as no sample is lost or added. Across a chip period
  in which the block stores no sample, a chip moved 12 or more `clk_fe` cycles
  earlier in its period can be taken one period early, and later chips with
  it, until a frame's chip completes after its take (`doc/interface.rst`,
  Samples). Anchors are compared in eighths of a `clk_core` cycle, so a
  synchronizer that resolves a cycle late can read a distance of exactly 20 or
  21 `clk_fe` cycles either way (`doc/plan.rst`, Chip queue).
- That a sample on the `clk_fe` edge at which `rst_fe_n` falls is written
  whole or dropped rests on an argument (commit 4e9355b); no simulation
  without delays can show it, and no test covers it.
- The router's extraction reads about 10% more capacitance than the
  sign-off's on the same layout, so the block closes on the router's figures,
  the worse of the two (`doc/integration.rst`).
- The searcher's PN load strobes and generators stay listed under `[[retimed]]`
  with a tool reason. The register check failed without the entry (run rtl-2:
  8,447 of 20,430 registers' next states differ).
- The testbench's twelve runs took 83 s in the sign-off's bench check of
  close-9, against an aim of 40 s (`doc/verification.rst`, Run time). The
  tests of release 1.3 added 3,073 us of simulated time, most of it in
  `config`.
- Units are not fenced; the placer puts them in the plan's order from west to
  east (`doc/plan.rst`, Floorplan).

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: the sign-off of the RTL and bench (lock, design, bench, coverage, mutants) and then the unit mutants with their fault test, beside the flow at full size through detailed routing, the floorplan and route checks with their fault tests, early sign-off of the placed layout and of the IHP netlist, equivalence of the routed netlist with the RTL |
| `make gds handoff` | synthesis to GDS and the hand-off views, in `build/flow-rake_rx/` |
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
checkout with an empty home it took 796 s at commit 4b91520, with the unit
mutants and their fault test in it, beside a release run of the sign-off (run
ci-14 in `runs/runs.rst`; 700 s at commit 21952bf in run ci-13). `make signoff` took 82 minutes in run
close-9, beside other runs.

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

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

The picture is the routed layout of run m1r, which the closing run close-6
rebuilt unchanged as release 1.1 (`flow/picture.tcl` with `PICTURE_WIDTH=640`): chip buffers in the north and south rows, tap
RAMs at their east ends, energy RAMs on the east edge, logic in the central
band, and the symbol channel between the energy RAMs kept free of logic.

## Targets and results

The block is at release 1.1: the layout of the closing run close-6 (`make
signoff` from a clean checkout at commit fd08e11, with the designed `clk_core`
tree), which the flow at later commits rebuilds unchanged. It is not signed
off (see Status). The figures below come from close-6 unless the run column
names another run.
Timing is the sign-off's, on its own extraction, with 5% OCV and the
specification's clock uncertainty (0.29 ns setup, 50 ps hold). The SRAMs have
typical timing views only, so slacks of paths through them at ss and ff are
estimates. Release 1.0 is commit 8994fd3, the layout of run close-3, with the
tree builder's clock tree.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` 103.2192 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.071 ns, TNS 0 (+2.856 ns at tt, +3.845 ns at ff); the worst path is a functional one, finger 3's `tap[24]` to `metric_term[14]` | close-6 |
| scan shift at 25 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.317 ns, TNS 0 (+4.613 ns at tt, +6.358 ns at ff) | close-6 |
| hold, both modes | slack >= 0 | +0.093 ns at ff_n40C_1v95, +0.181 ns at tt, +0.399 ns at ss | close-6 |
| `clk_fe` 39.3216 MHz and `pclk` 50 MHz, asynchronous | slack >= 0, crossings bounded | met in every mode and corner; the sign-off's crossing check passes | close-6 |
| port budgets: samples 11.4 ns in, symbols 3.9 ns out, ready 4.3 ns in, APB 10 ns | slack >= 0 | met in every mode and corner; the hand-off Liberty within 0.007 ns of the block's port timing | close-6, `make check-handoff` |
| `clk_core` insertion delay | <= 4.5 ns | 4.064 ns at ss_100C_1v60 (4.997 ns with the tree builder's tree in close-5), 1.539 ns at ff_n40C_1v95 | close-6, `make clock-report` |
| `clk_core` skew | <= 0.7 ns | 0.486 ns at ss_100C_1v60, 0.176 ns at ff_n40C_1v95 | close-6, `make clock-report` |
| port registers of `clk_core` | within 0.3 ns of the mean arrival | within 0.181 ns at ss, 0.063 ns at ff | close-6, `make clock-report` |
| clock pins at tt_025C_1v80 | slew <= 150 ps | worst 128.9 ps; the sign-off's clock check 22 of 22 items, its electrical check 19 of 19 | close-6 |
| pin sides | `clk_core` southwest, samples and scan west, symbols east, APB north | 184 pins on their sides | close-6, `make check-floorplan` |
| outline | rectangle, 1.4:1 | die 3,029.56 x 2,173.28 um (1.394:1), 6,584,082 um2 against the goal of 6,620,000 | close-6 |
| utilization | 56% at the start | 56.0% at the floorplan, 60.6% placed, 62.5% after the tree and repair | close-6 |
| layers | signals on met1 to met4, met5 power only | 0 nets above met4; met5 carries VPWR and VGND only | close-6 |
| static IR drop, each SRAM at 5 mW | <= 3% per rail | 0.32% on VPWR, 0.31% on VGND (estimate) | close-6 |
| cells | about 90,000 | 88,417 synthesized, 22,927 registers; 109,586 placed with the tree, repair and physical cells | close-6 |
| SRAM macros | ten | ten | close-6 |
| throughput | one soft symbol per carrier every 84 `clk_core` cycles | 84 | close-6 |
| routing | no open, short or violation | 0 open nets, 0 violations | close-6 |
| DRC and LVS | clean | DRC 0 markers, LVS clean | close-6 |
| antenna | no violation | open: the sign-off reports three nets at energy RAM address pins (1,947.07, 1,487.07 and 1,327.07 against 400), a tool row; the stand-in `make antenna-check` finds 0 nets | close-6 |
| equivalence of the routed netlist to the RTL | proved | equivalent, scan held off | close-6 (`make equivalence`) |
| register check against the RTL | every register matches | fails on its flattening reading of the RTL (8,315 registers through 2,613 without a partner), a tool row; it passed in close-5; `make equivalence` stands in | close-6 |
| testbench on RTL and netlist | passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four start states each | close-6 |
| RTL coverage | 90% lines and branches | 98.55% lines, 97.86% branches | close-6 |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 75.0% (15 of 20) | close-6 |
| mutants of `finger` and `sample_frontend` (own check, standing in for the sign-off's) | every mutant caught, or a better test | 33 of 34 caught, S16 survives | close-6, `make unit-mutants` |
| scan chains | every chain shifts | 16 of 16 chains on the final netlist | close-6, `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | close-6, `make reset-unknowns` |
| IHP reference from the same RTL | synthesizes with no unmapped cell, same endpoints, bench cycle for cycle | no unmapped cell; 12 of 12 runs; beats identical; endpoints timed alike with the gate copies folded onto their gates (run ep-close6, commit 5fac3d5; the check failed on the copies in close-6) | close-6, `make ihp-bench ihp-beats ihp-endpoints` |
| power | (no limit) | 164.67 mW in the workload, 40.58 mW of it in the clock tree (close-5: 145.72 and 21.70 mW), SRAMs included (estimate) | close-6 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
check lines of run close-6 in
[runs/close-6-signoff.txt](runs/close-6-signoff.txt), and the closing and
release runs in [runs/022-close-6.rst](runs/022-close-6.rst). The sign-off's
main figures are in [runs/signoff.csv](runs/signoff.csv), written by the
sign-off command's `--record` on the layout of m1r, which close-6 rebuilt (run
rec-4), and on close-6 for the endpoint count (run rec-5).

## Status

The block is not signed off. It is at release 1.1, the layout of the closing
run close-6 (commit fd08e11). Its release run release-2 (`signoff run --release`) failed on the antenna
and register checks, under their tool rows, since a release allows no open item;
its DRC, goals and record checks had not reported when the run was ended
(`runs/022-close-6.rst`). Release 1.0 (commit 8994fd3, run
release-1) failed in the same way, on the antenna and register checks.

Closing run close-6 gave SIGNOFF FAIL: 27 checks passed, among them DRC, LVS,
timing in both modes at every corner, the clock, electrical, power and IR
checks; the register check failed under its tool row's cause, the record check
on an endpoint count that the project had not recorded (below), and the
antenna check stayed open under its tool row. Of the project's checks,
`unit-mutants` failed on S16 as listed, and `ihp-endpoints` failed on the
designed tree's clock gate copies, which the IHP netlist does not have; the
check folds them onto their gates from commit 5fac3d5 and then passes on the
close-6 netlists (run ep-close6).

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; its one change since, 287577f,
qualifies six assertions with reset), the testbench, the constraints of both
modes, the flow from synthesis to GDS, and the hand-off views with their
checks. Timing is met in both modes at every corner on the sign-off's
extraction, DRC and LVS are clean, the `clk_core` tree meets its insertion
delay (4.064 ns against 4.5 ns), skew, port-register and clock-pin slew limits,
and the IHP reference synthesizes from the same RTL and passes the same
testbench with the same beats and timed endpoints.

Open items follow. The antenna and register checks have the tool rows
`rake_rx:antenna` and `rake_rx:rtl` in `signoff/pending`, the unit mutants the
row `unit-mutants`, and the rest are weaknesses that no check fails on.

- Antenna (tool row): the sign-off's check gives three address pins of the
  energy RAM no credit for the driver that their vias join, and lists only
  their via2 and met3, while it credits the cell pins of the same nets. The
  place-and-route tool's own checker, on the same DEF and LEFs, finds no
  violation. `make antenna-check` stands in, and its fault test sees it refuse
  SRAM gate areas a hundred times smaller (`runs/014-tool-rows.rst`,
  `runs/022-close-6.rst`).
- Register check (tool row): on the close-6 layout the check fell back to its
  reading of the RTL that flattens unpacked arrays, as on close-1 and close-3,
  so 2,613 registers on each side have no partner and every reported
  difference comes through them; it passed on close-5. `make equivalence`
  proves the routed netlist equivalent and stands in.
- `finger` and `sample_frontend` carry no mutant of the sign-off, because its
  mutant flow rewrites their variable part-select stores into selects that its
  simulator evaluates wrongly. `make unit-mutants` stands in and catches 33 of
  34 hand-written mutants; S16 survives with its reason in
  `doc/verification.rst` (Unit mutants), and nine survivors of the sign-off's
  own draw are in `runs/006-mutants.rst`.
- The record check of close-6 failed because `runs/signoff.csv` held the
  endpoint count of a layout without clock gate copies (105,980 against
  110,049): run rec-4 renewed the file without the check that counts
  endpoints. Run rec-5 then recorded the count of the close-6 layout with that check
  (commit fb09ed9).
- The hand-off parasitics (`final_max.spef`) give -0.066 ns of setup at ss at
  four endpoints of finger 3, where the sign-off's extraction gives +0.071 ns,
  and the slow Liberty model a `clk_core` minimum period of 9.755 ns against
  the 9.688 ns period (`doc/integration.rst`, run wp-handoff).
- The designed tree takes 40.58 mW of clock power against 21.70 mW for the
  tree builder's, mainly in its 2,188 clock gates and copies and their leaves
  (`runs/021-clock-structure.rst`, Clock power).
- The searcher's PN load strobes and generators stay listed under `[[retimed]]`
  with a tool reason. The register check failed without the entry (run rtl-2:
  8,447 of 20,430 registers' next states differ).
- The testbench's twelve runs took 164 s in the sign-off's bench check of
  close-6, against an aim of 40 s (`doc/verification.rst`, Run time).
- Units are not fenced; the placer puts them in the plan's order from west to
  east (`doc/plan.rst`, Floorplan).

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: the sign-off of the RTL and bench (lock, design, bench, coverage, mutants) beside the flow at full size through detailed routing, the floorplan and route checks with their fault tests, early sign-off of the placed layout and of the IHP netlist, equivalence of the routed netlist with the RTL |
| `make gds handoff` | synthesis to GDS and the hand-off views, in `build/flow-rake_rx/` |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (clock report, scan shift, reset check, IHP comparisons, unit mutants, hand-off checks, antenna check, equivalence, each with its fault test); outside CI |
| `make clock-report` | insertion delay, skew, port registers and the latest branch of each clock, on the routed netlist with the sign-off run's parasitics |
| `make clock-stages` | delay of each stage of the designed `clk_core` tree at the slow corner on the placement estimate, the basis of its budget in `doc/plan.rst` |
| `make worst-paths` | the worst setup paths at ss and hold paths at ff, and an SRAM read arc with its derate |
| `make unit-mutants` | hand-written mutants of `finger` and `sample_frontend` against the testbench, in the simulator |
| `make antenna-check` | antenna ratios of the final layout by the place-and-route tool's checker, standing in for the sign-off's check |
| `make equivalence` | the routed netlist against the RTL in the equivalence checker, standing in for the sign-off's register check |
| `make check-handoff` | the hand-off Liberty against the block's own timing at each corner, the LEF against the placed pins, each SDC in a clean timing session |
| `make cases` | regenerates `tests/cases/` from the model |

`bash .ci/run` installs what CI needs and runs `make check`; from a clean
checkout it took 1,364 s beside the closing run (run ci-10 in `runs/runs.rst`).
`make signoff` took 138 minutes in run close-6.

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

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

The picture is the routed layout of the closing run close-3 (`make
picture-routed`, scaled down): chip buffers in the north and south rows, tap
RAMs at their east ends, energy RAMs on the east edge, logic in the central
band, and the symbol channel between the energy RAMs kept free of logic.

## Targets and results

Release 1.0 is commit 8994fd3. The figures below come from the closing run
close-3 (`make signoff` from a clean checkout at that commit) unless the run
column names another run. Timing is the sign-off's, on its own extraction,
with 5% OCV and the specification's clock uncertainty (0.29 ns setup, 50 ps
hold). The SRAMs have typical timing views only, so slacks of paths through
them at ss and ff are estimates.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` 103.2192 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.116 ns, TNS 0 (+2.809 ns at tt, +3.804 ns at ff) | close-3 |
| scan shift at 25 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.097 ns (recovery of `rst_core_n`), TNS 0 | close-3 |
| hold at ff_n40C_1v95, both modes | slack >= 0 | +0.110 ns (+0.217 ns at tt, +0.532 ns at ss) | close-3 |
| `clk_fe` 39.3216 MHz and `pclk` 50 MHz, asynchronous | slack >= 0, crossings bounded | +9.988 ns and +7.229 ns at ss, both at input ports; 417 crossings, bounded at 9.688 ns (worst +5.666 ns), the sign-off's crossing check passes | close-3, `make worst-paths` |
| port budgets: samples 11.4 ns in, symbols 3.9 ns out, ready 4.3 ns in, APB 10 ns | slack >= 0 | met in every mode and corner; the hand-off Liberty within 0.006 ns of the block's port timing | close-3, `make check-handoff` |
| `clk_core` insertion delay | <= 4.5 ns | 5.924 ns at ss_100C_1v60 (a miss; 4.877 ns in run full-2), 2.107 ns at ff_n40C_1v95 | close-3, `make clock-report` |
| `clk_core` skew | <= 0.7 ns | 0.750 ns at ss_100C_1v60 (a miss; 0.519 ns in run full-2), 0.233 ns at ff_n40C_1v95 | close-3, `make clock-report` |
| port registers of `clk_core` | within 0.3 ns of the mean arrival | within 0.299 ns at ss, 0.100 ns at ff | close-3, `make clock-report` |
| pin sides | `clk_core` southwest, samples and scan west, symbols east, APB north | 184 pins on their sides | close-3, `make check-floorplan` |
| outline | rectangle, 1.4:1 | die 3,029.56 x 2,173.28 um (1.394:1), 6,584,082 um2 against the goal of 6,620,000 | close-3 |
| utilization | 56% at the start | 56.0% at the floorplan, 62.5% after repair | close-3 |
| layers | signals on met1 to met4, met5 power only | 0 nets above met4; met5 carries VPWR and VGND only | close-3 |
| static IR drop, each SRAM at 5 mW | <= 3% per rail | 0.309% on VPWR, 0.294% on VGND (estimate) | close-3 |
| cells | about 90,000 | 88,417 synthesized, 22,927 registers | close-3 |
| SRAM macros | ten | ten | close-3 |
| throughput | one soft symbol per carrier every 84 `clk_core` cycles | 84 | close-3 |
| routing | no open, short or violation | 0 of 125,270 nets open, 0 violations | close-3 |
| DRC and LVS | clean | DRC 0 markers (67 npc.2 in run drc-2 on the full-2 GDS, fixed), LVS clean | close-3 |
| antenna | no violation | open: the sign-off reports one net at an energy RAM pin (897.73 against 400), a tool row; the stand-in `make antenna-check` finds 0 nets | close-3 |
| equivalence of the routed netlist to the RTL | proved | equivalent, scan held off | close-3 (sign-off and `make equivalence`) |
| register check against the RTL | every register matches | open: 8,301 registers reported through 2,613 registers that its fallback reading leaves without a partner, a tool row | close-3 |
| testbench on RTL and netlist | passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four start states each | close-3 |
| RTL coverage | 90% lines and branches | 98.55% lines, 97.86% branches | close-3 |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 75.0% (15 of 20) | close-3 |
| mutants of `finger` and `sample_frontend` (own check, standing in for the sign-off's) | every mutant caught, or a better test | 32 of 34 caught, two survive (28 of 34 in close-3) | um-3, `make unit-mutants` |
| scan chains | every chain shifts | 16 of 16 chains on the final netlist | close-3, `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | close-3, `make reset-unknowns` |
| IHP reference from the same RTL | synthesizes with no unmapped cell, same endpoints, bench cycle for cycle | no unmapped cell; 12 of 12 runs; beats identical; endpoints timed alike | close-3, `make ihp-bench ihp-beats ihp-endpoints` |
| power | (no limit) | 154.83 mW in the workload, 76.94 mW of it in the SRAMs (estimate) | close-3 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
check lines of run close-3 in
[runs/close-3-signoff.txt](runs/close-3-signoff.txt) and those of the release
run in [runs/release-1-signoff.txt](runs/release-1-signoff.txt). The
sign-off's main figures are in [runs/signoff.csv](runs/signoff.csv), written by
the sign-off command's `--record` on the layout of close-3.

## Status

The block is not signed off. Run close-3 gave SIGNOFF OPEN: 28 checks passed,
and the register check and the antenna check are open under rows of
`signoff/pending` that trace them to the sign-off command. Two project checks
fail, the `clk_core` tree and the hand-written mutants (six survivors in
close-3, two after the tests of run um-3). The release
run release-1 on the same layout gave SIGNOFF FAIL on the same two items,
because a release allows no open item (`runs/016-release-1.rst`).

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; its one change since, 287577f,
qualifies six assertions with reset), the testbench, the constraints of both
modes, the flow from synthesis to GDS, and the hand-off views with their
checks. Timing is met in both modes at every corner, DRC and LVS are clean, and
the IHP reference synthesizes from the same RTL and passes the same testbench
with the same beats and timed endpoints.

Open items follow. The first three have rows in `signoff/pending` (keys
`clock-report`, `rake_rx:antenna`, `rake_rx:rtl`), the `[[retimed]]` entry of
`signoff/rake_rx.toml` has a tool reason, the unit mutants have the row
`unit-mutants`, and the last three are weaknesses that no check fails on.

- `clk_core` insertion delay and skew: 5.924 ns and 0.750 ns at ss_100C_1v60,
  against 4.5 ns and 0.7 ns; the best routed figures were 4.877 ns and 0.519 ns
  in run full-2. The latest register is 4.3 mm from the port and ten stages of
  about 0.45 ns deep at that corner. Four attempts missed: a hand-placed trunk,
  the tree builder's slew, cluster and skew settings, a wider trunk rule, and
  clock gates copied to leaf clusters with the tree above them
  (`runs/005-routed.rst`, `runs/009-clock-leaves.rst`). The tree builder also
  sizes 145 of the 153 clock gates down, and the routed branches arrive about
  0.85 ns later than the tree stage estimates. Holding the gates at their size
  gave the tree 0.4 ns less latency and 370 ps of skew in a probe of the tree
  stage alone, not yet built into the flow (`runs/015-close-3.rst`).
- Antenna (tool row): the sign-off's check gives the energy RAM pin
  `addr0[5]` no credit for the driver that its via joins, while it credits the
  cell pins of the same net. The place-and-route tool's own checker, on the
  same DEF and LEFs, finds no violation. `make antenna-check` stands in, and
  its fault test sees it refuse SRAM gate areas a hundred times smaller
  (`runs/014-tool-rows.rst`).
- Register check (tool row): the check does not settle with its first reading
  of the RTL and falls back to a reading that flattens unpacked arrays, so
  2,613 registers on each side have no partner, and all the differences it
  reports come through them. `make equivalence` proves the routed netlist
  equivalent to the RTL in the same run and stands in.
- The searcher's PN load strobes and generators are listed under `[[retimed]]`
  with a tool reason: the check reads the RTL's unpacked `pn_load[2]` with its
  elements in reverse order and pairs each strobe with the other one.
- `finger` and `sample_frontend` carry no mutant of the sign-off, because its
  mutant flow rewrites their variable part-select stores into selects that its
  simulator evaluates wrongly. `make unit-mutants` stands in and catches 32 of
  34 hand-written mutants in run um-3; the two survivors are listed with their reasons in
  `doc/verification.rst` (Unit mutants), and nine survivors of the sign-off's
  own draw in `runs/006-mutants.rst`.
- The testbench's twelve runs took 85 s in close-3, and 64 s in the sign-off's
  bench check alone with the tests of um-3, against an aim of 40 s
  (`doc/verification.rst`, Run time).
- The hand-off parasitics, extracted by the router, give a worse `clk_core`
  setup slack at ss than the sign-off's extraction (-0.001 ns at one endpoint
  against +0.116 ns on the layout of close-3), so the slow model's minimum
  period is 9.692 ns and setup at ss rests on the sign-off's figure
  (`doc/integration.rst`, `runs/015-close-3.rst`).
- Units are not fenced; the placer puts them in the plan's order from west to
  east (`doc/plan.rst`, Floorplan).

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: the sign-off of the RTL and bench (lock, design, bench, coverage, mutants) beside the flow at full size through detailed routing, the floorplan and route checks with their fault tests, early sign-off of the placed layout and of the IHP netlist, equivalence of the routed netlist with the RTL |
| `make gds handoff` | synthesis to GDS and the hand-off views, in `build/flow-rake_rx/` |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (clock report, scan shift, reset check, IHP comparisons, unit mutants, hand-off checks, antenna check, equivalence, each with its fault test); outside CI |
| `make clock-report` | insertion delay, skew, port registers and the latest branch of each clock, on the routed netlist with the sign-off run's parasitics |
| `make worst-paths` | the worst setup paths at ss and hold paths at ff, and an SRAM read arc with its derate |
| `make unit-mutants` | hand-written mutants of `finger` and `sample_frontend` against the testbench, in the simulator |
| `make antenna-check` | antenna ratios of the final layout by the place-and-route tool's checker, standing in for the sign-off's check |
| `make equivalence` | the routed netlist against the RTL in the equivalence checker, standing in for the sign-off's register check |
| `make check-handoff` | the hand-off Liberty against the block's own timing at each corner, the LEF against the placed pins, each SDC in a clean timing session |
| `make cases` | regenerates `tests/cases/` from the model |

`bash .ci/run` installs what CI needs and runs `make check`; from a clean
checkout it took 606 s beside the release run (run ci-6 in `runs/runs.rst`).
`make signoff` took 69 minutes in run close-3.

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

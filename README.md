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

The picture is the routed layout of run full-2 (`make picture-routed`, scaled
down): chip buffers in the north and south rows, tap RAMs at their east ends,
energy RAMs on the east edge, logic in the central band, and the symbol channel
between the energy RAMs kept free of logic.

## Targets and results

Figures of run full-2 (commit 4ae6de0) unless the run column says otherwise.
Timing is the sign-off's, on its own extraction, with 5% OCV and the
specification's clock uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| setup, ss_100C_1v60, both modes | slack >= 0 | +0.117 ns func, +1.679 ns shift | full-2 |
| hold, ff_n40C_1v95, both modes | slack >= 0 | +0.116 ns in both modes (+0.518 ns at ss) | full-2 |
| cells | about 90,000 | 89,701 synthesized at 4 fingers | sized-f4 |
| symbol rate | <= 84 clk_core cycles per symbol and carrier | 84 (`FIGURE symbol_cycles`) | ci-3 |
| clk_core insertion delay | <= 4.5 ns at every corner | 4.877 ns at ss_100C_1v60 (a miss), 1.766 ns at ff_n40C_1v95 | full-2, `make clock-report` |
| clk_core skew | <= 0.7 ns | 0.519 ns at ss_100C_1v60, 0.178 ns at ff_n40C_1v95 | full-2, `make clock-report` |
| port registers | within 0.3 ns of the mean arrival | within 0.191 ns | full-2, `make clock-report` |
| outline | 1.4:1 | 3,030 x 2,173 um (1.394:1) | full-2 |
| utilization | 56% at the floorplan | 56.0% at the floorplan, 62% after the repairs of global routing | full-2 |
| IR drop | <= 3% per rail | 0.30% on VPWR, 0.29% on VGND | full-2 |
| routing | no overflow, no marker | no overflow, 0 markers | full-2 |
| DRC, LVS | clean | LVS clean; DRC 0 markers (67 npc.2 at and2_0 in run drc-2 on the full-2 GDS, fixed) | close-1 |
| antenna | no fault | one net at an energy RAM address pin over the met3 side-area rule (897.73 vs 400) | close-1 |
| RTL coverage | 90% lines and branches | 98.6% lines, 97.9% branches | ci-3 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | ci-3 |
| equivalence, routed netlist to RTL | proved | equivalent | full-2 (sign-off) and ci-3 |
| scan chains | 16 chains shift end to end | 16 of 16 on the final netlist | `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | `make reset-unknowns` |
| IHP reference | bench passes; same beats and endpoints | 12 of 12 runs; beats and endpoints equal | `make ihp-bench ihp-beats ihp-endpoints` |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
sign-off's main figures in [runs/signoff.csv](runs/signoff.csv) and the check
lines of run full-2 in [runs/full-2-signoff.txt](runs/full-2-signoff.txt).

## Status

The design is not signed off. The closing run close-1 (`make signoff` from a clean
checkout at commit 96d953a, `runs/013-closing.rst`) gave SIGNOFF FAIL on the
register check, one antenna net and a stale DRC row; DRC itself was clean.
The table's figures are those of run full-2 where no other run is named, and
the clock figures of close-1 are in `signoff/pending`.

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; its one change since, 287577f, qualifies six assertions with reset), the testbench, the constraints of
both modes, and the flow from synthesis to GDS and the hand-off views under
make. The IHP reference synthesizes and passes the testbench, with the same
beats and timed endpoints as the sky130 netlist.

Open, each listed in `signoff/pending` with its figure:

- DRC: clean in run close-1. Run drc-2 had found 67 npc.2 markers on the GDS
  of full-2, each an `and2_0` beside a decap or `o21ai` cell; neither
  synthesis nor repair uses `and2_0` now (`runs/011-drc.rst`).
- Antenna: one net at the energy RAM's `addr0[5]` pin breaks the met3
  side-area rule in the sign-off's check of close-1, while the flow's own check
  credits the driver's diffusion and passes it.
- Register check: in close-1 it reported 8,304 registers as differing from the
  RTL, where full-2 passed it; equivalence and the gate-level bench passed in
  the same run. Not yet looked into.
- `clk_core` insertion delay: 4.877 ns at ss_100C_1v60 on the routed layout of
  full-2 and 5.924 ns (skew 0.750 ns, over its 0.7 ns) on that of close-1,
  against 4.5 ns (`make clock-report`). The
  latest register is 4.3 mm from the port and ten stages of about 0.45 ns deep
  at that corner. Four attempts missed: a hand-placed trunk, the tree builder's
  slew, cluster and skew settings, a wider trunk rule, and clock gates copied to
  leaf clusters with the tree above them, which reached 4.690 ns routed but
  broke the 150 ps clock slew at the typical corner on 276 pins, and came to
  about 4.96 ns once the slew held (`runs/005-routed.rst`,
  `runs/009-clock-leaves.rst`).
- The testbench's twelve runs take about 134 s together in the sign-off's
  simulator, against an aim of 40 s (`doc/verification.rst`, Run time).
- Mutants: the bars are met (26 of 30, 15 of 20, run mut-2), but `finger` and
  `sample_frontend` carry no mutant. The sign-off command's mutant flow rewrites
  their variable part-select stores into selects that its own simulator
  evaluates wrongly, a fault of the command; the design is not changed for it.
  Nine survivors are listed in `runs/006-mutants.rst`. The project's own
  `make unit-mutants` stands in for the check on these two units and caught 28
  of 34 hand-written mutants in run um-2; its six survivors and their reasons are
  in `doc/verification.rst` (Unit mutants).
- The sign-off's register check reports the searcher's PN load strobes and
  generators as different from the RTL. The check reads the RTL's unpacked
  `pn_load[2]` with its elements in reverse order, so it pairs each strobe with
  the other one by name, and the strobes differ only long after reset. They are
  listed under `[[retimed]]` with a 'tool:' reason, and the synthesized
  registers' next-state logic matches the RTL element by element.
- Units are not fenced. The placer puts them in the plan's order from west to
  east, and the searcher along the north rows (`doc/plan.rst`, Floorplan). The
  clock tree follows the tree builder's branches. The SRAMs have typical timing
  views only, so their paths are estimates at the slow and fast corners, timed
  with a 10% derate (`runs/010-timing-paths.rst`).

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: the sign-off of the RTL and bench (lock, design, bench, coverage, mutants) beside the flow at full size through detailed routing, the floorplan and route checks with their fault tests, early sign-off of the placed layout and of the IHP netlist, equivalence of the routed netlist with the RTL |
| `make gds handoff` | synthesis to GDS and the hand-off views, in `build/flow-rake_rx/` |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (clock report, scan shift, reset check, IHP comparisons, unit mutants, hand-off checks, each with its fault test); outside CI |
| `make clock-report` | insertion delay, skew, port registers and the latest branch of each clock, on the routed netlist with the sign-off run's parasitics |
| `make worst-paths` | the worst setup paths at ss and hold paths at ff, and an SRAM read arc with its derate |
| `make unit-mutants` | hand-written mutants of `finger` and `sample_frontend` against the testbench, in the simulator |
| `make check-handoff` | the hand-off Liberty against the block's own timing at each corner, the LEF against the placed pins, each SDC in a clean timing session |
| `make cases` | regenerates `tests/cases/` from the model |

`bash .ci/run` installs what CI needs and runs `make check`; from a clean
checkout it took 1,127 s (run ci-4 in `runs/runs.rst`), and 1,838 s beside a
whole sign-off run.

Needed on the machine: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout's Python
module, Yosys, Verilator, Python 3 with NumPy, and the sky130A and ihp-sg13g2
kits under `$PDK_ROOT`. `build/` may be a link to a larger disk.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with frame, units, memories,
  clocks, clock trees, resets, floorplan and unit interfaces.
- [doc/interface.rst](doc/interface.rst): ports, registers and concurrent requests.
- [doc/verification.rst](doc/verification.rst): model, case files, bench runs and
  netlist checks.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers them.
- [doc/integration.rst](doc/integration.rst): differences between the sky130 and
  IHP builds, and the hand-off views.

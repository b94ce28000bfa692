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

The picture is the routed layout of run close-7, release 1.2 (`flow/picture.tcl`
with `PICTURE_WIDTH=640`): chip buffers in the north and south rows, tap
RAMs at their east ends, energy RAMs on the east edge, logic in the central
band, and the symbol channel between the energy RAMs kept free of logic.

## Targets and results

The block is at release 1.2: the layout of the closing run close-7 (`make
signoff` from a clean checkout at commit d68295b, with the designed `clk_core`
tree of close-6 and the routed repair on the kit's maximum-RC extraction). It
is not signed off (see Status): its release run release-4 (sign-off 1.6d, on
the same layout rebuilt) ended SIGNOFF FAIL on the antenna and register
checks, both under tool rows. The figures below come from close-7, which
release-4 repeated to the last digit, unless the run column names another
run. Timing is the sign-off's, on its own extraction,
with 5% OCV and the specification's clock uncertainty (0.29 ns setup, 50 ps
hold); the hand-off parasitics give the figures named as such. The SRAMs have
typical timing views only, so slacks of paths through them at ss and ff are
estimates. Release 1.1 is commit fd08e11 (close-6) and release 1.0 commit
8994fd3 (close-3); neither was signed off.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` 103.2192 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.311 ns, TNS 0 (+2.958 ns at tt, +3.864 ns at ff); on the hand-off parasitics +0.165 ns, TNS 0 (+2.944 ns at tt, +3.866 ns at ff), and the slow Liberty model's minimum period 9.525 ns | close-7, release-4; hand-off: hp-1 (`make handoff-paths`), fb |
| scan shift at 25 MHz, setup at ss_100C_1v60 | slack >= 0 | +0.411 ns, TNS 0 (+4.645 ns at tt, +6.386 ns at ff); on the hand-off parasitics +0.225 ns, TNS 0 (+4.603 ns at tt, +6.370 ns at ff) | close-7, release-4; hand-off: hp-1 |
| hold, both modes | slack >= 0 | +0.098 ns at ff_n40C_1v95, +0.195 ns at tt, +0.444 ns at ss; on the hand-off parasitics +0.110 ns at ff, +0.218 ns at tt, +0.477 ns at ss, in both modes | close-7, release-4; hand-off: hp-1 |
| `clk_fe` 39.3216 MHz and `pclk` 50 MHz, asynchronous | slack >= 0, crossings bounded | met in every mode and corner; the sign-off's crossing check passes | close-7 |
| port budgets: samples 11.4 ns in, symbols 3.9 ns out, ready 4.3 ns in, APB 10 ns | slack >= 0 | met in every mode and corner; the hand-off Liberty within 0.007 ns of the block's port timing | close-7, `make check-handoff` |
| `clk_core` insertion delay | <= 4.5 ns | 4.118 ns at ss_100C_1v60, 1.559 ns at ff_n40C_1v95 | close-7, `make clock-report` |
| `clk_core` skew | <= 0.7 ns | 0.566 ns at ss_100C_1v60, 0.196 ns at ff_n40C_1v95 | close-7, `make clock-report` |
| port registers of `clk_core` | within 0.3 ns of the mean arrival | within 0.162 ns at ss, 0.067 ns at ff | close-7, `make clock-report` |
| clock pins at tt_025C_1v80 | slew <= 150 ps | worst 124.1 ps; the sign-off's clock check 22 of 22 items, its electrical check 19 of 19 | close-7 |
| clock power | at most 24.0 mW | open: 40.12 mW of 164.32 mW; three routed trees reached 24.56 to 25.84 mW but missed the skew | close-7; r1 to r3 |
| pin sides | `clk_core` southwest, samples and scan west, symbols east, APB north | 184 pins on their sides | close-7, `make check-floorplan` |
| outline | rectangle, 1.4:1 | die 3,029.56 x 2,173.28 um (1.394:1), 6,584,082 um2 against the goal of 6,620,000 | close-7 |
| utilization | 56% at the start | 56.0% at the floorplan, 60.6% placed, 62.7% routed | close-7 |
| layers | signals on met1 to met4, met5 power only | 0 nets above met4; met5 carries VPWR and VGND only | close-7 |
| static IR drop, each SRAM at 5 mW | <= 3% per rail | 0.32% (5.7 mV) worst rail (estimate) | close-7 |
| cells | about 90,000 | 88,417 synthesized, 22,927 registers; 111,967 placed with the tree, repair and physical cells | close-7 |
| SRAM macros | ten | ten | close-7 |
| throughput | one soft symbol per carrier every 84 `clk_core` cycles | 84 | close-7 |
| routing | no open, short or violation | 0 open nets, 0 violations | close-7 |
| DRC and LVS | clean | DRC 0 markers, LVS clean | close-7 |
| antenna | no violation | open: the sign-off reports two nets at energy RAM address pins (1,646.53 and 910.53 against 400), a tool row; the stand-in `make antenna-check` finds 0 nets | close-7, release-4 |
| equivalence of the routed netlist to the RTL | proved | equivalent, scan held off | close-7 (`make equivalence`) |
| register check against the RTL | every register matches | open under a tool row: on close-7, 4 of 23,009 registers (the searcher's unpacked `ram_en[2]` and `ram_we[2]`) and the energy RAMs' `csb0` and `web0` reported as differing; on the same netlist in release-4 the check fell back to its flattening reading (8,299 of 20,289 registers, 18 RAM address inputs); `make equivalence` stands in | close-7, release-4 |
| testbench on RTL and netlist | passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four start states each | close-7 |
| RTL coverage | 90% lines and branches | 98.55% lines, 97.86% branches | close-7 |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 75.0% (15 of 20) | close-7 |
| mutants of `finger` and `sample_frontend` (own check, standing in for the sign-off's) | every mutant caught, or a better test | 33 of 34 caught, S16 survives | close-7, `make unit-mutants` |
| scan chains | every chain shifts | 16 of 16 chains on the final netlist | close-7, `make scan-shift` |
| control outputs after reset | never unknown | 5 of 5 resets pass on the final netlist | close-7, `make reset-unknowns` |
| IHP reference from the same RTL | synthesizes with no unmapped cell, same endpoints, bench cycle for cycle | no unmapped cell; 12 of 12 runs; beats identical; endpoints timed alike | close-7, `make ihp-bench ihp-beats ihp-endpoints` |
| power | (no limit) | 164.32 mW in the workload, 40.12 mW of it in the clock tree, SRAMs included (estimate) | close-7 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each, the
check lines of the closing and release runs in
[runs/close-7-signoff.txt](runs/close-7-signoff.txt),
[runs/release-4-signoff.txt](runs/release-4-signoff.txt) and
[runs/release-3-signoff.txt](runs/release-3-signoff.txt), and their records in
[runs/025-close-7.rst](runs/025-close-7.rst) and
[runs/026-release-4.rst](runs/026-release-4.rst). The sign-off's main figures are
in [runs/signoff.csv](runs/signoff.csv), written by the sign-off command's
`--record`, all fourteen by run rec-8 on the release 1.2 layout.

## Status

The block is not signed off. It is at release 1.2, the layout of the closing
run close-7 (commit d68295b). Its release run release-4 (`signoff run
--release` with sign-off 1.6d, on the same layout rebuilt at commit 6e782ed,
whose flow is that of d68295b) ended:

    SIGNOFF FAIL rake_rx (not signed off): 28 passed; failed: rtl, antenna; not applicable: frozen, rebuilt, levels, faults

The antenna and register checks are open under tool rows, and a release
allows no open item. The 28 checks that passed include DRC, LVS, timing in
both modes at every corner, the clock, electrical, power and IR checks,
gatesim, mutants and the record. The full record run rec-8 on the same layout
ended SIGNOFF OPEN (27 passed; open: rtl, antenna) and wrote
`runs/signoff.csv`. Closing run close-7 (`make signoff` from a clean
checkout) had given SIGNOFF FAIL on its record check alone, since the record
then held release 1.1's setup slack, with the same two checks open
(`runs/025-close-7.rst`, `runs/026-release-4.rst`).

Release 1.2 makes the block close on its hand-off views. The flow now takes
the kit's contact resistances in every session and repairs routed timing on
the kit's maximum-RC extraction, the router's, which reads about 10% more
capacitance than the sign-off's (`runs/023-extraction.rst`). Setup at ss is
+0.165 ns on the hand-off parasitics (-0.066 ns in release 1.1) and +0.311 ns
on the sign-off's extraction, and the slow Liberty model's `clk_core` minimum
period is 9.525 ns.

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size (frozen at commit ae03a62; its one change since, 287577f,
qualifies six assertions with reset), the testbench, the constraints of both
modes, the flow from synthesis to GDS, and the hand-off views with their
checks. Timing is met in both modes at every corner on both extractions, DRC
and LVS are clean, the `clk_core` tree meets its insertion delay, skew,
port-register and clock-pin slew limits, and the IHP reference synthesizes
from the same RTL and passes the same testbench with the same beats and timed
endpoints.

Open items follow. The antenna and register checks have the tool rows
`rake_rx:antenna` and `rake_rx:rtl` in `signoff/pending`, the clock power the
row `clock-power`, the unit mutants the row `unit-mutants`, and the rest are
weaknesses that no check fails on.

- Clock power: 40.12 mW against the aim of 24.0 mW. Three routed trees with
  few gate copies, a buffer behind each gate and leaves sized to their loads
  reached 24.56 to 25.84 mW but missed the `clk_core` skew (0.769 to
  0.933 ns), because their trim left weak buffers on long leaf wires and
  balanced against the latest register alone (`runs/024-clock-power.rst`).
- Antenna (tool row): the sign-off's check gives two address pins of the
  energy RAM no credit for the driver that their vias join, and lists only
  their via2 and met3, while it credits the cell pins of the same nets. The
  place-and-route tool's own checker, on the same DEF and LEFs, finds no
  violation. `make antenna-check` stands in, and its fault test sees it refuse
  SRAM gate areas a hundred times smaller (`runs/014-tool-rows.rst`).
- Register check (tool row): on close-7 the check kept its first reading of
  the RTL and paired 23,009 registers, but reported the searcher's unpacked
  `ram_en[2]` and `ram_we[2]` and the energy RAMs' `csb0` and `web0` as
  differing, and left 2,710 registers undecided. On the same netlist in
  release-4 and rec-8, and on close-1, close-3 and close-6, it fell back to a
  reading that flattens unpacked arrays (8,299 registers and 18 RAM address
  inputs reported). Its folder keeps no record of the first reading when it
  falls back. `make equivalence` proves the routed netlist equivalent and
  stands in.
- `finger` and `sample_frontend` carry no mutant of the sign-off, because its
  mutant flow rewrites their variable part-select stores into selects that its
  simulator evaluates wrongly. `make unit-mutants` stands in and catches 33 of
  34 hand-written mutants; S16 survives with its reason in
  `doc/verification.rst` (Unit mutants), and nine survivors of the sign-off's
  own draw are in `runs/006-mutants.rst`.
- The router's extraction reads about 10% more capacitance than the
  sign-off's on the same layout, so the block closes on the router's figures,
  the worse of the two (`doc/integration.rst`).
- The searcher's PN load strobes and generators stay listed under `[[retimed]]`
  with a tool reason. The register check failed without the entry (run rtl-2:
  8,447 of 20,430 registers' next states differ).
- The testbench's twelve runs took 83 s in the sign-off's bench check of
  release-4 (152 s in close-7, beside other runs), against an aim of 40 s
  (`doc/verification.rst`, Run time).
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
checkout with an empty home it took 875 s at commit 7b81b99, beside the
record run rec-8 (run ci-12 in `runs/runs.rst`). `make signoff` took 181 minutes in run close-7, beside the release run.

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

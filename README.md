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

![placed layout at four fingers](doc/img/placed.png)

The picture is the placed design of run sized-f4 (`make picture`, scaled down):
chip buffers in the north and south rows, tap RAMs at their east ends, energy RAMs
on the east edge, logic in the central band.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 5% OCV, 0.29 ns uncertainty | slack >= 0 | +0.289 ns placed, no clock tree | reset-bypass |
| hold at ff_n40C_1v95 | slack >= 0 | +0.120 ns placed | reset-bypass |
| cells | about 90,000 | 89,701 at 4 fingers | sized-f4 |
| symbol rate | <= 84 clk_core cycles per symbol and carrier | 84 (`FIGURE symbol_cycles`) | sign-off bench at four fingers, commit 7988926 |
| outline | 1.4:1 | 3,034 x 2,176 um (1.394:1) | sized-f4 |
| starting utilization | 56% | 55.9% | sized-f4 |
| RTL coverage | 90% lines and branches | 98.2% lines, 97.4% branches | sign-off coverage at four fingers, commit 7988926 |
| equivalence, placed netlist to RTL | proved | equivalent, four fingers | CI run ci-1 |
| clock-domain crossings | every crossing listed and structured | 9 of 9 entries on the placed layout | reset-bypass |
| insertion delay, skew | <= 4.5 ns, <= 0.7 ns | not measured, no clock tree yet | |
| IR drop | <= 3% per rail | not measured | |
| DRC, LVS | clean | not run, no GDS yet | |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each.

## Status

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size, the testbench (eleven runs, all passing on the RTL), the
constraints of both modes, and the flow from synthesis through scan stitching and
detailed placement, which meets timing at the slow corner. The placed layout
passes the early sign-off (constraints, exceptions, taps) and the floorplan check.
The IHP reference synthesizes with no unmapped cells and passes its early
sign-off on the netlist.

Open, each listed in `signoff/pending`:

- clock trees, routing, GDS and every sign-off check that needs them;
- the testbench runs take about 93 s together in the sign-off's simulator,
  against an aim of 40 s (`doc/verification.rst`, Run time);
- mutants (a fault of the sign-off command): its mutant flow rewrites two
  variable part-select stores of the RTL as selects at a negative offset, which
  its simulator evaluates wrongly, so the run with no mutant fails at the first
  finger assignment and no mutant is drawn. The same rewritten Verilog passes
  every run in the four-state simulator, and the RTL as written passes in both;
  that stands in until the command is mended. The design is not changed to
  avoid the construct.
- the units are not fenced into the bands that the plan gives them, and the
  IHP endpoint and cycle comparisons are not written yet.

The design is not signed off.

## Use

| command | what it does |
|---|---|
| `make check` | what CI runs: sign-off of the bench, the flow to detailed placement at full size, the floorplan and scan check and its fault test, early sign-off of the placed layout and of the IHP netlist, the three-finger floorplan, equivalence of the netlist with the RTL |
| `make flow` | synthesis to detailed placement and the picture, in `build/flow-rake_rx/` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make signoff` | the whole sign-off (outside CI) |

`bash .ci/run` installs what CI needs and runs `make check`; from a clean
checkout it took 923 s (run ci-1 in `runs/runs.rst`).

Needed on the machine: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, Python 3 with
NumPy, and the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. `build/` may be a
link to a larger disk.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with frame, units, memories,
  clocks, resets, floorplan and unit interfaces.
- [doc/interface.rst](doc/interface.rst): ports, registers and concurrent requests.
- [doc/verification.rst](doc/verification.rst): model, case files and bench runs.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers them.

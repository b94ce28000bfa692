# the team's tools: synthesis, place and route, equivalence
# the rest of the build names them only through these variables

SYNTHESIZE = gatesyn tools/synth.tcl
PLACE_AND_ROUTE = laypnr -exit
EQUIVALENCE = eqcheck

# synthesis reads its settings from the environment
export SYNTH_THREADS = $(THREADS)
export SYNTH_TOP = $(TOP)
export SYNTH_RTL = $(RTL)
export SYNTH_PARAMETERS = NUM_FINGERS $(NUM_FINGERS)
export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export SYNTH_DONT_USE = $(DONT_USE)
export SYNTH_SDC = $(SDC_FUNC)
export SYNTH_DRIVER_CELL = $(DRIVER_CELL)
export SYNTH_TYPICAL_ONLY_MACROS = $(TYPICAL_ONLY_MACROS)
export SYNTH_CLOCK_GATE_CELL = $(CLOCK_GATE_CELL)
export SYNTH_OUT = $(RESULTS)/synth

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SETTINGS = $(SYNTHESIZE) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_DRIVER_CELL) $(SYNTH_CLOCK_GATE_CELL)

# equivalence of the last netlist against the RTL, scan held off
EQUIVALENCE_DIR = $(RESULTS)/equivalence
EQUIVALENCE_JOB = tools/equivalence.yaml

# the router's own options and steps that the layout stages call
export CLOCK_TREE_OPTIONS = -max_skew 0.5 -max_sink_slew 0.27
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl
export ECO_REPAIR_TCL = tools/eco_repair.tcl
export ESTIMATE_TCL = tools/estimate.tcl

# the simulator for the netlist checks; the scripts fill in {top} and {sources}
NETLIST_SIMULATE = poppy sim -nospecify --threads 4 --top {top} -f {sources}

# gate-level testbench runs with the kit models, from an unknown state
GATE_SIM = poppy sim --top tb_rake_rx --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache build/ihpcheck/cache
GATE_SIM_RANDOM_START = -initreg random:11
export GATE_SIM GATE_SIM_RANDOM_START

# RTL testbench runs of the unit mutants, one thread each
export RTL_SIM = poppy sim --top tb_rake_rx --timescale 1ns/1ps --threads 1 --build-threads 1

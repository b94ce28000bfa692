set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries: the slow corner first, since it sets the units
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $env(SYNTH_DONT_USE)

# registers pair by name with the RTL, so that the sign-off RTL check and eqcheck can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach {name value} $env(SYNTH_PARAMETERS) { lappend parameters -parameter $name=$value }
read_rtl -top $env(SYNTH_TOP) {*}$parameters $env(SYNTH_RTL)
link_design

set driver_cell $env(SYNTH_DRIVER_CELL)
set typical_only_macros $env(SYNTH_TYPICAL_ONLY_MACROS)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# always-enabled clock gates would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $env(SYNTH_CLOCK_GATE_CELL)"]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/netlist.v

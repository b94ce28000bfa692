source $::env(FLOW_DIR)/load.tcl
set design $::env(SDC_DESIGN)

# port budgets from the built tree's mean arrival on the routed database, from ideal clocks on a synthesized netlist
if {[file extension $design] eq ".odb"} {
    read_db $design
    set ::clock_tree_built 1
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_verilog $design
    link_design $::env(TOP)
}

set driver_cell $::env(DRIVER_CELL)
set typical_only_macros $::env(TYPICAL_ONLY_MACROS)
read_sdc $::env(MODE_SDC)
write_sdc -map_hpins $::env(RESULTS)/$::env(TOP)_$::env(MODE).sdc

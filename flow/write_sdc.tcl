source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/final.odb

# the mode's constraints with the port budgets taken at the built tree's mean arrival
set ::clock_tree_built 1
set driver_cell $::env(DRIVER_CELL)
set typical_only_macros $::env(TYPICAL_ONLY_MACROS)
read_sdc $::env(MODE_SDC)
write_sdc -map_hpins $::env(RESULTS)/$::env(TOP)_$::env(MODE).sdc

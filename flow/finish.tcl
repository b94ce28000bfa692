source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/9_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# decap where there is room, fill cells in the rest of the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS)/final_power.v
write_sdc $::env(RESULTS)/final.sdc

# parasitics for the hand-off
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/final.spef

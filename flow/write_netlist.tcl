source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/final.odb

# fill, decap and tap cells carry no logic, so the netlist for timing and simulation leaves them out
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(RESULTS)/$::env(TOP).v

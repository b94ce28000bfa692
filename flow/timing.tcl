# the functional constraints, with scan_en and test_mode left free so that shift paths are repaired too
set driver_cell $::env(DRIVER_CELL)
set typical_only_macros $::env(TYPICAL_ONLY_MACROS)
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(SET_RC)
source $::env(FLOW_DIR)/cuts.tcl
source $::env(ESTIMATE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# cells that the repairs must not pick
foreach cell $::env(LAYOUT_DONT_USE) { set_dont_use [get_lib_cells */$cell] }

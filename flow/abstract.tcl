source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(TOP).lef

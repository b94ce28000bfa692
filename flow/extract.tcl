read_db $::env(RESULTS)/final.odb
source $::env(FLOW_DIR)/cuts.tcl

# one parasitic corner a session, from the kit's rules of that corner
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RESULTS)/final_$::env(RC_CORNER).spef

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

# timing repair on extracted wires, with the nets that it touches routed again
source $::env(ROUTED_REPAIR_TCL)

# routed timing on extracted wires, for the route check
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/9_detail_route.spef
read_spef $::env(RESULTS)/9_detail_route.spef
set report [open $::env(RESULTS)/route_timing.txt w]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set worst [worst_slack -corner $corner -$delay]
        puts $report [format "%s %s %.3f" $check $corner $worst]
    }
}
close $report

write_db $::env(RESULTS)/9_detail_route.odb
write_verilog $::env(RESULTS)/9_detail_route.v

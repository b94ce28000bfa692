source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/7_clock_tree.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# capacity kept back on each layer for the detailed router's vias and pin access
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }

global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repairs on the routed estimate, then antenna diodes, each followed by an incremental route
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion.rpt

repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
global_route -start_incremental
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(RESULTS)/8_global_route.odb

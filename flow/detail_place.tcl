source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/5_scan_stitch.odb
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# buffers at the ports, slew, capacitance and fan-out repair (the scan enable tree among them), then setup repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_timing -setup
report_worst_slack -max -digits 3
report_tns -max -digits 3
global_connect

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement

# the read data registers stay at their SRAM pins while the rest is improved
source $::env(FLOW_DIR)/read_registers.tcl
set registers [read_data_registers [ord::get_db_block]]
foreach register $registers { $register setPlacementStatus FIRM }
improve_placement
foreach register $registers { $register setPlacementStatus PLACED }
check_placement -verbose

write_db $::env(RESULTS)/6_detail_place.odb
write_def $::env(RESULTS)/6_detail_place.def
write_verilog $::env(RESULTS)/6_detail_place.v

# worst paths of one mode at one corner, on the routed netlist with the sign-off's parasitics
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_verilog $::env(PATHS_NETLIST)
link_design $::env(TOP)
read_spef $::env(PATHS_SPEF)

set driver_cell $::env(DRIVER_CELL)
set typical_only_macros $::env(TYPICAL_ONLY_MACROS)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
puts "worst $check paths, $count endpoints, [file tail $::env(PATHS_SDC)], [file tail [lindex $::env(PATHS_LIBS) 0]]"
report_tns -$check -digits 3
report_worst_slack -$check -digits 3

# one path per endpoint, in full
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 -format full -digits 3

# an SRAM read arc: its own delay, then as timed on a path with the macros' derate
set macro [lindex [get_cells -hierarchical -filter "is_memory == 1"] 0]
set clock_pin [get_full_name [get_pins -of_objects $macro -filter "name == clk0"]]
set data_pin [get_full_name [get_pins -of_objects $macro -filter "name == dout0[0]"]]
puts "SRAM arc $clock_pin to $data_pin"
report_dcalc -from $clock_pin -to $data_pin -digits 3
report_checks -path_delay [expr {$check eq "max" ? "max" : "min"}] -through $data_pin -format full -digits 3

# the worst path of the mode's own function beside the worst path: in this session only, paths from the
# scan inputs and to the scan outputs are left out, since in the functional mode scan_en holds every scan
# flip-flop on its functional data input and those ports carry the shift budget alone
set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_inputs]} { set_false_path -from $scan_inputs }
if {[llength $scan_outputs]} { set_false_path -to $scan_outputs }
puts "worst functional $check path, scan ports left out: [llength $scan_inputs] inputs, [llength $scan_outputs] outputs"
report_worst_slack -$check -digits 3
report_checks -path_delay $check -group_path_count 1 -endpoint_path_count 1 -format full -digits 3

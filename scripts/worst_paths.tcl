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

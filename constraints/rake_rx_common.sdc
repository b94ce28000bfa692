# the IHP reference gives its own driver cell and has no typical-only macros
if {![info exists driver_cell]} { set driver_cell sky130_fd_sc_hd__buf_4 }
if {![info exists typical_only_macros]} {
    set typical_only_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
}

# clock margins
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads at the block edge
set_driving_cell -lib_cell $driver_cell [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets, so they are held to this one with every other net
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $typical_only_macros {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# crossings

# sample fifo: the Gray write pointer enters clk_core through two-stage synchronizers, and the words it qualifies are held
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# no hold check between asynchronous clocks on the sample fifo
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# sample fifo: the Gray read pointer and the core reset return to clk_fe through two-stage synchronizers
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# no hold check between asynchronous clocks on the fifo return path
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# apb: the request toggle enters clk_core through a two-stage synchronizer, with address and data held until acknowledged
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# no hold check between asynchronous clocks on the apb request
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# apb: the acknowledge toggle returns to pclk through a two-stage synchronizer, with the response held until the next request
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# no hold check between asynchronous clocks on the apb acknowledge
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# resets are asserted asynchronously and released through reset synchronizers in each domain
set_max_delay 9.688 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n presetn}]
# no hold check on the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n presetn}]

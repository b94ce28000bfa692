# clocks, every one at the 25 MHz shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
create_clock -name pclk -period 40.0 [get_ports pclk]

# shift mode: scan enabled, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rake_rx_common.sdc]

# functional ports keep their budgets
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 11.4 [get_ports {samp_valid samp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {samp_valid samp_data[*]}]

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 3.9 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# scan ports: chains 0 to 13 in clk_core, 14 in clk_fe, 15 in pclk, 40% of the shift period
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} { lappend core_chains $chain }
foreach {clock chains} [list clk_core $core_chains clk_fe 14 pclk 15] {
    set outside [at_mean_arrival $clock]
    set scan_inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set scan_outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
    set_input_delay {*}$outside -max 16.0 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 16.0 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}

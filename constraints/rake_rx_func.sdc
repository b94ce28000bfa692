# clocks
create_clock -name clk_core -period 9.688 [get_ports clk_core]
create_clock -name clk_fe -period 25.431 [get_ports clk_fe]
create_clock -name pclk -period 20.0 [get_ports pclk]

# functional mode: scan shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rake_rx_common.sdc]

# samples
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 11.4 [get_ports {samp_valid samp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {samp_valid samp_data[*]}]

# soft symbols
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 3.9 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# scan ports: chains 0 to 13 in clk_core, 14 in clk_fe, 15 in pclk, each at 40% of its clock. The functional
# mode keeps the shift budget on them, although scan_en = 0 holds every scan flip-flop on its functional input
# and no functional value crosses these ports: the block's timing views are written from this mode, and the
# chip's scan wiring to these ports is timed against them, so the ports carry the one budget that the chip
# plans for them in both modes. The worst path of the mode's own function is reported beside the worst path
# (make worst-paths), with these ports left out.
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} { lappend core_chains $chain }
foreach {clock chains budget} [list clk_core $core_chains 3.875 clk_fe 14 10.172 pclk 15 8.0] {
    set outside [at_mean_arrival $clock]
    set scan_inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set scan_outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
    set_input_delay {*}$outside -max $budget $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max $budget $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}

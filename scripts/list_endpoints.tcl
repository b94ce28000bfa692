# Lists every timing endpoint of a netlist under one SDC, with each constraint that reaches it.
# Run by scripts/compare_endpoints.py in OpenSTA; the settings come from the environment.

foreach lib $::env(ENDPOINT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design rake_rx

# the SDC reads these two before its first command
set driver_cell $::env(ENDPOINT_DRIVER_CELL)
set typical_only_macros $::env(ENDPOINT_TYPICAL_ONLY_MACROS)
read_sdc $::env(ENDPOINT_SDC)

set out [open $::env(ENDPOINT_OUT) w]

# endpoints
foreach pin [sta::endpoints] {
    set instance [$pin instance]
    if {[$pin is_top_level_port]} {
        set cell port
    } else {
        set cell [get_name [$instance cell]]
    }
    puts $out "endpoint\t[get_full_name $pin]\t$cell"
}

# unclocked inputs are launches of their own, clocked ones belong to their clock
sta::find_timing_cmd 1
set launches {}
foreach clock [all_clocks] {
    lappend launches [get_name $clock] $clock
}
foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL" || [string match "* unclocked *" [$path tag]]} {
        lappend launches "port:[get_name $port]" $port
    }
}

# the worst path to each endpoint from each launch, in every path group
foreach {launch from} $launches {
    foreach min_max {max min} {
        set ends [find_timing_paths -from $from -path_delay $min_max -group_path_count 100000000 \
            -endpoint_path_count 1]
        foreach path_end $ends {
            if {[$path_end is_unconstrained]} continue
            set target [$path_end target_clk]
            set target [expr {$target eq "NULL" ? "-" : [get_name $target]}]
            if {[$path_end is_path_delay]} {
                set required [$path_end data_required_time]
                set margin [$path_end margin]
                set value [expr {$min_max eq "max" ? $required + $margin : $required - $margin}]
                set kind [format "${min_max}_delay %.3f" [expr {$value * 1e9}]]
            } elseif {[$path_end is_output_delay]} {
                set kind output_delay
            } elseif {[$path_end is_gated_clock]} {
                set kind clock_gating
            } elseif {[$path_end is_check]} {
                set kind check
            } else {
                set kind other
            }
            set pin [get_full_name [$path_end pin]]
            puts $out "path\t$pin\t$launch\t$min_max\t[$path_end check_role]\t$kind\t$target"
        }
    }
}

# the reader takes a listing without this line as cut short
puts $out "end"
close $out

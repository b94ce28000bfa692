# lines for scripts/clock_report.py, one corner a session
set data $::env(CLOCK_DATA)
set out [open $data.part w]
fconfigure $out -translation lf

# libraries, netlist and parasitics
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
if {[info exists ::env(CLOCK_DEF)]} {
    foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
    read_def $::env(CLOCK_DEF)
} else {
    read_verilog $::env(CLOCK_NETLIST)
    link_design $::env(TOP)
}
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(SET_RC)
    estimate_parasitics -placement
}

# the functional constraints with the tree built
set driver_cell $::env(DRIVER_CELL)
set typical_only_macros $::env(TYPICAL_ONLY_MACROS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Derates and uncertainty are removed, so early and late arrivals agree and the skew of timed paths is the tree's own.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# sinks: register clock pins and memory clock pins, but no clock gate or divider
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

set candidates {}
foreach pin [all_registers -clock_pins] { dict set candidates [get_full_name $pin] $pin }
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { dict set candidates [get_full_name $pin] $pin }
    }
}

set sink_of {}
set latest {}
dict for {name pin} $candidates {
    set cell [get_cells -of_objects $pin]
    if {[drives_clock $cell]} continue
    set kind [expr {[get_property $cell is_memory] ? "memory" : "register"}]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        if {$kind eq "register"} { puts $out "unclocked\t$kind\t$name" }
        continue
    }
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach clock $clocks {
        set clock_name [get_name $clock]
        set head [string map {( \\( ) \\) ^ \\^} "($clock_name ^)"]
        if {[regexp "$head r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
            set sense positive
        } elseif {[regexp "$head r \\S+ f (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
            set sense inverted
        } else {
            error "no arrival of $clock_name at $name:\n$text"
        }
        set arrival [expr {max($early, $late)}]
        puts $out "sink\t$clock_name\t$kind\t$arrival\t$sense\t$name"
        if {![dict exists $latest $clock_name] || $arrival > [lindex [dict get $latest $clock_name] 0]} {
            dict set latest $clock_name [list $arrival $pin]
        }
    }
    dict set sink_of [get_full_name $cell] $pin
}

# the latest sink's branch, stage by stage from the sink up to the port
proc late_arrival {pin clock_name} {
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head [string map {( \\( ) \\) ^ \\^} "($clock_name ^)"]
    if {[regexp "$head r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} { return [expr {max($early, $late)}] }
    if {[regexp "$head r \\S+ f (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} { return [expr {max($early, $late)}] }
    return -
}

dict for {clock_name entry} $latest {
    set pin [lindex $entry 1]
    set level 0
    puts $out "branch\t$clock_name\t$level\tsink\t[get_full_name $pin]\t[lindex $entry 0]"
    while {$level < 64} {
        incr level
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            puts $out "branch\t$clock_name\t$level\tport\t[get_full_name [get_ports -of_objects $net]]\t0"
            break
        }
        set cell [get_cells -of_objects $driver]
        puts $out "branch\t$clock_name\t$level\t[get_property $cell ref_name]\t[get_full_name $driver]\t[late_arrival $driver $clock_name]"
        set pin {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} { set pin $input; break }
        }
        if {$pin eq {}} break
    }
}

# Port registers capture from an input port or launch to an output port on a path timed against their clock.
# set_max_delay paths (resets and crossings) ignore clock latency and are left out.
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end is_output_delay] || ![$end is_check]} continue
    set pin [get_property $end endpoint_clock_pin]
    puts $out "port\tin\t[get_full_name [get_property $end startpoint]]\t[get_full_name $pin]"
}

set paths_per_output 1000
foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count $paths_per_output \
        -endpoint_path_count $paths_per_output -unique_paths_to_endpoint]
    if {[llength $ends] >= $paths_per_output} { puts $out "limit\tout\t[get_full_name $port]\t[llength $ends]" }
    foreach end $ends {
        if {[$end is_path_delay]} continue
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $sink_of $cell]} continue
        puts $out "port\tout\t[get_full_name $port]\t[get_full_name [dict get $sink_of $cell]]"
    }
}

# launch to capture skew of timed paths, one line a clock; without derates setup and hold give the same
sta::with_output_to_variable text {report_clock_skew -setup -digits 6}
foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} {
        set launch -
        set capture -
    } elseif {[regexp {^\s*\S+ source latency (\S+)} $line -> pin]} {
        set launch $pin
    } elseif {[regexp {^\s*\S+ target latency (\S+)} $line -> pin]} {
        set capture $pin
    } elseif {[regexp {^\s*(\S+) setup skew} $line -> skew]} {
        puts $out "skew\t$clock_name\t$skew\t$launch\t$capture"
    }
}

# clock nets, from the sinks up to the ports, and their parasitics
set driver_nets {}
dict for {cell pin} $sink_of {
    set net [get_nets -of_objects $pin]
    dict set driver_nets [get_full_name $net] $net
}
set tree {}
while {[dict size $driver_nets]} {
    set current $driver_nets
    set driver_nets {}
    dict for {name net} $current {
        if {[dict exists $tree $name]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver]} {
            dict set tree $name [get_full_name $driver]
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {![llength [get_property $input clocks]]} continue
                set upper [get_nets -of_objects $input]
                dict set driver_nets [get_full_name $upper] $upper
            }
        } else {
            dict set tree $name [get_full_name [get_ports -of_objects $net]]
        }
    }
}

if {[info exists ::env(CLOCK_SPEF)]} {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> driver]} { dict set unannotated [string map {\\ {}} $driver] 1 }
    }
    set missing {}
    dict for {name driver} $tree {
        if {[dict exists $unannotated $driver]} { lappend missing $name }
    }
    puts $out "tree\t[dict size $tree]\t[llength $missing]"
    foreach name $missing { puts $out "unannotated\t$name" }
} else {
    puts $out "tree\t[dict size $tree]\t-"
}

puts $out end
close $out
file rename -force $data.part $data

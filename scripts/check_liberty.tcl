# lines for scripts/check_liberty.py: worst slack through each checked port, in the block's own layout or in its model
set out [open $::env(CHECK_DATA).part w]
fconfigure $out -translation lf
set kind $::env(CHECK_KIND)

# the block: its routed database with the corner's parasitics; the model: a wrapper around the Liberty cell
if {$kind eq "design"} {
    source $::env(FLOW_DIR)/load.tcl
    read_db $::env(CHECK_ODB)
} else {
    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_WRAPPER_TOP)
}

# the block's constraints without the port delays and drivers, which the check sets below. The model's check arcs
# already hold the block's derates, but its delay arcs are written underated, so the model session takes the global
# derates with the clocks, loads and case analysis, and nothing else.
set file [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set design_skips {set_input_delay set_output_delay set_driving_cell}
set model_keeps {create_clock set_propagated_clock set_clock_uncertainty set_load set_case_analysis set_timing_derate}
foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command eq "" || [string match #* $command]} continue
    if {$kind eq "model" && $command eq "set_timing_derate" && [string match {*\[*} $line]} continue
    if {$kind eq "design" ? $command ni $design_skips : $command in $model_keeps} {
        puts $out "constraint\t$command"
        eval $line
    }
}
set_propagated_clock [all_clocks]
if {$kind eq "design"} {
    read_spef -corner $::env(CORNER) $::env(CHECK_SPEF)
}

# every checked port at zero delay from its clock, so that the slack is the block's own
foreach {clock direction ports} $::env(CHECK_PORTS) {
    foreach port [get_ports $ports] {
        if {$direction eq "in"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return none }
    format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

foreach {clock direction ports} $::env(CHECK_PORTS) {
    foreach port [get_ports $ports] {
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set setup [worst_slack $side $port -path_delay max]
        set hold [worst_slack $side $port -path_delay min]
        puts $out "port\t[get_full_name $port]\t$direction\t$clock\t$setup\t$hold"
    }
}
puts $out "end"
close $out
file rename -force $::env(CHECK_DATA).part $::env(CHECK_DATA)

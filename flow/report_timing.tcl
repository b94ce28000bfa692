source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
set report [open $::env(RESULTS)/timing_$corner.txt w]
puts $report "placed timing at the $corner corner, functional constraints, parasitics estimated from placement"
puts $report ""
puts $report [format "%-10s %10s %12s" check "worst (ns)" "total (ns)"]
foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    puts $report [format "%-10s %10.3f %12.3f" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# worst setup path into each unit, the cells grouped by their instance path
set units {
    sample_frontend {(^|\.)u_sample_frontend\.}
    chip_buffer {(^|\.)u_chip_buffer(_[0-9]+)?\.}
    searcher {(^|\.)u_searcher\.}
    finger_manager {(^|\.)u_finger_manager\.}
    finger {(^|\.)u_finger(_[0-9]+)?\.}
    combiner {(^|\.)u_combiner\.}
    apb_bridge {(^|\.)u_apb_bridge\.}
    regfile {(^|\.)u_regfile\.}
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            lappend members($unit) $cell
            break
        }
    }
}
puts $report ""
puts $report [format "%-20s %10s  %s" unit "slack (ns)" "path"]
set unit_pins {}
foreach {unit pattern} $units {
    if {![info exists members($unit)]} continue
    set pins [get_pins -of_objects $members($unit) -filter "direction == input"]
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set path [lindex $ends 0]
    foreach pin [lreverse [[$path path] pins]] {
        if {![sta::is_clock $pin]} break
    }
    puts $report [format "%-20s %10.3f  %s -> %s" $unit [sta::time_sta_ui [$path slack]] \
        [get_full_name $pin] [get_full_name [$path pin]]]
    lappend unit_pins $unit $pins
}
close $report

# the paths behind the table
set paths $::env(RESULTS)/paths_$corner.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $paths
foreach {unit pins} $unit_pins {
    report_checks -path_delay max -to $pins -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $paths
}

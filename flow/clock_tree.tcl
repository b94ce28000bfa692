source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# the nets that a clock port reaches through this many levels of buffers
proc trunk_nets {port levels} {
    set nets [list [$port getNet]]
    set level $nets
    for {set i 1} {$i < $levels} {incr i} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match $::env(CLOCK_BUFFER_PATTERN) $master] && $master ne $::env(CLOCK_INVERTER_CELL)} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        lappend nets {*}$next
        set level $next
    }
    return $nets
}

# sharper edges than the data nets get keep the clock cells from spreading their delay with load
set_max_transition $::env(CLOCK_MAX_SLEW) -clock_path [all_clocks]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# CLOCK_STRUCTURE picks the clk_core tree: the tree builder's, balanced through the clock gates, or the designed
# one of clock_distribution.tcl, with the tree builder for clk_fe and pclk alone
if {$::env(CLOCK_STRUCTURE) eq "designed"} {
    # clock gates copied to clusters of their registers, so that each gate drives one leaf
    source $::env(FLOW_DIR)/clock_gates.tcl
    # the clk_core distribution, built by its own script; the tree builder builds the other clocks' trees
    source $::env(FLOW_DIR)/clock_distribution.tcl

    # cells of the tree whose registers arrive early on the estimate take the next slower cell of their ladder, a
    # step a round, first the collectors and then the pads. The aim is the latest register of the untrimmed tree;
    # a cell that a step takes past the aim goes back and stays.
    set_propagated_clock [get_clocks clk_core]
    proc latest_below {net} {
        set latest 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match $::env(CLOCK_BUFFER_PATTERN) $master] || $master in $::env(CLOCK_PAD_LADDER) ||
                [string match $::env(CLOCK_GATE_CELL) $master]} {
                set latest [expr {max($latest, [latest_below [[output_of [$iterm getInst]] getNet]])}]
            } else {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
        return $latest
    }

    proc arrivals {names} {
        estimate_parasitics -placement
        set arrival {}
        foreach name $names { dict set arrival $name [latest_below [[output_of [$::block findInst $name]] getNet]] }
        return $arrival
    }

    proc trim {names ladder aim} {
        set slower {}
        foreach faster [lrange $ladder 0 end-1] next [lrange $ladder 1 end] { dict set slower $faster $next }
        set arrival [arrivals $names]
        set settled {}
        for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
            set stepped {}
            dict for {name time} $arrival {
                set master [[[$::block findInst $name] getMaster] getName]
                if {$aim - $time > $::env(CLOCK_TRIM_GAP) && [dict exists $slower $master] && $name ni $settled} {
                    replace_cell [get_cells $name] [dict get $slower $master]
                    dict set stepped $name $master
                }
            }
            set arrival [arrivals $names]
            set undone 0
            dict for {name master} $stepped {
                if {[dict get $arrival $name] > $aim} {
                    replace_cell [get_cells $name] $master
                    lappend settled $name
                    incr undone
                }
            }
            if {$undone} { set arrival [arrivals $names] }
            set times [dict values $arrival]
            puts "clock tree: [lindex $ladder 0] and slower, round $round: [dict size $stepped] cells a step slower, $undone\
                back; from [format %.3f [tcl::mathfunc::min {*}$times]] to [format %.3f [tcl::mathfunc::max {*}$times]] ns"
        }
    }

    set collectors [lsearch -all -inline $new_clock_cells clkbuf_collector_*]
    set aim [tcl::mathfunc::max {*}[dict values [arrivals $collectors]]]
    trim $collectors $::env(CLOCK_COLLECTOR_LADDER) $aim
    trim [lsearch -all -inline $new_clock_cells clkbuf_pad_*] $::env(CLOCK_PAD_LADDER) $aim

    # the repairs keep the designed tree and the gates as built; the gates' enables, which now reach every copy,
    # are buffered
    set_dont_touch [get_cells $new_clock_cells]
    set_dont_touch [get_nets $new_clock_nets]
    set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELL)"]
    estimate_parasitics -placement
    repair_design

    set other_clocks {}
    foreach port {clk_fe pclk} { lappend other_clocks [[[$block findBTerm $port] getNet] getName] }
    clock_tree_synthesis -clk_nets $other_clocks -buf_list $::env(CLOCK_BUFFER_CELLS) -root_buf $::env(CLOCK_ROOT_CELL) \
        -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -apply_ndr none \
        {*}$::env(CLOCK_TREE_OPTIONS)
} else {
    estimate_parasitics -placement

    # the gates keep their cells while the tree is built, since the builder sizes them down and then hangs
    # deeper trees under the weak ones
    set gates [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELL)"]
    set_dont_touch $gates
    clock_tree_synthesis -buf_list $::env(CLOCK_BUFFER_CELLS) -root_buf $::env(CLOCK_ROOT_CELL) \
        -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -balance_levels -apply_ndr none \
        {*}$::env(CLOCK_TREE_OPTIONS)
    unset_dont_touch $gates
    puts "clock tree: [llength $gates] clock gates held"
}

# leaves whose registers see a slow edge on the estimate take the next size up, since routed leaves came out
# about 10% slower than estimated and the clock pins must keep 150 ps at the typical corner
estimate_parasitics -placement
set stronger [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]
set resized 0
foreach leaf [get_cells -hierarchical clkbuf_leaf_*] {
    set master [get_property $leaf ref_name]
    if {![dict exists $stronger $master]} continue
    set slew 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]] -filter "direction==input"] {
        set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$slew > $::env(CLOCK_LEAF_SLEW)} {
        replace_cell $leaf [dict get $stronger $master]
        incr resized
    }
}
puts "clock tree: $resized leaf buffers sized up"

# the clk_core trunk from the southwest port to the first branches on double spacing and width; the designed
# tree's takes double width on met4 alone, because double width on met3 fits nowhere between the grid's via
# stacks on the rails, and jogged to met4 at every strap
if {$::env(CLOCK_STRUCTURE) eq "designed"} {
    create_ndr -name CLOCK_TRUNK -width {met4 *2} -spacing {met3 *2 met4 *2}
    set trunk [trunk_nets [$block findBTerm clk_core] $::env(CLOCK_H_TRUNK_LEVELS)]
} else {
    create_ndr -name CLOCK_TRUNK -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
    set trunk [trunk_nets [$block findBTerm clk_core] $::env(CLOCK_TRUNK_LEVELS)]
}
foreach net $trunk { assign_ndr -ndr CLOCK_TRUNK -net [$net getName] }
puts "clock tree: [llength $trunk] clk_core trunk nets on the trunk rule"
detailed_placement

# the tree is built: ports now take the mean clock arrival, and timing is repaired against it
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(RESULTS)/clock_latency_cts.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $::env(RESULTS)/7_clock_tree.odb
write_def $::env(RESULTS)/7_clock_tree.def
write_verilog $::env(RESULTS)/7_clock_tree.v

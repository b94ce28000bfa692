source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock pin capacitance in fF, by cell and pin
proc pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_caps $key]} {
        dict set ::pin_caps $key [expr {1000.0 * [get_property [lindex [get_lib_pins */$key] 0] capacitance]}]
    }
    return [dict get $::pin_caps $key]
}
set pin_caps {}

# sinks as {iterm x y capacitance}
proc sinks_of {net driver} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y [pin_cap $iterm]]
    }
    return $sinks
}

# The load of a leaf is its pins and a wire estimated from the cluster's span, the longer of its half perimeter
# and 0.7 sqrt(n A) for n pins spread over an area A.
proc load_of {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::units)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
    set wire [expr {max($width + $height, 0.7 * sqrt([llength $sinks] * $width * $height))}]
    set pins 0.0
    foreach sink $sinks { set pins [expr {$pins + [lindex $sink 3]}] }
    return [expr {$pins + $::env(CLOCK_LEAF_WIRE_CAP) * $wire}]
}

# Clusters are cut at the middle of their longer side, in shares that leave each part close to the count limit,
# until each holds at most CLOCK_LEAF_SINKS pins within CLOCK_LEAF_SPAN and at most the leaf cell's load.
proc cluster {sinks load_limit} {
    set count [llength $sinks]
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $::env(CLOCK_LEAF_SINKS) && [load_of $sinks] <= $load_limit
            && $width + $height <= $::env(CLOCK_LEAF_SPAN) * $::units)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    if {$count > $::env(CLOCK_LEAF_SINKS)} {
        set parts [expr {($count + $::env(CLOCK_LEAF_SINKS) - 1) / $::env(CLOCK_LEAF_SINKS)}]
        set first [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    } else {
        set first [expr {$count / 2}]
    }
    return [concat [cluster [lrange $sorted 0 [expr {$first - 1}]] $load_limit] \
        [cluster [lrange $sorted $first end] $load_limit]]
}

proc place_at_centre {inst sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set master [$inst getMaster]
    set count [llength $sinks]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# clock gates at the leaves: a copy of the gate for each cluster of its registers
set gate_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_GATE)]
set gates [lmap inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
    set inst
}]
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set clusters [cluster [sinks_of $gated_net $output] $::env(CLOCK_LEAF_GATE_LOAD)]
    place_at_centre $gate [lindex $clusters 0]
    set index 0
    foreach sinks [lrange $clusters 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set leaf_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
        $leaf_net setSigType CLOCK
        [$copy findITerm GCLK] connect $leaf_net
        move_sinks $sinks $leaf_net
        place_at_centre $copy $sinks
        incr copies
    }
}
puts "clock leaves: [llength $gates] clock gates, $copies copies"

# ungated registers behind leaf buffers of their own, and each SRAM clock pin behind one
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set index 0
foreach port $::env(CLOCK_PORTS) {
    set root_net [[$block findBTerm $port] getNet]
    set registers {}
    set memories {}
    foreach sink [sinks_of $root_net NULL] {
        set master [[[lindex $sink 0] getInst] getMaster]
        if {$master eq $gate_master} continue
        if {[$master getType] eq "BLOCK"} { lappend memories [list $sink] } else { lappend registers $sink }
    }
    foreach sinks [concat [cluster $registers $::env(CLOCK_LEAF_BUFFER_LOAD)] $memories] {
        incr index
        set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_$index"]
        [$buffer findITerm A] connect $root_net
        set leaf_net [odb::dbNet_create $block "clock_leaf_net_$index"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        move_sinks $sinks $leaf_net
        place_at_centre $buffer $sinks
    }
    puts "clock leaves: $port has $index leaf buffers so far, [llength $memories] at SRAMs"
}

# the copies' enables and test enables are buffered, then everything is legalized
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
write_db $::env(RESULTS)/7_clock_leaves.odb

# each clock gate is copied for every cluster of at most CLOCK_GATE_SINKS of its registers within
# CLOCK_GATE_SPAN, and each copy is placed at its cluster's centre. The copies share the gate's clock, enable and test enable.

# registers as {iterm x y}, split into k location clusters, and further in halves while a cluster's box
# measures more than the span (CLOCK_LEAF_SPAN unless given) across and up together
proc gate_clusters {sinks k {span {}}} {
    if {$span eq {}} { set span $::cluster_span }
    if {[llength $sinks] <= 1} { return [list $sinks] }
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$k <= 1} {
        if {$width + $height <= $span} { return [list $sinks] }
        set k 2
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {3 - $axis}] $sinks]]
    set k1 [expr {$k / 2}]
    set n1 [expr {int(round(double([llength $sinks]) * $k1 / $k))}]
    return [concat [gate_clusters [lrange $sorted 0 [expr {$n1 - 1}]] $k1 $span] \
        [gate_clusters [lrange $sorted $n1 end] [expr {$k - $k1}] $span]]
}

# centre of a cluster's registers, in database units
proc cluster_centre {cluster} {
    set n [llength $cluster]
    set x [expr {round([tcl::mathop::+ {*}[lmap s $cluster {lindex $s 1}]] / double($n))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap s $cluster {lindex $s 2}]] / double($n))}]
    return [list $x $y]
}

# places a gate so that its output sits at the centre
proc place_gate {inst centre} {
    set master [$inst getMaster]
    set x [expr {[lindex $centre 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gate_limit $::env(CLOCK_GATE_SINKS)
set cluster_span [expr {int($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set gate_list {}
foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} { lappend gate_list $inst }
}
set gate_list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gate_list]

set gate_copies 0
set gates_split 0
foreach gate $gate_list {
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        set location [[$iterm getInst] getLocation]
        lappend sinks [list $iterm [lindex $location 0] [lindex $location 1]]
    }
    set sinks [lsort -command {apply {{a b} {
        string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}} $sinks]
    set k [expr {([llength $sinks] + $gate_limit - 1) / $gate_limit}]
    set clusters [gate_clusters $sinks $k [expr {int($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]]
    place_gate $gate [cluster_centre [lindex $clusters 0]]
    if {$k <= 1} continue
    incr gates_split
    set master [$gate getMaster]
    for {set i 1} {$i < [llength $clusters]} {incr i} {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$i"]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] eq "GCLK"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$i"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink [lindex $clusters $i] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_gate $copy [cluster_centre [lindex $clusters $i]]
        incr gate_copies
    }
}
global_connect
detailed_placement
puts "clock gates: $gates_split of [llength $gate_list] gates copied into $gate_copies more, at most $gate_limit registers a gate"

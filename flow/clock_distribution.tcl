# the clk_core tree, built on the placed database: a trunk of inverters from the port to the centre of the
# sinks, an H-tree of inverters to the taps, collectors under each tap, and a leaf buffer behind every clock
# gate or small pad buffer. Positions come from the sinks' positions alone, so a placement always gives the
# same tree. The tree builder builds only the clk_fe and pclk trees.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_master [$db findMaster $::env(CLOCK_ROOT_CELL)]
set inverter_master [$db findMaster $::env(CLOCK_INVERTER_CELL)]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_CELL)]
set pad_master [$db findMaster $::env(CLOCK_PAD_CELL)]
set gate_span [expr {int($::env(CLOCK_GATE_SPAN) * $dbu)}]
set new_clock_cells {}
set new_clock_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::new_clock_nets $name
    return $net
}

# a buffer centred on (x, y) in database units, its input on net `in`
proc new_buffer {name master x y in} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in
    lappend ::new_clock_cells $name
    return $inst
}

# the output pin of a cell
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock distribution: [$inst getName] has no output"
}

# moves pins onto a net
proc feed {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# a pin as {iterm x y}, at the centre of its shapes
proc pin_item {iterm} {
    set xy [$iterm getAvgXY]
    if {![lindex $xy 0]} {
        set box [[$iterm getInst] getBBox]
        return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $iterm [lindex $xy 1] [lindex $xy 2]]
}

proc by_name {items} {
    return [lsort -command {apply {{a b} {
        set na "[[[lindex $a 0] getInst] getName]/[[[lindex $a 0] getMTerm] getName]"
        set nb "[[[lindex $b 0] getInst] getName]/[[[lindex $b 0] getMTerm] getName]"
        string compare $na $nb}}} $items]
}

# the H-tree: boxes {x0 y0 x1 y1}; returns the tap boxes in order, and records each node's box by its path
proc h_boxes {box levels path} {
    set ::h_box($path) $box
    if {$levels == 0} { return [list [list $path $box]] }
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        set xm [expr {($x0 + $x1) / 2}]
        set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    } else {
        set ym [expr {($y0 + $y1) / 2}]
        set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    }
    return [concat [h_boxes [lindex $halves 0] [expr {$levels - 1}] ${path}0] \
        [h_boxes [lindex $halves 1] [expr {$levels - 1}] ${path}1]]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# the tap region that holds a point, the nearest one for a point outside every region
proc region_of {x y} {
    set best ""
    set best_distance 0
    foreach tap $::taps {
        lassign [lindex $tap 1] x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $tap 0]
            set best_distance $distance
        }
    }
    return $best
}

set port [$block findBTerm clk_core]
set root_net [$port getNet]
set gate_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} { lappend gate_cells $inst }
}
set gate_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gate_cells]

# sinks on the port's net: gate clock pins apart from the rest
set ungated {}
set gate_pins {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $gate_cells [$iterm getInst]] >= 0} {
        lappend gate_pins [pin_item $iterm]
    } else {
        lappend ungated [pin_item $iterm]
    }
}
set ungated [by_name $ungated]
set gate_pins [by_name $gate_pins]

# the box of the registers, the gated ones included; SRAM clock pins at the die's edges join the nearest region
set xs {}
set ys {}
foreach item $ungated {
    if {[[[[lindex $item 0] getInst] getMaster] isBlock]} continue
    lappend xs [lindex $item 1]; lappend ys [lindex $item 2]
}
foreach gate $gate_cells {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set item [pin_item $iterm]
        lappend xs [lindex $item 1]; lappend ys [lindex $item 2]
    }
}
set sink_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set taps [h_boxes $sink_box $::env(CLOCK_H_LEVELS) h]

# leaves under a driver: its sinks cut into clusters of at most CLOCK_LEAF_SINKS within CLOCK_LEAF_SPAN, each
# with a leaf buffer at its centre
set leaf_count 0
proc build_leaves {sinks driver_net} {
    set k [expr {([llength $sinks] + $::env(CLOCK_LEAF_SINKS) - 1) / $::env(CLOCK_LEAF_SINKS)}]
    foreach cluster [gate_clusters $sinks $k] {
        lassign [cluster_centre $cluster] x y
        set net [new_net "clk_core_leaf_$::leaf_count"]
        set leaf [new_buffer "clkbuf_leaf_core_$::leaf_count" $::leaf_master $x $y $driver_net]
        [$leaf findITerm X] connect $net
        feed $cluster $net
        incr ::leaf_count
    }
}

# leaves of the gates
foreach gate $gate_cells {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [pin_item $iterm] }
    }
    if {[llength $sinks]} { build_leaves $sinks $gated }
}

# ungated sinks: cut within each tap region as the gates' registers were, each group behind a pad buffer in
# place of a gate, so that its leaves arrive with the gated ones
array set region_sinks {}
foreach item $ungated { lappend region_sinks([region_of [lindex $item 1] [lindex $item 2]]) $item }
array set region_loads {}
foreach item $gate_pins { lappend region_loads([region_of [lindex $item 1] [lindex $item 2]]) $item }
set pads 0
foreach tap $taps {
    set region [lindex $tap 0]
    if {![info exists region_sinks($region)]} continue
    set sinks $region_sinks($region)
    set k [expr {([llength $sinks] + $::env(CLOCK_GATE_SINKS) - 1) / $::env(CLOCK_GATE_SINKS)}]
    foreach group [gate_clusters $sinks $k $gate_span] {
        lassign [cluster_centre $group] x y
        set pad_net [new_net "clk_core_pad_$pads"]
        set pad [new_buffer "clkbuf_pad_$pads" $pad_master $x $y $root_net]
        [$pad findITerm X] connect $pad_net
        build_leaves $group $pad_net
        lappend region_loads($region) [pin_item [$pad findITerm A]]
        incr pads
    }
}

# H-tree from the root at the centre of the sinks; node h is the root, h0 and h1 its halves, and so on.
# A node with no loads below it is left out.
set levels $::env(CLOCK_H_LEVELS)
foreach path [array names h_box] {
    set used 0
    foreach tap $taps {
        set region [lindex $tap 0]
        if {[string match $path* $region] && [info exists region_loads($region)]} { set used 1 }
    }
    if {!$used} { unset h_box($path) }
}
foreach path [lsort [array names h_box]] {
    lassign [box_centre $h_box($path)] x y
    set h_cell($path) [new_buffer "clkinv_h_$path" $inverter_master $x $y $root_net]
    set h_net($path) [new_net "clk_core_h_$path"]
    [output_of $h_cell($path)] connect $h_net($path)
}
foreach path [lsort [array names h_box]] {
    if {$path eq "h"} continue
    feed [list [list [$h_cell($path) findITerm A]]] $h_net([string range $path 0 end-1])
}

# collectors under each tap
set collector_span [expr {int($::env(CLOCK_COLLECTOR_SPAN) * $dbu)}]
set collectors 0
foreach tap $taps {
    set region [lindex $tap 0]
    if {![info exists region_loads($region)]} continue
    set loads $region_loads($region)
    set k [expr {([llength $loads] + $::env(CLOCK_COLLECTOR_LOADS) - 1) / $::env(CLOCK_COLLECTOR_LOADS)}]
    foreach group [gate_clusters $loads $k $collector_span] {
        lassign [cluster_centre $group] x y
        set collector [new_buffer "clkbuf_collector_$collectors" $tree_master $x $y $h_net($region)]
        set net [new_net "clk_core_collector_$collectors"]
        [$collector findITerm X] connect $net
        feed $group $net
        incr collectors
    }
}

# trunk: north from the port, then east to the root
lassign [lindex [$port getBPins] 0] bpin
set port_box [$bpin getBBox]
set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [box_centre $h_box(h)] rx ry
set step [expr {int($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set length [expr {abs($ry - $py) + abs($rx - $px)}]
set segments [expr {max(1, int(ceil(double($length) / $step)))}]
# the trunk, the root and the H-tree levels are inverters: an even count of them keeps the clock's sense
if {($segments + 1 + $levels) % 2} { incr segments }
set points [list [list $px [expr {$py + 20 * $dbu}]]]
for {set i 1} {$i < $segments} {incr i} {
    set along [expr {$length * $i / $segments}]
    if {$along <= abs($ry - $py)} {
        lappend points [list $px [expr {$py + $along}]]
    } else {
        lappend points [list [expr {$px + ($along - abs($ry - $py)) * ($rx >= $px ? 1 : -1)}] $ry]
    }
}
set driver_net $root_net
set i 0
foreach point $points {
    lassign $point x y
    set cell [new_buffer "clkinv_trunk_$i" $inverter_master $x $y $driver_net]
    set driver_net [new_net "clk_core_trunk_$i"]
    [output_of $cell] connect $driver_net
    incr i
}
feed [list [list [$h_cell(h) findITerm A]]] $driver_net

global_connect
detailed_placement
puts "clock distribution: trunk of [llength $points] inverters, H-tree of [llength [array names h_box]] inverters\
    to [llength $taps] taps, $collectors collectors, [llength $gate_cells] gates, $pads pads and $leaf_count\
    leaves; [llength $ungated] ungated sinks in the box\
    [lmap v $sink_box {format %.1f [expr {$v / double($dbu)}]}]"

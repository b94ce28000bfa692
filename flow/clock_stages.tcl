# delay of each planned clk_core stage at the slow corner on the placement estimate: the stage's cell drives
# its planned wire and loads, built beside the placed design in this session only, and fed by a like stage
source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
create_ndr -name CLOCK_TRUNK -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}

proc place {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# a stage: its driver at (x, y) fed by a like cell 300 um away, and its loads, each a list {master dx dy pin}
set stages {}
proc stage {name master input_pin loads {rule ""}} {
    set y [expr {600 + 40 * [llength $::stages]}]
    set feed [place ${name}_feed $master 300 $y]
    set driver [place ${name}_driver $master 600 $y]
    set net [odb::dbNet_create $::block ${name}_in]
    $net setSigType CLOCK
    [output_of $feed] connect $net
    [$driver findITerm $input_pin] connect $net
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [output_of $driver] connect $net
    set i 0
    foreach load $loads {
        lassign $load load_master dx dy pin
        set cell [place ${name}_load$i $load_master [expr {600 + $dx}] [expr {$y + $dy}]]
        [$cell findITerm $pin] connect $net
        incr i
    }
    if {$rule ne ""} { assign_ndr -ndr $rule -net ${name}_out }
    lappend ::stages [list $name $master [llength $loads] [get_pins ${name}_feed/$input_pin] [get_pins ${name}_driver/$input_pin]]
}

set inverter sky130_fd_sc_hd__clkinv_16
set buffer sky130_fd_sc_hd__clkbuf_16
set gate sky130_fd_sc_hd__sdlclkp_4
set pad sky130_fd_sc_hd__clkbuf_2
set register sky130_fd_sc_hd__dfrtp_1

# trunk segments and H-tree levels: one inverter drives the next at the planned distance, or two at +-d
foreach length {1200 1000 800} { stage trunk_$length $inverter A [list [list $inverter $length 0 A]] CLOCK_TRUNK }
foreach length {700 350 175} {
    stage h_$length $inverter A [list [list $inverter -$length 0 A] [list $inverter $length 0 A]] CLOCK_TRUNK
}
foreach length {340 170} {
    stage h_$length $inverter A [list [list $inverter 0 -$length A] [list $inverter 0 $length A]]
}

# a tap drives three collectors across its region of 350 x 340 um
stage tap $inverter A [list [list $buffer -100 -110 A] [list $buffer 100 0 A] [list $buffer -50 110 A]]

# a collector drives 12 gates and pads over 120 x 100 um
set loads {}
for {set i 0} {$i < 12} {incr i} {
    lappend loads [list [expr {$i % 3 ? $gate : $pad}] [expr {($i % 4) * 40 - 60}] [expr {($i / 4) * 50 - 50}] \
        [expr {$i % 3 ? "CLK" : "A"}]]
}
stage collector $buffer A $loads

# a gate drives its leaf beside it; a leaf drives 24 registers over 120 x 100 um
stage gate $gate CLK [list [list $buffer 10 0 A]]
stage pad $pad A [list [list $buffer 10 0 A]]
stage pad_small sky130_fd_sc_hd__clkbuf_1 A [list [list $buffer 10 0 A]]
set loads {}
for {set i 0} {$i < 24} {incr i} {
    lappend loads [list $register [expr {($i % 6) * 24 - 60}] [expr {($i / 6) * 33 - 50}] CLK]
}
stage leaf $buffer A $loads

# every feed's input is a clock source; the delay of a stage is its loads' arrival less its driver's input
estimate_parasitics -placement
create_clock -name stages -period 10 [lmap stage $stages {lindex $stage 3}]
set_propagated_clock [get_clocks stages]
set_clock_uncertainty 0 [get_clocks stages]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# a stage's delay pairs each edge at its driver's input with the edge that it makes at the loads
proc stage_delay {input load inverting} {
    set in_rise [get_property $input arrival_max_rise]
    set in_fall [get_property $input arrival_max_fall]
    set out_rise [get_property $load arrival_max_rise]
    set out_fall [get_property $load arrival_max_fall]
    if {$inverting} { return [expr {max($out_rise - $in_fall, $out_fall - $in_rise)}] }
    return [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
}
puts [format "%-16s %-28s %5s %10s %10s" stage cell loads "delay (ns)" "slew (ns)"]
foreach stage $stages {
    lassign $stage name master count
    set delay 0
    set slew 0
    foreach load [get_pins -of_objects [get_nets ${name}_out] -filter "direction == input"] {
        set delay [expr {max($delay, [stage_delay [lindex $stage 4] $load [string match *inv* $master]])}]
        set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    puts [format "%-16s %-28s %5d %10.3f %10.3f" $name $master $count $delay $slew]
}

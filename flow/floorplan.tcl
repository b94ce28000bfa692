source $::env(FLOW_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# inventory for the floorplan script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [string map {\\ \\\\} [$inst getName]] [$master getName] $width $height]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set inventory [open $::env(RESULTS)/floorplan_inventory.json w]
puts $inventory [format {{"site": "%s", "site_width": %.3f, "row_height": %.3f, "cell_area": %.1f, "macros": [%s]}} \
    $::env(SITE) [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}] \
    $cell_area [join $macros ", "]]
close $inventory

# outline, macros, blockages and pin regions
exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py $::env(RESULTS)/floorplan_inventory.json \
    --settings $::env(FLOORPLAN_SETTINGS) --json $::env(RESULTS)/floorplan_plan.json \
    --outline $::env(RESULTS)/floorplan_outline.tcl --placement $::env(RESULTS)/floorplan_placement.tcl >@ stdout
source $::env(RESULTS)/floorplan_outline.tcl
source $::env(TRACKS_TCL)
source $::env(FLOW_DIR)/timing.tcl
source $::env(RESULTS)/floorplan_placement.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins on the die edge, in the regions that the plan gives
place_pins -hor_layers $::env(IO_LAYER_HORIZONTAL) -ver_layers $::env(IO_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

# rows stop at the blockages, so that the strips and gaps hold neither cells nor taps
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_left [[$block getCoreArea] xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach area $blocked {
        lassign $area left bottom right top
        if {$bottom < [$box yMax] && $top > [$box yMin]} { lappend cuts [list $left $right] }
    }
    if {![llength $cuts]} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set segments {}
    set from [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut left right
        if {$left > $from} { lappend segments [list $from $left] }
        set from [expr {max($from, $right)}]
    }
    if {$from < [$box xMax]} { lappend segments [list $from [$box xMax]] }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
        lassign $segment left right
        set left [expr {$core_left + (($left - $core_left + $pitch - 1) / $pitch) * $pitch}]
        set sites [expr {($right - $left) / $pitch}]
        if {$sites < $::env(MIN_ROW_SITES)} continue
        odb::dbRow_create $block ${name}_$part $site $left $y $orient HORIZONTAL $sites $pitch
        incr part
    }
}

# well taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -halo_width_x 2 -halo_width_y 2

# power grid
source $::env(FLOW_DIR)/pdn.tcl
pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def

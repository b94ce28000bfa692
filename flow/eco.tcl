source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/9_detail_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# cells that take another master of the same width, in place; their nets lose their wires and are routed
# again, and every other wire stays as routed
set touched {}
global_route -start_incremental
foreach {name master} $::env(ECO_RESIZE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { error "eco: no master $master" }
    if {[$new getWidth] != [[$inst getMaster] getWidth]} { error "eco: $master is not as wide as [[$inst getMaster] getName]" }
    puts "eco: $name [[$inst getMaster] getName] -> $master"
    # the clock tree's cells are kept from repair, and stay so after the change
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] $master
    $inst setDoNotTouch $kept
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} { lappend touched $net }
    }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS)/eco_congestion.rpt
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: [$net getName] routed again"
}
detailed_route -output_drc $::env(RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# setup repair towards ECO_SETUP_MARGIN, which covers the hand-off extraction
if {$::env(ECO_SETUP_MARGIN) > 0} { source $::env(ECO_REPAIR_TCL) }

# timing on extracted wires after the change
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/9_eco.spef
read_spef $::env(RESULTS)/9_eco.spef
set report [open $::env(RESULTS)/eco_timing.txt w]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        puts $report [format "%s %s %.3f" $check $corner [worst_slack -corner $corner -$delay]]
    }
}
close $report

write_db $::env(RESULTS)/9_eco.odb
write_verilog $::env(RESULTS)/9_eco.v

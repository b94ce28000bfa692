source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/2_floorplan.odb
source $::env(FLOW_DIR)/timing.tcl

# every flip-flop becomes its scan twin (df* to sdf*, edf* to sedf*), with the scan enable on SCE
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> library kind size]} continue
    set scan_master [$db findMaster ${library}s${kind}_$size]
    if {$scan_master eq "NULL"} { error "no scan flip-flop for $master_name" }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

write_db $::env(RESULTS)/3_scan.odb

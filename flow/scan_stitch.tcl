source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/4_global_place.odb
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# scan flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend domains $port $inst
    set domain($inst) $port
}

# a flip-flop whose output feeds only the data pin of another in its domain (a synchronizer's first stage)
# stays right ahead of it, so that no chain ends on it and it feeds nothing else
foreach inst [join [dict values $domains]] { set previous($inst) "" }
foreach {port insts} $domains {
    foreach inst $insts {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [input_loads $net]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![info exists domain($next)] || $domain($next) ne $port} continue
        set following($inst) $next
        set previous($next) $inst
    }
}

# the chains in shift order, a flip-flop a line, for the shift simulation
set record [open $::env(RESULTS)/scan_chains.txt w]

# chains by location: each domain is cut into strips of equal length from west to east, and each strip
# is walked south to north and back
set chain 0
foreach port $::env(SCAN_PORT_ORDER) {
    set count [dict get $::env(SCAN_CHAINS) $port]
    set groups {}
    foreach inst [dict get $domains $port] {
        if {$previous($inst) ne ""} continue
        set group [list $inst]
        while {[info exists following([lindex $group end])]} { lappend group $following([lindex $group end]) }
        lassign [[lindex $group end] getLocation] x y
        lappend groups [list $x $y $group]
    }
    set total [llength [dict get $domains $port]]
    set groups [lsort -integer -index 0 $groups]
    set per_chain [expr {double($total) / $count}]
    set strips {}
    set strip {}
    set placed 0
    foreach group $groups {
        lappend strip $group
        incr placed [llength [lindex $group 2]]
        if {$placed >= $per_chain * ([llength $strips] + 1) && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip

    foreach strip $strips {
        set order [lsort -integer -index 1 $strip]
        if {$chain % 2} { set order [lreverse $order] }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set source [$scan_in getNet]
        set length 0
        foreach group $order {
            foreach inst [lindex $group 2] {
                puts $record "$chain $port [$inst getName]"
                [$inst findITerm SCD] connect $source
                set output [$inst findITerm Q]
                set source [$output getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    $output connect $source
                }
                incr length
            }
        }

        # the scan output leaves its tie-off for the chain's last flip-flop
        set tie [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $source
        if {$tie ne "NULL" && ![llength [$tie getBTerms]] && ![llength [input_loads $tie]]} {
            set drivers [lmap iterm [$tie getITerms] { $iterm getInst }]
            odb::dbNet_destroy $tie
            foreach cell $drivers {
                set used 0
                foreach iterm [$cell getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $cell }
            }
        }
        puts "scan: chain $chain in $port, $length flip-flops"
        incr chain
    }
}

close $record
write_db $::env(RESULTS)/5_scan_stitch.odb

read_db $::env(RESULTS)/final.odb
set lef_file $::env(RESULTS)/$::env(TOP).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# met5 carries only the VPWR and VGND straps, which the chip's straps overlap, so its blockage is taken out
set file [open $lef_file]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set in_obs 1 }
    if {$in_obs && [string match "LAYER *" $words]} { set skip [expr {$words eq "LAYER met5 ;"}] }
    if {$in_obs && $words eq "END"} {
        set in_obs 0
        set skip 0
    }
    if {!$skip} { lappend kept $line }
}
set file [open $lef_file w]
puts $file [join $kept \n]
close $file

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/3_scan.odb
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/read_registers.tcl

# the SRAM read data reaches its register unbuffered, since dout0 drives 27.6 fF at most
set read_data [read_data_pins $block]
foreach iterm $read_data { [$iterm getNet] setDoNotTouch 1 }

global_placement -timing_driven -routability_driven -skip_io -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED) -pad_left 1 -pad_right 1

# each read data register goes just outside the macro edge, in front of its pin, in three rows
# since a scan flip-flop is wider than the pin pitch
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round($::env(READ_REGISTER_OFFSET) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach iterm $read_data {
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
    set step [expr {$offset + ($bit % 3) * $row_height}]
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
        set y [expr {[$macro yMin] - $step - $row_height}]
    } else {
        set y [expr {[$macro yMax] + $step}]
    }
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set register [$load getInst]
        set width [[$register getMaster] getWidth]
        $register setLocation [expr {$x - $width / 2}] $y
        incr moved
    }
}
puts "place: $moved read data registers moved to their SRAM pins"

write_db $::env(RESULTS)/4_global_place.odb

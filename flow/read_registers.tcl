# the dout0 pins of the SRAMs, and the registers that they feed
proc read_data_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [string match dout0* [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
    }
    return $pins
}

proc read_data_registers {block} {
    set registers {}
    foreach iterm [read_data_pins $block] {
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend registers [$load getInst] }
        }
    }
    return $registers
}

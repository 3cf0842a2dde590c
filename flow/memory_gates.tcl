# memory clock pins behind a clock gate, through the tree's buffers and inverters
proc memory_pins_behind {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# the clock gates of the memories
proc memory_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [llength [memory_pins_behind $inst]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# registers reached from a data input, or reaching an output, through logic alone, as a dictionary
# of instance and clock pin; scan ports are left out
proc ::port_registers {block} {
    set register_clock_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        dict set register_clock_pins [[sta::sta_to_db_pin $pin] getInst] $pin
    }

    set port_registers [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach port [$block getBTerms] {
        if {[string match scan_* [$port getName]] || [$port getNet] eq "NULL"} continue
        if {[[$port getNet] getSigType] ne "SIGNAL"} continue
        if {[$port getIoType] eq "INPUT"} {
            lappend forward [$port getNet]
        } else {
            lappend backward [$port getNet]
        }
    }
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {[dict exists $seen f$net] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen f$net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $register_clock_pins $inst]} {
                dict set port_registers $inst [dict get $register_clock_pins $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
                }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {[dict exists $seen b$net]} continue
        dict set seen b$net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $register_clock_pins $inst]} {
                dict set port_registers $inst [dict get $register_clock_pins $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
                        lappend backward [$in getNet]
                    }
                }
            }
        }
    }
    return $port_registers
}

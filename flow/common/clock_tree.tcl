proc ::clock_cell_list {} {
    set channel [open $::env(KIT_DIR)/clock_cells.txt]
    set cells [lsearch -all -inline -not -glob [split [read $channel] "\n"] "#*"]
    close $channel
    return $cells
}

# cells of the clock trees, from the clock sources down to the registers, outside the clock cell list
proc ::clock_tree_strays {block clock_cells} {
    set strays {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
            if {![regexp {^(BUF|INV|CKINV|ICG)} $name]} continue
            dict set seen [$inst getName] 1
            if {![regexp {^ICG} $name] && $name ni $clock_cells} {
                lappend strays $inst
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend nets [$term getNet]
                }
            }
        }
    }
    return $strays
}

# each stray swapped to the LVT cell of the same function and drive, which has the same footprint
proc ::swap_clock_strays {block clock_cells} {
    set swapped 0
    foreach inst [clock_tree_strays $block $clock_cells] {
        set name [[$inst getMaster] getName]
        set lvt [regsub {_(R|SL)$} $name _L]
        if {$lvt ni $clock_cells} {
            error "[$inst getName] ($name) is on a clock tree and has no cell in the clock cell list"
        }
        $inst swapMaster [[ord::get_db] findMaster $lvt]
        incr swapped
    }
    return $swapped
}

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

# clock arrival of a pin at the slow corner, midway between early and late as sign-off reads it
proc ::port_clock_arrival {clock pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

# nets of a clock's ungated tree below its source, each with its driver's place and arrival
# a feed stays well under sign-off's fanout limit of 32
proc ::port_clock_feeds {block clock_object} {
    set clock [get_name $clock_object]
    set feeds {}
    set nets {}
    foreach source [get_property $clock_object sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]

            set loads 0
            foreach term [[$output getNet] getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= 24} continue
            set arrival [port_clock_arrival $clock [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
            if {$arrival eq ""} continue
            lassign [$output getAvgXY] found x y
            lappend feeds [list [$output getNet] $x $y $arrival]
        }
    }
    return $feeds
}

proc ::port_clock_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# a clock buffer of its own for pins, at their centre, driven from net
proc ::port_clock_buffer {block master prefix net pins} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lassign [port_clock_centre $pins] x y
    foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# port registers of one leaf that lie more than margin after the mean get a leaf buffer of their own,
# fed from the tree net whose driver's arrival plus ps_per_um of Manhattan distance comes latest while
# early enough to bring the latest of them to the mean, or else from the earliest net. Returns the
# number of leaves moved.
proc ::port_clock_feed_late {block port_registers clock_object margin ps_per_um master prefix} {
    set clock [get_name $clock_object]
    set mean [mean_clock_arrival $clock slow]
    set feeds [port_clock_feeds $block $clock_object]
    set late [dict create]
    dict for {inst pin} $port_registers {
        set arrival [port_clock_arrival $clock $pin]
        if {$arrival ne "" && $arrival > $mean + $margin} {
            dict lappend late [[sta::sta_to_db_pin $pin] getNet] [list $pin $arrival]
        }
    }

    set moved 0
    dict for {net group} $late {
        set net_name [$net getName]
        set pins [lmap entry $group { lindex $entry 0 }]
        set latest [tcl::mathfunc::max {*}[lmap entry $group { lindex $entry 1 }]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set input_arrival [port_clock_arrival $clock [get_pins "[[$driver getInst] getName]/A"]]
        set needed [expr {$input_arrival - ($latest - $mean)}]
        lassign [port_clock_centre $pins] x y

        set feed ""
        set feed_estimate 0
        set earliest ""
        set earliest_estimate inf
        foreach candidate $feeds {
            lassign $candidate candidate_net candidate_x candidate_y arrival
            if {$candidate_net eq [$input getNet]} continue
            set distance [expr {(abs($candidate_x - $x) + abs($candidate_y - $y)) / 1000.0}]
            set estimate [expr {$arrival + $ps_per_um * $distance}]
            if {$estimate <= $needed && $estimate > $feed_estimate} {
                set feed $candidate_net
                set feed_estimate $estimate
            }
            if {$estimate < $earliest_estimate} {
                set earliest $candidate_net
                set earliest_estimate $estimate
            }
        }
        if {$feed eq ""} {
            set feed $earliest
            set feed_estimate $earliest_estimate
        }
        if {$feed eq "" || $feed_estimate >= $input_arrival} continue

        port_clock_buffer $block $master $prefix $feed $pins
        puts [format "port clock: %d port registers of %s, %.1f ps late, fed from %s (%.1f ps at the leaf input, %.1f ps estimated)" \
            [llength $pins] $net_name [expr {$latest - $mean}] [$feed getName] $input_arrival $feed_estimate]
        incr moved
    }
    return $moved
}

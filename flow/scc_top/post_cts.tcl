# gated trees merged
# each of the pending list's 32 entry gates clocks 133 registers spread over the whole list, so the
# tree builder gave the 32 gated nets the same H-tree and their buffers stacked at the same branch
# points. In release 1.0, 56 of them stood at x = 253 to 257 um, y = 118 to 132 um, where detailed
# routing left all of its 138 violations. Gates of one clock whose trees reach more than
# CLOCK_GATE_MERGE_SINKS registers therefore share the first gate's tree, which runs ungated, and
# every leaf of their own trees gets a gate of its own, clocked from the nearest shared leaf.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_MASTER)]

proc clock_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# cells of the tree below a net, and its leaf nets with their register clock pins
proc walk_tree {net cells_var leaves_var} {
    upvar $cells_var cells $leaves_var leaves
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_tree_cell $inst]} {
            lappend cells $inst
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                walk_tree [$output getNet] cells leaves
            }
        } else {
            dict lappend leaves $net $iterm
        }
    }
}

# a clock buffer left without loads goes, and so does any buffer above it that this empties
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set cells {}
    set leaves [dict create]
    walk_tree [[$inst findITerm GCLK] getNet] cells leaves
    set sinks 0
    dict for {net iterms} $leaves {
        incr sinks [llength $iterms]
    }
    if {$sinks > $::env(CLOCK_GATE_MERGE_SINKS)} {
        lappend gates [list [$inst getName] $inst $cells $leaves]
    }
}
set gates [lsort -index 0 $gates]

if {[llength $gates] > 1} {
    # the first gate's tree is clocked ahead of its gate and becomes the shared tree
    lassign [lindex $gates 0] name reference shared_cells shared_leaves
    set ungated [[$reference findITerm CLK] getNet]
    set gated [[$reference findITerm GCLK] getNet]
    set roots {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $ungated
            lappend roots $iterm
        }
    }
    set shared [dict create]
    dict for {net iterms} $shared_leaves {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        dict set shared $net [list $x $y]
    }

    set leaf_gates 0
    set removed 0
    set leaf_nets [dict create]
    foreach gate $gates {
        lassign $gate name inst cells leaves
        set enable [[$inst findITerm ENA] getNet]
        set scan_enable [[$inst findITerm SE] getNet]
        set clock_input [[$inst findITerm CLK] getNet]
        set index 0
        dict for {net iterms} $leaves {
            lassign [centre $iterms] x y

            set nearest ""
            set distance inf
            dict for {leaf location} $shared {
                lassign $location leaf_x leaf_y
                set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set nearest $leaf
                }
            }

            set leaf_gate [odb::dbInst_create $block $gate_master "${name}_leaf$index"]
            set leaf_net [odb::dbNet_create $block "[$net getName]_gated"]
            $leaf_net setSigType CLOCK
            [$leaf_gate findITerm CLK] connect $nearest
            [$leaf_gate findITerm ENA] connect $enable
            [$leaf_gate findITerm SE] connect $scan_enable
            [$leaf_gate findITerm GCLK] connect $leaf_net
            dict set leaf_nets $leaf_net 1
            foreach iterm $iterms {
                $iterm connect $leaf_net
            }
            $leaf_gate setLocation $x $y
            $leaf_gate setPlacementStatus PLACED
            incr leaf_gates
            incr index
        }

        # the gate's own tree goes, but for the shared one
        if {$inst ne $reference} {
            foreach cell $cells {
                set output [$cell getFirstOutput]
                set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
                odb::dbInst_destroy $cell
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
            }
        }
        set gclk [[$inst findITerm GCLK] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $gclk
        remove_unloaded $clock_input
    }
    global_connect
    puts "post cts: [llength $gates] gated trees merged into one, $leaf_gates leaf gates, $removed tree cells removed"

    # the gates now stand behind the shared tree's leaves, which put their registers about 60 ps
    # after the others. The shared tree's root therefore moves up the tree that fed the first gate,
    # past the delay buffers that balanced it, until the two groups meet at the slow corner.
    estimate_parasitics -placement
    set sums {0 0 0 0}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        set group [expr {[dict exists $leaf_nets [[sta::sta_to_db_pin $pin] getNet]] ? 0 : 2}]
        lset sums $group [expr {[lindex $sums $group] + $arrival}]
        lset sums [expr {$group + 1}] [expr {[lindex $sums [expr {$group + 1}]] + 1}]
    }
    lassign $sums gated_sum gated_count other_sum other_count
    set excess [expr {$gated_sum / $gated_count - $other_sum / $other_count}]
    set feed $ungated
    set ungated_name [$ungated getName]
    set driver [$feed getFirstOutput]
    set feed_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    set target [expr {$feed_arrival - $excess}]
    while {$excess > 5} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set above_driver [$above getFirstOutput]
        if {$above_driver eq "NULL"} break
        set above_arrival [get_property [get_pins "[[$above_driver getInst] getName]/[[$above_driver getMTerm] getName]"] arrival_max_rise]
        if {$above_arrival < $target - 5} break
        set feed $above
        if {$above_arrival <= $target + 5} break
    }
    if {$feed ne $ungated} {
        foreach iterm $roots {
            $iterm connect $feed
        }
        remove_unloaded $ungated
    }
    puts [format "post cts: gated registers %.1f ps after the others, shared tree moved from %s to %s" \
        $excess $ungated_name [$feed getName]]
}

source $::env(COMMON_DIR)/post_cts.tcl

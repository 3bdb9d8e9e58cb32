# gated trees merged
# each of the pending list's 32 entry gates clocks 133 registers spread over the whole list, so the
# tree builder gave the 32 gated nets the same H-tree and their buffers stacked at the same branch
# points. In release 1.0, 56 of them stood at x = 253 to 257 um, y = 118 to 132 um, where detailed
# routing left all of its 138 violations. Gates of one clock whose trees reach more than
# CLOCK_GATE_MERGE_SINKS registers therefore share the first gate's tree, which runs ungated, and
# every leaf of their own trees gets a gate and a leaf buffer of its own, clocked from the nearest
# shared leaf.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_MASTER)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_BUFFER)]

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

# a leaf whose registers lie further than CLOCK_GATE_LEAF_REACH_UM from their centre is halved
# across its longer side until none does. One leaf of entry 14 reached 34 um from its buffer and
# read 63.6 ps of clock slew at TT on its far register, against 60.
proc split_by_reach {iterms reach} {
    lassign [centre $iterms] x y
    set far 0
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far [expr {max($far, abs($pin_x - $x) + abs($pin_y - $y))}]
        lappend xs [list $iterm $pin_x]
        lappend ys [list $iterm $pin_y]
    }
    if {$far <= $reach || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set x_span [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
    set y_span [expr {[lindex [lsort -integer -index 1 $ys] end 1] - [lindex [lsort -integer -index 1 $ys] 0 1]}]
    set sorted [lmap item [lsort -integer -index 1 [expr {$x_span >= $y_span ? $xs : $ys}]] { lindex $item 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_reach [lrange $sorted 0 [expr {$half - 1}]] $reach] \
        [split_by_reach [lrange $sorted $half end] $reach]]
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
    set leaf_gate_list {}
    foreach gate $gates {
        lassign $gate name inst cells leaves
        set enable [[$inst findITerm ENA] getNet]
        set scan_enable [[$inst findITerm SE] getNet]
        set clock_input [[$inst findITerm CLK] getNet]
        set index 0
        set reach [expr {$::env(CLOCK_GATE_LEAF_REACH_UM) * [$block getDbUnitsPerMicron]}]
        set parts {}
        dict for {net iterms} $leaves {
            set part 0
            foreach group [split_by_reach $iterms $reach] {
                lappend parts [list "[$net getName]_$part" $group]
                incr part
            }
        }
        foreach item $parts {
            lassign $item net_name iterms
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

            # the gate drives a leaf buffer, which drives the registers: an ICGx4 alone read up to
            # 84 ps of clock slew at TT on its registers, against 60
            set leaf_gate [odb::dbInst_create $block $gate_master "${name}_leaf$index"]
            set gate_net [odb::dbNet_create $block "${net_name}_gate"]
            $gate_net setSigType CLOCK
            [$leaf_gate findITerm CLK] connect $nearest
            [$leaf_gate findITerm ENA] connect $enable
            [$leaf_gate findITerm SE] connect $scan_enable
            [$leaf_gate findITerm GCLK] connect $gate_net
            set leaf_buffer [odb::dbInst_create $block $leaf_master "${name}_leaf${index}_buffer"]
            set leaf_net [odb::dbNet_create $block "${net_name}_gated"]
            $leaf_net setSigType CLOCK
            [$leaf_buffer findITerm A] connect $gate_net
            [$leaf_buffer findITerm Y] connect $leaf_net
            dict set leaf_nets $leaf_net 1
            lappend leaf_gate_list $leaf_gate
            foreach iterm $iterms {
                $iterm connect $leaf_net
            }
            $leaf_gate setLocation $x $y
            $leaf_gate setPlacementStatus PLACED
            $leaf_buffer setLocation $x $y
            $leaf_buffer setPlacementStatus PLACED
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
    # a shared leaf now drives the gates of every entry near it. Its dummy loads go, and a leaf with
    # more than CLOCK_GATE_LEAF_FANOUT gates is split among copies of its buffer on the same input,
    # because sign-off holds every pin to the fanout limit of 32
    set limit $::env(CLOCK_GATE_LEAF_FANOUT)
    set copies 0
    dict for {leaf location} $shared {
        set loads {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[clock_tree_cell $inst] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
                odb::dbInst_destroy $inst
                incr removed
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= $limit} continue

        set driver [[$leaf getFirstOutput] getInst]
        set feed [[$driver findITerm A] getNet]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 1 $loads]
        for {set group 1} {$group < $groups} {incr group} {
            set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy$group"]
            set copy_net [odb::dbNet_create $block "[$leaf getName]_copy$group"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $copy_net
            lassign [centre [lmap load $part { lindex $load 0 }]] x y
            foreach load $part {
                [lindex $load 0] connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
    }

    # the gates on one leaf take their scan enable through a buffer beside them, because scan_en
    # reached the 512 gates across the whole list, and after routing six of them read up to 390 ps
    # of slew against 320. Each buffer reads the net of the scan-enable tree whose driver is
    # nearest to it: fed from the old net of one of its gates, eight buffers shared one net up to
    # 80 um from its driver and three read 344 ps after routing.
    set scan_master [[ord::get_db] findMaster $::env(CLOCK_GATE_SCAN_BUFFER)]
    set scan_groups [dict create]
    set old_scan_nets {}
    foreach gate $leaf_gate_list {
        set clock_net [[$gate findITerm CLK] getNet]
        dict lappend scan_groups $clock_net [$gate findITerm SE]
        lappend old_scan_nets [[[$gate findITerm SE] getNet] getName]
    }
    set tree_nets {}
    set pending [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
            lappend tree_nets [list $net $driver_x $driver_y]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {![llength $tree_nets]} {
        error "post cts: no buffered net below $::env(SCAN_ENABLE)"
    }
    set scan_buffers 0
    dict for {clock_net pins} $scan_groups {
        lassign [centre $pins] x y
        set scan_net ""
        set distance inf
        foreach candidate $tree_nets {
            lassign $candidate net driver_x driver_y
            set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set scan_net $net
            }
        }

        # the buffer and its net need different names, or the SPEF's name map loses the buffer's pins
        set buffer [odb::dbInst_create $block $scan_master "scan_enable_buffer_$scan_buffers"]
        set buffer_net [odb::dbNet_create $block "scan_enable_net_$scan_buffers"]
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $buffer_net
        foreach pin $pins {
            $pin connect $buffer_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr scan_buffers
    }
    foreach name [lsort -unique $old_scan_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }

    global_connect
    puts "post cts: [llength $gates] gated trees merged into one, $leaf_gates leaf gates, $copies leaf buffers added, $scan_buffers scan-enable buffers, $removed tree cells removed"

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
    set best_error [expr {abs($feed_arrival - $target)}]
    set net $ungated
    while {$excess > 5} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set above_driver [$above getFirstOutput]
        if {$above_driver eq "NULL"} break
        set above_arrival [get_property [get_pins "[[$above_driver getInst] getName]/[[$above_driver getMTerm] getName]"] arrival_max_rise]
        if {abs($above_arrival - $target) < $best_error} {
            set best_error [expr {abs($above_arrival - $target)}]
            set feed $above
        }
        if {$above_arrival < $target - 50} break
        set net $above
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

if {[env_var_exists_and_non_empty CLOCK_STRIP_BUFFER]} {
    source [file join [file dirname [info script]] strip_feed.tcl]
}

source $::env(COMMON_DIR)/post_cts.tcl

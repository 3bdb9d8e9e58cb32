# strip feeds
# the tree builder roots the clock in the spine and reaches the south and north strips over the
# partitions, and repair_clock_nets then strings wire buffers along those wires. In release 1.2 the
# QDR registers at the east end of the south strip sat behind six wire buffers in series, and a
# north-strip leaf behind a 78 um wire across u_part2: port registers up to 135.8 ps after the mean
# at SS, against 55.6. Every clock leaf whose registers all lie outside the spine band is therefore
# fed again: the leaves of a strip in groups along x, each group through a column of clock buffers
# down the nearest channel and along the strip, and leaves in a channel down that channel. Each
# column takes its input, through lead buffers, from the tree builder's level net that puts its
# registers nearest CLOCK_STRIP_TARGET_PS from the mean at the slow corner on the placement
# estimate. The old feeds that this leaves without loads go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_master [[ord::get_db] findMaster $::env(CLOCK_STRIP_BUFFER)]
set end_master [[ord::get_db] findMaster $::env(CLOCK_STRIP_END_BUFFER)]
set step [expr {round($::env(CLOCK_STRIP_STEP_UM) * $dbu)}]
set reach [expr {round($::env(CLOCK_STRIP_REACH_UM) * $dbu)}]
set strip_target $::env(CLOCK_STRIP_TARGET_PS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rows and channels from the partitions' outlines
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_boxes {}
set north_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
    set box [$inst getBBox]
    set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] < $middle} {
        lappend south_boxes $row
    } else {
        lappend north_boxes $row
    }
}
if {![llength $south_boxes] || ![llength $north_boxes]} {
    error "strip feed: no partition rows found"
}
set south_bottom [tcl::mathfunc::min {*}[lmap b $south_boxes {lindex $b 1}]]
set south_top [tcl::mathfunc::max {*}[lmap b $south_boxes {lindex $b 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap b $north_boxes {lindex $b 1}]]
set north_top [tcl::mathfunc::max {*}[lmap b $north_boxes {lindex $b 3}]]

# the channels of a row: the gaps between its partitions and at the core's ends
proc strip_channels {boxes core} {
    set boxes [lsort -integer -index 0 $boxes]
    set edges [list [$core xMin]]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges [$core xMax]
    set centres {}
    foreach {left right} $edges {
        if {$right - $left >= 5000} {
            lappend centres [expr {($left + $right) / 2}]
        }
    }
    return $centres
}
set channels(south) [strip_channels $south_boxes $core]
set channels(north) [strip_channels $north_boxes $core]

# register clock pins, and the slow-corner arrival at a pin in ps
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc slow_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock [dict keys $times] {
        if {[dict exists $times $clock slow]} {
            return [sta::time_sta_ui [dict get $times $clock slow]]
        }
    }
    return ""
}
proc output_arrival {inst} {
    set output [$inst getFirstOutput]
    return [slow_arrival [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
}

# mean slow-corner arrival of a list of register clock pins
proc strip_mean {registers} {
    set sum 0.0
    set count 0
    foreach pin $registers {
        set arrival [slow_arrival $pin]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "strip feed: a column reaches no timed register"
    }
    return [expr {$sum / $count}]
}

# lead buffers from a source net at (x, y) to a column's top, first along x and then along y, one a
# step; the lead of an earlier try goes first. Returns the lead's nets, the source's first.
proc strip_lead {block master old source x y to_x to_y step label} {
    foreach net [lrange $old 1 end] {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set nets [list $source]
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set count [expr {int($length / $step)}]
    set previous $source
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        set horizontal [expr {abs($to_x - $x)}]
        if {$along <= $horizontal} {
            set bx [expr {$x + ($to_x > $x ? $along : -$along)}]
            set by $y
        } else {
            set bx $to_x
            set by [expr {$y + ($to_y > $y ? 1 : -1) * ($along - $horizontal)}]
        }
        set buffer [odb::dbInst_create $block $master clkbuf_strip_lead_${label}_$index]
        set net [odb::dbNet_create $block clknet_strip_lead_${label}_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        lappend nets $net
        set previous $net
    }
    return $nets
}

# nets of the clock's own tree, from its source through buffers and inverters, ahead of any gate;
# leaves and sources are taken from these alone, so that no register changes its clock
set tree_nets [dict create]
set pending {}
foreach source [get_property [get_clocks $::env(CLOCK_STRIP_CLOCK)] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "strip feed: no net at the source of $::env(CLOCK_STRIP_CLOCK)"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![clock_tree_cell [$iterm getInst]]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}

# strip leaves: clock buffers whose register loads all lie in one strip
set level_pattern {^clkbuf_([0-9]+_[0-9]+_[0-9]+|regs_|0_)}
set units [dict create]
foreach net [$block getNets] {
    if {![dict exists $tree_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} continue
    set strip ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {![dict exists $register_pins $iterm]} continue
        incr registers
        lassign [$iterm getAvgXY] found x y
        set here [expr {$y < $south_top ? "south" : ($y > $north_bottom ? "north" : "spine")}]
        # the partitions' clock pins face the spine and keep their feeds
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set here spine
        }
        if {$strip eq ""} {
            set strip $here
        } elseif {$strip ne $here} {
            set strip spine
        }
    }
    if {!$registers || $strip eq "spine"} continue
    set inst [$driver getInst]
    # the tree builder's level buffers stay where they are, since they are the columns' sources
    if {[regexp $level_pattern [$inst getName]]} continue
    lassign [$driver getAvgXY] found x y
    # a leaf buffer in a channel beside the partitions, rather than in the strip itself, is fed
    # down its channel alone
    set inside [expr {$strip eq "south" ? $y < $south_bottom : $y > $north_top}]
    dict lappend units $strip [list $inst $net $x $y $inside]
}
if {![dict size $units]} {
    error "strip feed: no strip leaves found"
}

# sources: nets of the tree builder's own levels, which stand in the spine
set sources {}
foreach net [$block getNets] {
    if {![dict exists $tree_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp $level_pattern [$inst getName]]} continue
    lassign [$driver getAvgXY] found x y
    lappend sources [list $net $inst $x $y]
}

set mean [mean_clock_arrival $::env(CLOCK_STRIP_CLOCK) slow]
sta::worst_slack_cmd max

# the root: the source net whose driver has the earliest arrival
set root_x ""
set earliest inf
foreach source $sources {
    lassign $source net inst x y
    set arrival [output_arrival $inst]
    if {$arrival ne "" && $arrival < $earliest} {
        set earliest $arrival
        set root_x $x
    }
}
if {$root_x eq ""} {
    error "strip feed: no timed source net"
}
set columns 0
set old_feeds {}
set report {}
# groups: a strip's leaves in order of x, at most CLOCK_STRIP_GROUP_LEAVES of them within
# CLOCK_STRIP_GROUP_UM, each with a column of its own down the channel nearest its centre
set group_span [expr {round($::env(CLOCK_STRIP_GROUP_UM) * $dbu)}]
set groups {}
dict for {strip members} $units {
    set group {}
    foreach member [lsort -integer -index 2 $members] {
        if {![lindex $member 4]} continue
        if {[llength $group] && ([llength $group] >= $::env(CLOCK_STRIP_GROUP_LEAVES)
                || [lindex $member 2] - [lindex $group 0 2] > $group_span)} {
            lappend groups [list $strip $group]
            set group {}
        }
        lappend group $member
    }
    if {[llength $group]} {
        lappend groups [list $strip $group]
    }
    set by_channel [dict create]
    foreach member $members {
        if {[lindex $member 4]} continue
        set nearest ""
        set distance inf
        foreach centre $channels($strip) {
            if {abs($centre - [lindex $member 2]) < $distance} {
                set distance [expr {abs($centre - [lindex $member 2])}]
                set nearest $centre
            }
        }
        dict lappend by_channel $nearest $member
    }
    dict for {centre list} $by_channel {
        for {set index 0} {$index < [llength $list]} {incr index $::env(CLOCK_STRIP_GROUP_LEAVES)} {
            lappend groups [list $strip [lrange $list $index [expr {$index + $::env(CLOCK_STRIP_GROUP_LEAVES) - 1}]]]
        }
    }
}

foreach entry $groups {
    lassign $entry strip members
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 2]
        incr sum_y [lindex $member 3]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    # the channel on the shortest way from the root's x to the group's centre, and of those the
    # nearest to the centre: in release 1.3 the group between x = 285 and 333 um went down the
    # channel nearest its centre, beyond it as seen from the root, which made its way about 110 um
    # longer, and it came 65.9 to 73.9 ps after the mean on the placement estimate, last of all
    set channel ""
    set distance inf
    foreach candidate $channels($strip) {
        set way [expr {abs($root_x - $candidate) + abs($candidate - $centre_x)}]
        set cost [expr {$way * 1e6 + abs($candidate - $centre_x)}]
        if {$cost < $distance} {
            set distance $cost
            set channel $candidate
        }
    }
    set top [expr {$strip eq "south" ? $south_top + 2000 : $north_bottom - 2000}]
    # a group in the strip runs along the strip itself, and one in a channel ends in the channel
    if {[lindex $members 0 4]} {
        if {$strip eq "south"} {
            set centre_y [expr {max([$core yMin] + 1000, min($centre_y, $south_bottom - 2000))}]
        } else {
            set centre_y [expr {min([$core yMax] - 1000, max($centre_y, $north_top + 2000))}]
        }
    } else {
        set centre_x $channel
    }

    # the column: down the channel from its top in the spine, then along the strip to the group's
    # centre, with a buffer at each end and one at least every step between
    set label "${strip}_$columns"
    set points [list [list $channel $top] [list $channel $centre_y] [list $centre_x $centre_y]]
    set length [expr {abs($centre_y - $top) + abs($centre_x - $channel)}]
    set hops [expr {max(1, int(ceil(double($length) / $step)))}]
    set previous ""
    set first ""
    for {set index 0} {$index <= $hops} {incr index} {
        set along [expr {$length * $index / $hops}]
        if {$along <= abs($centre_y - $top)} {
            set bx $channel
            set by [expr {$top + ($centre_y > $top ? $along : -$along)}]
        } else {
            set by $centre_y
            set rest [expr {$along - abs($centre_y - $top)}]
            set bx [expr {$channel + ($centre_x > $channel ? $rest : -$rest)}]
        }
        set master [expr {$index == $hops ? $end_master : $column_master}]
        set buffer [odb::dbInst_create $block $master clkbuf_strip_${label}_$index]
        set net [odb::dbNet_create $block clknet_strip_${label}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$previous ne ""} {
            [$buffer findITerm A] connect $previous
        } else {
            set first $buffer
        }
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set previous $net
    }
    set registers {}
    foreach member $members {
        lassign $member inst old
        set input [$inst findITerm A]
        lappend old_feeds [[$input getNet] getName]
        $input connect $previous
        foreach iterm [$old getITerms] {
            if {[dict exists $register_pins $iterm]} {
                lappend registers [dict get $register_pins $iterm]
            }
        }
    }

    # the source: a tree-builder net in reach, joined to the column's top by lead buffers at most
    # one step apart along the way. The nearest is tried first, and then the candidates whose
    # predicted arrival is nearest the target, each timed on the estimate, and the best one stays.
    set ranked {}
    foreach source $sources {
        lassign $source net inst x y
        set d [expr {abs($x - $channel) + abs($y - $top)}]
        if {$d <= $reach} {
            lappend ranked [list $d $net $inst $x $y [output_arrival $inst]]
        }
    }
    if {![llength $ranked]} {
        error "strip feed: no tree net within reach of the column at x [expr {$channel / double($dbu)}] um"
    }
    set ranked [lsort -integer -index 0 $ranked]
    set wanted [expr {$mean + $strip_target}]
    set results {}
    set candidate [lindex $ranked 0]
    set lead {}
    for {set round 0} {$round < 4} {incr round} {
        lassign $candidate d net inst x y source_arrival
        set lead [strip_lead $block $column_master $lead $net $x $y $channel $top $step ${label}_$round]
        [$first findITerm A] connect [lindex $lead end]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrived [strip_mean $registers]
        lappend results [list [expr {abs($arrived - $wanted)}] $round $candidate $arrived]
        if {abs($arrived - $wanted) < 10} break
        # the path's delay beyond the source, with 0.25 ps/um for a change in its length
        set beyond [expr {$arrived - $source_arrival}]
        set next ""
        set next_error inf
        foreach other $ranked {
            if {[lsearch -exact [lmap r $results {lindex $r 2 1}] [lindex $other 1]] >= 0} continue
            lassign $other od onet oinst ox oy oarrival
            set predicted [expr {$oarrival + $beyond + 0.25 * ($od - $d) / $dbu}]
            if {abs($predicted - $wanted) < $next_error} {
                set next_error [expr {abs($predicted - $wanted)}]
                set next $other
            }
        }
        if {$next eq "" || $next_error > [lindex [lsort -real -index 0 $results] 0 0]} break
        set candidate $next
    }
    set best [lindex [lsort -real -index 0 $results] 0]
    set chosen [lindex $best 2]
    if {[lindex $best 1] != [lindex $results end 1]} {
        lassign $chosen d net inst x y source_arrival
        set lead [strip_lead $block $column_master $lead $net $x $y $channel $top $step ${label}_best]
        [$first findITerm A] connect [lindex $lead end]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }

    # an early source padded
    # where no source comes within 10 ps of the target, the latest of the early ones is delayed by
    # column buffers at the column's top, and kept if that comes nearer. In the top run of
    # 2026-12-24 the QDR write-address column took the best of four sources, 118 um away, at 40.4 ps
    # after the mean on the estimate, and extraction read its registers 17.5 ps later than the
    # estimate, up to 63.0 ps, while a source 84 um away had read 48.2 ps early.
    set pads {}
    set early {}
    foreach result $results {
        if {[lindex $result 3] < $wanted} {
            lappend early $result
        }
    }
    if {[lindex $best 0] >= 10 && [llength $early]} {
        set base [lindex [lsort -real -index 3 $early] end]
        lassign [lindex $base 2] d net inst x y source_arrival
        set lead [strip_lead $block $column_master $lead $net $x $y $channel $top $step ${label}_pad]
        set padded_error [lindex $base 0]
        set previous [lindex $lead end]
        while {[llength $pads] < 8} {
            set pad [odb::dbInst_create $block $column_master clkbuf_strip_pad_${label}_[llength $pads]]
            set pad_net [odb::dbNet_create $block clknet_strip_pad_${label}_[llength $pads]]
            $pad_net setSigType CLOCK
            [$pad findITerm A] connect $previous
            [$pad findITerm Y] connect $pad_net
            $pad setLocation $channel $top
            $pad setPlacementStatus PLACED
            [$first findITerm A] connect $pad_net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set arrived [strip_mean $registers]
            if {abs($arrived - $wanted) >= $padded_error} {
                [$first findITerm A] connect $previous
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $pad_net
                break
            }
            set padded_error [expr {abs($arrived - $wanted)}]
            lappend pads $pad_net
            set previous $pad_net
            if {$arrived >= $wanted} break
        }
        if {$padded_error < [lindex $best 0]} {
            set chosen [lindex $base 2]
        } else {
            foreach pad_net $pads {
                set pad [[$pad_net getFirstOutput] getInst]
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $pad_net
            }
            set pads {}
            lassign $chosen d net inst x y source_arrival
            set lead [strip_lead $block $column_master $lead $net $x $y $channel $top $step ${label}_best]
            [$first findITerm A] connect [lindex $lead end]
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    set sum 0.0
    set low inf
    set high -inf
    foreach pin $registers {
        set arrival [slow_arrival $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set arrived [expr {$sum / [llength $registers]}]
    lappend report [format "strip feed: %s column at x %.1f um, %d buffers, %d lead buffers and %d pads, %d leaves, %d registers, from %s after %d tries, %.1f to %.1f ps against mean %.1f" \
        $strip [expr {$channel / double($dbu)}] [expr {$hops + 1}] [expr {[llength $lead] - 1}] [llength $pads] [llength $members] [llength $registers] \
        [[lindex $chosen 1] getName] [llength $results] [expr {$low - $mean}] [expr {$high - $mean}] $mean]
    incr columns
}

# the old feeds that are left without loads go, with the tree builder's dummy loads on them
proc strip_remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[clock_tree_cell $inst] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
                lappend dummies $inst
                continue
            }
            return $removed
        }
        foreach inst $dummies {
            odb::dbInst_destroy $inst
            incr removed
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_tree_cell [$driver getInst]]} {
            return $removed
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}
set removed 0
foreach name [lsort -unique $old_feeds] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [strip_remove_unloaded $net]
    }
}
global_connect
estimate_parasitics -placement
foreach line $report {
    puts $line
}
puts "strip feed: $columns columns, $removed old feed cells removed, mean now [format %.1f [mean_clock_arrival $::env(CLOCK_STRIP_CLOCK) slow]] ps"

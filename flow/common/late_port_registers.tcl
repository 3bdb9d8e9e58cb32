# late port registers
# pull_late_port_registers BLOCK CLOCK PORT_REGISTERS TRIGGER TARGET
# Gives each port register whose clock arrives more than TRIGGER ps after the clock's mean at the
# slow corner a leaf of its own beside a nearby leaf of the same clock, and returns the number moved.
#
# Delaying the early port registers (the step before this one) cannot help a late one: in the top
# rebuild of 2026-12-23 the QDR register u_writeback/u_qdr/beat_data[7] hung alone on a far-leaf
# buffer behind two wire buffers, 118 um from its strip column, and came 63.3 ps after the mean at
# SS once extracted, against the 55.6 ps that sign-off allows. With the top's own layer table the
# placement estimate at the clock tree follows extraction at the port registers: in the top run of
# 2026-12-24 extraction read them 21.5 ps earlier to 14.5 ps later than the estimate (8.1 ps
# earlier on average), and the only two over the limit, u_writeback/u_qdr/qdr_wr_addr[10] and
# [11], read +48.6 ps on the estimate and +63.0 ps extracted. The step is therefore triggered 10 ps short of
# sign-off's limit on the estimate (45.6 ps for core_clk), and a moved register must come within
# 25 ps short of it, so that an under-read of that size still leaves it inside the limit.
#
# A candidate leaf is a net of the clock's own tree (from its source through buffers and inverters
# only, so that no register changes its gate), of the same polarity as the register's present net,
# with fewer than PORT_LEAF_LOADS loads, its registers' mean within PORT_LEAF_WINDOW ps of the
# clock's mean, and a register within PORT_LEAF_REACH_UM (the wire length above which the clock
# hook buffers a clock wire). The register gets a copy of the
# nearest candidate's leaf buffer at its own place, fed from the same net as that buffer, so that it
# becomes one more leaf beside the candidate's and keeps the clock slew of a leaf: hung directly on
# a leaf 50 um away, it would carry that wire at its clock pin. The candidates are tried in turn on
# the placement estimate, and a copy stays only if the register then lies within TARGET of the mean.
# Otherwise the copy goes and the register goes back to its own net. A feed net with
# PORT_LEAF_LOADS loads or more is passed over (sign-off's fanout limit is 32). Clock cells that a
# move leaves without loads are removed. Registers behind a clock gate are reported and left.

set ::PORT_LEAF_LOADS 30
set ::PORT_LEAF_TRIES 4
set ::PORT_LEAF_REACH_UM 60
set ::PORT_LEAF_WINDOW 15
set ::late_port_buffers 0

proc ::port_slow_arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

# nets of a clock's tree through buffers and inverters, with their polarity (1 behind an odd number
# of inverters)
proc ::clock_tree_polarity {block clock} {
    set polarity [dict create]
    set pending {}
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getNet] 0]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net odd
        if {[dict exists $polarity [$net getName]]} continue
        dict set polarity [$net getName] $odd
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $master]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend pending [list [$output getNet] [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $odd : $odd}]]
        }
    }
    return $polarity
}

# a clock cell left without loads goes, and so does every cell above it that this empties
proc ::port_remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $removed
            }
        }
        if {[llength [$net getBTerms]]} {
            return $removed
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $removed
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return $removed
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc ::pull_late_port_registers {block clock port_registers trigger limit} {
    set mean [mean_clock_arrival $clock slow]
    set late {}
    dict for {inst pin} $port_registers {
        set arrival [port_slow_arrival $pin $clock]
        if {$arrival ne "" && $arrival > $mean + $trigger} {
            lappend late [list $pin $arrival]
        }
    }
    if {![llength $late]} {
        puts [format "late port registers: %s none over %.1f ps, mean %.1f ps" $clock [expr {$mean + $trigger}] $mean]
        return 0
    }
    set reach [expr {$::PORT_LEAF_REACH_UM * [$block getDbUnitsPerMicron]}]

    # candidate leaves: tree nets that clock registers, with their registers' places and mean
    set polarity [clock_tree_polarity $block $clock]
    set register_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        dict set register_pins [sta::sta_to_db_pin $pin] $pin
    }
    set leaves {}
    dict for {name odd} $polarity {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads 0
        set places {}
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![dict exists $register_pins $iterm]} continue
            set arrival [port_slow_arrival [dict get $register_pins $iterm] $clock]
            if {$arrival eq ""} continue
            lassign [$iterm getAvgXY] found x y
            lappend places [list $x $y]
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {!$count || $loads >= $::PORT_LEAF_LOADS} continue
        set leaf_mean [expr {$sum / $count}]
        if {abs($leaf_mean - $mean) > $::PORT_LEAF_WINDOW} continue
        lappend leaves [list $name $odd $places $leaf_mean]
    }

    set moved 0
    set removed 0
    foreach entry $late {
        lassign $entry pin before
        set iterm [sta::sta_to_db_pin $pin]
        set name [get_full_name $pin]
        set old [$iterm getNet]
        set old_name [$old getName]
        if {![dict exists $polarity $old_name]} {
            puts [format "late port registers: %s %.1f ps after the mean, behind a clock gate, left" $name [expr {$before - $mean}]]
            continue
        }
        set odd [dict get $polarity $old_name]
        lassign [$iterm getAvgXY] found x y
        set ranked {}
        foreach leaf $leaves {
            lassign $leaf leaf_name leaf_odd places leaf_mean
            if {$leaf_odd != $odd || $leaf_name eq $old_name} continue
            set distance inf
            foreach place $places {
                lassign $place px py
                set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
            }
            if {$distance <= $reach} {
                lappend ranked [list $distance $leaf_name $leaf_mean]
            }
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$::PORT_LEAF_TRIES - 1}]]
        set kept ""
        set tries {}
        foreach candidate $ranked {
            lassign $candidate distance leaf_name leaf_mean
            # a copy of the leaf's buffer at the register, fed from the leaf buffer's own input
            set output [[$block findNet $leaf_name] getFirstOutput]
            if {$output eq "NULL"} continue
            set driver [$output getInst]
            if {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} continue
            set feed [[$driver findITerm A] getNet]
            set feed_loads 0
            foreach load [$feed getITerms] {
                if {[$load isInputSignal]} {
                    incr feed_loads
                }
            }
            if {$feed_loads >= $::PORT_LEAF_LOADS} continue
            set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_late_port_$::late_port_buffers]
            set net [odb::dbNet_create $block clknet_late_port_$::late_port_buffers]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $iterm connect $net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set after [port_slow_arrival $pin $clock]
            lappend tries [format "%s %.1f um %s" [$driver getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
                [expr {$after eq "" ? "untimed" : [format "%+.1f ps" [expr {$after - $mean}]]}]]
            if {$after ne "" && abs($after - $mean) <= $limit} {
                set kept [list [$driver getName] [$buffer getName] $distance $after]
                incr ::late_port_buffers
                break
            }
            $iterm connect $old
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        if {$kept eq ""} {
            estimate_parasitics -placement
            puts [format "late port registers: %s %.1f ps after the mean, no leaf of %d tried serves (%s), left" \
                $name [expr {$before - $mean}] [llength $ranked] [join $tries ", "]]
            continue
        }
        lassign $kept leaf_driver buffer_name distance after
        incr removed [port_remove_unloaded $old]
        incr moved
        puts [format "late port registers: %s from %s to %s, a copy of %s (%.1f um away) on its input, %.1f ps to %.1f ps against the mean %.1f" \
            $name $old_name $buffer_name $leaf_driver [expr {$distance / double([$block getDbUnitsPerMicron])}] \
            [expr {$before - $mean}] [expr {$after - $mean}] $mean]
    }
    estimate_parasitics -placement
    puts "late port registers: $clock $moved of [llength $late] moved, $removed clock cells removed"
    return $moved
}

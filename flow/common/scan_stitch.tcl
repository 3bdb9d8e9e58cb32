# SCAN_CHAINS holds clock port, scan input and scan output for each chain, SCAN_ENABLE the enable port
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set enable_net [scan::inner_net $block $::env(SCAN_ENABLE)]

# elements by clock
# a hardened block with its own scan_in, scan_out and scan_en pins takes a place in the chain like a flop
set elements [dict create]
foreach inst [$block getInsts] {
    if {[scan::is_scan_flop $inst]} {
        set clock [scan::clock_root [$inst findITerm CLK]]
        set element [list $inst SI QN SE]
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
        set clock ""
        foreach {name in out} $::env(SCAN_CHAINS) {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [scan::clock_root $pin] eq $name} {
                set clock $name
                break
            }
        }
        set element [list $inst scan_in scan_out scan_en]
    } else {
        continue
    }
    dict lappend elements $clock $element
}

# snake through bands of about two element pitches
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($micron)}]
set height [expr {[$core dy] / double($micron)}]

foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
    if {![dict exists $elements $clock]} {
        error "scan stitch: no scan flop is clocked by $clock"
    }
    set members [dict get $elements $clock]
    dict unset elements $clock
    set band [expr {max(1.0, 2.0 * sqrt($width * $height / [llength $members]))}]

    # gates that the clock-tree hook replaces by leaf gates on one shared tree (more than
    # CLOCK_GATE_MERGE_SINKS registers) form no group: their registers are spread over the whole
    # pending list, and a chain that kept each entry together ran to and fro across the list
    set gate_sinks [dict create]
    foreach element $members {
        set inst [lindex $element 0]
        if {[scan::is_scan_flop $inst]} {
            dict incr gate_sinks [scan::clock_gate [$inst findITerm CLK]]
        }
    }
    set merged {}
    if {[info exists ::env(CLOCK_GATE_MERGE_SINKS)]} {
        dict for {gate sinks} $gate_sinks {
            if {$gate ne "" && $sinks > $::env(CLOCK_GATE_MERGE_SINKS)} {
                lappend merged $gate
            }
        }
    }

    # falling-edge flops go last, so that no lockup latch is needed
    # the flops behind one clock gate stay together, since a hop between two gated branches
    # carries their skew into its hold check; the groups follow one another by their centres
    set keyed {}
    set centres [dict create]
    foreach element $members {
        set inst [lindex $element 0]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set row [expr {int($y / $band)}]
        set falling [string match SDFL* [scan::master_name $inst]]
        set key [expr {$row % 2 ? $width - $x : $x}]
        set gate [scan::clock_gate [$inst findITerm [expr {[scan::is_scan_flop $inst] ? "CLK" : $clock}]]]
        if {$gate in $merged} {
            set gate ""
        }
        dict lappend centres $gate [list $x $y]
        lappend keyed [list $falling $gate $row $key $element]
    }
    set group_rank [dict create]
    set ranked {}
    dict for {gate points} $centres {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set x [expr {$sum_x / [llength $points]}]
        set row [expr {int($sum_y / [llength $points] / $band)}]
        lappend ranked [list $gate $row [expr {$row % 2 ? $width - $x : $x}]]
    }
    set index 0
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $ranked]] {
        dict set group_rank [lindex $item 0] [incr index]
    }
    set keyed [lmap item $keyed { lreplace $item 1 1 [dict get $group_rank [lindex $item 1]] }]
    set ordered [lsort -real -index 3 $keyed]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # hardened blocks that the netlist chains from the scan input keep those links and lead the
    # chain, so that their scan pins stay as in the RTL
    # placement may have buffered the links between them, and those stay as they are
    set head {}
    set linked {}
    set net [scan::inner_net $block $scan_in]
    while {$net ne "NULL"} {
        set next ""
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        while {[llength $loads] == 1 && [regexp {^BUF} [scan::master_name [[lindex $loads 0] getInst]]]} {
            set net [[[lindex $loads 0] getInst] getFirstOutput]
            set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
            if {$net eq "NULL"} break
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in"} {
                set next $inst
                break
            }
        }
        if {$next eq "" || [lsearch -exact $head $next] >= 0} {
            break
        }
        lappend head $next
        lappend linked [$next getName]
        set net [[$next findITerm scan_out] getNet]
    }
    set leading {}
    foreach inst $head {
        set index [lsearch -exact -index 0 [lmap item $ordered {lindex $item 4}] $inst]
        if {$index < 0} {
            error "scan stitch: [$inst getName] leads $scan_in in the netlist but is not clocked by $clock"
        }
        lappend leading [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
    }
    set ordered [concat $leading $ordered]

    set previous [scan::inner_net $block $scan_in]
    foreach item $ordered {
        lassign [lindex $item 4] inst in_pin out_pin enable_pin
        if {[$inst getName] in $linked} {
            set previous [scan::net_of $block [$inst findITerm $out_pin] "[$inst getName]_scan"]
            continue
        }
        set si [$inst findITerm $in_pin]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set se [$inst findITerm $enable_pin]
        if {[$se getNet] ne "NULL"} {
            $se disconnect
        }
        $se connect $enable_net
        set previous [scan::net_of $block [$inst findITerm $out_pin] "[$inst getName]_scan"]
    }

    # the output port, or its port buffer, leaves its placeholder driver (the RTL ties it low) for
    # the last flop
    set port [$block findBTerm $scan_out]
    if {$port eq "NULL"} {
        error "scan stitch: no port $scan_out"
    }
    set sink $port
    set old [$port getNet]
    set source [scan::driver $old]
    if {$source ne "NULL" && [regexp {^BUF} [scan::master_name [$source getInst]]]} {
        set sink [[$source getInst] findITerm A]
        set old [$sink getNet]
    }
    if {$old ne "NULL" && $old ne $previous} {
        $sink disconnect
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            set tie [scan::driver $old]
            if {$tie ne "NULL" && [regexp {^TIE} [scan::master_name [$tie getInst]]]} {
                odb::dbInst_destroy [$tie getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $sink connect $previous
    puts "scan stitch: chain $scan_in to $scan_out on $clock, [llength $ordered] elements, [llength $head] blocks ahead, [llength $merged] merged gates without a group, bands of [format %.1f $band] um"
}

if {[dict size $elements]} {
    error "scan stitch: scan flops on clocks without a chain: [dict keys $elements]"
}

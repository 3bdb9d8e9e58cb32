# usage: INTEGRATION_STEP=pins|latency|table MEASURE_OUT=dir MEASURE_ODB=6_final.odb MEASURE_SPEF=6_final.spef
#        MEASURE_SDC=func.sdc MEASURE_CORNER=slow|typical|fast MEASURE_LIBS_<CORNER>=view.lib openroad -exit integration_figures.tcl
# MEASURE_SDC must be the constraints less set_driving_cell, as the views read them, so that the clock pins are
# driven ideally (make integration-figures writes that copy)
source [file join [file dirname [info script]] liberty.tcl]

set step $::env(INTEGRATION_STEP)
set out_dir $::env(MEASURE_OUT)
file mkdir $out_dir

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "integration figures: FAIL $message"
}

proc need {path what} {
    if {$path eq "" || ![file readable $path]} {
        puts "integration figures: FAIL missing $what '$path'"
        exit 1
    }
}

proc write_table {path header rows} {
    set stream [open $path w]
    puts $stream [join $header \t]
    foreach row $rows {
        puts $stream [join $row \t]
    }
    close $stream
}

proc show_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    foreach row [linsert $rows 0 $header] {
        puts "  [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] {  }]]"
    }
}

proc finish {what} {
    global failures
    if {$failures} {
        puts "integration figures: $failures failures in the $what"
        exit 1
    }
    puts "integration figures: $what written"
}

# pin map
# a group is the run of neighbouring pins that share a prefix, split where a gap exceeds twice
# the run's median step, since the clock and reset pins sit in two pairs on either side of the middle
set pin_groups {
    ev0_ {^ev0_}
    ev1_ {^ev1_}
    qdr_ {^qdr_}
    cfg_ {^cfg_}
    scan_ {^scan_}
    "clocks and resets" {^(core|mgmt)_(clk|rst_n)$}
}

proc pin_group {name} {
    foreach {group pattern} $::pin_groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return ""
}

proc split_at_gaps {pins} {
    set steps {}
    foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
        lappend steps [expr {abs([lindex $next 0] - [lindex $previous 0])}]
    }
    if {![llength $steps]} {
        return [list $pins]
    }
    set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    set runs {}
    set run [list [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] step $steps {
        if {$step > 2 * $median} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
    }
    lappend runs $run
    return $runs
}

# bus pieces in edge order, where pieces whose pins alternate are joined with +
proc port_list {names} {
    set pieces {}
    set index 0
    foreach name $names {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            set bus $name
            set bit ""
        }
        set found -1
        if {$bit ne ""} {
            for {set candidate [expr {[llength $pieces] - 1}]} {$candidate >= 0} {incr candidate -1} {
                lassign [lindex $pieces $candidate] other first last first_bit last_bit
                if {$other ne $bus || $index - $last > 2} continue
                set difference [expr {$bit - $last_bit}]
                if {abs($difference) == 1 && ($first_bit == $last_bit || $difference == ($last_bit - $first_bit) / abs($last_bit - $first_bit))} {
                    set found $candidate
                }
                break
            }
        }
        if {$found >= 0} {
            lset pieces $found 2 $index
            lset pieces $found 4 $bit
        } else {
            lappend pieces [list $bus $index $index $bit $bit]
        }
        incr index
    }

    set labels {}
    set reach -1
    foreach piece $pieces {
        lassign $piece bus first last first_bit last_bit
        if {$first_bit eq ""} {
            set label $bus
        } elseif {$first_bit == $last_bit} {
            set label "$bus\[$first_bit\]"
        } else {
            set label "$bus\[$first_bit:$last_bit\]"
        }
        if {$first < $reach} {
            lset labels end "[lindex $labels end]+$label"
        } else {
            lappend labels $label
        }
        set reach [expr {max($reach, $last)}]
    }
    return [join $labels " "]
}

proc pitch_of {positions} {
    if {[llength $positions] < 2} {
        return -
    }
    set steps {}
    foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
        lappend steps [expr {abs($next - $previous)}]
    }
    set low [tcl::mathfunc::min {*}$steps]
    set high [tcl::mathfunc::max {*}$steps]
    if {$high - $low < 0.0005} {
        return [format %.3f $low]
    }
    return [format "irregular (%.3f to %.3f)" $low $high]
}

if {$step eq "pins"} {
    need $::env(MEASURE_ODB) database
    read_db $::env(MEASURE_ODB)
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]

    # signal pins by edge
    set edges {north {} south {} west {} east {}}
    set pin_rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set group [pin_group $name]
        if {$group eq ""} {
            fail "port $name is in no pin group"
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
            fail "port $name has no placed pin"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set position [expr {($edge in {north south} ? $x : $y) / $dbu}]
        dict lappend edges $edge [list $position $name $group $layer]
        lappend pin_rows [list $edge $group $name $layer [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
    }
    foreach {group pattern} $pin_groups {
        if {![llength [lsearch -all -index 1 -exact $pin_rows $group]]} {
            fail "pin group $group is empty"
        }
    }

    # groups in order along each edge, west to east on north and south, north to south on west and east
    set rows {}
    dict for {edge pins} $edges {
        set order [expr {$edge in {north south} ? "-increasing" : "-decreasing"}]
        set pins [lsort -real $order -index 0 $pins]
        set runs {}
        set run {}
        foreach pin $pins {
            if {[llength $run] && [lindex $run end 2] ne [lindex $pin 2]} {
                lappend runs $run
                set run {}
            }
            lappend run $pin
        }
        if {[llength $run]} {
            lappend runs $run
        }
        foreach run $runs {
            foreach piece [split_at_gaps $run] {
                set positions [lmap pin $piece {lindex $pin 0}]
                set layers [lsort -unique [lmap pin $piece {lindex $pin 3}]]
                lappend rows [list $edge [lindex $piece 0 2] [llength $piece] [port_list [lmap pin $piece {lindex $pin 1}]] \
                    [join $layers ,] [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]] [pitch_of $positions]]
            }
        }
    }

    set header {edge group pins ports layer from_um to_um pitch_um}
    write_table $out_dir/pin_map.tsv $header $rows
    write_table $out_dir/pins.tsv {edge group port layer x_um y_um} [lsort -index 2 -dictionary $pin_rows]
    puts "pin map of [$block getName], pin centers in um, supply pins left out"
    show_table $header $rows
    puts "  from and to are x on the north and south edges (west to east) and y on the west and east edges (north to south)"
    puts "  a+b: the pins of a and b alternate, bit by bit"
    finish "pin map"
    exit 0
}

# clock latency at one corner
# the registers' own clock pins, midway between the early and late arrival, measured as the constraints
# measure the mean (::clock_arrival from the sign-off SDC helper), so the top's mean matches the views' latency file
proc read_typical_liberty {} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $nldm/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        lappend files $nldm/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
        lappend files $nldm/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    }
    lappend files $nldm/fakeregfile_128x64.lib {*}$::env(MEASURE_LIBS_TYPICAL)
    foreach file $files {
        need $file Liberty
        read_liberty $file
    }
}

proc ports_named {direction pattern} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    set named {}
    foreach port $ports {
        if {[string match $pattern [get_full_name $port]]} {
            lappend named $port
        }
    }
    return $named
}

proc fanout_registers {pattern} {
    set ports [ports_named input $pattern]
    if {![llength $ports]} {
        return {}
    }
    return [lmap cell [get_fanout -from $ports -endpoints_only -only_cells -flat] {get_full_name $cell}]
}

proc fanin_registers {pattern} {
    set ports [ports_named output $pattern]
    if {![llength $ports]} {
        return {}
    }
    return [lmap cell [get_fanin -to $ports -startpoints_only -only_cells -flat] {get_full_name $cell}]
}

if {$step eq "latency"} {
    set corner $::env(MEASURE_CORNER)
    if {$corner ni {slow typical fast}} {
        puts "integration figures: FAIL unknown corner '$corner'"
        exit 1
    }
    need $::env(MEASURE_ODB) database
    need $::env(MEASURE_SPEF) SPEF
    need $::env(MEASURE_SDC) SDC
    set views_variable MEASURE_LIBS_[string toupper $corner]
    set views [expr {[info exists ::env($views_variable)] ? $::env($views_variable) : ""}]
    if {![llength $views]} {
        puts "integration figures: FAIL no partition view named in $views_variable"
        exit 1
    }
    foreach view $views {
        need $view "partition view"
    }

    suppress_message STA 1212
    if {$corner eq "typical"} {
        read_typical_liberty
    } else {
        read_corner_liberty $corner
    }
    read_db $::env(MEASURE_ODB)
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set masters [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $masters] {
        if {[sta::find_liberty_cell $master] eq ""} {
            puts "integration figures: FAIL no timing view of $master among [join $views {, }]"
            exit 1
        }
    }
    read_spef $::env(MEASURE_SPEF)
    set ::clock_tree_built 1
    source $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    if {[info commands ::clock_arrival::latencies] eq ""} {
        puts "integration figures: FAIL $::env(MEASURE_SDC) does not load the clock arrival helper"
        exit 1
    }

    # latency of every clock pin by clock and instance, partitions marked
    set latency {}
    set partitions {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set inst [$pin instance]
            set name [get_full_name $inst]
            dict set latency $clock $name [expr {[lindex $corners 1] * 1e12}]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                dict set partitions $name 1
            }
        }
    }
    foreach clock {core_clk mgmt_clk} {
        if {![dict exists $latency $clock]} {
            puts "integration figures: FAIL $clock reaches no register"
            exit 1
        }
    }
    set top_registers {core_clk {} mgmt_clk {}}
    set partition_pins {core_clk {}}
    foreach clock {core_clk mgmt_clk} {
        dict for {name value} [dict get $latency $clock] {
            if {[dict exists $partitions $name]} {
                dict lappend partition_pins $clock $name
            } else {
                dict lappend top_registers $clock $name
            }
        }
    }

    # register groups
    set groups [list \
        core_clk "top registers" [dict get $top_registers core_clk] \
            "every register clock pin of the top on core_clk, partitions left out" \
        core_clk "event port registers" [fanout_registers {ev[01]_*}] \
            "registers in the fan-out of the ev0_ and ev1_ inputs" \
        core_clk "QDR input registers" [fanout_registers qdr_*] \
            "registers in the fan-out of the qdr_ inputs" \
        core_clk "QDR output registers" [fanin_registers qdr_*] \
            "registers in the fan-in of the qdr_ outputs" \
        core_clk "partition clock pins" [dict get $partition_pins core_clk] \
            "core_clk pins of the scc_partition instances" \
        mgmt_clk "top registers" [dict get $top_registers mgmt_clk] \
            "every register clock pin of the top on mgmt_clk" \
        mgmt_clk "configuration input registers" [fanout_registers cfg_*] \
            "registers in the fan-out of the cfg_ inputs" \
        mgmt_clk "configuration output registers" [fanin_registers cfg_*] \
            "registers in the fan-in of the cfg_ outputs"]

    set rows {}
    foreach {clock group names found_by} $groups {
        set values {}
        set other {}
        foreach name $names {
            if {[dict exists $latency $clock $name]} {
                lappend values [dict get $latency $clock $name]
            } else {
                lappend other $name
            }
        }
        # the trace can end on cells that are no register of this clock, so they are named and left out
        if {[llength $other] > 3} {
            append found_by ", [llength $other] cells that are no $clock register left out"
        } elseif {[llength $other]} {
            append found_by ", [join $other {, }] (no $clock register) left out"
        }
        if {![llength $values]} {
            fail "$clock $group: no register found ($found_by)"
            lappend rows [list $clock $group 0 - - - $found_by]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $clock $group [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
            [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]] $found_by]
        if {$group eq "top registers" && abs($mean - [mean_clock_arrival $clock]) > 0.05} {
            fail "$clock mean of [format %.1f $mean] ps differs from mean_clock_arrival"
        }
    }

    set header {clock group registers min_ps mean_ps max_ps found_by}
    write_table $out_dir/latency_$corner.tsv $header $rows
    puts "clock latency of [[ord::get_db_block] getName] from its clock pins at the $corner corner, midway between early and late, ps"
    show_table $header $rows
    finish "$corner clock latency"
    exit 0
}

# latency table over the corners
if {$step eq "table"} {
    set corners {slow typical fast}
    foreach corner $corners {
        need $out_dir/latency_$corner.tsv "latency of the $corner corner"
        set stream [open $out_dir/latency_$corner.tsv]
        foreach line [lrange [split [string trimright [read $stream] \n] \n] 1 end] {
            lassign [split $line \t] clock group count low mean high found_by
            dict set figures [list $clock $group] $corner [list $count $low $mean $high]
            dict set methods [list $clock $group] $found_by
        }
        close $stream
    }
    set rows {}
    dict for {key by_corner} $figures {
        set counts [lsort -unique [lmap corner $corners {lindex [dict get $by_corner $corner] 0}]]
        if {[llength $counts] > 1} {
            fail "[join $key { }]: the register count differs between corners ([join $counts {, }])"
        }
        set cells [lmap corner $corners {
            lassign [dict get $by_corner $corner] count low mean high
            expr {$count ? "$low to $high, mean $mean" : "-"}
        }]
        lappend rows [list {*}$key [join $counts /] {*}$cells [dict get $methods $key]]
    }
    set header [list clock group registers {*}$corners found_by]
    write_table $out_dir/clock_latency.tsv $header $rows
    puts "clock latency from the block's clock pins, midway between early and late, ps, driving cell left out"
    show_table $header $rows
    finish "latency table"
    exit 0
}

puts "integration figures: FAIL unknown step '$step'"
exit 1

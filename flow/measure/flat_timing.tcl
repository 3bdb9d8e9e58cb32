# usage: MEASURE_CORNER=slow|fast MEASURE_SDC=scc_top_func.sdc FLAT_TOP_NETLIST=top.v
# FLAT_PARTITION_NETLIST=partition.v FLAT_SPEF=flat.spef sta -exit flat_timing.tcl
# times the top with every partition as its routed netlist and extracted parasitics, so paths across the
# partition pins are timed on both sides by the same clock tree
# FLAT_SPEF is the top's and the partitions' extraction in one file (flow/measure/flat_spef.py): read
# apart, with read_spef -path for each partition, a net across a partition pin is annotated in two
# pieces and timed with its pin loads only, without the wire on either side
source [file join [file dirname [info script]] liberty.tcl]
set corner $::env(MEASURE_CORNER)
foreach variable {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST MEASURE_SDC} {
    require_file $::env($variable) $variable
}
set top_spef $::env(FLAT_SPEF)
if {$top_spef ne "none"} {
    require_file $top_spef FLAT_SPEF
}
suppress_msg 1212

proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    return $object
}


# the partition must link to its netlist, so its Liberty view is never read here: the views that
# the top's other measurements name in MEASURE_LIBS_SLOW and MEASURE_LIBS_FAST are dropped, since a
# view read here would link every partition as one cell and leave the partition SPEF unread
unset -nocomplain ::env(MEASURE_LIBS_SLOW) ::env(MEASURE_LIBS_FAST)
if {[info exists ::env(FLAT_EXTRA_LIBERTY)] && $::env(FLAT_EXTRA_LIBERTY) ne ""} {
    # only to show that the check fails on a partition linked to a Liberty cell (measure-flat-damaged)
    set ::env(MEASURE_LIBS_[string toupper $corner]) $::env(FLAT_EXTRA_LIBERTY)
}
read_corner_liberty $corner
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design scc_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == scc_partition"] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    error "found [llength $partitions] scc_partition instances, 8 expected"
}
foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} {
        puts "flat timing: FAIL $partition is linked to a Liberty cell, not to the partition's netlist"
        exit 1
    }
}
if {$top_spef ne "none"} {
    read_spef $top_spef
}

# every driver with a load must have parasitics, or the figures are not those of the layout; outputs
# that drive nothing (the tree's dummy loads, an unused tie output) have no wire to annotate
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "flat timing: FAIL cannot read the parasitic annotation report:\n$annotation"
    exit 1
}
set unannotated {}
set unloaded 0
set listed_partial 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "flat timing: FAIL cannot find the unannotated driver $name"
        exit 1
    }
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {![llength $loads]} {
        incr unloaded
        continue
    }
    lappend unannotated "$section $name"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> listed_partial
puts "  parasitic annotation: $listed unannotated and $listed_partial partially unannotated drivers listed;\
    $unloaded drive no load, [llength $unannotated] have loads and no or partial parasitics"
if {[llength $unannotated] && $top_spef ne "none"} {
    foreach driver [lrange $unannotated 0 9] {
        puts "    $driver"
    }
    puts "flat timing: FAIL [llength $unannotated] drivers with loads have no or partial parasitics"
    exit 1
}

set ::clock_tree_built 1
source $::env(MEASURE_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves the gated registers
# untimed in shift mode, so scan_en is left free there and shift and capture paths are timed together
if {[info exists ::scan_enable] && $::scan_enable} {
    unset_case_analysis [get_ports scan_en]
    set scan_note "  scan_en left free, so shift and capture paths are timed together at the shift clocks"
}

# the top's constraints leave the register files to the partition views, so their derate is set here as
# in the partition's constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

proc level {pin} {
    if {[regexp {^(u_part[0-9]+)/} $pin -> partition]} {
        return $partition
    }
    return top
}

set mode [file rootname [file tail $::env(MEASURE_SDC)]]
puts "flat timing of scc_top and [llength $partitions] partitions, $mode at the $corner corner, ps"
puts "  parasitics: [expr {$top_spef eq "none" ? "none" : [file tail $top_spef]}]"
if {[info exists scan_note]} {
    puts $scan_note
}

# worst path to each endpoint, those across a partition boundary kept apart
set failures 0
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $ends]} {
        error "no $check paths"
    }
    set all {}
    set crossing {}
    set total 0.0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        set end_pin [get_full_name [$end pin]]
        set start_pin [get_full_name [[[$end path] start_path] pin]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {[llength $all] < 3} {
            lappend all [list $slack $start_pin $end_pin]
        }
        if {[level $start_pin] ne [level $end_pin]} {
            lappend crossing [list $slack $start_pin $end_pin]
        }
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    set figure($check) $worst
    puts [format "  %-5s WNS %8.1f  TNS %10.1f  endpoints %6d  across partition pins %6d" $check $worst $total [llength $ends] [llength $crossing]]
    puts "    worst"
    foreach path $all {
        lassign $path slack start_pin end_pin
        puts [format "      %8.1f  %s -> %s" $slack $start_pin $end_pin]
    }
    puts "    worst across partition pins"
    foreach path [lrange $crossing 0 4] {
        lassign $path slack start_pin end_pin
        puts [format "      %8.1f  %s -> %s" $slack $start_pin $end_pin]
    }
    if {$worst < 0} {
        incr failures
    }

    # worst crossing path in full
    if {[llength $crossing]} {
        lassign [lindex $crossing 0] slack start_pin end_pin
        set worst_crossing($check) [list $start_pin $end_pin]
    }
}

foreach check {setup hold} side {max min} {
    if {[info exists worst_crossing($check)]} {
        lassign $worst_crossing($check) start_pin end_pin
        report_checks -path_delay $side -from [pin_or_port $start_pin] -to [pin_or_port $end_pin] -format full_clock_expanded -digits 1
    }
}

# clock arrival by level, to see the top's tree against the partitions' own
puts "  clock arrivals at register clock pins (late, rise)"
puts [format "  %-9s %-20s %6s %8s %8s %8s" clock sinks count min mean max]
set unclocked 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock_pins -clock $name] {
        set pin_name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) >= 1e30} {
            incr unclocked
            continue
        }
        set group [expr {[level $pin_name] eq "top" ? "top registers" : "partition registers"}]
        if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set group "partition macros"
        }
        dict lappend times $group $arrival
    }
    dict for {group values} $times {
        puts [format "  %-9s %-20s %6d %8.1f %8.1f %8.1f" $name $group [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
}

if {$failures} {
    puts [format "flat timing: FAIL negative slack, setup %.1f ps, hold %.1f ps" $figure(setup) $figure(hold)]
}
if {$unclocked} {
    puts "flat timing: FAIL $unclocked register clock pins see no clock edge"
    incr failures
}
if {$top_spef eq "none"} {
    puts "flat timing: FAIL incomplete, the top has no parasitics"
    exit 1
}
if {$failures} {
    exit 1
}
puts [format "flat timing: pass, setup %.1f ps, hold %.1f ps" $figure(setup) $figure(hold)]

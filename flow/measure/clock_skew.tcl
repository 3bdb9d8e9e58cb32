# usage: MEASURE_ODB=6_final.odb MEASURE_SPEF=6_final.spef MEASURE_SDC=func.sdc MEASURE_CORNER=slow|fast openroad -exit clock_skew.tcl
# prints report_clock_skew beside the spread of the clock arrivals at the registers' own clock pins, which
# leaves out the uncertainty and the early and late derates that report_clock_skew adds
source [file join [file dirname [info script]] liberty.tcl]
require_file $::env(MEASURE_ODB) database
require_file $::env(MEASURE_SPEF) SPEF
require_file $::env(MEASURE_SDC) SDC
suppress_message STA 1212
set corner $::env(MEASURE_CORNER)
read_corner_liberty $corner
read_db $::env(MEASURE_ODB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "clock skew: FAIL $message"
}

# every clock net with loads must carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set on_clock [llength [get_property $pin clocks]]
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set on_clock [expr {$name in $sources}]
        set net [get_nets -quiet $name]
    }
    if {!$on_clock || $net eq ""} continue
    set loads [lsearch -all -inline -not -exact [lmap load [get_pins -quiet -of_objects $net] {get_full_name $load}] $name]
    if {[llength $loads]} {
        incr bare
    }
}
if {$bare} {
    fail "$bare clock nets have no parasitics in [file tail $::env(MEASURE_SPEF)]"
}

# report_clock_skew -clocks fails in this OpenSTA, so every clock is reported and its own section read
foreach side {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$side -digits 2
    set clock ""
    foreach line [split [sta::redirect_string_end] \n] {
        regexp {^Clock (\S+)$} $line -> clock
        if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> value]} {
            set skew($clock,$side) $value
        }
    }
}

puts "clock arrivals of [[ord::get_db_block] getName] at the $corner corner, ps"
puts [format "  %-9s %-7s %6s %8s %8s %8s %8s %10s %10s" clock sinks count "min" mean "max" spread "skew setup" "skew hold"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {flop {} macro {}}
    foreach pin [all_registers -clock_pins -clock $name] {
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "flop"}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) >= 1e30} {
            fail "no arrival at [get_full_name $pin]"
            continue
        }
        dict lappend times $kind $arrival
    }
    if {![llength [dict get $times flop]]} {
        fail "$name reaches no register"
        continue
    }

    foreach side {setup hold} {
        if {![info exists skew($name,$side)]} {
            fail "report_clock_skew gave no $side skew for $name"
            set skew($name,$side) -
        }
    }

    dict set times all [concat [dict get $times flop] [dict get $times macro]]
    foreach kind {flop macro all} label {flops macros "all sinks"} {
        set values [dict get $times $kind]
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$kind eq "all"} {
            puts [format "  %-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f %10s %10s" $name $label [llength $values] $low $mean $high [expr {$high - $low}] $skew($name,setup) $skew($name,hold)]
        } else {
            puts [format "  %-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $name $label [llength $values] $low $mean $high [expr {$high - $low}]]
        }
        if {$kind eq "flop" && $low <= 0.0} {
            fail "$name has no insertion delay at its flops, so no tree is built"
        }
    }
}
puts "  arrivals are late rise arrivals from the clock port to each clock pin"

if {$failures} {
    puts "clock skew: $failures failures"
    exit 1
}
puts "clock skew: measured (no limit in the requirements binds these figures)"

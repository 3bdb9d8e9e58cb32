# usage: MEASURE_ODB=db MEASURE_SDC=func.sdc MEASURE_OUTPUT=paths.tsv and either MEASURE_SPEF=6_final.spef
# or MEASURE_RC=rc.tcl (global-route estimate) openroad -exit rc_paths.tcl
# writes the worst setup path to every endpoint at the slow corner as endpoint, data arrival, slack and the arrival
# at the launching pin (clock latency and clock-to-output at a register output, input delay at a port), in ps
source [file join [file dirname [info script]] liberty.tcl]
require_file $::env(MEASURE_ODB) database
require_file $::env(MEASURE_SDC) SDC
suppress_message STA 1212
read_corner_liberty slow
read_db $::env(MEASURE_ODB)

if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    require_file $::env(MEASURE_SPEF) SPEF
    read_spef $::env(MEASURE_SPEF)
    set source "extracted [file tail $::env(MEASURE_SPEF)]"
} else {
    require_file $::env(MEASURE_RC) "layer RC table"
    if {![grt::have_routes]} {
        error "[file tail $::env(MEASURE_ODB)] holds no global routes"
    }
    source $::env(MEASURE_RC)
    estimate_parasitics -global_routing
    set source "global-route estimate with [file tail $::env(MEASURE_RC)]"
}
set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {![llength $ends]} {
    error "no setup paths"
}
set output [open $::env(MEASURE_OUTPUT) w]
puts $output "# $source, [file tail $::env(MEASURE_ODB)]"
foreach end $ends {
    set pin [get_full_name [[$end vertex] pin]]
    set start [[$end path] start_path]
    puts $output [format "%s\t%.3f\t%.3f\t%.3f" $pin [expr {[$end data_arrival_time] * 1e12}] [expr {[$end slack] * 1e12}] [expr {[$start arrival] * 1e12}]]
}
close $output
puts "rc paths: [llength $ends] endpoints from the $source"

# usage: MEASURE_ODB=db MEASURE_SDC=func.sdc ENDPOINTS='pin patterns' and either MEASURE_SPEF=6_final.spef
# or MEASURE_RC=rc.tcl (global-route estimate) [MEASURE_LIBS_SLOW=views] openroad -exit stage_path.tcl
# the worst setup path to each endpoint at the slow corner, clocks expanded, to set a path at global route
# beside the same path after extraction; a report, not a check
source [file join [file dirname [info script]] liberty.tcl]
require_file $::env(MEASURE_ODB) database
require_file $::env(MEASURE_SDC) SDC
suppress_message STA 1212
read_corner_liberty slow
read_db $::env(MEASURE_ODB)
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    require_file $::env(MEASURE_SPEF) SPEF
    read_spef $::env(MEASURE_SPEF)
} else {
    require_file $::env(MEASURE_RC) "layer RC table"
    if {![grt::have_routes]} {
        error "[file tail $::env(MEASURE_ODB)] holds no global routes"
    }
    source $::env(MEASURE_RC)
    estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
set pins [get_pins $::env(ENDPOINTS)]
if {![llength $pins]} {
    error "no pin matches $::env(ENDPOINTS)"
}
foreach pin $pins {
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

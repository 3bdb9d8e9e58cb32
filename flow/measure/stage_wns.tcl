# usage: MEASURE_STAGE=place|cts|grt|final MEASURE_ODB=db MEASURE_SDC=func.sdc MEASURE_RC=rc.tcl
# [MEASURE_SPEF=6_final.spef for final] MEASURE_OUTPUT=stage.tsv openroad -exit stage_wns.tcl
# setup WNS and TNS at the slow corner with the parasitics that the flow sees at each stage
source [file join [file dirname [info script]] liberty.tcl]
set stage $::env(MEASURE_STAGE)
require_file $::env(MEASURE_ODB) database
require_file $::env(MEASURE_SDC) SDC
suppress_message STA 1212
read_corner_liberty slow
read_db $::env(MEASURE_ODB)

# placement has ideal clocks, later stages the built tree
switch $stage {
    place {
        require_file $::env(MEASURE_RC) "layer RC table"
        source $::env(MEASURE_RC)
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    cts {
        require_file $::env(MEASURE_RC) "layer RC table"
        source $::env(MEASURE_RC)
        estimate_parasitics -placement
        set ::clock_tree_built 1
        set parasitics "placement estimate"
    }
    grt {
        require_file $::env(MEASURE_RC) "layer RC table"
        if {![grt::have_routes]} {
            error "[file tail $::env(MEASURE_ODB)] holds no global routes"
        }
        source $::env(MEASURE_RC)
        estimate_parasitics -global_routing
        set ::clock_tree_built 1
        set parasitics "global-route estimate"
    }
    final {
        require_file $::env(MEASURE_SPEF) SPEF
        read_spef $::env(MEASURE_SPEF)
        set ::clock_tree_built 1
        set parasitics "extracted [file tail $::env(MEASURE_SPEF)]"
    }
    default {
        error "unknown stage $stage"
    }
}
source $::env(MEASURE_SDC)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    error "no setup paths"
}
# path ends are freed by the next timing command, so they are read first
set wns [expr {[[lindex $ends 0] slack] * 1e12}]
set endpoint [get_full_name [[[lindex $ends 0] vertex] pin]]
set tns [total_negative_slack -max]
puts [format "stage wns: %-6s %9.1f ps, tns %9.1f ps, at %s (%s)" $stage $wns $tns $endpoint $parasitics]
set output [open $::env(MEASURE_OUTPUT) w]
puts $output [format "%s\t%.3f\t%.3f\t%s\t%s\t%s\t%d" $stage $wns $tns $endpoint [file tail $::env(MEASURE_ODB)] $parasitics \
    [file mtime $::env(MEASURE_ODB)]]
close $output

# usage: MEASURE_ODB=db.odb [UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=3] openroad -exit utilization.tcl
# utilization is the area of standard cells, taps and macros over the core, fillers and decaps excluded
source [file join [file dirname [info script]] liberty.tcl]
require_file $::env(MEASURE_ODB) database
read_db $::env(MEASURE_ODB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
if {$core_area <= 0} {
    error "the database has no core area"
}

set area {logic 0.0 tap 0.0 macro 0.0 filler 0.0}
set count {logic 0 tap 0 macro 0 filler 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set kind filler
    } else {
        set kind logic
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
}
if {[dict get $count logic] == 0} {
    error "the database holds no standard cells"
}

# rows are the core less the macros and their halos, so the logic's own density is given too
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $micron / $micron}]
}

set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set logic_density [expr {100.0 * ([dict get $area logic] + [dict get $area tap]) / $row_area}]

puts "utilization of [file tail $::env(MEASURE_ODB)] ([$block getName])"
puts [format "  %-24s %8s %12s" item count "area um2"]
foreach kind {logic tap macro filler} label {"standard cells" taps macros "fillers and decaps"} {
    puts [format "  %-24s %8d %12.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
puts [format "  %-24s %8s %12.1f" core "" $core_area]
puts [format "  %-24s %8s %12.1f" rows "" $row_area]
puts [format "  %-24s %8s %11.1f%%" "utilization" "" $utilization]
puts [format "  %-24s %8s %11.1f%%" "cells and taps in rows" "" $logic_density]

set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : ""}]
if {$target eq ""} {
    puts "utilization: no target for this level, figures reported only"
    exit 0
}
set tolerance $::env(UTILIZATION_TOLERANCE)
if {abs($utilization - $target) > $tolerance} {
    puts [format "utilization: FAIL %.1f%% against %s%% within %s points" $utilization $target $tolerance]
    exit 1
}
puts [format "utilization: pass %.1f%% against %s%% within %s points" $utilization $target $tolerance]

# usage: MEASURE_ODB=db.odb SLVT_LIMIT=35 openroad -exit vt_share.tcl
# the share is SLVT instances over every standard-cell instance that has a function
# taps, fillers and decaps are physical only and macros and hardened partitions have no threshold of their own,
# so all of them are left out of both counts
source [file join [file dirname [info script]] liberty.tcl]
require_file $::env(MEASURE_ODB) database
read_db $::env(MEASURE_ODB)

set counts {L 0 R 0 SL 0}
set skipped {physical 0 macro 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr skipped macro
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr skipped physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $unknown]} {
    puts "vt share: FAIL no threshold in the names of [llength $unknown] instances: [lrange [lsort -unique $unknown] 0 9]"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt share: FAIL no standard-cell instances"
    exit 1
}

puts "threshold mix of [file tail $::env(MEASURE_ODB)] ([[ord::get_db_block] getName])"
puts [format "  %-6s %8s %7s" flavour count share]
foreach flavour {L R SL} label {LVT RVT SLVT} {
    puts [format "  %-6s %8d %6.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "  %-6s %8d" total $total]
puts "  left out: [dict get $skipped physical] taps, fillers and decaps, [dict get $skipped macro] macros"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $::env(SLVT_LIMIT)} {
    puts [format "vt share: FAIL SLVT %.1f%% of instances, limit %s%%" $share $::env(SLVT_LIMIT)]
    exit 1
}
puts [format "vt share: pass SLVT %.1f%% of instances, limit %s%%" $share $::env(SLVT_LIMIT)]

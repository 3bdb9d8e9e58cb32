# Writes flow/kit/rc.tcl from OpenRCX extraction of a routed database.
# Run as: RC_FIT_ODB=6_final.odb RC_FIT_TABLE=flow/kit/rc.tcl [RC_FIT_OUTPUT=other.tcl] openroad -no_init -no_splash -exit flow/kit/rc_fit.tcl

set odb_file $::env(RC_FIT_ODB)
set table_file $::env(RC_FIT_TABLE)
set output_file $table_file
if {[info exists ::env(RC_FIT_OUTPUT)] && $::env(RC_FIT_OUTPUT) ne ""} {
    set output_file $::env(RC_FIT_OUTPUT)
}
foreach file [list $odb_file $table_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# table in use
# whatever is not fitted is carried over from it line for line
set table [open $table_file]
foreach line [split [read $table] \n] {
    if {[regexp {^set_layer_rc -(?:layer|via) (\S+)} $line -> name]} {
        set old_line($name) $line
        foreach key {resistance capacitance} {
            set old($name,$key) -
            regexp -- "-$key (\\S+)" $line -> old($name,$key)
        }
    }
}
close $table
if {![array exists old_line]} {
    error "$table_file holds no set_layer_rc line"
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
    foreach key {resistance capacitance} {
        if {![info exists old([$layer getName],$key)]} {
            set old([$layer getName],$key) -
        }
    }
}

# extraction as in the flow's final report
# every shape gets its own resistor, so that each can be charged to its layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -max_res 0 -no_merge_via_res

# sums by layer and net type
# length in um, resistance in ohm, capacitance in fF to ground and to neighbours
set types {signal clock}
foreach layer [$tech getLayers] {
    foreach type $types {
        set length([$layer getName],$type) 0.0
        set resistance([$layer getName],$type) 0.0
        set capacitance([$layer getName],$type) 0.0
        set vias([$layer getName],$type) 0
    }
}
set net_count 0
foreach net [$block getNets] {
    set type [string tolower [$net getSigType]]
    set wire [$net getWire]
    if {$type ni $types || $wire eq "NULL"} {
        continue
    }
    incr net_count
    array unset seen
    foreach rseg [$net getRSegs] {
        set shape_id [$rseg getShapeId]
        if {[info exists seen($shape_id)]} {
            error "shape $shape_id of [$net getName] has more than one resistor"
        }
        set seen($shape_id) 1
        set shape [$wire getShape $shape_id]
        if {[$shape isSegment]} {
            set layer [[$shape getTechLayer] getName]
            set length($layer,$type) [expr {$length($layer,$type) + double([$shape getLength]) / $dbu}]
            set capacitance($layer,$type) [expr {$capacitance($layer,$type) + [$rseg getCapacitance 0 1.0]}]
        } else {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[[$via getBottomLayer] getUpperLayer] getName]
            incr vias($layer,$type)
        }
        set resistance($layer,$type) [expr {$resistance($layer,$type) + [$rseg getResistance 0]}]
    }
}
if {!$net_count} {
    error "[file tail $odb_file] holds no routed signal or clock net"
}

# fitted layers
# a layer needs 100 um of routed wire to be fitted and keeps its old values otherwise
set routed 0.0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    set layer_length [expr {$length($name,signal) + $length($name,clock)}]
    set routed [expr {$routed + $layer_length}]
    if {$layer_length >= 100.0} {
        set fit($name,resistance) [expr {($resistance($name,signal) + $resistance($name,clock)) / $layer_length * 1e-3}]
        set fit($name,capacitance) [expr {($capacitance($name,signal) + $capacitance($name,clock)) / $layer_length}]
    }
}
if {![array exists fit]} {
    error "[file tail $odb_file] holds no routed wire"
}

# placement estimate
# set_wire_rc has no vias, so each net type's vias are charged to its wire
foreach type $types {
    set type_length 0.0
    set type_resistance 0.0
    set type_capacitance 0.0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        set type_length [expr {$type_length + $length($name,$type)}]
        set type_resistance [expr {$type_resistance + $resistance($name,$type)}]
        set type_capacitance [expr {$type_capacitance + $capacitance($name,$type)}]
    }
    if {$type_length < 100.0} {
        error "[file tail $odb_file] holds only $type_length um of $type wire"
    }
    set wire_rc($type) [list [expr {$type_resistance / $type_length * 1e-3}] [expr {$type_capacitance / $type_length}]]
}

# comparison
puts [format "%-5s %10s %11s %11s %11s %11s %11s %11s" layer "length um" "old R" "fitted R" "clock R" "old C" "fitted C" "clock C"]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getRoutingLevel] == 0 || ![info exists old_line($name)] && ![info exists fit($name,resistance)]} {
        continue
    }
    set row [list $name [format %.1f [expr {$length($name,signal) + $length($name,clock)}]] $old($name,resistance)]
    if {[info exists fit($name,resistance)]} {
        lappend row [format %.5E $fit($name,resistance)]
    } else {
        lappend row -
    }
    if {$length($name,clock) >= 10.0} {
        lappend row [format %.5E [expr {$resistance($name,clock) / $length($name,clock) * 1e-3}]]
    } else {
        lappend row -
    }
    lappend row $old($name,capacitance)
    if {[info exists fit($name,capacitance)]} {
        lappend row [format %.5E $fit($name,capacitance)]
    } else {
        lappend row -
    }
    if {$length($name,clock) >= 10.0} {
        lappend row [format %.5E [expr {$capacitance($name,clock) / $length($name,clock)}]]
    } else {
        lappend row -
    }
    puts [format "%-5s %10s %11s %11s %11s %11s %11s %11s" {*}$row]
}
puts [format "%-5s %10s %11s %11s" via count "table R" "extracted R"]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set count [expr {$vias($name,signal) + $vias($name,clock)}]
    if {[$layer getType] eq "CUT" && $count} {
        set mean [expr {($resistance($name,signal) + $resistance($name,clock)) / $count * 1e-3}]
        puts [format "%-5s %10d %11s %11.5E" $name $count $old($name,resistance) $mean]
        if {$old($name,resistance) ne "-" && abs($mean / $old($name,resistance) - 1.0) > 0.01} {
            puts "warning: $name was extracted at $mean kohm, so the database was built with another via table"
        }
    }
}
foreach type $types {
    puts [format "set_wire_rc -%s: %.5E kohm/um %.5E fF/um" $type {*}$wire_rc($type)]
}

# new table
# written beside its target and moved over it only when complete
set output [open $output_file.part w]
set target [expr {[$block getName] eq "scc_top" ? "rc-fit-top" : "rc-fit"}]
puts $output "# generated by flow/kit/rc_fit.tcl (make $target) from [$block getName] [file tail $odb_file]\
    ([format %.0f $routed] um of routed wire), so refit rather than edit"
puts $output "# per-layer resistance (kohm/um) and capacitance (fF/um) for placement and global-route estimates"
puts $output "# a layer takes the length-weighted mean of OpenRCX extraction over its routed signal and clock segments"
set kept {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getRoutingLevel] == 0 || ![info exists old_line($name)]} {
        continue
    }
    if {[info exists fit($name,resistance)]} {
        puts $output [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" \
            $name $fit($name,resistance) $fit($name,capacitance)]
    } else {
        lappend kept $old_line($name)
    }
}

if {[llength $kept]} {
    puts $output ""
    puts $output "# layers without routed wire here keep their earlier values"
    if {[lsearch -regexp $kept { M[89] }] >= 0} {
        puts $output "# M8 and M9 carry the extraction rules' sheet figures, or the drop analysis stops (PSM-0021)"
    }
    puts $output [join $kept \n]
}

puts $output ""
puts $output "# vias keep their values, because extraction takes its via resistance from this table"
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" && [info exists old_line($name)]} {
        puts $output $old_line($name)
    }
}

puts $output ""
puts $output "# placement estimates, with each net type's vias charged to its wire"
foreach type $types {
    puts $output [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $type {*}$wire_rc($type)]
}
close $output
file rename -force $output_file.part $output_file
puts "rc fit: wrote $output_file from $net_count nets"

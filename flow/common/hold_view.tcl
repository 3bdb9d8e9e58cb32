# write_view CORNER LIBRARY_NAME FILE
# Writes a level's timing view for one corner with write_timing_model. The fast view is the one
# that the next level times hold with, so its clocked output arcs are moved to the early arrival.
#
# write_timing_model builds every clocked output arc from the late arrival at the output: the
# longest path from any register, with the late derate. A hold check at the next level needs the
# shortest path with the early derate. On the partition of release 1.5 the two differ by 22 to
# 32 ps, which hid a hold miss at the top that flat timing showed (init_done, -6.9 ps at FF).
# Liberty holds one table per arc, so the fast view's cell_rise and cell_fall tables of each
# rising_edge or falling_edge arc are lowered by the difference between the late and the early
# arrival at that output, for that clock edge and output edge, found in this session before the
# model is written. At the load of the level's constraints a table then gives the early arrival;
# the change with load and the transition tables stay as write_timing_model wrote them.
# Timing is brought up to date before the model is written: write_timing_model then keeps the
# constraints' derates in the arcs (without the update it writes them underated), and the next
# level's own derate comes on top, which is pessimistic by that derate for setup and for hold.
# Setup and hold constraints at the inputs stay as written: their hold values already take the
# late clock and the early data. The slow and typical views are written unchanged.
# Stops on an arc with no early or late path, on an early arrival above the late one, and on a
# table that it cannot read.

proc view_arrival {port clk clk_edge out_edge min_max} {
  set path_ends [find_timing_paths -${clk_edge}_from $clk -${out_edge}_to $port \
    -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $path_ends 0] points] end] arrival]
}

proc write_view {corner library_name file} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # late and early arrival at every output, by clock, clock edge and output edge,
  # found before write_timing_model, which leaves the port loads changed behind it
  if {$corner eq "fast"} {
    foreach clk [all_clocks] {
      foreach source [get_property $clk sources] {
        set clock_of([get_full_name $source]) $clk
      }
    }
    foreach port [get_ports -quiet * -filter "direction == output"] {
      set name [get_full_name $port]
      foreach clk [all_clocks] {
        foreach clk_edge {rise fall} {
          foreach out_edge {rise fall} {
            set late [view_arrival $port $clk $clk_edge $out_edge max]
            set early [view_arrival $port $clk $clk_edge $out_edge min]
            set arrivals($name,[get_name $clk],$clk_edge,$out_edge) [list $late $early]
          }
        }
      }
    }
  }

  write_timing_model -scene $corner -library_name $library_name $file
  if {$corner ne "fast"} {
    return
  }

  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set pin ""
  set related ""
  set edge ""
  set table ""
  set moved 0
  set deltas {}
  set out {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set edge ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set edge ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      switch -- $type {
        rising_edge { set edge rise }
        falling_edge { set edge fall }
        default { set edge "" }
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> out_edge]} {
      set table $out_edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$edge ne "" && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
      if {![info exists clock_of($related)]} {
        error "fast view: $file line $number: arc to $pin names $related, which carries no clock"
      }
      set key "$pin,[get_name $clock_of($related)],$edge,$table"
      if {![info exists delta($key)]} {
        if {![info exists arrivals($key)]} {
          error "fast view: $file line $number: no output port $pin"
        }
        lassign $arrivals($key) late early
        if {$late eq "" || $early eq ""} {
          error "fast view: no late or no early path from $related $edge to $pin $table (late '$late', early '$early')"
        }
        if {$early > $late} {
          error "fast view: early arrival $early above late arrival $late at $pin $table"
        }
        set delta($key) [expr {$late - $early}]
        lappend deltas $delta($key)
      }
      set lowered {}
      foreach value [split $values ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "fast view: $file line $number: cannot read table value '$value'"
        }
        lappend lowered [format %.5f [expr {$value - $delta($key)}]]
      }
      set line "${indent}values(\"[join $lowered ,]\");"
      set table ""
      incr moved
    }
    lappend out $line
  }
  if {$moved == 0} {
    error "fast view: $file has no clocked output arc"
  }

  set stream [open $file w]
  puts -nonewline $stream [join $out \n]
  close $stream

  set sum 0.0
  foreach value $deltas {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $deltas]
  puts [format "fast view: %d clocked output tables lowered to the early arrival, by %.1f ps least, %.1f ps mean, %.1f ps most" \
    $moved [lindex $sorted 0] [expr {$sum / [llength $deltas]}] [lindex $sorted end]]
}

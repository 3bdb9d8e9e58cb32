# write_view CORNER LIBRARY_NAME FILE
# Writes a level's timing view for one corner with write_timing_model. The fast view is the one
# to time hold with at FF, so its clocked output arcs are moved to the early arrival. The slow and
# typical views keep the late arrival on those arcs, so hold at SS or TT across the outputs of a
# level read through them is optimistic, and only flat timing checks it.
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
# Hold constraints at the inputs stay as written: their values already take the late clock and the
# early data. Setup constraints and the data inputs' transition limit: see view_input_limit.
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

# the level's data inputs: every input but the clocks' sources
proc view_data_inputs {} {
  set clocks {}
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  return $inputs
}

# input transition limit
# The views are written from constraints without a driving cell, so every input constraint is taken
# at an input transition of 0, and Liberty holds it as a scalar. The top of release 1.5 and its
# rebuild of 2026-12-23 then drove the broadcast command inputs of all eight partitions from one
# buffer each: 289 of the 408 partition data inputs read over 40 ps of transition at SS and the
# worst about 1 ns, which no check saw, since the view named no limit, while flat timing read
# -11.4 ps of setup behind one of them. Each data input therefore carries a max_transition, which
# the next level repairs to and signs off against, and its setup constraints are taken at that
# transition, the slowest that the next level may deliver (a slower edge only lengthens the
# partition's input paths). The hold constraints stay at 0, the fastest edge, so that the view is
# pessimistic for both checks at any transition within the limit.
# view_input_limit FILE LIMIT_FILE TRANSITION writes into FILE the setup constraints of LIMIT_FILE,
# the same model written at TRANSITION, and the max_transition on each data input; it stops on a
# setup group of one file that the other lacks and on a value that it cannot read.
proc view_input_limit {file limit_file transition} {
  set clocks {}
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach name [list $file $limit_file] {
    set stream [open $name]
    set text($name) [split [read $stream] \n]
    close $stream
  }

  # setup constraint values by pin, related pin, type and edge, from the limit model
  set pin ""
  set related ""
  set type ""
  set edge ""
  set number 0
  foreach line $text($limit_file) {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[string match setup_* $type] && $edge ne "" && [regexp {^\s*values\("([^"]*)"\);\s*$} $line -> values]} {
      set key "$pin,$related,$type,$edge"
      if {[info exists limit($key)]} {
        error "input limit: $limit_file line $number: a second $type $edge constraint from $related at $pin"
      }
      set limit($key) $values
      set edge ""
    }
  }

  set out {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  set number 0
  set replaced 0
  set raised {}
  set limited 0
  foreach line $text($file) {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[string match setup_* $type] && $edge ne "" && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
      set key "$pin,$related,$type,$edge"
      if {![info exists limit($key)]} {
        error "input limit: $file line $number: no $type $edge constraint from $related at $pin in the model at $transition ps"
      }
      foreach old [split $values ,] new [split $limit($key) ,] {
        if {![string is double -strict [string trim $old]] || ![string is double -strict [string trim $new]]} {
          error "input limit: $file line $number: cannot read '$values' or '$limit($key)'"
        }
        lappend raised [expr {[string trim $new] - [string trim $old]}]
      }
      set line "${indent}values(\"$limit($key)\");"
      unset limit($key)
      incr replaced
      set edge ""
    } elseif {$pin ne "" && $pin ni $clocks && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend out $line
      set line "${indent}max_transition : [format %.1f $transition];"
      incr limited
    }
    lappend out $line
  }
  if {[array size limit]} {
    error "input limit: [array size limit] setup constraints of the model at $transition ps missing in $file, first [lindex [array names limit] 0]"
  }
  if {!$limited} {
    error "input limit: $file has no data input"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $out \n]
  close $stream
  set sorted [lsort -real $raised]
  set sum 0.0
  foreach value $raised {
    set sum [expr {$sum + $value}]
  }
  puts [format "input limit: %d data inputs held to %.1f ps, %d setup constraints taken at it, raised by %.1f ps least, %.1f ps mean, %.1f ps most" \
    $limited $transition $replaced [lindex $sorted 0] [expr {[llength $raised] ? $sum / [llength $raised] : 0}] [lindex $sorted end]]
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
  # the setup constraints again at the inputs' transition limit, written second, since
  # write_timing_model leaves the port loads changed behind it and the output arcs come from the first
  if {[info exists ::env(VIEW_INPUT_TRANSITION_PS)]} {
    set inputs [view_data_inputs]
    set_input_transition $::env(VIEW_INPUT_TRANSITION_PS) $inputs
    write_timing_model -scene $corner -library_name $library_name $file.limit
    set_input_transition 0 $inputs
    view_input_limit $file $file.limit $::env(VIEW_INPUT_TRANSITION_PS)
    file delete $file.limit
  }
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

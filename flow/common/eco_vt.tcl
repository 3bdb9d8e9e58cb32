source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database and its extraction
# The extraction is read ahead of the constraints, since these take each port's budget against the
# register nearest the clock's mean arrival, chosen from the arrivals that the session holds when the
# SDC is read, and it is read for each corner, since read once it reaches the first alone.
read_db $::env(ECO_INPUT_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

puts "eco vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# threshold swap alone
# the three flavours share every shape but the implant, so a swap to SLVT needs no new routing.
# Cells on the flow's dont-use list are never taken, and cells of the clock tree (any cell that
# drives a clock net, and the clock gates) keep their flavour, so clock latency and skew stay as
# routed. Registers are swapped like data cells: their clock pin's shape and load are the same.
set block [ord::get_db_block]
set db [ord::get_db]
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  foreach cell $::env(DONT_USE_CELLS) { dict set dont_use $cell 1 }
}

# the SLVT twin of a data cell, or an empty string
# scan flops (SDFH) are on the dont-use list only so that the resizer never picks them for other
# registers; with scan set, a scan flop that drives a net over its slew limit may take its twin too
proc slvt_twin {inst {scan 0}} {
  if {$inst eq "NULL" || [$inst getMaster] eq "NULL"} { return "" }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} { return "" }
  if {[regexp {^(ICG|TAP|FILL|DECAP)} $base]} { return "" }
  set scan_flop [expr {$scan && [regexp {^SDFH} $base]}]
  if {!$scan_flop && [dict exists $::dont_use ${base}_ASAP7_75t_SL]} { return "" }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return $twin
}

# a faster cell also shortens the hold paths through it. A swap is undone when it takes the hold
# slack at the cell's own output under the floor, or under what it was there if that was less, or
# the block's worst hold slack under the floor, or under what it was if that was less.
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
set undone 0
proc output_hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "eco vt: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "eco vt: hold slack '$slack' at [$inst getName]/[[$iterm getMTerm] getName] is not a number"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
proc swap_to {inst twin} {
  set master [$inst getMaster]
  set before [output_hold_slack $inst]
  set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  $inst swapMaster $twin
  set after [output_hold_slack $inst]
  set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$after < min($before, $::hold_floor) || $worst_after < min($worst_before, $::hold_floor)} {
    $inst swapMaster $master
    incr ::undone
    return 0
  }
  return 1
}

# setup: each round swaps the cells of the worst paths
set target $::env(ECO_VT_TARGET)
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set worst [sta::worst_slack_cmd max]
  if {[sta::time_sta_ui $worst] >= $target} break
  set round_swaps 0
  set path_ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                   -slack_max $target -sort_by_slack]
  # the paths are read in full before any swap, since a timing update frees them
  set candidates {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} { dict set candidates [$inst getName] $inst }
    }
  }
  dict for {name inst} $candidates {
    set twin [slvt_twin $inst]
    if {$twin eq ""} continue
    if {[swap_to $inst $twin]} { incr round_swaps }
  }
  incr swapped $round_swaps
  puts [format "eco vt: round %d, %d paths, %d cells to SLVT, worst slack before %.1f ps" $round [llength $path_ends] $round_swaps [sta::time_sta_ui $worst]]
  if {!$round_swaps} break
}
puts "eco vt: $swapped cells swapped to SLVT for setup"

# slew: the driver of each net with a pin over its slew limit is swapped to SLVT, whose stronger
# output stage shortens the transition on the same routed wire (the kit's SS tables give an SDFHx1
# about 14% less output transition in SLVT than in LVT at 11.5 to 46 fF)
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swapped 0
for {set round 0} {$round < 5} {incr round} {
  set violators [slew_violators]
  set round_swaps 0
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL"} continue
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set twin [slvt_twin $inst 1]
    if {$twin eq ""} continue
    if {[swap_to $inst $twin]} { incr round_swaps }
  }
  incr slew_swapped $round_swaps
  puts [format "eco vt: slew round %d, %d pins over the limit, %d drivers to SLVT" $round [llength $violators] $round_swaps]
  if {!$round_swaps} break
}
puts "eco vt: $slew_swapped drivers swapped to SLVT for slew"
puts [format "eco vt: %d swaps undone, each would have taken the hold slack at its output or the worst hold slack under %.1f ps, or lower where it was less" $undone $hold_floor]
puts "eco vt: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

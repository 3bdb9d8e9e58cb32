source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(KIT_DIR)/margins.tcl

# routed database and its extraction
# read ahead of the constraints, which take each port's budget against the register nearest the
# clock's mean arrival in the arrivals that the session holds when the SDC is read; and read for
# each corner, since read once it reaches the first alone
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

puts "eco: before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# slew, capacitance and fanout against the extracted parasitics, then hold
# new and moved nets lose their wires and are routed again incrementally
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
if {[env_var_exists_and_non_empty ECO_SETUP]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP) -verbose
}
if {[env_var_exists_and_non_empty ECO_HOLD]} {
  repair_timing -hold -hold_margin $::hold_margin -verbose
}
detailed_placement
check_placement -verbose

# nets of new, resized or moved cells are the ones that changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# at the partition an incremental detailed route stopped on an untouched scan pin without access
# point (DRT-1231), so there every signal and clock wire is routed again on the global routes
if {[env_var_exists_and_non_empty ECO_REROUTE_ALL]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# nets that detailed routing left in violation are routed again too
if {[env_var_exists_and_non_empty ECO_DRC_REPORT] && [file exists $::env(ECO_DRC_REPORT)]} {
  set stream [open $::env(ECO_DRC_REPORT)]
  set flagged 0
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
        incr flagged
      }
    }
  }
  close $stream
  puts "eco: $flagged nets of the routing violations routed again"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

puts "eco: after repair"
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(REPO_ROOT)/flow/common/hold_view.tcl

set corner $::env(CORNERS)
set level $::env(DESIGN_NAME)
set out_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)

# parasitics
# the kit has one set of RC rules, so every corner is extracted from the same rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${level}_$corner.spef
read_spef $out_dir/${level}_$corner.spef
set_propagated_clock [all_clocks]

# the integrating tree balances against these arcs, so the source latency stays out of them
set_clock_latency -source 0 [all_clocks]

# mean register clock latency, which the integrating tree aims the clock pins at
set stream [open $out_dir/${level}_$corner.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latency [mean_clock_arrival $name]
  puts $stream [format "%s %.1f" $name $latency]
  puts [format "views: %s mean register clock latency %.1f ps at %s" $name $latency $corner]
}
close $stream

write_view $corner ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

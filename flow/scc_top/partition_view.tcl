source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(REPO_ROOT)/flow/common/hold_view.tcl

set corner $::env(CORNERS)
set out_dir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# a routed partition is timed on its extracted parasitics and its own clock tree, whose
# insertion delay the view carries for the top's tree to balance
if {[env_var_exists_and_non_empty VIEW_SPEF]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# the top balances its own tree against these arcs, so the source latency stays out of them
set_clock_latency -source 0 [all_clocks]

# mean clock latency of the registers, which the top's tree aims the partition's clock pin at
if {[env_var_exists_and_non_empty VIEW_SPEF]} {
  set latency [mean_clock_arrival core_clk]
  set stream [open $out_dir/scc_partition_$corner.latency w]
  puts $stream $latency
  close $stream
  puts "partition view: mean register clock latency $latency ps at $corner"
}
write_view $corner scc_partition_$corner $out_dir/scc_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/scc_partition.lef
}

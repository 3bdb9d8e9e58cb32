# M6 keep-outs along the partitions' east and west edges, for global and detailed routing
#
# The partition's M6 supply stripes end on its east and west edges, and the top's M6 runs in the
# same direction. In release 1.1 and in run C of the run "Late port-register leaves", the one short
# that detailed routing left was a top M6 wire ending on u_part5's east edge, on a partition stripe
# (VDD at y = 100.1 um, then VSS at y = 77.95 um). The keep-outs hold the top's M6 wires
# EDGE_KEEPOUT_UM away from those stripe ends. No partition pin lies on these edges: all pins are
# on M5 at the edge that faces the spine.
#
# edge_keepout_add runs before global routing, edge_keepout_remove after detailed routing, so that
# the routed database, its DEF and its GDS carry no routing obstruction.

proc edge_keepout_strips {} {
  set block [ord::get_db_block]
  set width [expr {round($::env(EDGE_KEEPOUT_UM) * [$block getDefUnits])}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scc_partition"} continue
    set box [$inst getBBox]
    lappend strips [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
  return $strips
}

proc edge_keepout_add {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set strips [edge_keepout_strips]
  if {[llength $strips] != 16} {
    error "edge keep-out: [llength $strips] strips for the partitions, expected 16"
  }
  foreach strip $strips {
    odb::dbObstruction_create $block $layer {*}$strip
  }
  puts "edge keep-out: [llength $strips] M6 obstructions of $::env(EDGE_KEEPOUT_UM) um on the partitions' east and west edges"
}

proc edge_keepout_remove {} {
  set block [ord::get_db_block]
  set strips [edge_keepout_strips]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$shape in $strips} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $strips]} {
    error "edge keep-out: removed $removed obstructions, expected [llength $strips]"
  }
  puts "edge keep-out: $removed M6 obstructions removed"
}

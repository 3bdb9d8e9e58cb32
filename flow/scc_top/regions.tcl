# placement regions of the top's own logic
# - configuration: the mgmt side and the crossing, at the west end of the spine beside the
#   configuration pins
# - south: the QDR port registers and the merge adder, in the south strip beside the QDR pins.
#   Placed free, the merge sat with the pending list in the spine, and every read and write beat
#   crossed the south row of partitions twice on its way through it. With the merge in the strip,
#   only the list's head and the read request cross. The pending list stays near the spine: in
#   the strip its 4,500 flops pulled the clock tree's mean latency from 468 to about 720 ps and
#   spread the strip's registers over 217 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_bottom 0
set spine_top [$core yMax]
set south_row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scc_partition"} continue
  set box [$inst getBBox]
  if {[regexp {^u_part[4-7]$} [$inst getName]]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

# boxes keep to whole rows and sites, or the legalizer leaves cells across their edges
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [$row getOrigin] row_x row_y
proc row_up {y} {
  upvar row_y row_y row_height row_height
  return [expr {$row_y + (($y - $row_y + $row_height - 1) / $row_height) * $row_height}]
}
proc row_down {y} {
  upvar row_y row_y row_height row_height
  return [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
}
proc site_down {x} {
  upvar row_x row_x site_width site_width
  return [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
}

# each region takes the cells whose hierarchical names match its pattern
proc make_region {block name x_min y_min x_max y_max pattern} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no cells for the region $name ($pattern)"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "region %s: %d cells in %.1f x %.1f um" $name $members \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
}

set width [expr {round($::env(CONFIGURATION_WIDTH_UM) * $dbu)}]
make_region $block configuration $row_x [row_up [expr {$spine_bottom + $halo}]] \
  [site_down [expr {[$core xMin] + $width}]] [row_down [expr {$spine_top - $halo}]] \
  {^u_(parser|responder|crossing)/}

# the strip runs the core's width, below the south row's halo
make_region $block south $row_x [row_up [$core yMin]] \
  [site_down [$core xMax]] [row_down [expr {$south_row_bottom - $halo}]] \
  {^u_writeback/u_(merge|qdr)/}

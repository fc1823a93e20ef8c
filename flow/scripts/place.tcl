source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/4_pdn.odb
set block [ord::get_db_block]

# ROUTING LAYERS
# The global-route layer adjustments are left out here, since the placer reads them as lost capacity and
# spreads cells for congestion that routing does not see.
set_routing_layers -signal $signal_layers

# DENSITY
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set density [expr {min(0.90, $cell_area / $row_area + $place_density_margin)}]
puts [format "place: %.4f mm2 of cells in %.4f mm2 of rows (%.1f%%), target density %.2f" \
  [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] [expr {100 * $cell_area / $row_area}] $density]

# SECTION ANCHORS
# With section_spacing set, the feed-stage and state registers of each section are locked in a block of rows at
# the section's place in the middle of the north half, section 0 west of section 1, so that the placer gathers
# each tree round its registers and the cascade between sections stays short. With lane_spacing set too, the
# registers of lanes 0 and 1, which feed section 0, are locked in blocks lane_spacing and twice that west of
# section 0's, so that both lanes stand west of the shaper. They are all free again after global placement.
proc anchor_block {registers centre_x centre_y label} {
  global anchored section_block_columns
  set block [ord::get_db_block]
  set width [[[lindex $registers 0] getMaster] getWidth]
  set height [[[lindex $registers 0] getMaster] getHeight]
  set block_rows [expr {([llength $registers] + $section_block_columns - 1) / $section_block_columns}]
  set left [expr {$centre_x - $section_block_columns * $width / 2}]
  set bottom [expr {$centre_y - $block_rows * $height / 2}]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set index 0
  foreach entry $rows {
    lassign $entry y row
    set box [$row getBBox]
    if {$y < $bottom || [$box xMin] > $left || [$box xMax] < $left + $section_block_columns * $width} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    foreach inst [lrange $registers $index [expr {$index + $section_block_columns - 1}]] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend anchored $inst
      incr x $width
    }
    incr index $section_block_columns
    if {$index >= [llength $registers]} break
  }
  if {$index < [llength $registers]} {
    error "place: no free rows for the registers of $label"
  }
  puts [format "place: %s, %d registers anchored round %.1f %.1f um" $label [llength $registers] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}

set anchored {}
if {[info exists section_spacing]} {
  set sections {}
  set lanes {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_shaper\.g_section\[(\d+)\]\.u_section\.(g_feed\.|y[01]\[)} $name -> section kind]} {
      dict lappend sections $section [list [expr {$kind eq "g_feed." ? 0 : 1}] $name $inst]
    }
    if {[regexp {^g_lane\[([01])\]\.u_lane\.} $name -> lane]} {
      dict lappend lanes $lane [list $name $inst]
    }
  }
  set core [$block getCoreArea]
  set north [$core yMax]
  foreach inst [macro_insts] {
    if {[[$inst getBBox] yMax] == [$core yMax]} {
      set north [expr {min($north, [[$inst getBBox] yMin] - [ord::microns_to_dbu $macro_halo])}]
    }
  }
  set centre_y [expr {(([$core yMin] + [$core yMax]) / 2 + $north) / 2}]
  set count [dict size $sections]
  foreach section [lsort -integer [dict keys $sections]] {
    set registers [lmap entry [lsort -integer -index 0 [lsort -index 1 [dict get $sections $section]]] {lindex $entry 2}]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2 + round(($section - ($count - 1) / 2.0) * [ord::microns_to_dbu $section_spacing])}]
    anchor_block $registers $centre_x $centre_y "section $section"
  }
  if {[info exists lane_spacing]} {
    set section_x [expr {([$core xMin] + [$core xMax]) / 2 - round(($count - 1) / 2.0 * [ord::microns_to_dbu $section_spacing])}]
    foreach lane {0 1} {
      set registers [lmap entry [lsort -index 0 [dict get $lanes $lane]] {lindex $entry 1}]
      set centre_x [expr {$section_x - (2 - $lane) * [ord::microns_to_dbu $lane_spacing]}]
      anchor_block $registers $centre_x $centre_y "lane $lane"
    }
  }
}

# GLOBAL PLACEMENT
global_placement -density $density -timing_driven -routability_driven
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# The timing-driven placer keeps the buffers of its last virtual repair, and they need their supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_loop place

finish_stage $build/5_gplace.odb macros

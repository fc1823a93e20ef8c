source flow/scripts/common.tcl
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

# GLOBAL PLACEMENT
global_placement -density $density -timing_driven -routability_driven

# The timing-driven placer keeps the buffers of its last virtual repair, and they need their supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

finish_stage $build/5_gplace.odb macros

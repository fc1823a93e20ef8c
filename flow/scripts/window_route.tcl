set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
set eco_place_at_removed 1
set base $::env(NSG_BASE)
file mkdir $build/reports $build/objects
load_routed $base/final.odb $base/objects/final
set block [ord::get_db_block]
report_stage_summary "window base"
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set base_electrical [utl::teeStringEnd]
set base_setup [sta::worst_slack -max]
set base_hold [sta::worst_slack -min]

# PATCH
set before [instance_record]
set decaps [decap_record]
remove_fillers
global_route -start_incremental
source flow/scripts/eco_patch.tcl
set displaced [decap_restore $decaps $before]

# The proofs and gate-level runs were made on the place stage's database, so this placement must be that one.
set placed {}
foreach inst $added {
  lappend placed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set record [open $build/patch/placement.txt]
set checked [lsearch -all -inline -not [split [read $record] \n] {}]
close $record
if {$placed ne $checked} {
  error "window: the new cells are not where the place stage put them"
}
set record [open $build/patch/displaced_decaps.txt]
set checked_displaced [lsearch -all -inline -not [split [read $record] \n] {}]
close $record
if {$displaced ne $checked_displaced} {
  error "window: other decaps are displaced than at the place stage"
}

# ROUTE
route_changes $before $extra "window route" $build/reports
set decap_count 0
set decap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} continue
  incr decap_count
  incr decap_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "window: %d decaps, %.0f um^2" $decap_count [expr {$decap_area / double([ord::microns_to_dbu 1]) ** 2}]]
finish_stage $build/11_window_route.odb cells

# TIMING
# The misses are judged and repaired in the next stage, on this database as written before extraction.
extract_corners $build/objects/route
report_stage_summary "window routed"
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
set new_violations 0
foreach line [split $electrical \n] {
  if {[string match *VIOLATED* $line] && [string first $line $base_electrical] < 0} {
    incr new_violations
  }
}
puts [format "window route: setup %.3f ns before, %.3f ns after, hold %.3f ns before, %.3f ns after, %d new electrical violations" \
  $base_setup [sta::worst_slack -max] $base_hold [sta::worst_slack -min] $new_violations]
foreach inst $added {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew capacitance fanout}
}

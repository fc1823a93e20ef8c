set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/scripts/rounding_round.tcl
source flow/scripts/rounding_clocks.tcl
source flow/eco_settings.tcl
set eco_place_at_removed 1
set rounding_prefix eco_
set base $::env(NSG_BASE)
file mkdir $build/reports $build/objects
load_routed $base/final.def $base/objects/final $base/final.guides
set block [ord::get_db_block]
report_decaps "eco base"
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
set extra [live_nets $extra]
set displaced [decap_restore $decaps $before]

# The proofs and gate-level runs were made on the place stage's database, so this placement must be that one.
set placed {}
foreach inst $added {
  lappend placed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
if {$placed ne [read_names $build/patch/placement.txt]} {
  error "eco: the new cells are not where the place stage put them"
}
if {$displaced ne [read_names $build/patch/displaced_decaps.txt]} {
  error "eco: other decaps are displaced than at the place stage"
}

# ROUTE
set held_clocks [hold_clock_nets $base/final.def]
check_held_clock_nets $held_clocks [lmap net $extra {$net getName}] "eco route"
lappend displaced {*}[route_patch $before $extra "eco route" $build/reports]
release_clock_nets $held_clocks "eco route"
write_names $build/route_displaced_decaps.txt $displaced
report_decaps "eco route"
finish_stage $build/11_eco_route.odb cells
write_def $build/11_eco_route.def
write_guides $build/11_eco_route.guides

# TIMING
# The misses are judged and repaired in the next stage, on this database as written before extraction.
extract_corners $build/objects/route
report_stage_summary "eco routed"
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
set new_violations 0
foreach line [split $electrical \n] {
  if {[string match *VIOLATED* $line] && [string first $line $base_electrical] < 0} {
    incr new_violations
  }
}
puts [format "eco route: setup %.3f ns before, %.3f ns after, hold %.3f ns before, %.3f ns after, %d new electrical violations" \
  $base_setup [sta::worst_slack -max] $base_hold [sta::worst_slack -min] $new_violations]
report_checks -path_delay max -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded

set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
load_routed $build/10_route.def $build/objects/route $build/10_route.guides
set block [ord::get_db_block]
report_stage_summary "eco repair before"

# MISSES
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
set overloaded {}
foreach line [split $electrical \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set source [driver $net]
  if {$source eq "" || [[$source getMaster] isBlock]} continue
  dict set overloaded [$net getName] $source
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco repair: setup %.3f ns, hold %.3f ns, %d overloaded nets" $setup $hold [dict size $overloaded]]

# REPAIR
# Only misses are repaired, without margin on passing paths, so that the base keeps its cells elsewhere.
if {$setup < $eco_repair_setup_margin || $hold < $eco_repair_hold_margin || [dict size $overloaded]} {
  set before [instance_record]
  remove_fillers
  global_route -start_incremental
  dict for {name source} $overloaded {
    insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets $name] \
      -location [lmap value [$source getLocation] {ord::dbu_to_microns $value}] -buffer_name eco_overload
  }
  repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence sizeup -verbose
  repair_timing -hold -hold_margin $eco_repair_hold_margin -verbose
  place_changed $before
  route_changes $before {} "eco repair" $build/reports
} else {
  puts "eco repair: nothing to repair, the routed patch is final"
}
finish_stage $build/final.odb cells
write_def $build/final.def

# TIMING
extract_corners $build/objects/final
report_stage_summary "eco final"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

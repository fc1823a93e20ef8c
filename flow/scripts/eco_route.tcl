set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
set base $::env(NSG_BASE)
file mkdir $build/reports $build/objects
load_routed $base/final.def $base/objects/final $base/final.guides
set block [ord::get_db_block]
report_stage_summary "eco base"

# PATCH
# The fillers go before the edits, which global routing follows from here on.
set before [instance_record]
remove_fillers
global_route -start_incremental
source flow/scripts/eco_patch.tcl

# ROUTE
route_changes $before $extra "eco route" $build/reports
finish_stage $build/10_route.odb cells
write_def $build/10_route.def
write_guides $build/10_route.guides

# TIMING
extract_corners $build/objects/route
report_stage_summary "eco routed"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

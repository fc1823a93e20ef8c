# END OF THE GLOBAL-ROUTE STAGE
# Sourced by grt.tcl after the incremental route that follows repair, and by grt_resume.tcl, which loads the
# stage's checkpoint, with grt_incremental_failed set and grt_incremental_message holding the reason.

# ROUTE AFTER REPAIR
# The incremental route reroutes only the nets that repair and legalization touched, and can leave overflow
# where a fresh route of the same placement has none: on the derivative with its lanes anchored, the incremental
# route stopped with GRT-0116 and a full route of the same placement used 27.5% of the resources with no
# overflow. Where the incremental route fails, every net is routed again, and any overflow then stops the stage.
if {$grt_incremental_failed} {
  puts "grt: incremental route after repair failed ($grt_incremental_message); every net is routed again"
  if {[catch {global_route -congestion_report_file $build/reports/9_congestion_repair.rpt -verbose} message]} {
    write_db $build/9_grt_failed.odb
    error "grt: $message, database in $build/9_grt_failed.odb"
  }
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build/reports/9_antennas.rpt
global_connect
check_placement -verbose

# ELECTRICAL CLEAN-UP
# Legalization and the incremental routes move some nets onto detours, and diodes add load, so slew and
# capacitance are repaired once more after them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_electrical.rpt
global_connect

# TIMING
estimate_parasitics -global_routing
report_stage_summary grt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

finish_stage $build/9_grt.odb cells

# END OF THE GLOBAL-ROUTE STAGE
# Sourced by grt.tcl after the incremental route that follows repair has succeeded, with every net routed, and
# by grt_resume.tcl, which loads the stage's checkpoint in a fresh session and sets grt_full_route, so that every
# net is routed again here first. Any overflow of that full route stops the stage.
if {[info exists grt_full_route] && $grt_full_route} {
  puts "grt: every net is routed again"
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

set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/9_grt.odb
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/10_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# Each repair reroutes the nets that got a diode, which reruns the router's first passes.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/reports/10_antennas.rpt]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER CHECK
if {$violations != 0 || $antennas != 0} {
  write_db $build/10_route_failed.odb
  error "route: $violations router violations and $antennas antenna violations, see $build/reports/10_*.rpt"
}
puts "route: no router or antenna violations"
report_design_area

# The database is written ahead of extraction, which drops the router's patches.
finish_stage $build/10_route.odb cells

# TIMING
extract_corners $build/objects/route
report_stage_summary route
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/8_cts.odb
reserve_loop

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops the stage on any overflow that its extra iterations leave.
pin_access
global_route -congestion_report_file $build/reports/9_congestion.rpt -verbose

# TIMING REPAIR
# Slew and capacitance are repaired with margins, since the extracted slow corner adds 12% to every capacitance.
estimate_parasitics -global_routing
report_stage_summary "grt before repair"
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# The derivative keeps its rebuffer runs here, because they carry the fanout of the section states: removing
# them took setup from -0.14 to -0.99 ns, and the second pass left the incremental route congested.
repair_setup $grt_setup_margin -global_routing [expr {![info exists grt_keep_rebuffers] || !$grt_keep_rebuffers}]
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair.rpt} message]} {
  write_db $build/9_grt_failed.odb
  error "grt: $message, database in $build/9_grt_failed.odb"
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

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

# CHECKPOINT
# The repaired and legalized placement, from which grt_resume.tcl finishes the stage when the incremental route
# below fails.
write_db $build/9_grt_repaired.odb

# ROUTE AFTER REPAIR
# The incremental route reroutes only the nets that repair and legalization touched, and can leave overflow
# where a fresh route of the same placement has none: on the derivative with its lanes anchored, the incremental
# route stops with GRT-0116 and a full route of the same placement has no overflow. A session whose incremental
# route has failed is not carried on: after a full route in such a session, estimate_parasitics stopped with
# EST-0104 (inconsistent parasitics state) once the antennas were repaired. So this session then writes the
# failure to 9_grt_resume.txt and ends, and the stage's recipe finishes the stage from the checkpoint in a fresh
# session (grt_resume.tcl), which routes every net again.
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair.rpt} message]} {
  set marker [open $build/9_grt_resume.txt w]
  puts $marker $message
  close $marker
  puts "grt: incremental route after repair failed ($message); the stage is finished from the checkpoint"
  exit 0
}
source flow/scripts/grt_finish.tcl

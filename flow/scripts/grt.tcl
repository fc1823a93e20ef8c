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
# The repaired and legalized placement, from which make grt-resume finishes the stage.
write_db $build/9_grt_repaired.odb
set grt_incremental_failed [catch {global_route -end_incremental \
  -congestion_report_file $build/reports/9_congestion_repair.rpt} grt_incremental_message]
source flow/scripts/grt_finish.tcl

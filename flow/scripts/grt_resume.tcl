# Finishes the global-route stage from its checkpoint, the repaired and legalized placement that grt.tcl writes
# before its incremental route, for a stage that stopped there. The placement is routed whole, as grt_finish.tcl
# does when the incremental route fails.
set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/9_grt_repaired.odb
reserve_loop
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set grt_incremental_failed 1
set grt_incremental_message "resumed from the checkpoint"
source flow/scripts/grt_finish.tcl

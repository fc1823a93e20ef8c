# Finishes the global-route stage from its checkpoint, the repaired and legalized placement that grt.tcl writes
# before its incremental route, in a fresh session. The stage's recipe runs it when grt.tcl has written
# 9_grt_resume.txt (the incremental route failed), and make grt-resume runs it by hand. The placement is routed
# whole, and grt_finish.tcl then repairs antennas and slew and capacitance as after an incremental route.
set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/9_grt_repaired.odb
reserve_loop
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set grt_full_route 1
source flow/scripts/grt_finish.tcl

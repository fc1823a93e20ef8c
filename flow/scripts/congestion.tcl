source flow/scripts/common.tcl
load_stage $build/7_dplace.odb

# A trial global route with the layer adjustments meant for routing. The wires are not kept.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/reports/7_congestion.rpt

source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/6_stitch.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports skips inputs under case analysis and inputs that already drive placement buffers, so every
# input but the clocks that still drives more than one cell, or a cell other than a buffer, gets one here.
# Brackets are kept out of the buffer names, because the SPEF reader finds no net named ahb_hwdata[4]_buffer and
# leaves it without parasitics.
set clocks [lmap clock [all_clocks] {get_property [lindex [get_property $clock sources] 0] full_name}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name [string map {\[ _ \] _} [$bterm getName]]_buffer
}
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
foreach group {clk_smp clk_fab asynchronous {path delay}} {
  set worst ""
  set total 0.0
  set failing 0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack eq "Inf" || $slack > 1e29} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "timing: %-12s setup WNS %s ns, TNS %.3f ns, %d failing endpoints" $group \
    [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $total $failing]
}
report_loop dplace
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

finish_stage $build/7_dplace.odb cells


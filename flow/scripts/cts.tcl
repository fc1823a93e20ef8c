source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/7_dplace.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# ROOT GATES
# A root gate hangs on the clk_smp port net and takes its enable from a flop, directly or through one inverter.
# Gates with combinational enables are fine gates and stay where the placer put them.
proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

set root_net [[$block findBTerm clk_smp] getNet]
set root_gates {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set source [driver [[$gate findITerm GATE] getNet]]
  if {$source eq ""} continue
  set chain {}
  if {![is_flop $source] && [string match sg13g2_inv_* [[$source getMaster] getName]]} {
    lappend chain $source
    set source [driver [[$source findITerm A] getNet]]
  }
  if {$source eq "" || ![is_flop $source]} continue
  lappend root_gates [list $gate {*}$chain $source]
}
if {![llength $root_gates]} {
  error "cts: no root clock gate found on clk_smp"
}

# The gates stand in a row at the free site nearest to the clk_smp pin, each followed by its enable inverter
# and flop, so that the gated trees start where the root tree does and the enable path sees the early clock.
set pin_box [[$block findBTerm clk_smp] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
  set y [$box yMin]
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $x $y $box]
  }
}
lassign $nearest distance x y row_box
set step [ord::microns_to_dbu $root_gate_spacing]
set width 0
foreach entry $root_gates {
  foreach inst $entry {
    incr width [[$inst getMaster] getWidth]
  }
  incr width $step
}
set x [expr {min($x - $width / 2, [$row_box xMax] - $width)}]
set x [expr {max($x, [$row_box xMin])}]
foreach entry $root_gates {
  foreach inst $entry {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr x $step
  puts "root gate: [[lindex $entry 0] getName], enable from [[lindex $entry end] getName]"
}
puts [format "root gates: %d placed from %.1f %.1f um, %.1f um from the clk_smp pin" [llength $root_gates] \
  [ord::dbu_to_microns [lindex $nearest 1]] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]

# SINGLE-REGISTER GATES
# The tree builder skips a gated net with one sink, so its gate would drive the wire to that register
# unbuffered. Such a gate is moved beside its register.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  if {[llength $sinks] != 1} continue
  lassign [[lindex $sinks 0] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "gate [$inst getName] moved beside [[lindex $sinks 0] getName]"
}
detailed_placement

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints constraints/nsg_func.sdc
free_scan_enable
reserve_loop
estimate_parasitics -placement

report_stage_summary "cts before repair"

# TIMING REPAIR
repair_setup $cts_setup_margin -placement
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_summary cts
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

finish_stage $build/8_cts.odb cells

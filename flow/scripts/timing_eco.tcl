set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
read_libraries
read_db $build/10_route.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells [lmap cell $::dont_use_cells {string cat */ $cell}]]

# The routed database is timed with the parasitics that the route stage extracted, and the SDC is read after
# them so that the port budgets count from the extracted clock arrivals.
read_spef -corner slow $build/objects/route/nsg_slow.spef
read_spef -corner fast $build/objects/route/nsg_fast.spef
read_constraints constraints/nsg_func.sdc
free_scan_enable
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The recursion keeps its reserve here too, because the slew and fanout repair after global route can put a
# weak buffer on a state bit (a sg13g2_buf_1 with eight loads cost 1.3 ns of the loop) that only sizing mends.
reserve_loop
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_stage_summary "eco before repair"

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# A net that the detailed router took round a macro can carry several times the load that the global route
# estimated. Each net whose extracted slew or load is over its limit gets a buffer beside its driver.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::teeStringEnd]
set overloaded {}
foreach line [split $violations \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set source [driver $net]
  if {$source eq "" || [[$source getMaster] isBlock]} continue
  dict set overloaded [$net getName] $source
}
dict for {name source} $overloaded {
  insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets $name] \
    -location [lmap value [$source getLocation] {ord::dbu_to_microns $value}] -buffer_name overload
}
puts "eco: [dict size $overloaded] overloaded nets buffered at their drivers"

repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Cells that repair left alone are locked, so that legalization moves only new and resized ones.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires, so that the router connects it afresh.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/11_congestion_eco.rpt

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/11_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/reports/11_antennas.rpt]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER CHECK
if {$violations != 0 || $antennas != 0} {
  write_db $build/11_eco_failed.odb
  error "eco: $violations router violations and $antennas antenna violations, see $build/reports/11_*.rpt"
}
puts "eco: no router or antenna violations"
report_design_area

# The database and DEF are written ahead of extraction, which drops the router's patches.
finish_stage $build/final.odb cells
write_def $build/final.def

# TIMING
extract_corners $build/objects/final
report_stage_summary eco
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

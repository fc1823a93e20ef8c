set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
load_stage $build/9_grt.odb
set_routing_layers -signal $signal_layers

# DECAPS
if {![info exists decap_cells]} {
  set decap_cells {}
}

# Decap cells go in before detailed routing, so that the router keeps its Metal1 clear of theirs. Placed after
# routing they can break the kit's M1.b. The decaps can't tile every gap, so one-site fillers complete the
# placement and are taken out again. Their sites get plain fillers after routing.
if {[llength $decap_cells]} {
  filler_placement -prefix DECAP_ [concat $decap_cells sg13g2_fill_1]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_fill_1"} {
      odb::dbInst_destroy $inst
    }
  }
  global_connect
}

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/10_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# Each repair reroutes the nets that got a diode, which reruns the router's first passes.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {

  # A diode is placed beside the gate that it protects, and legalization can move it a row up or down. The decaps
  # within decap_clearance of every gate of a failing net, in its row and the rows above and below, are taken
  # out first. The sites that no diode takes get plain fillers.
  if {[llength $decap_cells]} {
    check_antennas -report_file $build/reports/10_antennas_$round.rpt
    set report [open $build/reports/10_antennas_$round.rpt]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $report]]
    close $report
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu $decap_clearance]
    set row [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
    set areas {}
    foreach {line name} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route: net $name of the antenna report is not in the database"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend areas [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $row}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $row}]]
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $decap_cells} continue
      set box [$inst getBBox]
      foreach area $areas {
        lassign $area left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          odb::dbInst_destroy $inst
          incr removed
          break
        }
      }
    }
    puts "route: $removed decaps taken out beside [llength $areas] gates of [expr {[llength $nets] / 2}] nets that fail the antenna check"
  }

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
if {[llength $decap_cells]} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $decap_cells} continue
    incr count
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  puts [format "route: %d decaps, %.0f um^2" $count [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]]
}

# The database is written ahead of extraction, which drops the router's patches.
finish_stage $build/10_route.odb cells

# TIMING
extract_corners $build/objects/route
report_stage_summary route
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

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

# The fillers go out with the decaps, which are noted so that those the new and moved cells leave free can be
# put back before detailed routing.
if {![info exists decap_cells]} {
  set decap_cells {}
}
set decaps {}
if {[llength $decap_cells]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      lappend decaps [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
  }
}
remove_fillers
global_route -start_incremental

# A net that the detailed router took round a macro can carry several times the load that the global route
# estimated. Each net whose extracted slew or load is over its limit gets a buffer beside its driver. A macro's
# buffer is put at its output pin, and legalization takes it out of the macro's keep-out.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::teeStringEnd]
set overloaded {}
foreach line [split $violations \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set source [driver $net]
  if {$source eq ""} continue
  set location [$source getLocation]
  if {[[$source getMaster] isBlock]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  dict set overloaded [$net getName] $location
}
dict for {name location} $overloaded {
  insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets $name] \
    -location [lmap value $location {ord::dbu_to_microns $value}] -buffer_name overload
}
puts "eco: [dict size $overloaded] overloaded nets buffered at their drivers"

# With eco_fanout_split set, a signal net over the fanout limit keeps the half of its loads nearer the driver,
# and the rest move to a buffer placed among them: a copy of the driver where that is a buffer, else the
# electrical repair buffer. The tree builder hangs every cluster of a compact register block on one buffer, so
# clock nets are split too.
if {[info exists eco_fanout_split] && $eco_fanout_split} {
  set split 0
  for {set round 0} {$round < 4} {incr round} {
    utl::teeStringBegin
    report_check_types -max_fanout -violators
    set violations [utl::teeStringEnd]
    set found 0
    foreach line [split $violations \n] {
      if {![regexp {^(\S+)\s+\d+\s+\d+\s+(-\d+\s+)?\(VIOLATED\)} $line -> name]} continue
      incr found
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      set source [driver $net]
      if {$source eq "" || [[$source getMaster] isBlock]} {
        error "eco: [$net getName] is over the fanout limit and has no cell driver"
      }
      set buffer [[$source getMaster] getName]
      if {![string match sg13g2_buf_* $buffer]} {
        set buffer $eco_electrical_buffer
      }
      lassign [$source getLocation] source_x source_y
      set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        list [expr {abs($x - $source_x) + abs($y - $source_y)}] $iterm $x $y
      }]]
      # A clock net hands all its loads, in groups of at most the limit along x, to new buffers, so every
      # sink of the tree gets the same extra stage and the skew inside the tree stays as built.
      if {[$net getSigType] eq "CLOCK"} {
        set limit [lindex [regexp -inline {^\S+\s+(\d+)} $line] 1]
        set loads [lsort -integer -index 2 $loads]
        set count [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $count - 1) / $count}]
        set groups {}
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
          lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
        }
      } else {
        set groups [list [lrange $loads [expr {[llength $loads] / 2}] end]]
      }
      foreach far $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]))}]
        set pins [lmap load $far {get_pins [string cat [[[lindex $load 1] getInst] getName] / [[[lindex $load 1] getMTerm] getName]]}]
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name fanout_split
        incr split
      }
    }
    if {!$found} break
  }
  if {$found} {
    error "eco: nets still over the fanout limit after four rounds of splitting"
  }
  puts "eco: $split nets over the fanout limit split"
}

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

# DECAPS
# A decap goes back only where no new, resized or moved cell took any of its sites. The wires around it were
# routed with it in place, and the router sees it before it connects the touched nets.
if {[llength $decaps]} {
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master orient x y
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  global_connect
  puts "eco: $restored of [llength $decaps] decaps put back, the rest of their sites left to fillers"

  # The placer's view of the rows dates from the legalization above, so filler placement would fill the decaps'
  # sites again. A placement pass with every cell locked reads the rows afresh and moves nothing.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/11_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {

  # A diode is placed beside the gate that it protects, and legalization can move it a row up or down. The decaps
  # within decap_clearance of every gate of a failing net, in its row and the rows above and below, are taken
  # out first. The sites that no diode takes get plain fillers.
  if {[llength $decap_cells]} {
    check_antennas -report_file $build/reports/11_antennas_$round.rpt
    set report [open $build/reports/11_antennas_$round.rpt]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $report]]
    close $report
    set clearance [ord::microns_to_dbu $decap_clearance]
    set row [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
    set areas {}
    foreach {line name} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the antenna report is not in the database"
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
    puts "eco: $removed decaps taken out beside [llength $areas] gates of [expr {[llength $nets] / 2}] nets that fail the antenna check"
  }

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
if {[llength $decap_cells]} {
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $decap_cells} continue
    incr count
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  puts [format "eco: %d decaps, %.0f um^2" $count [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]]
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
finish_stage $build/final.odb cells
write_def $build/final.def

# TIMING
extract_corners $build/objects/final
report_stage_summary eco
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

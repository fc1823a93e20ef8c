# ROUTED DATABASE
# A change stage starts from the DEF of the stage before it, read into a fresh database. A database written by
# an earlier session keeps what the DEF leaves out, such as the numbering of wires that the router's threads
# created in their own order, and the next router run follows that numbering. The DEF carries only the layout,
# so two builds with equal DEFs start from equal databases. The detailed router reroutes a neighbour only inside
# its global route, which the DEF does not hold: guides names the file of the stage before, or is "global" for a
# fresh global route of every net.
#
# The band-step window stages of release 1.2 keep their start from the base's final database, since their DEF
# must come out as released: read from the DEF, the same stage routed one net differently.
#
# The database is timed with the parasitics extracted from it, and the SDC is read after them so that the port
# budgets count from the extracted clock arrivals.
proc load_routed {start parasitics {guides ""}} {
  read_libraries
  if {[file extension $start] eq ".odb"} {
    read_db $start
  } else {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $start

    # The DEF keeps no supply rules, and new cells need them.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    set_voltage_domain -name CORE -power VDD -ground VSS
  }
  set_dont_use [get_lib_cells [lmap cell $::dont_use_cells {string cat */ $cell}]]
  read_spef -corner slow $parasitics/nsg_slow.spef
  read_spef -corner fast $parasitics/nsg_fast.spef
  read_constraints constraints/nsg_func.sdc
  free_scan_enable
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$guides ne ""} {
    read_guides $guides
  }
}

# INSTANCE RECORD
proc instance_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# LEGALIZATION OF CHANGED CELLS
# Cells that kept their master and place are locked, so that legalization moves only new and resized ones.
proc place_changed {before} {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# ROUTING OF CHANGED NETS
# Every net on a new, resized or moved cell, and each net in extra, loses its wires so that the router
# connects it afresh. Fill goes back once routing is clean.
proc route_changes {before extra label reports} {
  set block [ord::get_db_block]
  set changed 0
  set touched {}
  foreach net $extra {
    dict set touched [$net getName] $net
  }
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
  puts "$label: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt

  set route_arguments [list -output_drc $reports/drc.rpt -droute_end_iter $::route_iterations -verbose 1]
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
  for {set round 0} {$round < $::antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_arguments
    set violations [drt::detailed_route_num_drvs]
  }
  set antennas [check_antennas -report_file $reports/antennas.rpt]

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {$violations != 0 || $antennas != 0} {
    error "$label: $violations router violations and $antennas antenna violations, see $reports"
  }
  puts "$label: no router or antenna violations"
  report_design_area
}

# DECAPS
# The kit declares its decaps as spacers, so remove_fillers takes them with the fillers. They are noted first,
# and each one goes back once the changed cells are legal, unless one of them took any of its sites.
proc decap_record {} {
  set decaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lappend decaps [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
  }
  return $decaps
}

# Returns the names of the decaps that stay out.
proc decap_restore {decaps before} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set displaced {}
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
    if {!$free} {
      lappend displaced $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect

  # The placer's view of the rows dates from the last legalization, so filler placement would fill the decaps'
  # sites again. A placement pass with every cell locked reads the rows afresh and moves nothing.
  if {[llength $decaps]} {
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
  puts "decaps: [expr {[llength $decaps] - [llength $displaced]}] of [llength $decaps] put back, [llength $displaced] displaced[expr {[llength $displaced] ? {: } : {}}][join $displaced {, }]"
  return $displaced
}

# CELLS AND NETS OF THE PATCH
proc patch_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match $::rounding_prefix* [$inst getName]] ? $inst : [continue]}}
}

proc patch_nets {} {
  set nets {}
  foreach inst [patch_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The patch destroys the nets that it empties, and a handle of a destroyed net can still answer getName, with
# whatever its slot holds. Only nets that the block still lists are kept.
proc live_nets {nets} {
  set live {}
  foreach net [[ord::get_db_block] getNets] {
    dict set live $net 1
  }
  lmap net $nets {expr {[dict exists $live $net] ? $net : [continue]}}
}

proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

proc write_names {path names} {
  set file [open $path w]
  puts -nonewline $file [join [lmap name $names {string cat $name \n}] {}]
  close $file
}

# DECAPS BESIDE ANTENNA GATES
# A diode is placed beside the gate that it protects, and legalization can move it a row up or down, so the decaps
# within decap_clearance of every gate of a failing net, in its row and the rows above and below, are taken out
# first, as in the level's own route. Returns their names.
proc clear_antenna_decaps {report} {
  check_antennas -report_file $report
  set file [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $::decap_clearance]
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
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::decap_cells} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  puts "eco: [llength $removed] decaps taken out beside [llength $areas] gates of [expr {[llength $nets] / 2}] nets that fail the antenna check"
  return $removed
}

# ROUTING OF CHANGED NETS
# Every net on a new, resized or moved cell, and each net in extra, loses its wires so that the router connects
# it afresh. The decaps are back by then, so antenna repair first clears the decaps beside the failing gates.
# Fill goes back once routing is clean. Returns the decaps taken out.
proc route_patch {before extra label reports} {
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
  set cleared {}
  set diodes 0
  for {set round 0} {$round < $::antenna_rounds && [check_antennas]} {incr round} {
    lappend cleared {*}[clear_antenna_decaps $reports/antennas_$round.rpt]
    set count [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -iterations 1
    incr diodes [expr {[llength [$block getInsts]] - $count}]
    detailed_route {*}$route_arguments
    set violations [drt::detailed_route_num_drvs]
  }
  set antennas [check_antennas -report_file $reports/antennas.rpt]
  puts "$label: $diodes diodes added, [llength $cleared] decaps taken out for them"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {$violations != 0 || $antennas != 0} {
    error "$label: $violations router violations and $antennas antenna violations, see $reports"
  }
  puts "$label: no router or antenna violations"
  report_design_area
  return $cleared
}

proc report_decaps {label} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::decap_cells} continue
    incr count
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  puts [format "%s: %d decaps, %.0f um^2" $label $count [expr {$area / double([ord::microns_to_dbu 1]) ** 2}]]
}

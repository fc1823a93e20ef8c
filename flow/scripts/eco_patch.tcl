# The netlist's names are the database's with brackets unescaped. kind is Inst or BTerm.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name in the database"
}

# PATCH
# The edits name each existing net by a driver or port, and are resolved before anything changes.
source $build/patch/edits.tcl

set nets {}
foreach {bit ref} $eco_nets {
  switch [lindex $ref 0] {
    pin {
      set iterm [[find_object Inst [lindex $ref 1]] findITerm [lindex $ref 2]]
      dict set nets $bit [$iterm getNet]
    }
    port {
      dict set nets $bit [[find_object BTerm [lindex $ref 1]] getNet]
    }
    new {
      if {[$block findNet [lindex $ref 1]] ne "NULL"} {
        error "eco: net [lindex $ref 1] is already in the database"
      }
      dict set nets $bit [odb::dbNet_create $block [lindex $ref 1]]
    }
  }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each removed cell's place is kept with the input pins that it drove.
set extra {}
set removed_loads {}
foreach name $eco_removed {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend extra $net
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict set removed_loads "[[$load getInst] getName]/[[$load getMTerm] getName]" [cell_centre $inst]
      }
    }
  }
  odb::dbInst_destroy $inst
}

set added {}
foreach entry $eco_added {
  lassign $entry name master
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name is already in the database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name of $master could not be created"
  }
  lappend added $inst
}

foreach entry $eco_connections {
  lassign $entry name pin bit
  set iterm [[find_object Inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend extra [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $nets $bit]
}
global_connect

# Removed cells can leave nets with no pin at all.
set emptied 0
foreach net [lsort -unique $extra] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
set extra [lmap net [lsort -unique $extra] {expr {[catch {$net getName}] ? [continue] : $net}}]
puts "eco: [llength $added] cells added, [llength $eco_removed] removed, [llength $eco_connections] pins connected, $emptied nets emptied"

# PATCH PLACEMENT
# Each new cell starts at the mean of the cells that it connects to. Cells whose neighbours are new as well
# follow them over a few rounds, and legalization then moves only the new cells. With eco_place_at_removed set,
# a new cell that drives a pin that a removed cell drove takes that cell's place instead, so that the wires of
# the inputs they share stay as long as they were.

set spot {}
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set spot [$inst getName] [list $inst [lsort -unique $neighbours]]
}
set is_new {}
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set where {}
set replacing {}
if {[info exists eco_place_at_removed] && $eco_place_at_removed} {
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[dict exists $removed_loads $key]} {
          dict set where [$inst getName] [dict get $removed_loads $key]
          dict set replacing [$inst getName] 1
        }
      }
    }
  }
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  dict for {name entry} $spot {
    if {[dict exists $replacing $name]} continue
    lassign $entry inst neighbours
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $neighbours {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        if {![dict exists $where $other_name]} continue
        lassign [dict get $where $other_name] x y
      } else {
        lassign [cell_centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set where $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $where [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $where [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
place_changed $before

set moves {}
foreach inst $added {
  lassign [dict get $where [$inst getName]] x y
  lassign [cell_centre $inst] legal_x legal_y
  lappend moves [ord::dbu_to_microns [expr {round(abs($legal_x - $x) + abs($legal_y - $y))}]]
}
set moves [lsort -real $moves]
puts [format "eco: legalization moved the new cells by %.1f um at most, %.1f um at the median" \
  [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]


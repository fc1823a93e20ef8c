set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl

# common.tcl asks for eight threads. The trial keeps to the count that make gives it.
set_thread_count $::env(TRIAL_THREADS)

# ROUTED DATABASE
set base $::env(NSG_BASE)
load_routed $base/final.def $base/objects/final
set block [ord::get_db_block]

# The estimator crashes on a single net until it has run once over the whole design. It runs once here, and
# the extracted parasitics are then read again for every net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/objects/final/nsg_$corner.spef
}
report_parasitic_annotation
report_loop "trial base"
report_slack_by_group "trial base" max
puts [format "trial base: setup WNS %.3f ns" [sta::worst_slack -max]]

# The netlist's names are the database's with brackets unescaped. kind is Inst or BTerm.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "trial: no [string tolower $kind] $name in the database"
}

# PATCH
source $build/patch/edits.tcl
set before [instance_record]
remove_fillers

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
      dict set nets $bit [odb::dbNet_create $block [lindex $ref 1]]
    }
  }
}

set extra {}
foreach name $eco_removed {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend extra [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

set added {}
foreach entry $eco_added {
  lassign $entry name master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "trial: $name of $master could not be created"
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
set kept {}
foreach net [lsort -unique $extra] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  } else {
    lappend kept $net
  }
}
set extra $kept
puts "trial: [llength $added] cells added, [llength $eco_removed] removed, [llength $eco_connections] pins connected, $emptied nets emptied"

# PATCH PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, and cells whose neighbours are new as well
# follow them over a few rounds. Legalization then moves only the new cells.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set spot {}
set is_new {}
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
  dict set is_new [$inst getName] 1
}

set where {}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  dict for {name entry} $spot {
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
    error "trial: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $where [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
place_changed $before
check_placement -verbose

set moves {}
foreach inst $added {
  lassign [dict get $where [$inst getName]] x y
  lassign [cell_centre $inst] legal_x legal_y
  lappend moves [ord::dbu_to_microns [expr {round(abs($legal_x - $x) + abs($legal_y - $y))}]]
}
set moves [lsort -real $moves]
puts [format "trial: legalization moved the new cells by %.1f um at most, %.1f um at the median" \
  [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]

# CHANGED NETS
# Every net on a new, resized or moved cell, and every net that lost a pin, gets a parasitic estimate from
# its placed pins. The rest keep their extracted parasitics, so the loop is timed as routed except for the
# patch's own wires.
set touched {}
foreach net $extra {
  dict set touched [$net getName] $net
}
set changed 0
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
puts "trial: $changed cells added, resized or moved, [expr {$changed - [llength $added]}] of them existing cells"

dict for {name net} $touched {
  set found [get_nets -quiet $name]
  if {[llength $found] != 1 || [sta::sta_to_db_net $found] ne $net} {
    error "trial: net $name is not found in the timing graph"
  }
  est::estimate_parasitic_net $found
}
puts "trial: parasitics estimated from placement for [dict size $touched] changed nets, extracted for the rest"
report_parasitic_annotation

# TIMING WITH THE PATCH
report_loop "trial patched"
report_slack_by_group "trial patched" max
puts [format "trial patched: setup WNS %.3f ns" [sta::worst_slack -max]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout}

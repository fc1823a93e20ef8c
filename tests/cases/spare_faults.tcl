source $::env(CASE_SETTINGS)
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

# The first logic spare by name, which the insertion places in cluster 00
proc first_spare_gate {} {
  global block spare_prefix spare_flop
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string equal -length [string length $spare_prefix] [$inst getName] $spare_prefix]} continue
    if {$master eq $spare_flop || [regexp {(tielo|tiehi|antenna[a-z]*)$} $master]} continue
    lappend found [$inst getName]
  }
  if {![llength $found]} {
    error "no spare gate in $::env(CASE_DB)"
  }
  return [$block findInst [lindex [lsort $found] 0]]
}

# The output net of the placed non-spare cell nearest to a point, other than a clock or tie net
proc nearest_logic_net {x y} {
  global block spare_prefix
  set best NULL
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $spare_prefix] [$inst getName] $spare_prefix]} continue
    if {[[$inst getMaster] isBlock] || [regexp {tie(lo|hi)$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      lassign [$inst getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$distance < $best_distance} {
        set best [$iterm getNet]
        set best_distance $distance
      }
    }
  }
  return $best
}

set gate [first_spare_gate]
switch $fault {
  spare_removed {
    puts "case: [$gate getName] ([[$gate getMaster] getName]) destroyed"
    odb::dbInst_destroy $gate
  }
  spare_input_on_logic {
    set input ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    set net [nearest_logic_net {*}[$gate getLocation]]
    $input disconnect
    $input connect $net
    puts "case: [$gate getName]/[[$input getMTerm] getName] now on [$net getName]"
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(CASE_OUT)

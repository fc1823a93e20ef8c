set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
load_routed $build/11_window_route.odb $build/objects/route
set block [ord::get_db_block]

# NETS OF THE CHANGE
# The cells of the change and every net on their pins. Only the new nets among them may be buffered.
proc change_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::window_prefix* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Misses: negative setup or hold slack anywhere, and a slew, load or fanout violation on a net of the change
proc change_misses {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [utl::teeStringEnd]
  set nets [change_nets]
  set violations {}
  foreach line [split $electrical \n] {
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      lappend violations $name
    }
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d violations on the change's nets" $label $setup $hold [llength $violations]]
  expr {$setup < 0 || $hold < 0 || [llength $violations]}
}

set window_prefix window_
set file [open $build/patch/displaced_decaps.txt]
set displaced [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# REPAIR
# A new cell's input on a released net with negative setup slack takes a buffer beside the net's driver, so that
# the released net keeps its own loads and the new branch is driven afresh. Then only the new cells may be sized,
# with every cell of the released layout held. The decaps go out with the fillers and come back as in the place
# stage.
if {[change_misses "window repair before"]} {
  set before [instance_record]
  set decaps [decap_record]
  remove_fillers
  global_route -start_incremental
  set change_cells [lmap inst [$block getInsts] {expr {[string match $window_prefix* [$inst getName]] ? $inst : [continue]}}]
  foreach inst $change_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match $window_prefix* [$net getName]]} continue
      set source [driver $net]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$source eq "" || $slack >= 0} continue
      lassign [$source getLocation] source_x source_y
      lassign [$inst getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
      insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets [$net getName]] \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [lmap value [list $source_x $source_y] {ord::dbu_to_microns $value}] \
        -buffer_name ${window_prefix}branch_buffer -net_name ${window_prefix}branch_net
      puts [format "window repair: %s/%s on %s, slack %.3f ns, %.0f um from its driver %s, buffered beside the driver" \
        [$inst getName] [[$iterm getMTerm] getName] [$net getName] $slack $distance [$source getName]]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![string match $window_prefix* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence sizeup -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  place_changed $before
  lappend displaced {*}[decap_restore $decaps $before]
  route_changes $before {} "window repair" $build/reports
} else {
  puts "window repair: nothing to repair, the routed change is final"
}
set file [open $build/displaced_decaps.txt w]
puts -nonewline $file [join [lmap name $displaced {string cat $name \n}] {}]
close $file
finish_stage $build/final.odb cells
write_def $build/final.def

# TIMING
extract_corners $build/objects/final
report_stage_summary "window final"
foreach inst [$block getInsts] {
  if {![string match $window_prefix* [$inst getName]]} continue
  puts "window cell [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew capacitance fanout}
  report_checks -path_delay min -through $pins -format full_clock_expanded
}
if {[change_misses "window final"]} {
  error "window: misses remain after the repair of the change's nets"
}

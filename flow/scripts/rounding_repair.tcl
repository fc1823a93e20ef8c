set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/scripts/rounding_round.tcl
source flow/eco_settings.tcl
set rounding_prefix eco_
load_routed $build/11_eco_route.odb $build/objects/route
set block [ord::get_db_block]
set displaced [read_names $build/route_displaced_decaps.txt]

# Misses: negative setup or hold slack anywhere, and a slew, load or fanout violation on a net of the patch
proc patch_misses {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [utl::teeStringEnd]
  set nets [patch_nets]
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
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d violations on the patch's nets" $label $setup $hold [llength $violations]]
  expr {$setup < 0 || $hold < 0 || [llength $violations]}
}

# REPAIR
# A new cell's input on a released net with negative setup slack takes a buffer beside the net's driver, so that
# the released net keeps its own loads and the new branch is driven afresh. Then only the patch's cells may be
# sized and only its nets buffered, with every cell and net of the released layout held. The decaps go out with
# the fillers and come back as in the place stage.
if {[patch_misses "eco repair before"]} {
  set before [instance_record]
  set decaps [decap_record]
  remove_fillers
  global_route -start_incremental
  foreach inst [patch_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match $rounding_prefix* [$net getName]]} continue
      set source [driver $net]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$source eq "" || $slack >= 0} continue
      lassign [$source getLocation] source_x source_y
      lassign [$inst getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
      insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets [$net getName]] -load_pins $pin \
        -location [lmap value [list $source_x $source_y] {ord::dbu_to_microns $value}] \
        -buffer_name ${rounding_prefix}branch_buffer -net_name ${rounding_prefix}branch_net
      puts [format "eco repair: %s/%s on %s, slack %.3f ns, %.0f um from its driver %s, buffered beside the driver" \
        [$inst getName] [[$iterm getMTerm] getName] [$net getName] $slack $distance [$source getName]]
    }
  }
  set patch [patch_nets]
  set held {}
  foreach inst [$block getInsts] {
    if {![string match $rounding_prefix* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $patch [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -verbose
  repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence sizeup,buffer -verbose
  repair_timing -hold -hold_margin $eco_repair_hold_margin -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }
  place_changed $before
  lappend displaced {*}[decap_restore $decaps $before]
  lappend displaced {*}[route_patch $before {} "eco repair" $build/reports]
} else {
  puts "eco repair: nothing to repair, the routed patch is final"
}
write_names $build/displaced_decaps.txt $displaced
report_decaps "eco final"
finish_stage $build/final.odb cells
write_def $build/final.def

# TIMING
extract_corners $build/objects/final
report_stage_summary "eco final"
set added [patch_cells]
puts "eco final: [llength $added] cells of the patch"
report_checks -path_delay max -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded
if {[patch_misses "eco final"]} {
  error "eco: misses remain after the repair of the patch's nets"
}

set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/scripts/rounding_round.tcl
source flow/scripts/rounding_clocks.tcl
source flow/eco_settings.tcl
set rounding_prefix eco_
load_routed $build/11_eco_route.def $build/objects/route $build/11_eco_route.guides
set block [ord::get_db_block]
set displaced [read_names $build/route_displaced_decaps.txt]

# Misses: negative setup slack in mode func, negative hold slack with the scan enable free (which times the
# shift paths' hold as well), and a slew, load or fanout violation on a net of the patch. The nets of the patch's
# violations are left in ::overloaded. Setup is read with scan_en and scan_mode at 0, as the functional SDC and
# sign-off's mode func hold them, because the free scan enable also times scan_en's own paths into the clock
# gates and flops at 100 MHz, which no mode has: mode func holds scan_en at 0 and mode shift at 1, with a
# 40 ns period. The derivative's own layout already misses such a path (scan_en to the coefficient clock
# gate's SCE) with the scan enable free.
proc patch_misses {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [utl::teeStringEnd]
  set nets [patch_nets]
  set ::overloaded {}
  foreach line [split $electrical \n] {
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      dict set ::overloaded [$net getName] $net
    }
  }
  set scan_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $scan_ports
  set setup [sta::worst_slack -max]
  unset_case_analysis $scan_ports
  set hold [sta::worst_slack -min]
  puts [format "%s: setup %.3f ns in mode func, hold %.3f ns, %d nets of the patch with a slew, load or fanout violation" \
    $label $setup $hold [dict size $::overloaded]]
  expr {$setup < 0 || $hold < 0 || [dict size $::overloaded]}
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [ord::dbu_to_microns [expr {round($x / [llength $insts])}]] [ord::dbu_to_microns [expr {round($y / [llength $insts])}]]
}

# REPAIR
# A released net that breaks a limit because the patch loads it gives the patch's loads to a buffer among them,
# so that the released driver is back to its own loads and one more. A new cell's input on a released net with
# negative setup slack takes a buffer beside the net's driver, so that the new branch is driven afresh. Then only
# the patch's cells may be sized, with every cell of the released layout held. The decaps go out with the fillers
# and come back as in the place stage.
if {[patch_misses "eco repair before"]} {
  set before [instance_record]
  set decaps [decap_record]
  remove_fillers
  global_route -start_incremental
  dict for {name net} $overloaded {
    set source [driver $net]
    if {$source eq ""} {
      error "eco repair: $name breaks a limit and is driven by a port"
    }
    if {[string match $rounding_prefix* [$source getName]]} {
      error "eco repair: $name breaks a limit and is driven by the patch's [$source getName], which this stage does not size"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $rounding_prefix* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set pins [get_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set location [centre [lmap iterm $loads {$iterm getInst}]]
    insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets $name] -load_pins $pins -location $location \
      -buffer_name ${rounding_prefix}load_buffer -net_name ${rounding_prefix}load_net
    puts "eco repair: $name, driven by [$source getName], gives its [llength $loads] loads in the patch to a buffer at $location um"
  }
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
  # Setup is repaired in mode func, where it is judged.
  set scan_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $scan_ports
  if {[sta::worst_slack -max] < 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {![string match $rounding_prefix* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence sizeup -verbose
    foreach inst $held {
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis $scan_ports
  place_changed $before
  lappend displaced {*}[decap_restore $decaps $before]
  set held_clocks [hold_clock_nets $build/11_eco_route.def]
  check_held_clock_nets $held_clocks {} "eco repair"
  lappend displaced {*}[route_patch $before {} "eco repair" $build/reports]
  release_clock_nets $held_clocks "eco repair"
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

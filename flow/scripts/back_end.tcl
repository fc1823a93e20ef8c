# NET DRIVER
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SLACK BY PATH GROUP
# side is max for setup and min for hold. Endpoints without a path in the group are skipped.
proc report_slack_by_group {label side} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach group {clk_smp clk_fab asynchronous {path delay}} {
    set worst ""
    set total 0.0
    set failing 0
    foreach pin [sta::endpoints] {
      set slack [sta::endpoint_slack $pin $group $side]
      if {$slack eq "Inf" || abs($slack) > 1e29} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "%s: %-12s %-5s WNS %s ns, TNS %.3f ns, %d failing endpoints" $label $group $check \
      [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $total $failing]
  }
}

# CLOCK ARRIVALS
# Late arrivals are read at the slow corner and early ones at the fast corner. Registers on port paths are the
# endpoints of paths from the data inputs, recovery checks included, and the start points of paths to the outputs.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    if {[$path_end is_path_delay] || ![$path_end is_check]} continue
    dict set found [get_full_name [[$path_end target_clk_path] pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}

proc report_clock_arrivals {label} {
  set at_ports [port_registers]
  foreach clock {clk_smp clk_fab} {
    set late {}
    set early {}
    set slews {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set name [get_full_name $pin]
      dict set late $name [get_property $pin arrival_max_rise]
      dict set early $name [get_property $pin arrival_min_rise]
      lappend slews [get_property $pin slew_max]
    }
    foreach {side arrivals} [list late $late early $early] {
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_pin none
      set count 0
      dict for {name time} $arrivals {
        if {$name ni $at_ports} continue
        incr count
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin $name
        }
      }
      puts [format "%s: %s %-5s arrival min %.3f mean %.3f max %.3f ns, %d port registers within %.3f ns of the mean (%s)" \
        $label $clock $side [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $count $worst $worst_pin]
    }
    puts [format "%s: %s clock pin slew at most %.0f ps at the slow corner, %d registers" \
      $label $clock [expr {1000 * [tcl::mathfunc::max {*}$slews]}] [llength $slews]]
  }
}

# SETUP REPAIR
# repair_timing can leave runs of rebuffer cells in series, each with one load, which add about 0.1 ns apiece to
# their paths. The runs are removed after the first pass, and a second pass repairs without new buffers, unless
# the caller keeps them.
proc buffer_chains {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
    set input [[$inst findITerm A] getNet]
    set drivers [lmap iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    set siblings [llength [lmap iterm [$input getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    set feeds_one [expr {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 &&
                         [string match rebuffer* [[lindex $loads 0] getName]]}]
    set fed_alone [expr {[llength $drivers] == 1 && $siblings == 1 && [string match rebuffer* [[lindex $drivers 0] getName]]}]
    if {$feeds_one || $fed_alone} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc repair_setup {margin parasitics {remove_chains 1}} {
  repair_timing -setup -setup_margin $margin -verbose
  if {!$remove_chains} {
    return
  }
  set names [buffer_chains]
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    error "repair: only [llength $cells] of [llength $names] chained buffers found by name"
  }
  puts "repair: [llength $cells] chained rebuffer cells removed"
  if {[llength $cells]} {
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
    }
    remove_buffers {*}$cells
    if {$parasitics eq "-global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics $parasitics
  }
  repair_timing -setup -setup_margin $margin -sequence unbuffer,sizedown,sizeup,swap,clone,split -verbose
}

# The D pins of the state registers, where the next-state logic that the ECO changes ends. Scan, reset and
# clock pins are timed by their own checks.
proc state_inputs {registers} {
  return [get_pins -of_objects $registers -filter "direction == input && name == D"]
}

# LOOP RESERVE
# Repair holds the section recursion to a bound that keeps the 1.5 ns for the ECO's rounding. The bound is the
# flow's own, and the sign-off constraints time the recursion against the period. With loop_any_start set it
# holds every path into the states' D pins, whatever its start point.
proc reserve_loop {} {
  set registers [get_cells $::section_registers]
  if {[llength $registers] == 0} {
    error "reserve_loop: no section state register matches $::section_registers"
  }
  if {[info exists ::loop_any_start] && $::loop_any_start} {
    set_max_delay $::loop_max_delay -to [state_inputs $registers]
  } else {
    set_max_delay $::loop_max_delay -from $registers -to $registers
  }
}

# SECTION LOOP
# The loop's logic is the delay from the launching register's output to the capturing register's input, with
# the 5% derate. The plan holds it to 7.0 ns without the derate. Its slack counts against the reserve's bound
# where that is set.
proc path_logic {path} {
  set points [get_property $path points]
  set logic [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list $logic [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}

# Start points into a section's states: its own states, its feed stage, its active coefficient word, another
# section's registers, or any other register or port.
proc loop_start_class {start section} {
  if {![regexp {g_section\[(\d+)\]\.u_section\.(\S+)} $start -> from rest]} {
    return other
  }
  if {$from != $section} {
    return "section $from"
  }
  if {[string match y* $rest]} {
    return states
  }
  if {[string match g_feed.* $rest]} {
    return "feed stage"
  }
  return coefficients
}

proc report_loop_path {label section class path} {
  lassign [path_logic $path] logic from to
  puts [format "%s: into section %s states from %-12s %.3f ns of logic with the derate, %.3f ns without, from %s to %s, slack %.3f ns" \
    $label $section $class $logic [expr {$logic / 1.05}] $from $to [get_property $path slack]]
}

proc report_loop {label} {
  set registers [get_cells $::section_registers]
  set path [lindex [find_timing_paths -path_delay max -from $registers -to $registers] 0]
  if {$path eq ""} {
    error "report_loop: no path between the section state registers"
  }
  lassign [path_logic $path] logic from to
  puts [format "%s: section loop %.3f ns of logic with the derate, %.3f ns without, from %s to %s, slack %.3f ns" \
    $label $logic [expr {$logic / 1.05}] $from $to [get_property $path slack]]

  # Worst path into each section's states by start point, each class searched on its own
  set starts {}
  set sections {}
  set others [all_inputs]
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {![regexp {g_section\[(\d+)\]\.u_section\.} $name -> section]} {
      lappend others $cell
      continue
    }
    dict lappend starts $section $cell
    if {[string match *.u_section.y* $name]} {
      dict lappend sections $section $cell
    }
  }
  foreach section [lsort -integer [dict keys $sections]] {
    set states [state_inputs [dict get $sections $section]]
    set classes {}
    dict for {from cells} $starts {
      foreach cell $cells {
        dict lappend classes [loop_start_class "[get_full_name $cell]/Q" $section] $cell
      }
    }
    # A path object lives only until the next search, so each is printed at once.
    dict for {class cells} $classes {
      set path [lindex [find_timing_paths -path_delay max -from $cells -to $states] 0]
      if {$path ne ""} {
        report_loop_path $label $section $class $path
      }
    }
    set path [lindex [find_timing_paths -path_delay max -from $others -to $states] 0]
    if {$path ne ""} {
      report_loop_path $label $section other $path
    }
  }
}

# STAGE SUMMARY
proc report_stage_summary {label} {
  report_loop $label
  report_slack_by_group $label max
  report_slack_by_group $label min
  report_clock_arrivals $label
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# EXTRACTED PARASITICS
# The platform's rules are nominal. The slow and fast views scale every capacitance by the spread of the kit's
# other rule sets (1.12 and 0.88), as sign-off does. Cut resistances are taken from the technology LEF, because
# the flow's RC settings are estimates.
proc extract_corners {folder} {
  set tech [ord::get_db_tech]
  set layer ""
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "CUT" &&
              [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  file mkdir $folder
  write_spef $folder/nsg_typ.spef
  set spef [open $folder/nsg_typ.spef]
  set text [read $spef]
  close $spef
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "extract: $folder/nsg_typ.spef has no *C_UNIT 1 PF line"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $folder/nsg_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
    if {$corner in [sta::scenes]} {
      read_spef -corner $corner $folder/nsg_$corner.spef
    }
  }
}

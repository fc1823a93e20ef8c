source flow/scripts/common.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $build/views
set output $views/nsg_${mode}_$corner.sdc

# LAYOUT AT ONE CORNER
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $views/nsg_$corner.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
read_constraints constraints/nsg_$mode.sdc
set written $build/logs/views/handoff_${mode}_$corner.written.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp -digits 6 $written

# WRITTEN CONSTRAINTS
# The written file is evaluated with every command recorded, and object queries return tagged name lists.
set reader [interp create]
foreach query {get_ports get_clocks get_pins get_cells get_nets} {
  interp alias $reader $query {} apply {{query names} {list @$query $names}} $query
}
interp alias $reader current_design {} apply {{args} {expr {[llength $args] ? "" : {@current_design {}}}}}
$reader eval {
  set commands {}
  proc unknown {args} {
    lappend ::commands $args
    return ""
  }
}
set file [open $written]
$reader eval [read $file]
close $file
set commands [$reader eval {set commands}]
interp delete $reader

# PORT GROUPS
# Names are given in bus form where every bit of a bus is in the list, and as all_inputs or all_outputs where
# the list is every port of that direction.
proc names {objects} {
  lsort -dictionary [lmap object $objects {get_full_name $object}]
}
set all_ports [names [get_ports *]]
set inputs [names [all_inputs]]
set outputs [names [all_outputs]]

proc port_list {names} {
  set names [lsort -dictionary -unique $names]
  if {$names eq $::inputs} {
    return {[all_inputs]}
  }
  if {$names eq $::outputs} {
    return {[all_outputs]}
  }
  set words {}
  set done {}
  foreach name $names {
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      lappend words $name
      continue
    }
    if {[dict exists $done $bus]} continue
    set bits [lsearch -all -inline -glob $::all_ports "$bus\\\[*\\\]"]
    set held [lmap bit $bits {expr {$bit in $names ? $bit : [continue]}}]
    if {[llength $held] == [llength $bits]} {
      lappend words "$bus\[*\]"
      dict set done $bus 1
    } else {
      lappend words $name
    }
  }
  return "\[get_ports [braced $words]\]"
}

proc braced {names} {
  set text [join $names]
  return [expr {[llength $names] > 1 || [string match {*[[]*} $text] ? "{$text}" : $text}]
}

proc number {value digits} {
  set text [format %.${digits}f $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {.0} text
  return $text
}

proc render {word} {
  if {[llength $word] == 2 && [string index [lindex $word 0] 0] eq "@"} {
    lassign $word query names
    if {$query eq "@get_ports"} {
      return [port_list $names]
    }
    if {$query eq "@current_design"} {
      return {[current_design]}
    }
    return "\[[string range $query 1 end] [braced $names]\]"
  }
  if {[string is double -strict $word] && [string first . $word] >= 0} {
    return [number $word 4]
  }
  return $word
}

proc render_command {words} {
  join [lmap word $words {render $word}]
}

# REFERENCE ARRIVALS
# A port delay given against a reference pin counts from that register's clock arrival at this corner. The late
# arrival serves the max delays and the early one the min delays, as OpenSTA times them.
proc reference_arrival {pin side} {
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "handoff: no $side clock arrival at $pin"
  }
  return $arrival
}

# SORTING
set sections {clocks {} mode {} environment {} derates {} exceptions {}}
set port_delays {}
set references {}
foreach words $commands {
  set command [lindex $words 0]
  switch -- $command {
    create_clock - set_propagated_clock - set_clock_uncertainty {
      dict lappend sections clocks [render_command $words]
    }
    set_case_analysis {
      dict lappend sections mode [render_command $words]
    }
    set_load - set_max_fanout - set_driving_cell {
      dict lappend sections environment $words
    }
    set_timing_derate {
      dict lappend sections derates [render_command $words]
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      dict lappend sections exceptions [render_command $words]
    }
    set_input_delay - set_output_delay {
      set value [lindex $words 1]
      set clock ""
      set side ""
      set reference ""
      set ports {}
      set flags {}
      for {set i 2} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -clock { set clock [lindex [lindex $words [incr i]] 1] }
          -reference_pin { set reference [lindex [lindex $words [incr i]] 1] }
          -min - -max { set side [string range $word 1 end] }
          -add_delay {}
          default {
            if {[llength $word] == 2 && [lindex $word 0] eq "@get_ports"} {
              set ports [lindex $word 1]
            } else {
              lappend flags $word
            }
          }
        }
      }
      if {$clock eq "" || $side eq "" || [llength $flags] || [llength $ports] != 1} {
        error "handoff: unexpected port delay: $words"
      }
      set delay $value
      if {$reference ne ""} {
        set arrival [reference_arrival $reference $side]
        dict set references $clock $reference $side $arrival
        set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      }
      set port [lindex $ports 0]
      if {[dict exists $port_delays $clock $command $port $side]} {
        error "handoff: $port has more than one $side $command on $clock"
      }
      dict set port_delays $clock $command $port $side [list $delay $value]
    }
    default {
      error "handoff: no rule for $command in the written constraints"
    }
  }
}

# ENVIRONMENT
# Commands that differ only in their ports are merged. A driving cell's zero input transitions are the defaults.
proc merge {commands} {
  set merged {}
  foreach words $commands {
    set objects [lsearch -all -inline -glob $words @get_ports*]
    set rest [lmap word $words {expr {[string match @get_ports* $word] ? [continue] : $word}}]
    foreach option {-input_transition_rise -input_transition_fall} {
      set at [lsearch -exact $rest $option]
      if {$at >= 0 && [lindex $rest $at+1] == 0} {
        set rest [lreplace $rest $at $at+1]
      }
    }
    foreach object $objects {
      dict lappend merged $rest {*}[lindex $object 1]
    }
    if {![llength $objects]} {
      dict set merged $rest {}
    }
  }
  set lines {}
  dict for {rest ports} $merged {
    set line [render_command $rest]
    if {[llength $ports]} {
      append line " " [port_list $ports]
    }
    lappend lines $line
  }
  return $lines
}

# WRITING
set text "# Generated by flow/scripts/handoff_sdc.tcl from constraints/nsg_$mode.sdc, as OpenSTA read it\n"
append text "# on $build/final.odb with the $corner corner alone. It holds for the $corner corner only.\n"
append text "\n# CLOCKS\n"
append text [join [dict get $sections clocks] \n] \n
if {[llength [dict get $sections mode]]} {
  append text "\n# MODE\n" [join [dict get $sections mode] \n] \n
}
append text "\n# DRIVERS AND LOADS\n" [join [merge [dict get $sections environment]] \n] \n
append text "\n# DERATES\n" [join [dict get $sections derates] \n] \n

set clock_order [lmap words $commands {
  if {[lindex $words 0] ne "create_clock"} continue
  lindex $words [expr {[lsearch -exact $words -name] + 1}]
}]
foreach clock [lsort -unique [dict keys $port_delays]] {
  if {$clock ni $clock_order} {
    lappend clock_order $clock
  }
}
foreach clock $clock_order {
  if {![dict exists $port_delays $clock]} continue
  set by_command [dict get $port_delays $clock]
  append text "\n# [string toupper $clock] PORTS\n"
  if {[dict exists $references $clock]} {
    set mean [number [mean_clock_arrival $clock] 4]
    dict for {pin arrivals} [dict get $references $clock] {
      append text "# Budgets count from the mean $clock arrival at the registers, $mean ns at this corner.\n"
      append text "# The register nearest it, [regsub {/[^/]*$} $pin {}], is reached\n"
      append text "# [number [dict get $arrivals min] 4] ns early and [number [dict get $arrivals max] 4] ns late.\n"
      append text "# Input delays add that arrival to the budget, and output delays take it off.\n"
    }
  }
  dict for {command by_port} $by_command {
    set groups {}
    dict for {port sides} $by_port {
      dict lappend groups $sides $port
    }
    dict for {sides ports} $groups {
      foreach side {max min} {
        if {![dict exists $sides $side]} continue
        lassign [dict get $sides $side] delay budget
        append text "$command -clock $clock -$side [number $delay 4] [port_list $ports]"
        append text "  ;# budget [number $budget 4]\n"
      }
    }
  }
}

if {[llength [dict get $sections exceptions]]} {
  append text "\n# CROSSINGS\n" [join [dict get $sections exceptions] \n] \n
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "handoff: $output written, [dict size $port_delays] clocks with port delays"

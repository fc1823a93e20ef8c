set side $::env(CHECK_SIDE)
set tolerance 0.010                  ;# ns

# PORT TABLE
# One row for each signal port that is not a clock source and each check, with the worst slack of the paths
# that start or end there, or "none" where no constrained path does.
proc write_port_table {file {skipped {}}} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set table [open $file.part w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $skipped} continue
    set direction [get_property [get_ports $port] direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach path_end [find_timing_paths $end [get_ports $port] -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $table "port $port $check $worst"
    }
  }
  puts $table end
  close $table
  file rename -force $file.part $file
}

# OpenSTA only warns when a name matches nothing, so any warning while a file is read stops the session.
proc read_quietly {label script} {
  set openroad [llength [info commands utl::teeStringBegin]]
  if {$openroad} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $script} message]
  set log [expr {$openroad ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
  if {!$openroad} {
    puts -nonewline $log
  }
  if {$failed} {
    error "$label: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error)[^\n]*|\[(?:WARNING|ERROR) [^\n]*} $log]
  if {[llength $warnings]} {
    error "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

switch -- $side {
  block {
    # BLOCK TIMING
    # The routed database with the repository's constraints, as sign-off reads them, and the extracted SPEF.
    set build $::env(NSG_BUILD)
    set corner $::env(CHECK_CORNER)
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_db $build/final.odb
    read_spef $build/views/nsg_$corner.spef
    set ::clock_tree_built 1
    read_quietly constraints/nsg_$::env(CHECK_MODE).sdc {
      read_sdc constraints/nsg_$::env(CHECK_MODE).sdc
    }
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
      }
    }
    write_port_table $::env(CHECK_TABLE) $supplies
    puts "block: $::env(CHECK_TABLE) written from $build/final.odb at the $corner corner"
  }

  views {
    # VIEW TIMING
    # The netlist and SPEF views with the kit's and the SRAMs' Liberty, and the hand-off SDC. A warning in any
    # read, such as a name that matches nothing, stops the session before its table is written.
    set views $::env(NSG_BUILD)/views
    set corner $::env(CHECK_CORNER)
    set sdc $::env(CHECK_SDC)
    if {![file readable $sdc]} {
      error "views: $sdc is missing"
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_quietly $views/nsg.v {
      read_verilog $views/nsg.v
      link_design nsg
    }
    read_quietly $views/nsg_$corner.spef {
      read_spef $views/nsg_$corner.spef
    }
    read_quietly $sdc {
      read_sdc $sdc
    }
    write_port_table $::env(CHECK_TABLE)
    puts "views: nsg.v, nsg_$corner.spef and $sdc read without a warning, $::env(CHECK_TABLE) written"
  }

  compare {
    # COMPARISON
    # Every mode and corner must have both tables whole, the same rows, and slacks within the tolerance.
    proc fail {message} {
      puts "FAIL handoff-sdc: $message"
      exit 1
    }
    source [file join [file dirname [info script]] port_table.tcl]

    set worst 0.0
    set worst_row none
    set compared 0
    set misses {}
    foreach pair $::env(CHECK_PAIRS) {
      set block [read_table $::env(CHECK_BLOCK)/block_$pair.txt]
      set views [read_table $::env(CHECK_TABLES)/views_$pair.txt]
      if {[lsort [dict keys $block]] ne [lsort [dict keys $views]]} {
        fail "$pair: the tables list different ports"
      }
      set pair_worst 0.0
      dict for {row reference} $block {
        set slack [dict get $views $row]
        if {($reference eq "none") != ($slack eq "none")} {
          lappend misses "$pair $row: block $reference, views $slack"
          continue
        }
        if {$reference eq "none"} continue
        incr compared
        set difference [expr {abs($slack - $reference)}]
        set pair_worst [expr {max($pair_worst, $difference)}]
        if {$difference > $worst} {
          set worst $difference
          set worst_row "$pair $row"
        }
        if {$difference > $::tolerance} {
          lappend misses [format "%s %s: block %.4f, views %.4f ns" $pair $row $reference $slack]
        }
      }
      set timed [llength [lsearch -all -not [dict values $block] none]]
      if {!$timed} {
        fail "$pair: no port has a constrained path in the block's table"
      }
      puts [format "handoff-sdc: %-11s %4d port slacks, largest difference %.2f ps" $pair $timed \
        [expr {1000 * $pair_worst}]]
    }
    if {[llength $misses]} {
      foreach miss [lrange $misses 0 9] {
        puts "handoff-sdc: $miss"
      }
      fail [format "%d of %d port slacks differ from the block's by more than %.0f ps, largest %.1f ps (%s)" \
        [llength $misses] $compared [expr {1000 * $tolerance}] [expr {1000 * $worst}] $worst_row]
    }
    puts [format "PASS handoff-sdc: %d port slacks in %s within %.1f ps of the routed block (at most %.0f ps)" \
      $compared $::env(CHECK_PAIRS) [expr {1000 * $worst}] [expr {1000 * $tolerance}]]
  }

  default {
    error "CHECK_SIDE must be block, views or compare"
  }
}

set side $::env(CHECK_SIDE)
set bound 0.020                      ;# ns, on setup at inputs and outputs
set port_patterns {dac_* seq_* ahb_* irq rst_* scan_*}

switch -- $side {
  model {
    # BLACK BOX
    # The Liberty view is instantiated alone in a wrapper with the same ports, and timed with the hand-off SDC
    # of its corner. The kit's Liberty gives the input driver.
    set corner $::env(CHECK_CORNER)
    set model $::env(CHECK_MODEL)
    set sdc $::env(CHECK_SDC)
    foreach file [list $model $sdc] {
      if {![file readable $file]} {
        error "model: $file is missing"
      }
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_liberty $model
    set cell [get_lib_cells */nsg]
    if {[llength $cell] != 1} {
      error "model: [llength $cell] cells named nsg in the Liberty files"
    }

    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} continue
      if {![regexp {^([^\[]+)(\[[0-9]+:[0-9]+\])?$} [$port bus_name] -> name range]} {
        error "model: unexpected port [$port bus_name]"
      }
      lappend names $name
      lappend declarations "  [get_property $port direction] $range $name;"
      lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper [file rootname $::env(CHECK_TABLE)].v
    set file [open $wrapper w]
    puts $file "module nsg_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  nsg u_model ([join $connections {, }]);"
    puts $file endmodule
    close $file
    read_verilog $wrapper
    link_design nsg_model

    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    set warnings [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $log]
    if {$failed || [llength $warnings]} {
      error "model: $sdc did not read cleanly: [expr {$failed ? $message : [lindex $warnings 0]}]"
    }

    # PORT TABLE
    # Setup and hold slack at each port, with the same rows as the block's table.
    set table [open $::env(CHECK_TABLE).part w]
    foreach port [lsort -dictionary [lmap port [get_ports $port_patterns] {get_full_name $port}]] {
      set end [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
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
    file rename -force $::env(CHECK_TABLE).part $::env(CHECK_TABLE)
    puts "model: $model timed with $sdc, $::env(CHECK_TABLE) written"
  }

  compare {
    # COMPARISON
    # A difference is the view's slack less the block's, so a positive one means the view is optimistic.
    # Setup differences are bounded. Hold is printed only, because a Liberty arc has one delay where the
    # block has an early and a late one.
    proc fail {message} {
      puts "FAIL timing-model: $message"
      exit 1
    }
    source [file join [file dirname [info script]] port_table.tcl]

    set misses {}
    set summary {}
    foreach corner $::env(CHECK_CORNERS) {
      set block [read_table $::env(CHECK_BLOCK)/block_func_$corner.txt]
      set model [read_table $::env(CHECK_TABLES)/model_$corner.txt]
      set worst {setup {0.0 none} hold {0.0 none}}
      set compared 0
      dict for {row slack} $model {
        lassign $row port check
        if {![dict exists $block $row]} {
          fail "$corner: the block's table has no row $row"
        }
        set reference [dict get $block $row]
        if {($reference eq "none") != ($slack eq "none")} {
          lappend misses "$corner $row: block $reference, model $slack"
          continue
        }
        if {$reference eq "none"} continue
        if {$check eq "setup"} {
          incr compared
        }
        set difference [expr {$slack - $reference}]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
          dict set worst $check [list $difference $port]
        }
        if {$check eq "setup" && abs($difference) > $bound} {
          lappend misses [format "%s %s: block %.4f, model %.4f ns" $corner $row $reference $slack]
        }
      }
      if {!$compared} {
        fail "$corner: no port has a setup path in both tables"
      }
      lassign [dict get $worst setup] setup setup_port
      lassign [dict get $worst hold] hold hold_port
      puts [format "timing-model: %-4s %3d ports, largest difference in setup %+.1f ps (%s), in hold %+.1f ps (%s)" \
        $corner $compared [expr {1000 * $setup}] $setup_port [expr {1000 * $hold}] $hold_port]
      lappend summary [format "%s %+.1f" $corner [expr {1000 * $setup}]]
    }
    if {[llength $misses]} {
      foreach miss [lrange $misses 0 9] {
        puts "timing-model: $miss"
      }
      fail [format "%d port setup slacks differ from the block's by more than %.0f ps, largest: %s ps" \
        [llength $misses] [expr {1000 * $bound}] [join $summary {, }]]
    }
    puts [format "PASS timing-model: setup at every port within %.0f ps of the routed block, largest: %s ps" \
      [expr {1000 * $bound}] [join $summary {, }]]
  }

  default {
    error "CHECK_SIDE must be model or compare"
  }
}

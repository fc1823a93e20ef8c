set_thread_count 8
source $::env(NSG_SETTINGS)
set build $::env(NSG_BUILD)

# STAGE LOADING
proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {db} {
  read_libraries
  read_db $db
  set_dont_use [get_lib_cells [lmap cell $::dont_use_cells {string cat */ $cell}]]
  read_constraints constraints/nsg_func.sdc
  free_scan_enable
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# The flow times the functional mode with scan_en and scan_mode free. Repair leaves nets under case analysis
# alone, so the scan enable would keep thousands of unbuffered loads, and shift paths would go unrepaired.
# Both get the clk_smp scan ports' budget in place of the case analysis. Their paths into clk_fab flops
# then count as crossings and keep the 10 ns bound.
proc free_scan_enable {} {
  set ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $ports
  set_input_delay -clock clk_smp -max 2.5 $ports
  set_input_delay -clock clk_smp -min 0.0 $ports
}

# OpenSTA only warns when an SDC name matches nothing, so any warning while the file is read stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# STAGE CHECKS
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [[$inst getMaster] getName] [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $placed] placed, inside the core, on grid, no overlap"
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# Before detailed placement the cells are not on the rails yet, so the grid is checked for the macros alone.
proc check_supplies {placed} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "supplies: [llength $floating] supply pins on no net, first: [lindex $floating 0]"
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net {*}[expr {$placed ? "" : "-floorplanning"}]} message]
    set log [utl::teeStringEnd]
    if {$failed || [regexp {\[(WARNING|ERROR) } $log]} {
      error "supplies: check_power_grid -net $net failed $message"
    }
  }
  puts "supplies: every supply pin on a net, VDD and VSS grids connected[expr {$placed ? "" : " to the macros"}]"
}

# supplies: none before the grid, macros until detailed placement, then cells
proc finish_stage {db {supplies none}} {
  check_macros
  if {$supplies ne "none"} {
    check_supplies [expr {$supplies eq "cells"}]
  }
  check_constrained
  write_db $db
}

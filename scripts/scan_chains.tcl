source scripts/load_design.tcl

proc fail {message} {
  puts "FAIL scan: $message"
  exit 1
}

set design $::env(CHECK_NETLIST)
if {[catch {load_design $design} message]} {
  fail $message
}
set block [ord::get_db_block]
set chain_count $::env(CHECK_CHAINS)
if {[catch {source flow/spare_settings.tcl} message]} {
  fail "spare settings: $message"
}

# CLOCK ROOTS
# A flop's clock is the port reached from its CLK pin through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[input_pin $inst] getNet]
    } else {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return [expr {$net eq "NULL" ? "nothing" : [[lindex [$net getBTerms] 0] getName]}]
}

# CHAINS
# Each chain is followed back from scan_out through buffers, inverters and each flop's Q to its SCD, and
# must arrive at the scan_in of the same index.
set arguments {}
set lengths {}
set seen {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$index\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set invert 0
  while 1 {
    if {[catch {net_driver $net} driver]} {
      fail "chain $index: $driver"
    }
    if {$driver eq "NULL"} {
      set start [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        $bterm getName
      }]
      if {[llength $start] != 1 || [lindex $start 0] ne "scan_in\[$index\]"} {
        fail "chain $index reaches [expr {[llength $start] ? [join $start {, }] : {an undriven net}}] after [llength $flops] flops, not scan_in\[$index\]"
      }
      break
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_buffer $inst]} {
      set net [[input_pin $inst] getNet]
    } elseif {[is_inverter $inst]} {
      set invert [expr {!$invert}]
      set net [[input_pin $inst] getNet]
    } elseif {[is_flop $inst] && $pin in {Q Q_N}} {
      if {[dict exists $seen $inst]} {
        fail "chain $index passes [$inst getName] a second time"
      }
      dict set seen $inst $index
      if {$pin eq "Q_N"} {
        set invert [expr {!$invert}]
      }
      set scd [$inst findITerm SCD]
      if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        fail "chain $index stops at [$inst getName], which has no connected SCD"
      }
      lappend flops $inst
      set net [$scd getNet]
    } else {
      fail "chain $index stops at [$inst getName] ([[$inst getMaster] getName]) pin $pin after [llength $flops] flops"
    }
  }

  if {![llength $flops]} {
    fail "chain $index holds no flop"
  }
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_smp clk_fab}} {
    fail "chain $index is clocked from [join $clocks {, }]"
  }
  set clock [lindex $clocks 0]
  puts [format "chain %d: %d flops on %s%s, first %s, last %s" $index [llength $flops] $clock \
    [expr {$invert ? ", inverted" : ""}] [[lindex $flops end] getName] [[lindex $flops 0] getName]]
  lappend arguments "+length$index=[llength $flops]" "+invert$index=$invert" \
    "+fabric$index=[expr {$clock eq {clk_fab}}]"
  lappend lengths [llength $flops]
}

# FLOPS OFF THE CHAINS
# Every cell with a CLK pin but no gated clock output is a flop, and must stand in a chain. Spare flops are
# the exception, since their scan pins are tied until a metal change uses them.
set spare_flops {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" || [dict exists $seen $inst]} continue
  if {[string equal -length [string length $spare_prefix] [$inst getName] $spare_prefix]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend strays [$inst getName]
  }
}
foreach name [lsort $spare_flops] {
  puts "off the chains: $name, spare flop, tied, off the chains until a metal change stitches it in"
}
puts "spare flops off the chains: [llength $spare_flops]"
if {[llength $strays]} {
  fail "[llength $strays] flops outside every chain, such as [join [lrange [lsort $strays] 0 4] {, }]"
}

set output [open $::env(CHECK_CHAIN_ARGS) w]
puts $output [join $arguments "\n"]
close $output
puts "chains: $chain_count traced from $design, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

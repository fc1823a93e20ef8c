source scripts/load_design.tcl

proc fail {message} {
  puts "FAIL gating: $message"
  exit 1
}

set design $::env(CHECK_DESIGN)
if {[catch {load_design $design} message]} {
  fail $message
}
set minimum $::env(CHECK_GATED_MIN)

# CLOCK SOURCES
# A flop's clock source is the first cell other than a buffer or inverter on the way back from its CLK pin.
proc clock_source {iterm} {
  global source_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "an unconnected CLK pin"
  }
  set start [$net getName]
  if {[info exists source_of($start)]} {
    return $source_of($start)
  }
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      set source [expr {[llength $ports] ? "port [lindex $ports 0]" : "an undriven net"}]
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[input_pin $inst] getNet]
      continue
    }
    set source [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "gate" : [[$inst getMaster] getName]}]
    break
  }
  set source_of($start) $source
  return $source
}

# SHARE
set flops 0
set gated 0
set ungated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop $inst]} continue
  incr flops
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL"} {
    fail "[$inst getName] has no CLK pin"
  }
  if {[catch {clock_source $clk} source]} {
    fail "[$inst getName]: $source"
  }
  if {$source eq "gate"} {
    incr gated
  } else {
    dict lappend ungated $source [$inst getName]
  }
}
if {$flops == 0} {
  fail "no flop in $design"
}

# Ungated flops by source, with a few names each.
dict for {source names} $ungated {
  puts [format "ungated: %4d flops clocked from %s, such as %s" [llength $names] $source \
    [join [lrange [lsort $names] 0 2] {, }]]
}
set share [expr {double($gated) / $flops}]
set line [format "%d of %d flops (%.1f%%) behind sg13g2_slgcp_1 in %s, at least %.0f%% required" \
  $gated $flops [expr {100 * $share}] $design [expr {100 * $minimum}]]
if {$share >= $minimum} {
  puts "PASS gating: $line"
} else {
  fail $line
}

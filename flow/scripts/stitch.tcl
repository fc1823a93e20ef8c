source flow/scripts/common.tcl
load_stage $build/5_gplace.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port reached by tracing its CLK pin back through clock gates and buffers.
proc clock_port {net} {
  global port_of
  set start [$net getName]
  if {[info exists port_of($start)]} {
    return $port_of($start)
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "stitch: clock net $start passes through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set port_of($start) [[lindex [$net getBTerms] 0] getName]
  return $port_of($start)
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $domain]} {
    error "stitch: [$inst getName] is clocked from $domain, which has no chains"
  }
  dict lappend flops $domain $inst
}

# ORDER BY LOCATION
# Flops are ordered along a serpentine of horizontal strips, five rows high, and each domain's order is cut
# into equal runs, so that every chain covers a compact band of the core.
set strip [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {insts} {
  global strip
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [expr {([$box yMin] + [$box yMax]) / 2 / $strip}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc distance {inst bterm} {
  set a [$inst getBBox]
  set b [$bterm getBBox]
  return [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])}]
}

set chains {}
set index 0
dict for {domain count} $scan_chains {
  set ordered [serpentine [dict get $flops $domain]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {($part * $total) / $count}]
    set last [expr {(($part + 1) * $total) / $count - 1}]
    set chain [lrange $ordered $first $last]

    # Start each chain at the end nearer to its scan_in pin.
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[distance [lindex $chain end] $scan_in] < [distance [lindex $chain 0] $scan_in]} {
      set chain [lreverse $chain]
    }

    # No chain may end on a synchronizer's first stage, so the last flop that is not one moves to the end.
    if {[string match *meta_q* [[lindex $chain end] getName]]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![string match *meta_q* [[lindex $chain $position] getName]]} break
      }
      if {$position < 0} {
        error "stitch: chain $index holds synchronizer first stages only"
      }
      set moved [lindex $chain $position]
      set chain [linsert [lreplace $chain $position $position] end $moved]
    }
    lappend chains [list $index $domain $chain]
    incr index
  }
}

# WIRING
# Each SCD still loops back to its own Q from the scan stage. It is moved to the scan_in net or to the Q net
# of the flop before it, and the last Q drives scan_out in place of the tie cell that the RTL left there.
foreach entry $chains {
  lassign $entry index domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts [format "chain %d: %s, %d flops, %s to %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# CHAIN LENGTHS
# Chains never mix domains, and within each domain the lengths differ by one flop at most. A spread over the
# target is reported here and fails the floorplan check, but the stage goes on.
dict for {domain count} $scan_chains {
  set lengths {}
  foreach entry $chains {
    if {[lindex $entry 1] eq $domain} {
      lappend lengths [llength [lindex $entry 2]]
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "stitch: $count chains on $domain of $shortest to $longest flops"
  if {$longest - $shortest > $scan_length_spread * $longest} {
    puts "stitch: WARNING chain lengths on $domain differ by more than [expr {round(100 * $scan_length_spread)}]%"
  }
}

finish_stage $build/6_stitch.odb macros

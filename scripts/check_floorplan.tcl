# TARGETS
# The specification's and the plan's figures. The flow's settings are held to them too.
set target_utilization 0.54
set target_aspect 1.5
set target_halo 40.0
set target_burst_channel 150.0
set target_burst_halo 10.0
set target_top_layer Metal5
set target_supply_layer TopMetal1
set target_chains {clk_smp 6 clk_fab 2}
set target_spread 0.10
set roles {
  RM_IHPSG13_1P_256x64_c2_bm_bist {coef north R0}
  RM_IHPSG13_1P_256x32_c2_bm_bist {markov west R0}
  RM_IHPSG13_1P_256x48_c2_bm_bist {alias south MX}
  RM_IHPSG13_1P_1024x16_c2_bm_bist {envelope south MX}
}
set sides {
  east {dac_*}
  west {ahb_* irq clk_fab rst_fab_n}
  south {seq_* scan_* clk_smp rst_smp_n}
}

set failures 0
proc pass {message} {
  puts "PASS $message"
}
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# INPUTS
foreach name {CHECK_DB CHECK_STAGE NSG_BUILD NSG_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {$::env(CHECK_STAGE) ni {global detailed}} {
  puts "FAIL CHECK_STAGE is $::env(CHECK_STAGE), not global or detailed"
  exit 1
}
set detailed [expr {$::env(CHECK_STAGE) eq "detailed"}]
set floorplan_db $::env(NSG_BUILD)/2_floorplan.odb
foreach file [list $::env(CHECK_DB) $floorplan_db $::env(NSG_SETTINGS)] {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
source $::env(NSG_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# SETTINGS
foreach {name target} [list core_utilization $target_utilization core_aspect $target_aspect macro_halo $target_halo \
    burst_channel $target_burst_channel burst_halo $target_burst_halo scan_length_spread $target_spread] {
  if {[set $name] == $target} {
    pass "setting $name is $target"
  } else {
    fail "setting $name is [set $name], the target is $target"
  }
}
if {$scan_chains eq $target_chains} {
  pass "setting scan_chains is $target_chains"
} else {
  fail "setting scan_chains is $scan_chains, the target is $target_chains"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set highest [lindex [split $signal_layers -] 1]
if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $top_level} {
  fail "setting signal_layers $signal_layers reaches above $target_top_layer"
} else {
  pass "setting signal_layers $signal_layers stays at or below $target_top_layer"
}

# OUTLINE AND STARTING UTILIZATION
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set line [format "starting utilization %.2f%% on a %s x %s um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {abs($utilization - $target_utilization) <= 0.01} { pass $line } else { fail $line }
set line [format "core aspect %.3f" $aspect]
if {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} { pass $line } else { fail $line }

# MACROS
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend found [list [[$inst getMaster] getName] [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
set bursts {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
    lappend bursts $inst
  }
}
if {[llength $bursts] != 2} {
  fail "[llength $bursts] burst macros, the plan has 2"
  set bursts {NULL NULL}
}
lassign $bursts burst0 burst1
set halo [ord::microns_to_dbu $target_halo]
set keepouts {}
set counts {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set name [$inst getName]
  if {$inst eq $burst0} {
    set expected {burst0 south MX}
  } elseif {$inst eq $burst1} {
    set expected {burst1 none R0}
  } elseif {[dict exists $roles $master]} {
    set expected [dict get $roles $master]
  } else {
    fail "$name ($master) has no place in the plan"
    continue
  }
  lassign $expected role edge orient
  if {[$inst getOrient] eq $orient} {
    pass "$role $name is $orient"
  } else {
    fail "$role $name is [$inst getOrient], the plan has $orient"
  }
  dict incr counts $role
  switch $edge {
    north { set flush [expr {[$core yMax] - [$box yMax]}] }
    south { set flush [expr {[$box yMin] - [$core yMin]}] }
    west { set flush [expr {[$box xMin] - [$core xMin]}] }
  }
  if {$edge eq "none"} {
  } elseif {$flush >= 0 && $flush < [ord::microns_to_dbu 0.5]} {
    pass "$role $name stands on the $edge edge"
  } else {
    fail "$role $name is [um $flush] um off the $edge edge"
  }
  set halos [list $halo $halo $halo $halo]
  if {$inst eq $burst0} {
    lset halos 3 [ord::microns_to_dbu $target_burst_halo]
  }
  if {$inst eq $burst1} {
    lset halos 1 [ord::microns_to_dbu $target_burst_halo]
  }
  lassign $halos left bottom right top
  lappend keepouts [list $name [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach {role low high} {coef 1 2 markov 1 1 alias 1 1 envelope 1 1} {
  set count [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
  if {$count < $low || $count > $high} { fail "$count $role macros, the plan has $low to $high" }
}
set coef_row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend coef_row [$inst getBBox] }
}
if {[llength $coef_row]} {
  set west [tcl::mathfunc::min {*}[lmap box $coef_row {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $coef_row {$box xMax}]]
  set offset [expr {($west + $east - [$core xMin] - [$core xMax]) / 2}]
  set line "coefficient row [um $offset] um off the core's centre line"
  if {abs($offset) <= [ord::microns_to_dbu 1.0]} { pass $line } else { fail $line }
}
if {$burst0 ne "NULL" && $burst1 ne "NULL"} {
  set low [$burst0 getBBox]
  set high [$burst1 getBBox]
  set channel [expr {[$high yMin] - [$low yMax]}]
  if {[$high xMin] == [$low xMin] && $channel == [ord::microns_to_dbu $target_burst_channel]} {
    pass "burst[1] stands [um $channel] um above burst[0]"
  } else {
    fail "burst[1] is [um $channel] um above burst[0] and [um [expr {[$high xMin] - [$low xMin]}]] um across"
  }
}

# SHAPER SECTIONS
# With two sections the plan sets the coefficient macros 40 um apart (rounded up to the site grid), and places the sections' state registers
# side by side in the middle half of the core's width above its centre line, section 0 to the west, each feed
# stage within 100 um of its section's states, each shadow word within 150 um of its own macro's pin edge and
# inside its span, and lanes 0 and 1 west of section 0.
proc centroid {pattern} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
set coef_macros [lsort -integer -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  list [[$inst getBBox] xMin] $inst
}]]
if {[llength $coef_macros] == 2} {
  set west_box [[lindex $coef_macros 0 1] getBBox]
  set east_box [[lindex $coef_macros 1 1] getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  set line "coefficient macros [um $gap] um apart"
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if {$gap >= [ord::microns_to_dbu $target_halo] && $gap < [ord::microns_to_dbu $target_halo] + $site} {
    pass "$line, 40 um on the site grid"
  } else {
    fail $line
  }
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarter [expr {[$core dx] / 4}]
  set states {}
  foreach section {0 1} {
    set states_at [centroid "u_shaper.g_section\\\[$section\\\].u_section.y*"]
    set feed_at [centroid "u_shaper.g_section\\\[$section\\\].u_section.g_feed.*"]
    set shadow_at [centroid "u_shaper.g_section\\\[$section\\\].u_coef.*"]
    if {$states_at eq "" || $feed_at eq "" || $shadow_at eq ""} {
      fail "section $section has no state, feed-stage or shadow registers by name"
      set states_at [list 0 0]
      lappend states $states_at
      continue
    }
    lappend states $states_at
    lassign $states_at x y
    set line "section $section states at [um $x] [um $y] um"
    if {$y > $middle_y && abs($x - $middle_x) <= $quarter} {
      pass "$line, in the middle of the north half"
    } else {
      fail "$line, outside the middle of the north half"
    }
    set distance [expr {round(hypot([lindex $feed_at 0] - $x, [lindex $feed_at 1] - $y))}]
    set line "section $section feed stage [um $distance] um from its states"
    if {$distance <= [ord::microns_to_dbu 100]} { pass $line } else { fail $line }
    set macro_box [[lindex $coef_macros $section 1] getBBox]
    lassign $shadow_at x y
    set line "section $section shadow word [um [expr {[$macro_box yMin] - $y}]] um below its macro"
    if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax] && [$macro_box yMin] - $y <= [ord::microns_to_dbu 150]} {
      pass $line
    } else {
      fail "$line, or outside its span"
    }
  }
  set line "section states at x [um [lindex $states 0 0]] and [um [lindex $states 1 0]] um"
  if {[lindex $states 0 0] < [lindex $states 1 0]} { pass "$line, section 0 to the west" } else { fail "$line, section 0 not to the west" }
  foreach lane {0 1} {
    set lane_at [centroid "g_lane\\\[$lane\\\].u_lane.*"]
    if {$lane_at eq ""} {
      fail "lane $lane has no registers by name"
      continue
    }
    set line "lane $lane at x [um [lindex $lane_at 0]] um"
    if {[lindex $lane_at 0] < [lindex $states 0 0]} { pass "$line, west of section 0" } else { fail "$line, not west of section 0" }
  }
}

# KEEP-OUTS
# Cells are judged once they are legalized. Before that the rows hold the keep-outs.
set intruders 0
foreach inst [expr {$detailed ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {!$detailed} {
  puts "NOTE cells in keep-outs are not judged before detailed placement"
} elseif {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell inside a macro keep-out"
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      incr rows
    }
  }
}
if {$rows} { fail "$rows rows reach into macro keep-outs" } else { pass "no row reaches into a macro keep-out" }
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
  if {$burst0 ne "NULL" && $burst1 ne "NULL"} {
    set box [$blockage getBBox]
    if {[$box xMin] < [[$burst0 getBBox] xMax] && [[$burst0 getBBox] xMin] < [$box xMax] &&
        [$box yMin] < [[$burst1 getBBox] yMin] && [[$burst0 getBBox] yMax] < [$box yMax]} {
      fail "a placement blockage covers the burst channel"
    }
  }
}
if {$hard} { fail "$hard hard placement blockages" } else { pass "$soft soft channel blockages, no hard one" }

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set at [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set layer [[$box getTechLayer] getName]
  }
  set on [lindex [lsort -integer -stride 2 -index 1 $at] 0]
  if {$edge eq "" || $on ne $edge} {
    fail "$name is on the $on edge, the plan has [expr {$edge eq "" ? "none" : $edge}]"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fail "$name is on $layer, above $target_top_layer"
  }
  set pin_at($name) [list [$box xMin] [$box yMin]]
}
pass "every signal pin checked for its edge and layer"
set south [expr {[$die xMax] - [$die xMin]}]
set clock_x [lindex $pin_at(clk_smp) 0]
if {abs($clock_x - $south / 2) <= $south / 6} {
  pass "clk_smp enters the south edge at [um $clock_x] um, in its middle third"
} else {
  fail "clk_smp enters the south edge at [um $clock_x] um, outside its middle third"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  set inside 0
  foreach name [array names pin_at ahb_*] {
    set y [lindex $pin_at($name) 1]
    if {$y >= [$box yMin] && $y <= [$box yMax]} { incr inside }
  }
  if {$inside} { fail "$inside AHB pins face the markov macro" } else { pass "no AHB pin faces the markov macro" }
}

# SUPPLY AND ROUTING LAYERS
set top_metal2 0
set high_signal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_signal }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} { incr top_metal2 }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $target_supply_layer} {
        fail "supply pin [$bterm getName] has a shape on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findBTerm $net] eq "NULL"} { fail "no $net pin" }
}
if {$top_metal2} { fail "$top_metal2 shapes on TopMetal2" } else { pass "no shape on TopMetal2" }
if {$high_signal} { fail "$high_signal signal wire shapes above $target_top_layer" } else { pass "no signal wire above $target_top_layer" }

# SCAN CHAINS
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
  }
  return $loads
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} { lappend inputs $candidate }
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

if {$detailed} {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { lappend flops $inst }
    if {[string match sg13g2_df* $master]} { incr plain }
  }
  if {$plain} { fail "$plain flops without scan" } else { pass "[llength $flops] flops, every one a scan flop" }

  set enable [[$block findBTerm scan_en] getNet]
  set enabled {}
  foreach load [buffered_loads $enable] {
    if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCE"} { dict set enabled [$load getInst] 1 }
  }
  set loose 0
  foreach inst $flops {
    if {![dict exists $enabled $inst]} { incr loose }
  }
  if {$loose} { fail "$loose scan flops without scan_en on SCE" } else { pass "scan_en reaches every SCE" }

  set chained {}
  set lengths {}
  set expected [concat {*}[lmap {domain count} $target_chains {lrepeat $count $domain}]]
  for {set index 0} {$index < [llength $expected]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $index has no scan_in"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set ending ""
    while {$ending eq ""} {
      set next {}
      set outputs {}
      foreach load [buffered_loads $net] {
        if {[string match *BTerm* $load]} {
          if {[string match scan_out* [$load getName]]} { lappend outputs [$load getName] }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {[llength $outputs] && [llength $next]} {
        set ending "[join $outputs] in mid-chain"
      } elseif {[llength $outputs]} {
        set ending [join $outputs]
      } elseif {[llength $next] != 1 || [dict exists $chained [lindex $next 0]]} {
        set ending "a net with [llength $next] scan loads"
      } else {
        set flop [lindex $next 0]
        dict set chained $flop $index
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
      }
    }
    set domains [lsort -unique [lmap flop $chain {clock_root [$flop findITerm CLK]}]]
    set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "nothing"}]
    set line "chain $index: [llength $chain] flops on $domains, ends at $ending after $last"
    if {$ending ne "scan_out\[$index\]" || $domains ne [lindex $expected $index] || [string match *meta_q* $last]} {
      fail $line
    } else {
      pass $line
    }
    lappend lengths [llength $chain]
  }
  set missing [expr {[llength $flops] - [dict size $chained]}]
  if {$missing} { fail "$missing scan flops in no chain" } else { pass "every scan flop in one chain" }
  dict for {domain count} $target_chains {
    set own {}
    foreach length $lengths kind $expected {
      if {$kind eq $domain} { lappend own $length }
    }
    if {![llength $own]} continue
    set longest [tcl::mathfunc::max {*}$own]
    set shortest [tcl::mathfunc::min {*}$own]
    set line "[llength $own] chains on $domain of $shortest to $longest flops"
    if {$longest - $shortest <= $target_spread * $longest} { pass $line } else { fail $line }
  }
  set line "all chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  puts "NOTE $line, the spread between domains follows from their flop counts"
} else {
  puts "NOTE scan chains are not judged before detailed placement"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

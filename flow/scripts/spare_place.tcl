set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
source $::env(NSG_SPARE_SETTINGS)
source flow/scripts/spare_common.tcl
set base $::env(NSG_BASE)
file mkdir $build/reports
load_routed $base/final.def $base/objects/final
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1]
report_stage_summary "spare base"
set base_setup [sta::worst_slack -max]
set base_hold [sta::worst_slack -min]
puts [format "spare base: worst setup slack %.3f ns, worst hold slack %.3f ns" $base_setup $base_hold]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# GRID
set core [$block getCoreArea]
lassign $spare_grid columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set margin [expr {round($spare_row_margin * $dbu)}]
set radius [expr {round($spare_cluster_radius * $dbu)}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cluster point lies in a row, clear of the row's ends, and its cells' reach stays off every blockage.
proc point_clear {x y} {
  set in_row 0
  foreach segment $::segments {
    lassign $segment x1 y1 x2 y2
    if {$y >= $y1 && $y < $y2 && $x >= $x1 + $::margin && $x <= $x2 - $::margin} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach blockage $::blockages {
    lassign $blockage x1 y1 x2 y2
    if {$x + $::radius > $x1 && $x - $::radius < $x2 && $y + $::radius > $y1 && $y - $::radius < $y2} {
      return 0
    }
  }
  return 1
}

# A point that is not clear moves to the nearest clear place in a row of its own grid cell: the row's middle,
# at the grid column or the nearest row end or blockage edge.
set points {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    if {[point_clear $x $y]} {
      lappend points [list $x $y]
      continue
    }
    set best {}
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      set row_y [expr {($y1 + $y2) / 2}]
      if {abs($row_y - $y) > $pitch_y / 2} continue
      set candidates [list [expr {min(max($x, $x1 + $margin), $x2 - $margin)}]]
      foreach blockage $blockages {
        lappend candidates [expr {[lindex $blockage 0] - $radius}] [expr {[lindex $blockage 2] + $radius}]
      }
      foreach candidate $candidates {
        if {abs($candidate - $x) > $pitch_x / 2 || ![point_clear $candidate $row_y]} continue
        set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $candidate $row_y]
        }
      }
    }
    if {[llength $best]} {
      lappend points [lrange $best 1 2]
    } else {
      puts [format "spare grid: no clear place in the grid cell of %.1f %.1f um, dropped" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
puts [format "spare grid: %d by %d, pitch %.1f by %.1f um, %d cluster points" $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $points]]

# REACH
# Every logic cell must lie within spare_reach of a cluster point.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]} continue
  lappend logic_cells $inst
}
set worst_reach 0
foreach inst $logic_cells {
  lassign [inst_centre $inst] cx cy
  set nearest 1e12
  foreach point $points {
    set nearest [expr {min($nearest, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
  }
  if {$nearest > $worst_reach} {
    set worst_reach $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "spare reach: every logic cell within %.1f um of a cluster point, farthest %s" \
  [expr {$worst_reach / double($dbu)}] $worst_cell]
if {$worst_reach > $spare_reach * $dbu} {
  error "spare: $worst_cell lies farther than $spare_reach um from every cluster point"
}

# DOMAINS AND LEAVES
# A cluster takes the domain of most registers within the leaf reach of its point, and the nearest
# qualifying leaf of that domain for its flop.
set clock_net_info [clock_nets]
set registers {}
dict for {name info} $clock_net_info {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] &&
        ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [list {*}[inst_centre [$iterm getInst]] [lindex $info 0]]
    }
  }
}
set reach [expr {$spare_leaf_reach * $dbu}]
set leaves {}
dict for {name info} $clock_net_info {
  lassign $info domain gate kind sinks
  if {$kind ne "leaf" || $gate eq "-" || $sinks > $spare_leaf_sinks || $name in $spare_leaf_excluded} continue
  set pins {}
  foreach iterm [[$block findNet $name] getITerms] {
    lappend pins [inst_centre [$iterm getInst]]
  }
  lappend leaves [list $name $domain $gate $sinks $pins]
}
puts "spare leaves: [llength $leaves] gated leaves of at most $spare_leaf_sinks sinks driven by a tree buffer"

set plan {}
set used {}
set leaf_rows {}
set cluster 0
foreach point $points {
  lassign $point x y
  set counts [dict create clk_smp 0 clk_fab 0]
  set nearest {}
  foreach register $registers {
    lassign $register rx ry domain
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance <= $reach} {
      dict incr counts $domain
    }
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $domain]
    }
  }
  if {[dict get $counts clk_smp] + [dict get $counts clk_fab] == 0} {
    set domain [lindex $nearest 1]
  } elseif {[dict get $counts clk_fab] > [dict get $counts clk_smp]} {
    set domain clk_fab
  } else {
    set domain clk_smp
  }
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf name leaf_domain gate sinks pins
    set distance 1e12
    foreach pin $pins {
      set distance [expr {min($distance, abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y))}]
    }
    if {$leaf_domain ne $domain || $distance > $reach || [dict exists $used $name]} continue
    lappend candidates [list $distance $name $gate $sinks]
  }
  set chosen -
  set short_hold 0
  set short_setup 0
  foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate distance name gate sinks
    lassign [leaf_margins $name] hold setup
    if {$hold < $spare_leaf_hold} {
      incr short_hold
      continue
    }
    if {$setup < $base_setup + $spare_leaf_setup} {
      incr short_setup
      continue
    }
    set chosen $name
    dict set used $name 1
    lassign [leaf_figures $name] fanout slew arrival
    lappend leaf_rows [list [format %02d $cluster] $name $domain $gate $fanout $slew $arrival $hold $setup \
      [expr {$distance / double($dbu)}]]
    break
  }
  if {$chosen eq "-"} {
    puts [format "spare leaves: cluster %02d at %.1f %.1f um (%s) has no qualifying leaf within %.0f um, so no flop:\
      %d leaves of its domain there, %d short of hold slack, %d short of setup slack" \
      $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain $spare_leaf_reach \
      [llength $candidates] $short_hold $short_setup]
  }
  lappend plan [list [format %02d $cluster] $x $y $domain $chosen]
  incr cluster
}

# NAMES
# Every name is checked before the database changes, and a name that the netlist holds stops the stage.
set cells {}
foreach entry $plan {
  lassign $entry cluster x y domain leaf
  foreach {master count} $spare_mix {
    if {$master eq $spare_flop && $leaf eq "-"} continue
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $cluster $master [spare_name $cluster $master $index]]
    }
  }
  if {[$block findNet "${spare_prefix}${cluster}_tie_lo"] ne "NULL"} {
    error "spare: net ${spare_prefix}${cluster}_tie_lo is already in the netlist"
  }
}
foreach cell $cells {
  if {[$block findInst [lindex $cell 2]] ne "NULL"} {
    error "spare: [lindex $cell 2] is already in the netlist"
  }
}

# SITES
# Only the spares' tie nets and leaves are routed, and every other wire stays, so a spare may take only free sites
# where the released wires leave its connected pins reachable: no Metal1 shape over the cell, and no Metal2 or Via1
# shape across the row within 0.36 um of a connected pin. Each row keeps its free gaps and those shapes as
# sorted intervals.
set before [instance_record]
set decaps [decap_record]
remove_fillers
set db [ord::get_db]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_list [lsort -integer -index 0 [lsort -integer -index 2 $row_list]]

set row_index_by_y {}
set index 0
foreach row $row_list {
  dict lappend row_index_by_y [lindex $row 0] $index
  incr index
}

# Occupied spans of each row: placed cells and Metal1 wire shapes
array set taken {}
array set blocked {}
set row_height [expr {[lindex $row_list 0 1] - [lindex $row_list 0 0]}]
set row_bottom [lindex $row_list 0 0]
proc row_range {y1 y2} {
  set first [expr {max(0, int(floor(($y1 - $::row_bottom) / double($::row_height))))}]
  set last [expr {int(floor(($y2 - 1 - $::row_bottom) / double($::row_height)))}]
  set found {}
  for {set band $first} {$band <= $last} {incr band} {
    set y [expr {$::row_bottom + $band * $::row_height}]
    if {[dict exists $::row_index_by_y $y]} {
      lappend found {*}[dict get $::row_index_by_y $y]
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach index [row_range [$box yMin] [$box yMax]] {
    lappend taken($index) [list [$box xMin] [$box xMax]]
  }
}
set clearance [expr {round(0.36 * $dbu)}]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        set layer Via1
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer eq "Metal1"} {
        foreach index [row_range [$box yMin] [$box yMax]] {
          lappend taken($index) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      } elseif {$layer in {Metal2 Via1}} {
        foreach index [row_range [$box yMin] [$box yMax]] {
          lappend blocked($index) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
}

foreach {name net_patches} [read_patches $base/final.def] {
  foreach patch $net_patches {
    lassign $patch layer x1 y1 x2 y2
    if {$layer eq "Metal1"} {
      foreach index [row_range $y1 $y2] {
        lappend taken($index) [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
      }
    } elseif {$layer eq "Metal2"} {
      foreach index [row_range $y1 $y2] {
        lappend blocked($index) [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
      }
    }
  }
}

# Free gaps of a row between its occupied spans
proc gaps {index} {
  lassign [lindex $::row_list $index] y1 y2 x1 x2
  set spans [expr {[info exists ::taken($index)] ? [lsort -integer -index 0 $::taken($index)] : {}}]
  set found {}
  set x $x1
  foreach span $spans {
    lassign $span left right
    if {$left > $x} {
      lappend found [list $x [expr {min($left, $x2)}]]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $x2} {
    lappend found [list $x $x2]
  }
  return $found
}

# Each connected pin's Metal1 span in x, from the cell's origin
proc pin_spans {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[$master getName] in {sg13g2_tiehi sg13g2_antennanp} || [$mterm getIoType] eq "OUTPUT" && [$master getName] ne "sg13g2_tielo"} continue
    set left 1e9
    set right -1e9
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
      }
    }
    lappend spans [list $left $right]
  }
  return $spans
}

# A pin is reachable where its whole span lies outside every blocked interval of the row, since the router
# picks its own access point on the pin.
proc reachable {index x spans} {
  set intervals [expr {[info exists ::blocked($index)] ? $::blocked($index) : {}}]
  foreach span $spans {
    set left [expr {$x + [lindex $span 0]}]
    set right [expr {$x + [lindex $span 1]}]
    foreach interval $intervals {
      if {[lindex $interval 1] > $left && [lindex $interval 0] < $right} {
        return 0
      }
    }
  }
  return 1
}

# INSERTION
# The tie cells go first, so that each tie net fans out from the middle of its cluster, then the widest cells.
# Each takes the reachable place nearest its cluster point.
set points_by_cluster {}
foreach entry $plan {
  dict set points_by_cluster [lindex $entry 0] [lrange $entry 1 2]
}
set spares {}
foreach cell [lsort -integer -decreasing -index 3 [lmap cell $cells {
    list {*}$cell [expr {[lindex $cell 1] eq "sg13g2_tielo" ? 1000000 : [[$db findMaster [lindex $cell 1]] getWidth]}]}]] {
  lassign $cell cluster master name
  set master_object [$db findMaster $master]
  set width [$master_object getWidth]
  set spans [pin_spans $master_object]
  lassign [dict get $points_by_cluster $cluster] px py
  set candidates {}
  foreach index [row_range [expr {$py - $radius}] [expr {$py + $radius}]] {
    lassign [lindex $row_list $index] y1 y2 x1 x2 site orient
    set dy [expr {abs(($y1 + $y2) / 2 - $py)}]
    foreach gap [gaps $index] {
      lassign $gap left right
      set left [expr {max($left, $px - $radius - $width)}]
      set right [expr {min($right, $px + $radius + $width)}]
      set left [expr {$x1 + int(ceil(($left - $x1) / double($site))) * $site}]
      for {set x $left} {$x + $width <= $right} {incr x $site} {
        set distance [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$distance > $radius} continue
        set clear 1
        foreach blockage $blockages {
          lassign $blockage bx1 by1 bx2 by2
          if {$x + $width > $bx1 && $x < $bx2 && $y2 > $by1 && $y1 < $by2} {
            set clear 0
          }
        }
        if {$clear} {
          lappend candidates [list $distance $index $x]
        }
      }
    }
  }
  set placed 0
  foreach candidate [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
    lassign $candidate distance index x
    if {![reachable $index $x $spans]} continue
    lassign [lindex $row_list $index] y1 y2 x1 x2 site orient
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus PLACED
    lappend taken($index) [list $x [expr {$x + $width}]]
    lappend spares $inst
    set placed 1
    break
  }
  # A flop that finds no place leaves its cluster without one, like a cluster without a leaf.
  if {!$placed && $master eq $spare_flop} {
    set position [lsearch -index 0 $plan $cluster]
    lset plan $position 4 -
    set leaf_rows [lsearch -all -inline -index 0 -not $leaf_rows $cluster]
    puts [format "spare leaves: cluster %s has no free and reachable place for its flop within %.0f um, so no flop" \
      $cluster $spare_cluster_radius]
  } elseif {!$placed} {
    error [format "spare: no free and reachable place for %s within %.0f um of its cluster point" $name $spare_cluster_radius]
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

foreach entry $plan {
  lassign $entry cluster x y domain leaf
  set tie [odb::dbNet_create $block "${spare_prefix}${cluster}_tie_lo"]
  $tie setSigType SIGNAL
  foreach inst $spares {
    if {![string match "${spare_prefix}${cluster}_*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $tie
      continue
    }
    if {$master in {sg13g2_tiehi sg13g2_antennanp}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [$block findNet $leaf]
      } else {
        $iterm connect $tie
      }
    }
  }
}
global_connect

# Each spare must stay near its point and off every blockage.
foreach inst $spares {
  set cluster [lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0]
  lassign [dict get $points_by_cluster $cluster] x y
  lassign [inst_centre $inst] cx cy
  if {abs($cx - $x) + abs($cy - $y) > $radius} {
    error [format "spare: %s lies %.1f um from its cluster point" [$inst getName] \
      [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]]
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      error "spare: [$inst getName] lies on a blockage"
    }
  }
}
set displaced [decap_restore $decaps $before]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RECORDS
set file [open $build/spare_plan.tsv w]
puts $file "cluster\tx_um\ty_um\tdomain\tleaf"
foreach entry $plan {
  lassign $entry cluster x y domain leaf
  puts $file [format "%s\t%.2f\t%.2f\t%s\t%s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain $leaf]
}
close $file
set file [open $build/leaves_before.tsv w]
puts $file "cluster\tleaf\tdomain\tgate\tsinks\tslew_ns\tinsertion_ns\thold_ns\tsetup_ns\tdistance_um"
foreach row $leaf_rows {
  puts $file [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f" {*}$row]
}
close $file
set file [open $build/routed_nets.txt w]
foreach entry $plan {
  lassign $entry cluster x y domain leaf
  puts $file "${spare_prefix}${cluster}_tie_lo"
  if {$leaf ne "-"} {
    puts $file $leaf
  }
}
close $file
set file [open $build/displaced_decaps.txt w]
puts -nonewline $file [join [lmap name $displaced {string cat $name \n}] {}]
close $file
set flops [llength [lsearch -all -index 4 -not $plan -]]
puts [format "spare: %d clusters, %d cells, %d flops, %d clusters without a flop, %d decaps displaced" \
  [llength $plan] [llength $spares] $flops [expr {[llength $plan] - $flops}] [llength $displaced]]
set file [open $build/base_timing.txt w]
puts $file [format "setup %.4f\nhold %.4f" $base_setup $base_hold]
close $file
write_def $build/10_spare_place.def
write_db $build/10_spare_place.odb

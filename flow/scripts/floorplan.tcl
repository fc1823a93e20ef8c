source flow/scripts/common.tcl
load_stage $build/1_synth.odb
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# Tie cells are split first, since one tie cell can drive buffers that drive several outputs.
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# remove_buffers with an empty list strips every buffer in the design, so the list is checked first.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
set abc_cells [get_cells -quiet $abc_buffers]
if {[llength $abc_cells] != [llength $abc_buffers]} {
  error "netlist: only [llength $abc_cells] of [llength $abc_buffers] buffers found by name"
}
if {[llength $abc_cells]} {
  remove_buffers {*}$abc_cells
}
eliminate_dead_logic

# CLOCK GATES AND FLOPS
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_lgcp_1"} {
    error "netlist: [$inst getName] is an inferred clock gate"
  }
  if {$master eq "sg13g2_slgcp_1"} {
    if {![string match *.u_cell [$inst getName]]} {
      error "netlist: clock gate [$inst getName] is not inside nsg_clock_gate"
    }
    incr gates
  }
  if {[string match sg13g2_*df* $master]} {
    incr flops
  }
}
puts "netlist: $flops flops, $gates clock gates"

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_target / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
puts [format "core: %.2f x %.2f um from the rule" $core_width $core_height]

# An outline fixed at a level's first floorplan stands in its settings as core_size {width height}.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core: %.2f x %.2f um (%.4f mm2) for %.4f mm2 of cells and %.4f mm2 of macros, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's own tracks miss the cells' grid. These follow the site (0.48 um) and a ninth of the row (0.42 um).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
set roles {
  RM_IHPSG13_1P_256x64_c2_bm_bist coef
  RM_IHPSG13_1P_256x32_c2_bm_bist markov
  RM_IHPSG13_1P_256x48_c2_bm_bist alias
  RM_IHPSG13_1P_1024x32_c2_bm_bist burst
  RM_IHPSG13_1P_1024x16_c2_bm_bist envelope
}
set found {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $master]} {
    error "floorplan: macro [$inst getName] ($master) has no place in the plan"
  }
  dict lappend found [dict get $roles $master] $inst
}
foreach {role count} {markov 1 alias 1 burst 2 envelope 1} {
  if {![dict exists $found $role] || [llength [dict get $found $role]] != $count} {
    error "floorplan: the plan needs $count $role macro(s)"
  }
}
set coef [dict get $found coef]
if {[llength $coef] > 2} {
  error "floorplan: the north row holds two coefficient macros, so [llength $coef] sections need a new floorplan"
}
lassign [dict get $found burst] burst0 burst1

set core [$block getCoreArea]
set site_dbu [$site getWidth]
proc snap_x {x {round_up 0}} {
  global core site_dbu
  return [expr {[$core xMin] + (($x - [$core xMin] + ($round_up ? $site_dbu - 1 : 0)) / $site_dbu) * $site_dbu}]
}
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "floorplan: [$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
  }
}
set gap [ord::microns_to_dbu $macro_gap]

# North row: coefficient macros centred over the shaper, pins down
set row_width [expr {([llength $coef] - 1) * $gap}]
foreach inst $coef {
  incr row_width [[$inst getMaster] getWidth]
}
set x [expr {([$core xMin] + [$core xMax] - $row_width) / 2}]
foreach inst $coef {
  set master [$inst getMaster]
  place_at $inst [snap_x $x 1] [expr {[$core yMax] - [$master getHeight]}] R0
  set x [expr {[[$inst getBBox] xMax] + $gap}]
}

# South row: burst[0], envelope and alias from the south-east corner westward, pins up
set x [$core xMax]
foreach inst [list $burst0 [dict get $found envelope] [dict get $found alias]] {
  set x [snap_x [expr {$x - [[$inst getMaster] getWidth]}]]
  place_at $inst $x [$core yMin] MX
  set x [expr {$x - $gap}]
}

# burst[1] above burst[0], pin edges facing across the channel
set channel [ord::microns_to_dbu $burst_channel]
place_at $burst1 [[$burst0 getBBox] xMin] [expr {[[$burst0 getBBox] yMax] + $channel}] R0

# markov on the west edge, pins down towards its control logic in the south-west corner
set markov [dict get $found markov]
place_at $markov [$core xMin] [expr {[$core yMin] + [ord::microns_to_dbu $markov_lift]}] R0

# KEEP-OUTS
# Each keep-out is {inst left bottom right top}, in dbu beyond the macro's edges.
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [macro_insts] {
  set sides [list $halo $halo $halo $halo]
  if {$inst eq $burst0} {
    lset sides 3 [ord::microns_to_dbu $burst_halo]
  }
  if {$inst eq $burst1} {
    lset sides 1 [ord::microns_to_dbu $burst_halo]
  }
  lappend keepouts [list $inst {*}$sides]
}

# A macro inside the keep-out of another means the core is too small for this plan.
set keepout_boxes {}
foreach keepout $keepouts {
  lassign $keepout inst left bottom right top
  set box [$inst getBBox]
  lappend keepout_boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  foreach other [macro_insts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] - $left < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $right &&
        [$box yMin] - $bottom < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $top} {
      error "floorplan: [$other getName] lies inside the keep-out of [$inst getName]"
    }
  }
}

# Rows are cut out of every keep-out, so that no cell, repair buffer or filler can be placed there later.
set rows_before [llength [$block getRows]]
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keepout $keepout_boxes {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < [$box yMax] && [$box yMin] < $y2} {
      lappend cuts [list $x1 $x2]
    }
  }
  set free {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if {$x1 > $start} {
      lappend free [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach span $free {
    lassign $span x1 x2
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($x2 - $x1) / $site_dbu}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$row_count $site $x1 $origin_y $orient HORIZONTAL $sites $site_dbu
    incr row_count
  }
}
puts "rows: $rows_before rows cut into $row_count around [llength $keepouts] keep-outs"

# CHANNEL BLOCKAGES
# Where two macros face each other across a channel between one row and channel_blockage_width wide inside
# their keep-outs, a soft blockage keeps global placement from filling it and crowding its mouths. The burst
# channel is left open, since its capture flops belong there.
set limit [ord::microns_to_dbu $channel_blockage_width]
set narrowest [$site getHeight]
set blockages 0
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    lassign [lindex $keepout_boxes $i] ax1 ay1 ax2 ay2
    lassign [lindex $keepout_boxes $j] bx1 by1 bx2 by2
    set a [lindex $keepouts $i 0]
    set b [lindex $keepouts $j 0]
    if {[lsort [list $a $b]] eq [lsort [list $burst0 $burst1]]} continue
    set area {}
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    if {$overlap_y > 0 && -$overlap_x >= $narrowest && -$overlap_x <= $limit} {
      set area [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
    }
    if {$overlap_x > 0 && -$overlap_y >= $narrowest && -$overlap_y <= $limit} {
      set area [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
    }
    if {$area ne ""} {
      set blockage [odb::dbBlockage_create $block {*}$area]
      $blockage setSoft
      puts "channel: soft blockage between [$a getName] and [$b getName] at [lmap value $area {ord::dbu_to_microns $value}]"
      incr blockages
    }
  }
}
puts "channels: $blockages soft blockages"

# PINS
# Pins keep clear of macro bodies along each edge, by the halo for the bus and stream pins, and by a few
# microns for the sample clock, which enters through the macro gap nearest the middle of the south edge.
proc edge_spans {edge clearance} {
  global core
  set reach [ord::microns_to_dbu $::macro_halo]
  set clear [ord::microns_to_dbu $clearance]
  if {$edge in {west east}} {
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
  }
  set blocked {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    switch $edge {
      west { set near [expr {[$box xMin] - [$core xMin] <= $reach}] }
      east { set near [expr {[$core xMax] - [$box xMax] <= $reach}] }
      south { set near [expr {[$box yMin] - [$core yMin] <= $reach}] }
    }
    if {!$near} continue
    if {$edge in {west east}} {
      lappend blocked [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
    } else {
      lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
    }
  }
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

proc widest {spans} {
  return [lindex [lsort -decreasing -command {apply {{a b} {
    expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}}}} $spans] 0]
}

proc place_pin_row {names edge span} {
  global core_margin die_width die_height pin_layer_vertical pin_layer_horizontal
  lassign $span low high
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set pitch [ord::microns_to_dbu 0.42]
    set size {1.0 0.3}
  } else {
    set layer $pin_layer_vertical
    set pitch [ord::microns_to_dbu 0.48]
    set size {0.3 1.0}
  }
  if {$step < 2 * $pitch} {
    error "pins: $count pins do not fit the $edge span [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high]"
  }
  set index 0
  foreach name $names {
    set along [ord::dbu_to_microns [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]]
    switch $edge {
      west { set location [list 0.5 $along] }
      east { set location [list [expr {$die_width - 0.5}] $along] }
      south { set location [list $along 0.5] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set west_pins [ports ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwrite ahb_hsel ahb_hready clk_fab rst_fab_n \
  ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq]
place_pin_row $west_pins west [widest [edge_spans west $macro_halo]]
set east_pins [ports dac_valid dac_data0* dac_data1*]
place_pin_row $east_pins east [widest [edge_spans east $macro_halo]]
set south_pins [ports seq_start seq_band_step seq_mains_zc scan_en scan_mode scan_in* scan_out*]
place_pin_row $south_pins south [widest [edge_spans south $macro_halo]]

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_span [lindex [lsort -command [list apply {{middle a b} {
  expr {abs(([lindex $a 0] + [lindex $a 1]) / 2 - $middle) - abs(([lindex $b 0] + [lindex $b 1]) / 2 - $middle)}}} $middle] \
  [edge_spans south 5.0]] 0]
place_pin_row {rst_smp_n clk_smp} south $clock_span

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin, first: [lindex $unplaced 0]"
}

finish_stage $build/2_floorplan.odb

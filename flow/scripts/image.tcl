set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "build/nsg_spare/final.odb"}]
set picture [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "doc/nsg_layout.png"}]
read_db $database
set block [ord::get_db_block]

# NAMED CELLS
# Flops, clock gates, ties and macros keep their hierarchical names. The root clock gates stand at the top level
# and go with control, which drives their enables. Any other named cell is a clock-tree or repair buffer.
set unit_prefixes {
  g_lane lanes u_shaper shaper u_markov markov u_classa classa u_burst burst u_envelope envelope
  u_mixer mixer u_ctrl control u_reset control u_lane_gate control u_impulse_gate control u_cdc cdc u_ahb ahb
}
set clock_prefixes {clkbuf_ clkload delaybuf_}
set change_prefix [expr {[info exists ::env(IMAGE_CHANGE)] ? $::env(IMAGE_CHANGE) : ""}]
set change_label [expr {[info exists ::env(IMAGE_CHANGE_LABEL)] ? $::env(IMAGE_CHANGE_LABEL) : ""}]
set change_ring [expr {[info exists ::env(IMAGE_RING)] ? $::env(IMAGE_RING) : 25.0}]
set macro_roles {
  *u_coef.u_macro coef u_markov.* markov u_classa.* alias u_burst.u_table0.* {burst 0}
  u_burst.u_table1.* {burst 1} u_envelope.* envelope
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set boxes {}
set queue {}
set clusters {}
set cluster_ring [ord::microns_to_dbu 8.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {prefix unit} $unit_prefixes {
    if {[string match $prefix* $name]} {
      set reach($inst) $unit
      lappend queue $inst
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set role $name
    foreach {pattern label} $macro_roles {
      if {[string match $pattern $name]} {
        set role $label
        break
      }
    }
    lappend boxes "macro $role [corners [$inst getBBox]]"
  }
  if {[$master getType] ne "CORE"} continue

  # Spare cells are drawn as one frame round each cluster.
  if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x1 y1 x2 y2
      dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set clusters $cluster [corners $box]
    }
    continue
  }

  set kind($inst) [expr {[info exists reach($inst)] ? $reach($inst) : "buffer"}]
  foreach prefix $clock_prefixes {
    if {[string match $prefix* $name]} {
      set kind($inst) clock
    }
  }
  if {[regexp {^(_[0-9]+_|eco_cell_.*)$} $name]} {
    set kind($inst) logic
  }

  # The cells of a change are too small to see, so each gets a ring of change_ring um.
  if {$change_prefix ne "" && [string match $change_prefix* $name]} {
    set ring [ord::microns_to_dbu $change_ring]
    set box [$inst getBBox]
    lappend boxes "change window [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]"
  }
}

dict for {cluster box} $clusters {
  lassign $box x1 y1 x2 y2
  lappend boxes "spare cluster [expr {$x1 - $cluster_ring}] [expr {$y1 - $cluster_ring}] [expr {$x2 + $cluster_ring}] \
    [expr {$y2 + $cluster_ring}]"
}
puts "image: [dict size $clusters] spare clusters"

# LOGIC BY FANOUT
# Synthesis flattened the block and numbered the logic cells, so each one takes the unit of the nearest named cell
# that it feeds. The walk goes backwards from those cells through logic and buffers, but never into the clock tree.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [info exists reach($source)]} continue
      if {![info exists kind($source)] || $kind($source) eq "clock"} continue
      set reach($source) $reach($inst)
      lappend queue $source
    }
  }
}

# Logic that feeds only output ports takes the unit of a cell that drives it.
foreach inst [array names kind] {
  if {$kind($inst) ne "logic" || [info exists reach($inst)]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [info exists reach([$driver getInst])]} {
        set reach($inst) $reach([$driver getInst])
      }
    }
  }
}

set counts {}
foreach {inst unit} [array get kind] {
  if {$unit eq "logic"} {
    set unit [expr {[info exists reach($inst)] ? $reach($inst) : "other"}]
  }
  dict incr counts $unit
  lappend boxes "cell $unit [corners [$inst getBBox]]"
}
puts "image: cells by unit: [lsort -stride 2 $counts]"

# DRAWING
set die "die block [corners [$block getDieArea]]"
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/scripts/image.py $picture [$block getDbUnitsPerMicron] $database $change_label \
  << [join [list $die {*}$boxes] \n] 2>@ stderr
puts "image: $picture written"

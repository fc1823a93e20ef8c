# CLOCK LEAVES
# Walks each clock from its port through tree buffers and clock gates. Returns a dict from net name to
# {domain gate kind sinks}: gate is the clock gate above the net or "-", kind is "leaf" for a net whose loads
# are all register clock pins and whose driver is a tree buffer, and sinks is its load count.
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {clk_smp clk_fab} {
    lappend queue [list [[$block findBTerm $port] getNet] $port -]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net domain gate
    if {[dict exists $found [$net getName]]} continue
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next_gate $gate
      if {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_gate [$inst getName]
      } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $domain $next_gate]
        }
      }
    }
    set driver [$net getFirstOutput]
    set by_buffer [expr {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}]
    set kind [expr {$by_buffer && $sinks > 0 && $registers == $sinks ? "leaf" : "tree"}]
    dict set found [$net getName] [list $domain $gate $kind $sinks]
  }
  return $found
}

# Fanout, clock pin slew at the slow corner and latest clock arrival of a leaf, over its register pins
proc leaf_figures {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set slew 0.0
  set arrival 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    set pin [get_pins [$iterm getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  list $sinks $slew $arrival
}

# Worst hold slack at the data and scan inputs of a leaf's registers, and worst setup slack through their outputs
proc leaf_margins {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set hold 1e9
  set setup 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack_min [get_property $pin slack_min]
      set slack_max [get_property $pin slack_max]
      if {[get_property $pin direction] eq "input" && [lindex [split [get_full_name $pin] /] end] ne "CLK" &&
          [string is double -strict $slack_min] && $slack_min < 1e20} {
        set hold [expr {min($hold, $slack_min)}]
      }
      if {[string is double -strict $slack_max] && $slack_max < 1e20} {
        set setup [expr {min($setup, $slack_max)}]
      }
    }
  }
  list $hold $setup
}

# PLAN
# One line a cluster: number, grid point in um, clock domain, and the leaf of its flop or "-"
proc read_plan {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "cluster\tx_um\ty_um\tdomain\tleaf"} {
    error "spare: $path has no plan header"
  }
  set plan {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "spare: bad plan line '$line' in $path"
    }
    lappend plan $fields
  }
  return $plan
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_name {cluster master index} {
  format "%s%s_%s_%d" $::spare_prefix $cluster [string range $master 7 end] $index
}

# PATCHES
# The wire iterator leaves out a wire's rectangle patches, which the DEF lists per net. Returns a dict from net
# name to a list of {layer x1 y1 x2 y2}.
proc read_patches {def} {
  set patches {}
  foreach line [split [exec python3 scripts/def_patches.py $def 2> /dev/null] \n] {
    # Matched as text rather than read as a Tcl list, which would drop the DEF's escapes from a bus bit's name
    # (config_seed\[30\]) and so miss the name that the database gives.
    if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> net layer x1 y1 x2 y2]} {
      error "spare: bad patch line '$line' from $def"
    }
    dict lappend patches $net [list $layer $x1 $y1 $x2 $y2]
  }
  return $patches
}

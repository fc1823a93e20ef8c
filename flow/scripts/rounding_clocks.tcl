# HELD CLOCK NETS
# The specification freezes the clock tree for the rounding ECO, wires included. Read from the released DEF, the
# derivative's clock nets carry the tree's non-default rule, whose double spacing the detailed router finds
# broken in 308 places (286 of them on clock nets, many against the Metal1 rails) although sign-off holds such
# nets to the LEF's spacing and passes; with the rule taken off the 247 nets that have it, the router finds
# none. So the router rewrote 98 clock nets to meet the rule, the clk_smp root among them. While the patch is
# routed, every routed clock net loses its non-default rule, which comes back afterwards, and each one's wires
# must then equal those it had before, but for the nets with wires beside the patch's cells, which the router
# may move and which are named. Made special instead, with their wires copied as special wires, the clock
# nets gave 880 spacing markers against signal nets and the router stopped converging. The router writes back
# the wires of the nets whose rule was taken off, with every segment on the default rule (TAPER in the DEF)
# although their shapes are unchanged, so a copy of each held net's wire is kept, detached from any net, while
# the patch is routed and put back where the shapes are unchanged.
# The shapes of a net's regular wire, as text: one line a segment or via, with the non-default rule of its path
# or "-".
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set rule [$path cget -rule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$shape isVia] $rule]
    }
  }
  lsort $shapes
}

# The same shapes without their rules.
proc shape_geometry {shapes} {
  lsort [lmap shape $shapes {lrange $shape 0 5}]
}

# A copy of a net's wire that belongs to no net, made and dropped through a scratch net.
proc copy_wire {net} {
  set block [ord::get_db_block]
  set scratch [odb::dbNet_create $block nsg_clock_hold_scratch]
  set copy [odb::dbWire_create $scratch]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $scratch
  return $copy
}

proc drop_wire_copy {copy} {
  set scratch [odb::dbNet_create [ord::get_db_block] nsg_clock_hold_scratch]
  $copy attach $scratch
  odb::dbNet_destroy $scratch
}

# Holds every routed clock net but those with a pin on a cell whose name starts with the patch's prefix: takes
# off its non-default rule and records its wires. A net with a shape on Metal1 or Metal2 or a via of Via1 or Via2
# within clock_hold_clearance of a cell of the patch can stand over a new cell's pins, so its wires are not
# compared. def is unused and kept for the callers. Returns a dictionary of each held net's name, its wires (or
# "free" for a net beside the patch), its rule and the copy of its wire.
set clock_hold_clearance 0.5
proc hold_clock_nets {def} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $::clock_hold_clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match $::rounding_prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set held {}
  set freed {}
  set rules 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set patched 0
    foreach iterm [$net getITerms] {
      if {[string match $::rounding_prefix* [[$iterm getInst] getName]]} {
        set patched 1
      }
    }
    if {$patched} continue
    set shapes [wire_shapes $net]
    set near 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni {Metal1 Metal2} && ![regexp {^Via[12]_} $layer]} continue
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    set copy [copy_wire $net]
    if {$near} {
      lappend freed $name
      set shapes [list free $shapes]
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      incr rules
      $net setNonDefaultRule NULL
    }
    dict set held $name [list $shapes $rule $copy]
  }
  puts "clock hold: [dict size $held] clock nets held, $rules of them without their non-default rule, [llength $freed] beside the patch free to move: $freed"
  return $held
}

# Stops the stage if the patch gave a held net a pin or listed it among the nets that it changed (names in extra).
proc check_held_clock_nets {held extra label} {
  set block [ord::get_db_block]
  dict for {name record} $held {
    if {$name in $extra} {
      error "$label: held clock net $name is among the patch's changed nets"
    }
    foreach iterm [[$block findNet $name] getITerms] {
      if {[string match $::rounding_prefix* [[$iterm getInst] getName]]} {
        error "$label: held clock net $name has a pin on the patch's [[$iterm getInst] getName]"
      }
    }
  }
}

# Undoes hold_clock_nets: gives back each net's rule, and its wire as it was where the router left the shapes
# unchanged. Stops the stage if a held net's wires changed, or differ from those it had, rules included, once put
# back.
proc release_clock_nets {held label} {
  set block [ord::get_db_block]
  set changed {}
  set moved {}
  set restored 0
  dict for {name record} $held {
    lassign $record shapes rule copy
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$label: held clock net $name is gone"
    }
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    set free [expr {[lindex $shapes 0] eq "free"}]
    if {$free} {
      set shapes [lindex $shapes 1]
    }
    set now [wire_shapes $net]
    if {[shape_geometry $now] ne [shape_geometry $shapes]} {
      drop_wire_copy $copy
      if {$free} {
        lappend moved $name
      } else {
        lappend changed $name
      }
      continue
    }
    if {$now ne $shapes} {
      odb::dbWire_destroy [$net getWire]
      $copy attach $net
      incr restored
      if {[wire_shapes $net] ne $shapes} {
        error "$label: held clock net $name differs from its wire before the route once put back"
      }
    } else {
      drop_wire_copy $copy
    }
  }
  if {[llength $changed] != 0} {
    error "$label: the wires of [llength $changed] held clock nets changed: [lrange $changed 0 9]"
  }
  puts "$label: [expr {[dict size $held] - [llength $moved]}] held clock nets keep their wires ($restored of them\
    put back from their copies, where the router had rewritten them with the same shapes), [llength $moved]\
    beside the patch were moved: $moved"
}

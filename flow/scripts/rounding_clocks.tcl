# HELD CLOCK NETS
# The specification freezes the clock tree for the rounding ECO, wires included, but the detailed router rips up
# and reroutes neighbouring nets of any type where the patch's wires meet them, and takes the non-default rule's
# tapers off the nets that it rewrites. So once the patch is placed, every routed clock net is made special, with
# each of its wire shapes and patches copied as a special wire shape: the router reads no regular wires of a
# special net and keeps its special wires as obstacles. The detailed router stops on a special net's route
# guides (DRT-0218), and the incremental global route writes guides for every net that it held when it opened,
# so while the nets are held, each detailed_route first clears the held nets' guides. (Held before the global
# route opens, the special wires would move the patch's legalized cells off the place stage's sites.) Once the
# patch is routed, the copies are destroyed, the nets are regular again without guides, and each one's wires
# must equal those it had before.

# The shapes of a net's regular wire, as text: one line a segment or via.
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
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$shape isVia]]
    }
  }
  lsort $shapes
}

# Makes every routed clock net special but those with a pin on a cell whose name starts with the patch's prefix,
# and those with a shape on Metal1 or Metal2 or a via of Via1 or Via2 within clock_hold_clearance of a cell of
# the patch: such a wire can stand over a new cell's pins, whose access the router must then be free to make, so
# it may move those nets, which are named. With the clock nets held, with or without those three, the router
# stops converging at 14 to 18 spacing violations between held clock nets and untouched signal nets all over the
# die, whose cause is open. def is the DEF that the database was read from, for the
# rectangle patches, which the wire's paths do not list. Returns a dictionary of each held net's name and its
# shapes.
set clock_hold_clearance 0.5
proc hold_clock_nets {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set patches {}
  foreach line [split [exec python3 scripts/def_patches.py $def 2> /dev/null] \n] {
    if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2]} {
      error "clock hold: bad patch line '$line' from $def"
    }
    dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
  }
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
    if {$near} {
      lappend freed $name
      continue
    }
    dict set held $name $shapes
    set swire [odb::dbSWire_create $net ROUTED]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $net clearGuides
    $net setSpecial
  }
  set ::held_clock_names [dict keys $held]
  if {[info procs ::held_detailed_route] eq ""} {
    rename ::detailed_route ::held_detailed_route
    proc ::detailed_route {args} {
      set block [ord::get_db_block]
      foreach name $::held_clock_names {
        [$block findNet $name] clearGuides
      }
      uplevel 1 [list ::held_detailed_route {*}$args]
    }
  }
  puts "clock hold: [dict size $held] clock nets held with their wires, [llength $freed] beside the patch left to the router: $freed"
  return $held
}

# Stops the stage if the patch gave a held net a pin or listed it among the nets that it changed (names in extra).
proc check_held_clock_nets {held extra label} {
  set block [ord::get_db_block]
  dict for {name shapes} $held {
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

# Undoes hold_clock_nets and stops the stage if a held net's wires changed.
proc release_clock_nets {held label} {
  set block [ord::get_db_block]
  rename ::detailed_route {}
  rename ::held_detailed_route ::detailed_route
  set changed {}
  dict for {name shapes} $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$label: held clock net $name is gone"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[wire_shapes $net] ne $shapes} {
      lappend changed $name
    }
  }
  if {[llength $changed] != 0} {
    error "$label: the wires of [llength $changed] held clock nets changed: [lrange $changed 0 9]"
  }
  puts "$label: [dict size $held] held clock nets keep their wires"
}

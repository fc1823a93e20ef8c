set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
source $::env(NSG_SPARE_SETTINGS)
source flow/scripts/spare_common.tcl
source flow/scripts/rounding_round.tcl
set base $::env(NSG_BASE)
file mkdir $build/reports $build/objects
load_routed $::env(SPARE_ROUTE_IN) $base/objects/final
set block [ord::get_db_block]
set routed [read_names $::env(SPARE_ROUTE_NETS)]

# HELD NETS
# The router moves the wires of neighbouring nets, whatever their wire type, and reads no regular wires of a
# special net. Every net but the tie nets and the flops' leaves is made special while they are routed, with each
# of its wire shapes and patches copied as a special wire shape, so that its wires stand as obstacles.
set patches [read_patches $::env(SPARE_ROUTE_IN)]
set tech [ord::get_db_tech]

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    if {[dict exists $::patches [$net getName]]} {
      foreach patch [dict get $::patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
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
  }
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} continue
  hold_net $net
  lappend held $net
}

# The router takes a net's existing wires as finished, so each net to route loses its wires and is routed whole:
# a leaf with the flop's clock pin, a net left open by an earlier pass afresh.
# Every patch must belong to a held or a routed net, or the router would not see it.
set unheld 0
foreach name [dict keys $patches] {
  set net [$block findNet $name]
  if {$net eq "NULL" || (![$net isSpecial] && $name ni $routed)} {
    incr unheld
  }
}
if {$unheld != 0} {
  error "spare route: the patches of $unheld nets belong to no held or routed net"
}
puts "spare route: patches of [dict size $patches] nets held or routed"

foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare route: [llength $routed] nets routed, [llength $held] held"

# ROUTE
global_route -congestion_report_file $build/reports/congestion.rpt
detailed_route -output_drc $build/reports/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
write_guides [file rootname $::env(SPARE_ROUTE_OUT)].guides
foreach net $held {
  $net clearSpecial
}
set antennas [check_antennas -report_file $build/reports/antennas.rpt]
if {$violations != 0 || $antennas != 0} {
  error "spare route: $violations router violations and $antennas antenna violations, see $build/reports"
}
puts "spare route: no router or antenna violations"
check_placement -verbose
write_def $::env(SPARE_ROUTE_OUT)

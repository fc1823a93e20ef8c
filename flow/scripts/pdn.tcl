source flow/scripts/common.tcl
load_stage $build/3_scan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! runs at the core voltage and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 runs parallel to the rails, and pdngen leaves a rail under a strap without vias to TopMetal1. Each
# VSS strap is centred on a VSS rail and each VDD strap on the VDD rail one row above, and each such pair is
# joined by one small via stack. The stack's size is capped because pdngen would otherwise lay a single via
# array along the whole overlap, a wall across Metal2 to Metal4 that no vertical route can cross.
set site_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set width [dict get $strap_metal5 width]
add_pdn_stripe -grid core -layer Metal5 -width $width -spacing [expr {$site_height - $width}] \
  -pitch [dict get $strap_metal5 pitch] -offset [expr {2 * $site_height - $width / 2}] -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_topmetal1 width] \
  -spacing [dict get $strap_topmetal1 spacing] -pitch [dict get $strap_topmetal1 pitch] \
  -offset [dict get $strap_topmetal1 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins, which the core grid never reaches. Metal5 straps cross them.
set srams [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $macro_strap_metal5 width] \
  -spacing [dict get $macro_strap_metal5 spacing] -pitch [dict get $macro_strap_metal5 pitch] \
  -offset [dict get $macro_strap_metal5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# STRAP RAILS
# pdngen gives a rail under a core Metal5 strap one stack, in the middle of their overlap, so the rail's far ends
# carry its cells' current along Metal1. With strap_rail_stacks set, the stack is repeated under every TopMetal1
# strap of the net along the overlap, as on the other rails.
if {[info exists strap_rail_stacks] && $strap_rail_stacks} {
  set added 0
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set straps {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![regexp {^via[1-4]_[2-5]_(\d+)_220_1_4_410_410$} [$via getName] -> length]} continue
          lassign [$box getViaXY] x y
          dict lappend stacks [list $x $y $length $swire] $via
        } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set clearance [ord::microns_to_dbu 5.0]
    dict for {stack vias} $stacks {
      lassign $stack x y length swire
      foreach strap $straps {
        if {abs($strap - $x) < $clearance || abs($strap - $x) > $length / 2 - $clearance} continue
        foreach via $vias {
          odb::dbSBox_create $swire $via $strap $y STRIPE
        }
        incr added
      }
    }
  }
  puts "strap rails: $added via stacks added under the TopMetal1 straps"
}

finish_stage $build/4_pdn.odb macros

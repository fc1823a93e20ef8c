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

finish_stage $build/4_pdn.odb macros

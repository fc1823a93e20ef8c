source flow/scripts/common.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so it runs here, before the grid.
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
  if {![string match sg13g2_sdf* $master]} continue
  dict incr masters $master

  # SCE goes to scan_en now. SCD loops back to the flop's own Q until the chains are stitched after global
  # placement, so that no endpoint is left unconstrained and no placeholder net pulls flops together.
  [$inst findITerm SCE] connect $scan_enable
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm Q] connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
}
dict for {master count} $masters {
  puts "scan: $count $master"
}

finish_stage $build/3_scan.odb

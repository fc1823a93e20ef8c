set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
set eco_place_at_removed 1
set base $::env(NSG_BASE)
file mkdir $build/reports
load_routed $base/final.odb $base/objects/final
set block [ord::get_db_block]

# PATCH
# The same edits and placement as the route stage, which repeats them on the routed database and must reach this
# placement exactly. This database is only for the proofs and gate-level runs ahead of routing.
set before [instance_record]
set decaps [decap_record]
remove_fillers
source flow/scripts/eco_patch.tcl
set displaced [decap_restore $decaps $before]
check_placement -verbose

# RECORD
set record [open $build/patch/placement.txt w]
foreach inst $added {
  puts $record "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $record
set record [open $build/patch/displaced_decaps.txt w]
foreach name $displaced {
  puts $record $name
}
close $record
write_db $build/10_window_place.odb

set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/scripts/rounding_round.tcl
source flow/eco_settings.tcl
set eco_place_at_removed 1
set rounding_prefix eco_
set base $::env(NSG_BASE)
file mkdir $build/reports
load_routed $base/final.def $base/objects/final
set block [ord::get_db_block]

# The estimator crashes on a single net until it has run once over the whole design, so it runs once here and
# the extracted parasitics are read again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/objects/final/nsg_$corner.spef
}
report_stage_summary "eco base"

# PATCH
# The same edits and placement as the route stage, which repeats them on the routed database and must reach this
# placement exactly. This database is for the proofs and gate-level runs ahead of routing.
set before [instance_record]
set decaps [decap_record]
remove_fillers
source flow/scripts/eco_patch.tcl
set extra [live_nets $extra]
set displaced [decap_restore $decaps $before]
check_placement -verbose

# RECORD
set placed {}
foreach inst $added {
  lappend placed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
write_names $build/patch/placement.txt $placed
write_names $build/patch/displaced_decaps.txt $displaced
write_db $build/10_eco_place.odb

# TIMING
# The changed nets get parasitics estimated from their placed pins, and the rest keep their extracted ones.
set touched {}
foreach net $extra {
  dict set touched [$net getName] $net
}
dict for {name net} [patch_nets] {
  dict set touched $name $net
}
dict for {name net} $touched {
  set found [get_nets -quiet $name]
  if {[llength $found] != 1 || [sta::sta_to_db_net $found] ne $net} {
    error "eco: net $name is not found in the timing graph"
  }
  est::estimate_parasitic_net $found
}
puts "eco: parasitics estimated from placement for [dict size $touched] changed nets, extracted for the rest"
report_stage_summary "eco placed"
report_checks -path_delay max -through [get_cells [lmap inst $added {$inst getName}]] -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout}

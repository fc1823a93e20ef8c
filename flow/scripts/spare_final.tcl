set ::clock_tree_built 1
source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
source flow/scripts/eco_round.tcl
source flow/eco_settings.tcl
source $::env(NSG_SPARE_SETTINGS)
source flow/scripts/spare_common.tcl
set base $::env(NSG_BASE)
file mkdir $build/objects

# The routed DEF in a fresh database, since the routing session's extraction skipped the nets it held
load_routed $build/final.def $base/objects/final
set block [ord::get_db_block]
set plan [read_plan $build/spare_plan.tsv]
set antennas [check_antennas -report_file $build/reports/antennas_final.rpt]
if {$antennas != 0} {
  error "spare final: $antennas antenna violations, see $build/reports/antennas_final.rpt"
}
finish_stage $build/final.odb cells

# TIMING
# The routed nets are judged with the parasitics extracted from the routed layout.
extract_corners $build/objects/final
report_stage_summary "spare final"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# LEAVES
# Each leaf's figures after the flop joined, beside those from before
set before {}
set file [open $build/leaves_before.tsv]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  dict set before [lindex [split $line \t] 1] [split $line \t]
}
close $file
set file [open $build/leaves.tsv w]
puts $file "cluster\tleaf\tdomain\tsinks\tslew_before_ns\tslew_ns\tinsertion_before_ns\tinsertion_ns\thold_before_ns\thold_ns\tsetup_before_ns\tsetup_ns"
set short {}
foreach entry $plan {
  lassign $entry cluster x y domain leaf
  if {$leaf eq "-"} continue
  lassign [dict get $before $leaf] - - - - sinks_before slew_before insertion_before hold_before setup_before
  lassign [leaf_figures $leaf] sinks slew insertion
  lassign [leaf_margins $leaf] leaf_hold leaf_setup
  puts $file [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $cluster $leaf $domain $sinks \
    $slew_before $slew $insertion_before $insertion $hold_before $leaf_hold $setup_before $leaf_setup]
  if {$sinks != $sinks_before + 1 || $sinks > $spare_leaf_sinks + 1} {
    lappend short "$leaf has $sinks sinks"
  }
  if {$leaf_hold < $spare_leaf_kept_hold} {
    lappend short [format "%s keeps %.3f ns of hold slack" $leaf $leaf_hold]
  }
}
close $file
puts [format "spare final: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
set file [open $build/base_timing.txt]
set base_timing [read $file]
close $file
if {$setup < [dict get $base_timing setup] - $spare_setup_loss - 0.0005} {
  lappend short [format "worst setup slack %.3f ns is more than %.3f ns below the base's %.3f ns" $setup \
    $spare_setup_loss [dict get $base_timing setup]]
}
if {[llength $short]} {
  error "spare final: [join $short {; }]"
}

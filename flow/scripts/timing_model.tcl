source flow/scripts/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $views/nsg_$corner.spef

# MODEL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, which makes hold at the next level
# look better than it is, so the model is written from the functional SDC with the clocks left undriven.
set sdc [open constraints/nsg_func.sdc]
set text [read $sdc]
close $sdc
set changed [regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$changed != 1} {
  error "model: constraints/nsg_func.sdc has no single set_driving_cell on all_inputs"
}
set model_sdc $build/objects/nsg_model_$corner.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc $text
close $sdc
set ::clock_tree_built 1
read_constraints $model_sdc

# TIMING MODEL
write_timing_model -library_name nsg_$corner -cell_name nsg $views/nsg_$corner.lib
puts "model: $views/nsg_$corner.lib written at the $corner corner alone"

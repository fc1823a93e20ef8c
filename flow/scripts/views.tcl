source flow/scripts/common.tcl
source flow/scripts/back_end.tcl
read_db $build/final.odb
set views $build/views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/nsg.lef

# NETLIST
# Fillers hold no logic and are left out. Antenna diodes stay, since the layout holds them.
write_verilog -remove_cells $::env(FILL_CELLS) $views/nsg.v

# PARASITICS
extract_corners $views

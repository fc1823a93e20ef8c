source flow/spare_settings.tcl

# GRID
# The derivative's core is 9% wider and taller, and its second coefficient macro takes the north edge.
set spare_grid {8 8}

# FLOP LEAVES
# The base's excluded leaf is a name of the base's tree, so no leaf is excluded here.
set spare_leaf_excluded {}

# TIMING
# The new tie wires run beside the sample reset's net, whose recovery at the configuration registers is the
# derivative's worst path there. On the layout before the lane anchors they cost it 10 ps of coupling, so 15 ps are
# allowed.
set spare_setup_loss 0.015

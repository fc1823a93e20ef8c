source flow/spare_settings.tcl

# GRID
# The derivative's core is 9% wider and taller, and its second coefficient macro takes the north edge.
set spare_grid {8 8}

# FLOP LEAVES
# The base's excluded leaf is a name of the base's tree, so no leaf is excluded here.
set spare_leaf_excluded {}


# TIMING
# The derivative's worst path, the sample reset's recovery at a configuration register, keeps 0.40 ns. The new tie
# wires beside its reset net cost it 10 ps of coupling.
set spare_setup_loss 0.015

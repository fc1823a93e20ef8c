source flow/spare_settings.tcl

# GRID
# The derivative's core is 9% wider and taller, and its second coefficient macro takes the north edge.
set spare_grid {8 8}

# FLOP LEAVES
# The base's excluded leaf is a name of the base's tree. Rerouted with cluster 44's flop, this leaf kept one
# Metal2 spacing violation against a held net at (1749.32, 958.03) um after every router iteration.
set spare_leaf_excluded {clknet_5_29_0_u_mixer.mixer_clk}


# TIMING
# The derivative's worst path, the sample reset's recovery at a configuration register, keeps 0.40 ns. The new tie
# wires beside its reset net cost it 10 ps of coupling.
set spare_setup_loss 0.015

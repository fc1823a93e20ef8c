# SPARE CLUSTER
# Cell and count of each cluster, in the order in which they are named
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
  sg13g2_antennanp 1
  sg13g2_tielo 1
  sg13g2_tiehi 1
}
set spare_prefix spare_
set spare_flop sg13g2_sdfrbpq_1

# GRID
# Columns and rows of cluster points over the core. A point in a macro's keep-out moves to the nearest row site
# inside its own grid cell, and is dropped when there is none.
set spare_grid {9 7}
set spare_reach 200.0                ;# um, Manhattan, from every logic cell to its nearest cluster point
set spare_cluster_radius 75.0        ;# um, Manhattan, from a cluster point to each of its cells
set spare_row_margin 15.0            ;# um kept from a row's end by a moved point

# FLOP LEAVES
set spare_leaf_reach 120.0           ;# um, Manhattan, from the cluster point to the nearest pin of the leaf
set spare_leaf_sinks 7               ;# most sinks before the flop joins, one under the fanout limit
set spare_leaf_hold 0.040            ;# ns of hold slack at the leaf's sinks before, for the 0.010 kept after
set spare_leaf_setup 0.300           ;# ns of setup slack over the design's worst, on paths from and to the sinks
set spare_leaf_kept_hold 0.010       ;# ns of hold slack at the leaf's sinks after
# The new tie and leaf wires cost the base's worst path 1 ps of coupling (0.237 to 0.236 ns).
set spare_setup_loss 0.005           ;# ns that the worst setup path may lose to the spares' wires
# A leaf is rerouted whole once a flop joins it. With cluster 08's flop this leaf's new wires gave the clock pin
# of u_cdc.table_word[3] a Metal3 antenna ratio of 201.65 against the kit's 200, so no flop joins it.
set spare_leaf_excluded {clknet_3_5_0_u_cdc.request_clk}

# LIBRARIES
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}  ;# the kit's list

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5                  ;# width over height
set core_margin {10.08 11.34}        ;# die edge to core edge in x and y, whole sites and rows
# The outline is fixed at RTL freeze, where the rule above gave this core.
set core_size {1668.48 1115.10}
set macro_halo 40.0
set macro_gap 40.0                   ;# between neighbours in a macro row
set burst_channel 150.0
set burst_halo 10.0                  ;# on the two facing pin edges only
set markov_lift 200.0                ;# core's south edge to the markov pin edge
set channel_blockage_width 100.0     ;# channels no wider than this, inside the halos, get a soft blockage
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# POWER GRID
set rail_width 0.44
set strap_metal5 {width 1.6 pitch 75.6}  ;# pitch a whole even number of rows
set strap_topmetal1 {width 2.2 spacing 2.0 pitch 75.6 offset 13.6}
set macro_strap_metal5 {width 2.0 spacing 2.0 pitch 40.0 offset 10.0}

# PLACEMENT
set signal_layers Metal2-Metal5
set place_density_margin 0.10        ;# over the cells' share of the free rows
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# SCAN
set scan_chains {clk_smp 6 clk_fab 2}  ;# chains 0 to 5, then 6 and 7
set scan_length_spread 0.10

# CLOCK TREE
set cts_cluster_size 8               ;# the kit's fanout limit binds clock nets too
set cts_cluster_diameter 60.0
set cts_buffer_distance 100.0
set cts_buffers sg13g2_buf_16        ;# sg13g2_buf_8 left 195 ps of clock pin slew at the slow corner
set root_gate_spacing 8.0            ;# between root gates in their row by the clk_smp pin
set cts_setup_margin 0.3
set hold_margin 0.08                 ;# 0.05 left seven scan paths 40 ps short after routing
set section_registers {u_shaper.g_section*.u_section.y*}  ;# section state registers
set loop_max_delay 8.25              ;# ns; with the 0.25 ns uncertainty this keeps 1.75 ns, 0.25 ns over the ECO's reserve

# GLOBAL ROUTE
set grt_setup_margin 0.1
set repair_slew_margin 20            ;# percent
set repair_cap_margin 20
set antenna_ratio_margin 20          ;# percent below the rule, since detailed routing lengthens some nets

# DETAILED ROUTE
set route_iterations 64
set antenna_rounds 3

# TIMING ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_electrical_buffer sg13g2_buf_4

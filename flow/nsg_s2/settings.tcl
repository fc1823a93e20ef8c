source flow/settings.tcl

# FLOORPLAN
# The outline is fixed at the derivative's first floorplan, where the plan's rule gave this core.
set core_size {1813.92 1209.60}

# POWER GRID
# The base's grid dropped 3.44% of VDD at the derivative's power, all of it along the rails under the Metal5
# straps, which pdngen joins to the grid at one point each. Those rails get a stack under every TopMetal1 strap.
set strap_rail_stacks 1

# PLACEMENT
# The two sections stand side by side about the core's centre line, with room for each tree between them.
set section_spacing 300.0            ;# between the sections' register blocks, centre to centre
set section_block_columns 6          ;# registers in each row of a block
# Left free, lane 1 landed 4 um east of section 0, where the plan has both lanes west of the shaper.
set lane_spacing 150.0               ;# lane 1's block west of section 0's, and lane 0's west of lane 1's

# CLOCK TREE
# Every path into a section's states keeps the ECO's reserve, the lanes' path into section 0 included.
set loop_any_start 1

# GLOBAL ROUTE
set grt_keep_rebuffers 1             ;# the rebuffer runs after setup repair stay

# TIMING ECO
# The tree builder gave each feed stage's compact register block one root buffer with 16 loads.
set eco_fanout_split 1               ;# nets over the fanout limit are split

# FILL
# Decap cells fill the free sites before detailed routing, and come out beside the gates of nets that need a
# diode, within decap_clearance on either side in the gate's row and the rows above and below.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_clearance 10.0             ;# um

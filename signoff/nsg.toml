include = ["signoff/nsg.limits.toml", "signoff/nsg.common.toml"]
design = "design.json"

# The layout that is judged is the release 1.1 layout with the band-step window change. The released stages
# can be given with -D layout=build/nsg -D stage=7_dplace, and a copy of the build with -D layout=build/FOLDER.
[vars]
stage = "final"
layout = "build/nsg_window"

# The design's RTL synthesized afresh, so that equiv proves the patched netlist against the changed RTL
[files]
synth = "build/nsg_window/synth/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN RELEASE 1.1 LAYOUT
# The change is patched into the routed database of release 1.1, which make rebuilds from the released RTL and
# holds to its committed digest.
[frozen]
start = "build/nsg/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the band-step window change is a late functional change on the released layout, so ports, pins, outline, clock tree and every placed cell stay as delivered"
# The sg13g2_nand3_1 that formed the old acceptance term loses its loads to the new gate and is removed.
except = ["_34934_"]

# The change's size in the specification, section Band-step window change
[[goal]]
figure = "window_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 4


# RESET AND GATE GUARDS
# The design's bench with a checker bound to every SRAM macro: A_MEN must be low from the edge after which
# the sample reset clears the table addresses and states. A second checker, bound to every clock gate cell,
# fails when a shaper stage gate passes an edge once the generator has been idle for longer than the start
# latency. A bind needs its own bench, so the gate-level runs go without them.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
plusargs = ["+test=resets_smp +seed=4"]

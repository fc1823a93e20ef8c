include = ["signoff/nsg.limits.toml", "signoff/nsg.common.toml"]
design = "design.json"

# The layout that is judged is the routed layout with the spare cells in its base layers. The earlier stages can be
# given with -D layout=build/nsg -D stage=7_dplace, and a copy of the build with -D layout=build/FOLDER.
[vars]
stage = "final"
layout = "build/nsg_spare"

# The flow's own synthesis, against which equiv proves the spare-equipped netlist
[files]
synth = "build/nsg/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN ROUTED LAYOUT
# The spares go into the routed database, after its timing repair.
[frozen]
start = "build/nsg/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare cells are added to the routed layout without changing its function, so ports, pins, outline, clock tree and every placed cell stay as delivered"
# Each spare flop's clock pin joins a leaf of the tree, which the tool counts as an added clock sink. No clock tree
# cell or other sink changes.
except = ["spare_*_sdfrbpq_1_0"]

# The specification's spare plan, section Spare cells: 43 clusters, 723 spare cells with their flops. Sign-off's
# count of added cells leaves out each cluster's tiehi and antenna cell, the two spares with no pin connected.
[[goal]]
figure = "spare_cells_added"
value = "cells_added"
min = 637
max = 637

# RESET AND GATE GUARDS
# The design's bench with a checker bound to every SRAM macro: A_MEN must be low from the edge after which
# the sample reset clears the table addresses and states. A second checker, bound to every clock gate cell,
# fails when a shaper stage gate passes an edge once the generator has been idle for longer than the start
# latency. A bind needs its own bench, so the gate-level runs go without them.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
plusargs = ["+test=resets_smp +seed=4"]

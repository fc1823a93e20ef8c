include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]
design = "designs/nsg_s2.json"

# The routed layout with the spare cells, as at the base
[vars]
stage = "final"
layout = "build/nsg_s2_spare"

[files]
synth = "build/nsg_s2/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN ROUTED LAYOUT
# The decaps are spacers, which the frozen placement does not compare: the own check of decaps does.
[frozen]
start = "build/nsg_s2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare cells are added to the routed layout without changing its function, so ports, pins, outline, clock tree and every placed cell stay as delivered"
# Each spare flop's clock pin joins a leaf of the tree, which the tool counts as an added clock sink. No clock tree
# cell or other sink changes.
except = ["spare_*_sdfrbpq_1_0"]

# The specification's spare plan, section Spare cells, as the spare stage placed it: 47 clusters, 782 spare cells
# with their 30 flops. Sign-off's
# count of added cells leaves out each cluster's tiehi and antenna cell, the two spares with no pin connected.
[[goal]]
figure = "spare_cells_added"
value = "cells_added"
min = 688
max = 688

# RESET AND GATE GUARDS
# The design's bench with the checker that every macro is disabled before the sample reset clears the table
# flops, bound to the seven macros, and the checker that every shaper stage gate stays closed while idle.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
defines = { NSG_SECTIONS = "2" }
plusargs = ["+test=resets_smp +seed=4"]

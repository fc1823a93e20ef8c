include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]
design = "designs/nsg_s2.json"

# The release 1.1 layout with the band-step window change, as at the base
[vars]
stage = "final"
layout = "build/nsg_s2_window"

[files]
synth = "build/nsg_s2_window/synth/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN RELEASE 1.1 LAYOUT
# The decaps are spacers, which the frozen placement does not compare: the own check of decaps does.
[frozen]
start = "build/nsg_s2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the band-step window change is a late functional change on the released layout, so ports, pins, outline, clock tree and every placed cell stay as delivered"
# The sg13g2_nand4_1 that formed the old acceptance term loses its loads to the new gate and is removed.
except = ["_072265_"]

# The change's size in the specification, section Band-step window change
[[goal]]
figure = "window_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 4

# RESET AND GATE GUARDS
# The design's bench with the checker that every macro is disabled before the sample reset clears the table
# flops, bound to the seven macros, and the checker that every shaper stage gate stays closed while idle.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
defines = { NSG_SECTIONS = "2" }
plusargs = ["+test=resets_smp +seed=4"]

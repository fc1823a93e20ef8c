include = ["signoff/nsg.limits.toml", "signoff/nsg.common.toml"]
design = "build/nsg_eco/design.json"

# The ECO's RTL, bench and model are the committed ones with the patches of eco/ applied, in a copy that make
# writes under build/nsg_eco/tree.
[vars]
stage = "final"
layout = "build/nsg_eco"

[files]
synth = "build/nsg_eco/synth/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN BASE
# The rounding is patched into the base's final database, which carries the spare cells. Only the patch's cells and
# any repair may differ, and every other cell, each spare included, keeps its master and its place.
[frozen]
start = "build/nsg_spare/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the specification freezes the clock tree, macros, pins and all flops for the rounding ECO"
# Cells that the patch leaves without loads are removed: eight gates of the old next-state logic of y0[0] and y1[0]
# and of the feed-stage terms that the rounded ones replace, and three placement buffers in front of them, as the
# patch stage lists them (eco_removed in build/nsg_eco/patch/edits.tcl).
except = ["_53528_", "_53529_", "_53530_", "_55369_", "_56470_", "_56471_", "_56472_", "_66299_", "place8384", "place8533",
          "place8547"]

# The specification's bound on the ECO: at most 300 cells added, resized or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 300

# RESET AND GATE GUARDS
# The bench of the patched copy, with the checker that every macro is disabled before the sample reset clears
# the table flops, bound to the macros, and the checker that every shaper stage gate stays closed while idle.
[[extra_bench]]
top = "nsg_tb"
files = ["build/nsg_eco/tree/model/nsg_model.sv", "build/nsg_eco/tree/tb/nsg_tb.sv", "build/nsg_eco/tree/tb/nsg_sram_guard.sv", "build/nsg_eco/tree/tb/nsg_gate_guard.sv"]
plusargs = ["+test=resets_smp +seed=4"]

include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]
design = "build/nsg_s2_eco/design.json"

# The rounding revision's RTL, bench and model are the committed ones with the patches of eco/ applied, in a copy
# that make writes under build/nsg_s2_eco/tree and reads at two sections.
[vars]
stage = "final"
layout = "build/nsg_s2_eco"

[files]
synth = "build/nsg_s2_eco/synth/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# FROZEN DERIVATIVE
# The rounding is patched into the derivative's final database, which carries the spare cells. The decaps are
# spacers, which the frozen placement does not compare: the own check of decaps does.
[frozen]
start = "build/nsg_s2_spare/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the specification freezes the clock tree, macros, pins and all flops for the rounding ECO"
# Cells that the patch leaves without loads are removed: nineteen gates of the old next-state logic of y0[0] and
# y1[0] and of the feed-stage terms that the rounded ones replace in both sections, and the placement and repair
# buffers in front of them, as the patch stage lists them (eco_removed in build/nsg_s2_eco/patch/edits.tcl).
except = ["_101017_", "_101019_", "_101021_", "_104684_", "_106101_", "_106103_", "_106105_", "_106106_", "_106108_",
          "_115658_", "_115660_", "_115661_", "_115663_", "_118775_", "_120524_", "_120526_", "_120528_", "_136246_",
          "_136571_", "place10619", "rebuffer15989"]

# The specification's bound on the ECO: at most 300 cells added, resized or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 300

# RESET AND GATE GUARDS
# The bench of the patched copy, with the checker that every macro is disabled before the sample reset clears
# the table flops, bound to the seven macros, and the checker that every shaper stage gate stays closed while idle.
[[extra_bench]]
top = "nsg_tb"
files = ["build/nsg_s2_eco/tree/model/nsg_model.sv", "build/nsg_s2_eco/tree/tb/nsg_tb.sv", "build/nsg_s2_eco/tree/tb/nsg_sram_guard.sv", "build/nsg_s2_eco/tree/tb/nsg_gate_guard.sv"]
defines = { NSG_SECTIONS = "2" }
plusargs = ["+test=resets_smp +seed=4"]

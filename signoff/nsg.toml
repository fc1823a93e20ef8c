include = ["signoff/nsg.limits.toml", "signoff/nsg.common.toml"]
design = "design.json"

# The layout that is judged. An earlier stage can be given with -D stage=7_dplace, and a copy of the
# build with -D layout=build/FOLDER.
[vars]
stage = "final"
layout = "build/nsg"

[files]
synth = "build/nsg/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"


# RESET AND GATE GUARDS
# The design's bench with a checker bound to every SRAM macro: A_MEN must be low from the edge after which
# the sample reset clears the table addresses and states. A second checker, bound to every clock gate cell,
# fails when a shaper stage gate passes an edge once the generator has been idle for longer than the start
# latency. A bind needs its own bench, so the gate-level runs go without them.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
plusargs = ["+test=resets_smp +seed=4"]

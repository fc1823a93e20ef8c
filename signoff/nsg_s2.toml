include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]
design = "designs/nsg_s2.json"

[vars]
stage = "final"
layout = "build/nsg_s2"

[files]
synth = "build/nsg_s2/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# RESET GUARD
# The design's bench with the checker that every macro is disabled before the sample reset clears the table
# flops, bound to the seven macros.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv"]
defines = { NSG_SECTIONS = "2" }
plusargs = ["+test=resets_smp +seed=4"]

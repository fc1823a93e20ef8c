include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]
design = "designs/nsg_s2.json"

[vars]
stage = "final"
layout = "build/nsg_s2"

[files]
synth = "build/nsg_s2/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/final.gds"

# RESET AND GATE GUARDS
# The design's bench with the checker that every macro is disabled before the sample reset clears the table
# flops, bound to the seven macros, and the checker that every shaper stage gate stays closed while idle.
[[extra_bench]]
top = "nsg_tb"
files = ["model/nsg_model.sv", "tb/nsg_tb.sv", "tb/nsg_sram_guard.sv", "tb/nsg_gate_guard.sv"]
defines = { NSG_SECTIONS = "2" }
plusargs = ["+test=resets_smp +seed=4"]

# OUTLINE
# Fixed at the derivative's first floorplan by the base's rule: a 1.5:1 core at 54% starting utilization,
# 1813.92 x 1209.60 um, in a die of 1834.08 x 1232.28 um. It stands here until it joins the locked limits.
[[goal]]
figure = "die_area_um2"
max = 2260200

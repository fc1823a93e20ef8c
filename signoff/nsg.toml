include = "signoff/nsg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nsg/1_2_yosys.v"
odb = "build/nsg/final.odb"
gds = "build/nsg/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nsg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsg_shift.sdc"]

# PORTS
# Resets are released in step with their own clock, so they keep the budgets of their interfaces.
[[timing.port]]
name = "rst_smp_n"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 11.0]

# Scan ports in functional mode carry no data but stay timed against a quarter of the period.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in[6]", "scan_in[7]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift mode: the neighbours keep their functional budgets, and the tester drives the chains within 10 ns.
[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

patience = 4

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack_q", "u_cdc.commit_req_q", "u_cdc.status_ack_q", "u_cdc.status_req_q", "u_cdc.table_ack_q", "u_cdc.table_req_q"]
reason = "request and acknowledge toggles and the table handshake levels, each through a two-stage nsg_sync"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_cdc.u_sample_reset_sync.meta_q"]
modes = ["func"]
reason = "the fabric sees the sample reset only through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_cdc.u_fabric_reset_sync.meta_q"]
modes = ["func"]
reason = "the sample domain sees the fabric reset only through its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_arm", "u_ahb.reg_length", "u_ahb.band_q", "u_ahb.gain_q", "u_ahb.reg_phase_inc", "u_ahb.imp_q",
        "u_ahb.g_seed[*].seed_q", "u_ahb.g_state[*].state_q"]
reason = "committed words, held by wait states while the commit is open and captured on the gate that the synchronized commit request opens; a fabric reset clears them only from the third clk_fab edge of its assertion, 40 ns or more, when the sample side has seen the reset through its synchronizer within 30 ns and takes no word"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.field_write_q", "u_cdc.field_id_q", "u_cdc.field_word_q", "u_cdc.field_high_q", "u_cdc.field_wdata_q"]
reason = "table request fields, held until the acknowledge and captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_armed_q", "u_cdc.hold_ready_q", "u_cdc.hold_running_q", "u_cdc.hold_band_q", "u_cdc.hold_run_count_q",
        "u_cdc.hold_events_q"]
reason = "status snapshot and its sticky events, held until acknowledged and captured on the synchronized snapshot toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bus_table_rdata", "u_cdc.answer_refused_q"]
reason = "table read data and refusal bit, held while the acknowledge is high and taken when the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] tells a transfer from IDLE and BUSY"

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

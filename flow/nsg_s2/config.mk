include $(NSG_ROOT)/flow/config.mk

# SECTIONS
export VERILOG_DEFINES = -DNSG_SECTIONS=2

# LATENCIES
# The start latency is 8 + 2 x SECTIONS, the band-step and mains latencies are those of the base.
LATENCY_EXPECT = start=12 band_step=6 mains=8

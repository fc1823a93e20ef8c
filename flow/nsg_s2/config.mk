include $(NSG_ROOT)/flow/config.mk

# SECTIONS
export VERILOG_DEFINES = -DNSG_SECTIONS=2

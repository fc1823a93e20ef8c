# CROSSING ORDER TEST
# CDC_ORDER_RTL can name another copy of nsg_cdc.sv, such as an earlier revision.
CDC_ORDER_DIR := build/cdc_order
CDC_ORDER_RTL ?= rtl/nsg_cdc.sv
CDC_ORDER_FILES := tb/nsg_cdc_order_tb.sv $(CDC_ORDER_RTL) rtl/nsg_sync.sv rtl/nsg_clock_gate.sv tb/sg13g2_slgcp_1.sv

.PHONY: cdc-order-test

cdc-order-test:
	@mkdir -p $(CDC_ORDER_DIR)
	iverilog -g2012 -Wall -Wno-timescale -s nsg_cdc_order_tb -o $(CDC_ORDER_DIR)/nsg_cdc_order.vvp $(CDC_ORDER_FILES)
	vvp -n $(CDC_ORDER_DIR)/nsg_cdc_order.vvp | tee $(CDC_ORDER_DIR)/nsg_cdc_order.log
	grep -q '^CDC ORDER PASS' $(CDC_ORDER_DIR)/nsg_cdc_order.log

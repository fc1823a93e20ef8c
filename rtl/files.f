rtl/nsg_clock_gate.sv
rtl/nsg_sync.sv
rtl/nsg_sram_256x64.sv
rtl/nsg_sram_256x32.sv
rtl/nsg_sram_256x48.sv
rtl/nsg_sram_1024x32.sv
rtl/nsg_sram_1024x16.sv
rtl/nsg_icdf.sv
rtl/nsg_lane.sv
rtl/nsg_section.sv
rtl/nsg_shaper.sv
rtl/nsg_mixer.sv
rtl/nsg_markov.sv
rtl/nsg_classa.sv
rtl/nsg_burst.sv
rtl/nsg_envelope.sv
rtl/nsg_reset_smp.sv
rtl/nsg_ctrl.sv
rtl/nsg_cdc.sv
rtl/nsg_ahb.sv
rtl/nsg.sv

# CLOCKS
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# MODE
# Shift mode: the tester holds scan_en high, so every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode high keeps every SRAM disabled and opens the SRAM wrappers' clock gates.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the tester holds rst_smp_n inactive, so no flop is cleared while the chains shift.
set_case_analysis 1 [get_ports rst_smp_n]
# Shift mode: the tester holds rst_fab_n inactive, for the same reason as rst_smp_n.
set_case_analysis 1 [get_ports rst_fab_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# CLK_SMP: SCAN CHAINS 0 TO 5
# The tester drives scan_in and strobes scan_out within a quarter of the 40 ns shift period (10 ns).
set smp_edge [at_mean_arrival clk_smp]
set smp_scan [list scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]]
set_input_delay {*}$smp_edge -max 10.0 [get_ports $smp_scan]
set_input_delay {*}$smp_edge -min 0.0 [get_ports $smp_scan]
set smp_scan [list scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]]
set_output_delay {*}$smp_edge -max 10.0 [get_ports $smp_scan]
set_output_delay {*}$smp_edge -min 0.0 [get_ports $smp_scan]

# CLK_SMP: SEQUENCER STROBES AND SAMPLE STREAM
# The neighbours keep their functional timing while the chains shift, so these ports keep their budgets in ns.
set_input_delay {*}$smp_edge -max 4.2 [get_ports seq_*]
set_input_delay {*}$smp_edge -min 0.0 [get_ports seq_*]
set_output_delay {*}$smp_edge -max 4.0 [get_ports {dac_data0[*] dac_data1[*] dac_valid}]
set_output_delay {*}$smp_edge -min 0.0 [get_ports {dac_data0[*] dac_data1[*] dac_valid}]

# CLK_FAB: SCAN CHAINS 6 AND 7
set fab_edge [at_mean_arrival clk_fab]
set fab_scan [list scan_in[6] scan_in[7]]
set_input_delay {*}$fab_edge -max 10.0 [get_ports $fab_scan]
set_input_delay {*}$fab_edge -min 0.0 [get_ports $fab_scan]
set fab_scan [list scan_out[6] scan_out[7]]
set_output_delay {*}$fab_edge -max 10.0 [get_ports $fab_scan]
set_output_delay {*}$fab_edge -min 0.0 [get_ports $fab_scan]

# CLK_FAB: AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$fab_edge -max 11.0 $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# CROSSINGS
# clk_smp and clk_fab stay asynchronous in shift mode. No chain crosses between them, and the functional
# crossing paths keep the 10 ns bound of the functional mode, with hold released.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# Hold between unrelated edges means nothing, so it is released in both directions while the bound stays.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# The bound and the hold release from clk_fab to clk_smp have the same reasons as those above.

# CLOCKS
create_clock -name clk_smp -period 10.0 [get_ports clk_smp]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# MODE
# Functional mode: the test controller holds scan_en low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_mode low leaves the SRAM enables, and the SRAM wrappers' clock gates, to the logic.
set_case_analysis 0 [get_ports scan_mode]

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

# CLK_SMP: SEQUENCER STROBES
set smp_edge [at_mean_arrival clk_smp]
set_input_delay {*}$smp_edge -max 4.2 [get_ports seq_*]
set_input_delay {*}$smp_edge -min 0.0 [get_ports seq_*]

# CLK_SMP: RESET
# The chip's reset controller releases rst_smp_n from a clk_smp flop, so its release is timed by recovery and removal.
set_input_delay {*}$smp_edge -max 4.2 [get_ports rst_smp_n]
set_input_delay {*}$smp_edge -min 0.0 [get_ports rst_smp_n]

# CLK_SMP: SAMPLE STREAM
set_output_delay {*}$smp_edge -max 4.0 [get_ports {dac_data0[*] dac_data1[*] dac_valid}]
set_output_delay {*}$smp_edge -min 0.0 [get_ports {dac_data0[*] dac_data1[*] dac_valid}]

# CLK_SMP: SCAN CHAINS 0 TO 5
# The scan ports carry no data while scan_en is low. Their paths into the first and out of the last flop
# of each chain stay timed, against a quarter of the period.
set smp_scan [list scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]]
set_input_delay {*}$smp_edge -max 2.5 [get_ports $smp_scan]
set_input_delay {*}$smp_edge -min 0.0 [get_ports $smp_scan]
set smp_scan [list scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]]
set_output_delay {*}$smp_edge -max 2.5 [get_ports $smp_scan]
set_output_delay {*}$smp_edge -min 0.0 [get_ports $smp_scan]

# CLK_FAB: AHB-LITE
set fab_edge [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$fab_edge -max 11.0 $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# CLK_FAB: RESET
# rst_fab_n is HRESETn, released in step with clk_fab, and arrives with the bus inputs.
set_input_delay {*}$fab_edge -max 11.0 [get_ports rst_fab_n]
set_input_delay {*}$fab_edge -min 0.0 [get_ports rst_fab_n]

# CLK_FAB: SCAN CHAINS 6 AND 7
set fab_scan [list scan_in[6] scan_in[7]]
set_input_delay {*}$fab_edge -max 5.0 [get_ports $fab_scan]
set_input_delay {*}$fab_edge -min 0.0 [get_ports $fab_scan]
set fab_scan [list scan_out[6] scan_out[7]]
set_output_delay {*}$fab_edge -max 5.0 [get_ports $fab_scan]
set_output_delay {*}$fab_edge -min 0.0 [get_ports $fab_scan]

# CROSSINGS
# clk_smp and clk_fab are asynchronous. Every path between them ends on a synchronizer or on a word held until
# its handshake is acknowledged, so each is bounded to 10 ns, one sample period, and the held word settles
# before the synchronized request selects it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# Hold between unrelated edges means nothing, so it is released in both directions while the bound stays.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# The bound and the hold release from clk_fab to clk_smp have the same reasons as those above.
set_max_delay 21.0 -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_clocks clk_smp]
# rst_fab_n also feeds the clk_smp reset-status synchronizer. Its 11 ns input delay counts against any bound
# from clk_fab, so this path gets 21 ns: the 11 ns outside the block and the usual 10 ns inside.

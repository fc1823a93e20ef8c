// Crossing unit with config_arm seen only as the control reads it.
module nsg_cdc_probe (
  input  logic         clk_fab,
  input  logic         rst_fab_request_n,
  input  logic         clk_smp,
  input  logic         rst_smp_request_n,
  input  logic         rst_smp_internal_request_n,
  input  logic         commit_request,
  output logic         commit_busy,
  output logic         commit_hold,
  input  logic         reg_arm,
  input  logic [31:0]  reg_length,
  input  logic [7:0]   reg_band_first,
  input  logic [7:0]   reg_band_last,
  input  logic [15:0]  reg_gain_shaped,
  input  logic [15:0]  reg_gain_impulse,
  input  logic [31:0]  reg_phase_inc,
  input  logic [3:0]   reg_imp_state,
  input  logic [11:0]  reg_imp_dwell,
  input  logic [3:0]   reg_imp_shift,
  input  logic [127:0] reg_seed,
  input  logic [159:0] reg_state,
  output logic         sample_in_reset,
  output logic         sample_reset_entered,
  output logic         snapshot_armed,
  output logic         snapshot_ready,
  output logic         snapshot_running,
  output logic [7:0]   snapshot_band,
  output logic [31:0]  snapshot_run_count,
  output logic         snapshot_run_end,
  output logic         snapshot_overrun,
  output logic         snapshot_start_ignored,
  input  logic         bus_table_start,
  input  logic         bus_table_write,
  input  logic [2:0]   bus_table_id,
  input  logic [10:0]  bus_table_word,
  input  logic         bus_table_high,
  input  logic [31:0]  bus_table_wdata,
  output logic         bus_table_done,
  output logic         bus_table_refused,
  output logic         bus_table_abort,
  output logic [31:0]  bus_table_rdata,
  output logic         config_update,
  output logic [31:0]  config_length,
  output logic [7:0]   config_band_first,
  output logic [7:0]   config_band_last,
  output logic [15:0]  config_gain_shaped,
  output logic [15:0]  config_gain_impulse,
  output logic [31:0]  config_phase_inc,
  output logic [3:0]   config_imp_state,
  output logic [11:0]  config_imp_dwell,
  output logic [3:0]   config_imp_shift,
  output logic [127:0] config_seed,
  output logic [159:0] config_state,
  output logic         fabric_in_reset,
  input  logic         status_armed,
  input  logic         status_ready,
  input  logic         status_running,
  input  logic [7:0]   status_band,
  input  logic [31:0]  status_run_count,
  input  logic         event_run_end,
  input  logic         event_overrun,
  input  logic         event_start_ignored,
  output logic         table_request,
  output logic         table_write,
  output logic [2:0]   table_id,
  output logic [10:0]  table_word,
  output logic         table_high,
  output logic [31:0]  table_wdata,
  input  logic         table_done,
  input  logic         table_refused,
  input  logic [31:0]  table_rdata,
  output logic         config_arm_update,
  output logic         rst_commit_n
);

  // RESETS
  // Every reset is asserted from the first step until the power-up reset
  // of the bench has ended, and free after that, unless MUTANT_HELD_RESETS
  // is defined.
  // CLOCKS
  // With MUTANT_RATED_CLOCKS the probe's clock inputs only propose steps,
  // and the clocks keep the ratio of their rated frequencies
  // (nsg_mutant_clocks); otherwise every order of edges is allowed.
  logic clock_smp;
  logic clock_fab;

`ifdef MUTANT_RATED_CLOCKS
  nsg_mutant_clocks u_clocks (
    .smp_step (clk_smp),
    .fab_step (clk_fab),
    .clk_smp  (clock_smp),
    .clk_fab  (clock_fab)
  );
`else
  assign clock_smp = clk_smp;
  assign clock_fab = clk_fab;
`endif

  logic power_up_n;
  logic rst_fab_n;
  logic rst_smp_n;
  logic rst_smp_internal_n;

  nsg_mutant_reset u_power_up (
    .clk_smp   (clock_smp),
    .clk_fab   (clock_fab),
    .request_n (1'b1),
    .reset_n   (power_up_n)
  );

`ifdef MUTANT_HELD_RESETS
  // Both resets as the chip's reset controller drives them: asserted at
  // power-up and on any fall of the request, and released only after their
  // specified length (nsg_mutant_reset). The sample domain's internal reset
  // comes from the block's own assertion shift, as in nsg.
  nsg_mutant_reset u_fab_reset (
    .clk_smp   (clock_smp),
    .clk_fab   (clock_fab),
    .request_n (rst_fab_request_n),
    .reset_n   (rst_fab_n)
  );

  nsg_mutant_reset u_smp_reset (
    .clk_smp   (clock_smp),
    .clk_fab   (clock_fab),
    .request_n (rst_smp_request_n),
    .reset_n   (rst_smp_n)
  );

  logic ram_rst_n;

  nsg_reset_smp u_reset (
    .clk       (clock_smp),
    .rst_smp_n (rst_smp_n),
    .rst_n     (rst_smp_internal_n),
    .ram_rst_n (ram_rst_n)
  );
`else
  assign rst_fab_n          = rst_fab_request_n & power_up_n;
  assign rst_smp_n          = rst_smp_request_n & power_up_n;
  assign rst_smp_internal_n = rst_smp_internal_request_n & power_up_n;
`endif

  // UNIT
  // The control reads config_arm only as config_update & config_arm and
  // config_update & ~config_arm, so the raw register is not compared.
  logic config_arm;

  nsg_cdc u_cdc (
    .clk_smp (clock_smp),
    .clk_fab (clock_fab),
    .scan_en (1'b0),
    .*
  );

  assign config_arm_update = config_update & config_arm;

endmodule

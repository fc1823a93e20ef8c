`timescale 1ns/1ps

module nsg_cdc_order_tb;

  localparam real SMP_PERIOD = 10.0;
  localparam real FAB_PERIOD = 20.0;
  localparam real FAB_OFFSET = 7.3;                          // clk_fab rising edge after a clk_smp one
  localparam real RESET_SKEW = 4.0;                          // late arrival at u_fabric_reset_sync
  localparam real RESET_HOLD = 160.0;

  // PORTS
  logic         clk_fab = 1'b0;
  logic         clk_smp = 1'b0;
  logic         rst_fab_n = 1'b1;
  logic         rst_fab_late_n = 1'b1;                     // as u_fabric_reset_sync samples it
  logic         rst_smp_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         commit_request = 1'b0;
  wire          commit_busy;
  wire          commit_hold;
  logic         reg_arm = 1'b0;
  logic [31:0]  reg_length = 32'd0;
  logic [7:0]   reg_band_first = 8'd0;
  logic [7:0]   reg_band_last = 8'd0;
  logic [15:0]  reg_gain_shaped = 16'd0;
  logic [15:0]  reg_gain_impulse = 16'd0;
  logic [31:0]  reg_phase_inc = 32'd0;
  logic [3:0]   reg_imp_state = 4'd0;
  logic [11:0]  reg_imp_dwell = 12'd0;
  logic [3:0]   reg_imp_shift = 4'd0;
  logic [127:0] reg_seed = 128'd0;
  logic [159:0] reg_state = 160'd0;
  wire          sample_in_reset;
  wire          sample_reset_entered;
  wire          snapshot_armed;
  wire          snapshot_ready;
  wire          snapshot_running;
  wire  [7:0]   snapshot_band;
  wire  [31:0]  snapshot_run_count;
  wire          snapshot_run_end;
  wire          snapshot_overrun;
  wire          snapshot_start_ignored;
  wire          bus_table_done;
  wire          bus_table_refused;
  wire          bus_table_abort;
  wire  [31:0]  bus_table_rdata;
  wire          config_update;
  wire          config_arm;
  wire  [31:0]  config_length;
  wire  [7:0]   config_band_first;
  wire  [7:0]   config_band_last;
  wire  [15:0]  config_gain_shaped;
  wire  [15:0]  config_gain_impulse;
  wire  [31:0]  config_phase_inc;
  wire  [3:0]   config_imp_state;
  wire  [11:0]  config_imp_dwell;
  wire  [3:0]   config_imp_shift;
  wire  [127:0] config_seed;
  wire  [159:0] config_state;
  wire          fabric_in_reset;
  wire          table_request;
  wire          table_write;
  wire  [2:0]   table_id;
  wire  [10:0]  table_word;
  wire          table_high;
  wire  [31:0]  table_wdata;

  nsg_cdc dut (
    .clk_fab,
    .rst_fab_n,
    .clk_smp,
    .rst_smp_n,
    .rst_smp_internal_n  (rst_smp_n),
    .scan_en,
    .commit_request,
    .commit_busy,
    .commit_hold,
    .reg_arm,
    .reg_length,
    .reg_band_first,
    .reg_band_last,
    .reg_gain_shaped,
    .reg_gain_impulse,
    .reg_phase_inc,
    .reg_imp_state,
    .reg_imp_dwell,
    .reg_imp_shift,
    .reg_seed,
    .reg_state,
    .sample_in_reset,
    .sample_reset_entered,
    .snapshot_armed,
    .snapshot_ready,
    .snapshot_running,
    .snapshot_band,
    .snapshot_run_count,
    .snapshot_run_end,
    .snapshot_overrun,
    .snapshot_start_ignored,
    .bus_table_start     (1'b0),
    .bus_table_write     (1'b0),
    .bus_table_id        (3'd0),
    .bus_table_word      (11'd0),
    .bus_table_high      (1'b0),
    .bus_table_wdata     (32'd0),
    .bus_table_done,
    .bus_table_refused,
    .bus_table_abort,
    .bus_table_rdata,
    .config_update,
    .config_arm,
    .config_length,
    .config_band_first,
    .config_band_last,
    .config_gain_shaped,
    .config_gain_impulse,
    .config_phase_inc,
    .config_imp_state,
    .config_imp_dwell,
    .config_imp_shift,
    .config_seed,
    .config_state,
    .fabric_in_reset,
    .status_armed        (1'b1),
    .status_ready        (1'b1),
    .status_running      (1'b1),
    .status_band         (8'h07),
    .status_run_count    (32'd40),
    .event_run_end       (1'b0),
    .event_overrun       (1'b0),
    .event_start_ignored (1'b0),
    .table_request,
    .table_write,
    .table_id,
    .table_word,
    .table_high,
    .table_wdata,
    .table_done          (1'b0),
    .table_refused       (1'b0),
    .table_rdata         (32'd0)
  );

  // CLOCKS
  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #(SMP_PERIOD / 2.0 + FAB_OFFSET);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // BENCH STATE
  int          errors = 0;
  int          case_errors = 0;
  int          skewed_cases = 0;
  string       case_name = "power_up";
  bit          watch_on = 1'b0;                            // fabric reset low
  logic [31:0] committed_gain = 32'h0;
  logic        committed_arm = 1'b0;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors == 1)
      $display("CHECK FAILED [%s] at %0.2f ns: %s", case_name, $realtime, message);
  endtask

  // CAPTURE MONITOR
  // The last commit was taken before the fabric reset, so from the fall of the reset to its release
  // the sample side must capture nothing and keep the committed words.
  always @(posedge clk_smp) begin
    if ($realtime < 2.0)
      ;
    else if ($isunknown(config_update) || $isunknown(fabric_in_reset))
      fail($sformatf("config_update %b, fabric_in_reset %b", config_update, fabric_in_reset));
    else if (watch_on && (config_update || config_arm !== committed_arm ||
                          {config_gain_impulse, config_gain_shaped} !== committed_gain))
      fail($sformatf("config_update %b, fabric_in_reset %b with ARM %b GAIN 0x%08h, committed ARM %b GAIN 0x%08h",
                     config_update, fabric_in_reset, config_arm, {config_gain_impulse, config_gain_shaped},
                     committed_arm, committed_gain));
  end

  // FABRIC REGISTERS
  task automatic registers_load();
    reg_arm = 1'b1;
    reg_length = 32'd0;
    reg_band_first = 8'h00;
    reg_band_last = 8'h07;
    reg_gain_shaped = 16'h4000;
    reg_gain_impulse = 16'h4000;
    reg_phase_inc = 32'h0004_0000;
    reg_imp_state = 4'd2;
    reg_imp_dwell = 12'd24;
    reg_imp_shift = 4'd1;
    reg_seed = {4{32'h1234_5678}};
    reg_state = {16{10'd0, 10'h103}};
  endtask

  // The words are cleared at the fall of the reset, ahead of the register file's own delayed reset, so
  // that a capture during the reset shows as reset words.
  task automatic registers_clear();
    reg_arm = 1'b0;
    reg_length = 32'd0;
    reg_band_first = 8'd0;
    reg_band_last = 8'd0;
    reg_gain_shaped = 16'd0;
    reg_gain_impulse = 16'd0;
    reg_phase_inc = 32'd0;
    reg_imp_state = 4'd0;
    reg_imp_dwell = 12'd0;
    reg_imp_shift = 4'd0;
    reg_seed = 128'd0;
    reg_state = 160'd0;
  endtask

  // COMMITS
  task automatic commit_idle_wait();
    int cycles;
    cycles = 0;
    @(posedge clk_fab);
    #1;
    while (commit_busy !== 1'b0 && cycles < 100) begin
      @(posedge clk_fab);
      #1;
      cycles++;
    end
    if (commit_busy !== 1'b0)
      fail($sformatf("COMMIT_BUSY stays %b", commit_busy));
    repeat (4) @(posedge clk_fab);
    #1;
  endtask

  task automatic commit();
    @(posedge clk_fab);
    #1;
    commit_request = 1'b1;
    @(posedge clk_fab);
    #1;
    commit_request = 1'b0;
    committed_arm = reg_arm;
    committed_gain = {reg_gain_impulse, reg_gain_shaped};
    commit_idle_wait();
  endtask

  // FABRIC RESET
  // The reset synchronizer's first stage is forced to what it would sample from rst_fab_n delayed by
  // RESET_SKEW, because its input port is the net that every fabric flop shares.
  logic late_sample = 1'b1;

  always @(posedge clk_smp)
    late_sample <= rst_fab_late_n;

  task automatic fabric_reset(input real lead);
    @(posedge clk_smp);
    #1;
    late_sample = 1'b1;
    force dut.u_fabric_reset_sync.meta_q = late_sample;
    @(posedge clk_smp);
    #(SMP_PERIOD - lead);
    rst_fab_n = 1'b0;
    watch_on = 1'b1;
    registers_clear();
    #(RESET_SKEW);
    rst_fab_late_n = 1'b0;
    #(RESET_HOLD - RESET_SKEW);
    @(posedge clk_fab);
    rst_fab_n = 1'b1;
    rst_fab_late_n = 1'b1;
    watch_on = 1'b0;
    committed_arm = 1'b0;
    committed_gain = 32'h0;
    @(posedge clk_smp);
    #1;
    release dut.u_fabric_reset_sync.meta_q;
  endtask

  // SWEEP
  // Each case leaves the request toggle at 1, so that clearing it is a request edge.
  task automatic reset_case(input real lead);
    case_name = $sformatf("lead_%0.2f", lead);
    case_errors = 0;
    registers_load();
    commit();
    if (dut.commit_req_q !== 1'b1)
      commit();
    if (dut.commit_req_q !== 1'b1)
      fail("the request toggle did not stand at 1 before the reset");
    repeat (3) @(posedge clk_smp);
    if (lead < RESET_SKEW)
      skewed_cases++;
    fabric_reset(lead);
    commit_idle_wait();
  endtask

  initial begin
    #2;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_fab_late_n = 1'b0;
    #200;
    @(posedge clk_smp);
    rst_smp_n = 1'b1;
    @(posedge clk_fab);
    rst_fab_n = 1'b1;
    rst_fab_late_n = 1'b1;
    commit_idle_wait();

    for (real lead = 0.25; lead < SMP_PERIOD; lead += 0.5)
      reset_case(lead);

    if (skewed_cases == 0)
      fail("no case put the reset synchronizer one edge behind the request synchronizer");
    if (errors == 0) begin
      $display("CDC ORDER PASS (%0d reset phases, %0d with the synchronizers one edge apart)",
               int'(SMP_PERIOD / 0.5), skewed_cases);
      $finish;
    end
    $display("CDC ORDER FAIL (%0d failed checks)", errors);
    $fatal(1, "cdc order check failed");
  end

  initial begin
    #200000;
    $display("CDC ORDER FAIL (timeout in case %s)", case_name);
    $fatal(1, "cdc order bench timed out");
  end

endmodule

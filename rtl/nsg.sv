// Colored and impulsive noise synthesizer with its AHB-Lite register slave.
module nsg #(
`ifndef NSG_SECTIONS
`define NSG_SECTIONS 1  // shaper sections, set by the design description
`endif
  parameter int SECTIONS = `NSG_SECTIONS
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        seq_start,
  input  logic        seq_band_step,
  input  logic        seq_mains_zc,
  output logic [15:0] dac_data0,
  output logic [15:0] dac_data1,
  output logic        dac_valid,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,      // connected by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // SAMPLE RESET
  logic rst_n;
  logic ram_rst_n;

  nsg_reset_smp u_reset (
    .clk       (clk_smp),
    .rst_smp_n (rst_smp_n),
    .rst_n     (rst_n),
    .ram_rst_n (ram_rst_n)
  );

  // BUS AND CROSSINGS
  logic         rst_commit_n;
  logic         commit_request;
  logic         commit_busy;
  logic         commit_hold;
  logic         reg_arm;
  logic [31:0]  reg_length;
  logic [7:0]   reg_band_first;
  logic [7:0]   reg_band_last;
  logic [15:0]  reg_gain_shaped;
  logic [15:0]  reg_gain_impulse;
  logic [31:0]  reg_phase_inc;
  logic [3:0]   reg_imp_state;
  logic [11:0]  reg_imp_dwell;
  logic [3:0]   reg_imp_shift;
  logic [127:0] reg_seed;
  logic [159:0] reg_state;
  logic         sample_in_reset;
  logic         sample_reset_entered;
  logic         snapshot_armed;
  logic         snapshot_ready;
  logic         snapshot_running;
  logic [7:0]   snapshot_band;
  logic [31:0]  snapshot_run_count;
  logic         snapshot_run_end;
  logic         snapshot_overrun;
  logic         snapshot_start_ignored;
  logic         bus_table_start;
  logic         bus_table_write;
  logic [2:0]   bus_table_id;
  logic [10:0]  bus_table_word;
  logic         bus_table_high;
  logic [31:0]  bus_table_wdata;
  logic         bus_table_done;
  logic         bus_table_refused;
  logic         bus_table_abort;
  logic [31:0]  bus_table_rdata;

  nsg_ahb #(
    .SECTIONS (SECTIONS)
  ) u_ahb (
    .clk_fab                (clk_fab),
    .rst_fab_n              (rst_fab_n),
    .rst_commit_n           (rst_commit_n),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .irq                    (irq),
    .commit_request         (commit_request),
    .commit_busy            (commit_busy),
    .commit_hold            (commit_hold),
    .reg_arm                (reg_arm),
    .reg_length             (reg_length),
    .reg_band_first         (reg_band_first),
    .reg_band_last          (reg_band_last),
    .reg_gain_shaped        (reg_gain_shaped),
    .reg_gain_impulse       (reg_gain_impulse),
    .reg_phase_inc          (reg_phase_inc),
    .reg_imp_state          (reg_imp_state),
    .reg_imp_dwell          (reg_imp_dwell),
    .reg_imp_shift          (reg_imp_shift),
    .reg_seed               (reg_seed),
    .reg_state              (reg_state),
    .sample_in_reset        (sample_in_reset),
    .sample_reset_entered   (sample_reset_entered),
    .snapshot_armed         (snapshot_armed),
    .snapshot_ready         (snapshot_ready),
    .snapshot_running       (snapshot_running),
    .snapshot_band          (snapshot_band),
    .snapshot_run_count     (snapshot_run_count),
    .snapshot_run_end       (snapshot_run_end),
    .snapshot_overrun       (snapshot_overrun),
    .snapshot_start_ignored (snapshot_start_ignored),
    .bus_table_start        (bus_table_start),
    .bus_table_write        (bus_table_write),
    .bus_table_id           (bus_table_id),
    .bus_table_word         (bus_table_word),
    .bus_table_high         (bus_table_high),
    .bus_table_wdata        (bus_table_wdata),
    .bus_table_done         (bus_table_done),
    .bus_table_refused      (bus_table_refused),
    .bus_table_abort        (bus_table_abort),
    .bus_table_rdata        (bus_table_rdata)
  );

  logic         config_update;
  logic         config_arm;
  logic [31:0]  config_length;
  logic [7:0]   config_band_first;
  logic [7:0]   config_band_last;
  logic [15:0]  config_gain_shaped;
  logic [15:0]  config_gain_impulse;
  logic [31:0]  config_phase_inc;
  logic [3:0]   config_imp_state;
  logic [11:0]  config_imp_dwell;
  logic [3:0]   config_imp_shift;
  logic [127:0] config_seed;
  logic [159:0] config_state;
  logic         fabric_in_reset;
  logic         status_armed;
  logic         status_ready;
  logic         status_running;
  logic [7:0]   status_band;
  logic [31:0]  status_run_count;
  logic         event_run_end;
  logic         event_overrun;
  logic         event_start_ignored;
  logic         table_request;
  logic         table_write;
  logic [2:0]   table_id;
  logic [10:0]  table_word;
  logic         table_high;
  logic [31:0]  table_wdata;
  logic         table_done;
  logic         table_refused;
  logic [31:0]  table_rdata;

  nsg_cdc u_cdc (
    .clk_fab                (clk_fab),
    .rst_fab_n              (rst_fab_n),
    .rst_commit_n           (rst_commit_n),
    .clk_smp                (clk_smp),
    .rst_smp_n              (rst_smp_n),
    .rst_smp_internal_n     (rst_n),
    .scan_en                (scan_en),
    .commit_request         (commit_request),
    .commit_busy            (commit_busy),
    .commit_hold            (commit_hold),
    .reg_arm                (reg_arm),
    .reg_length             (reg_length),
    .reg_band_first         (reg_band_first),
    .reg_band_last          (reg_band_last),
    .reg_gain_shaped        (reg_gain_shaped),
    .reg_gain_impulse       (reg_gain_impulse),
    .reg_phase_inc          (reg_phase_inc),
    .reg_imp_state          (reg_imp_state),
    .reg_imp_dwell          (reg_imp_dwell),
    .reg_imp_shift          (reg_imp_shift),
    .reg_seed               (reg_seed),
    .reg_state              (reg_state),
    .sample_in_reset        (sample_in_reset),
    .sample_reset_entered   (sample_reset_entered),
    .snapshot_armed         (snapshot_armed),
    .snapshot_ready         (snapshot_ready),
    .snapshot_running       (snapshot_running),
    .snapshot_band          (snapshot_band),
    .snapshot_run_count     (snapshot_run_count),
    .snapshot_run_end       (snapshot_run_end),
    .snapshot_overrun       (snapshot_overrun),
    .snapshot_start_ignored (snapshot_start_ignored),
    .bus_table_start        (bus_table_start),
    .bus_table_write        (bus_table_write),
    .bus_table_id           (bus_table_id),
    .bus_table_word         (bus_table_word),
    .bus_table_high         (bus_table_high),
    .bus_table_wdata        (bus_table_wdata),
    .bus_table_done         (bus_table_done),
    .bus_table_refused      (bus_table_refused),
    .bus_table_abort        (bus_table_abort),
    .bus_table_rdata        (bus_table_rdata),
    .config_update          (config_update),
    .config_arm             (config_arm),
    .config_length          (config_length),
    .config_band_first      (config_band_first),
    .config_band_last       (config_band_last),
    .config_gain_shaped     (config_gain_shaped),
    .config_gain_impulse    (config_gain_impulse),
    .config_phase_inc       (config_phase_inc),
    .config_imp_state       (config_imp_state),
    .config_imp_dwell       (config_imp_dwell),
    .config_imp_shift       (config_imp_shift),
    .config_seed            (config_seed),
    .config_state           (config_state),
    .fabric_in_reset        (fabric_in_reset),
    .status_armed           (status_armed),
    .status_ready           (status_ready),
    .status_running         (status_running),
    .status_band            (status_band),
    .status_run_count       (status_run_count),
    .event_run_end          (event_run_end),
    .event_overrun          (event_overrun),
    .event_start_ignored    (event_start_ignored),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_id               (table_id),
    .table_word             (table_word),
    .table_high             (table_high),
    .table_wdata            (table_wdata),
    .table_done             (table_done),
    .table_refused          (table_refused),
    .table_rdata            (table_rdata)
  );

  // CONTROL
  logic                mains;
  logic                lane_enable;
  logic                impulse_enable;
  logic                coef_enable;
  logic                lane_load;
  logic                step;
  logic                first;
  logic                fetch;
  logic [7:0]          band;
  logic                swap;
  logic                pre_valid;
  logic                pre_first;
  logic                coef_table_access;
  logic [SECTIONS-1:0] coef_table_select;
  logic [31:0]         coef_table_rdata;
  logic                markov_table_access;
  logic                markov_table_capture;
  logic [31:0]         markov_table_rdata;
  logic                alias_table_access;
  logic                alias_table_capture;
  logic [31:0]         alias_table_rdata;
  logic                burst_table_access;
  logic                burst_table_capture;
  logic [31:0]         burst_table_rdata;
  logic                envelope_table_access;
  logic                envelope_table_capture;
  logic [31:0]         envelope_table_rdata;

  nsg_ctrl #(
    .SECTIONS (SECTIONS)
  ) u_ctrl (
    .clk                    (clk_smp),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .seq_start              (seq_start),
    .seq_band_step          (seq_band_step),
    .seq_mains_zc           (seq_mains_zc),
    .mains                  (mains),
    .config_update          (config_update),
    .config_arm             (config_arm),
    .config_length          (config_length),
    .config_band_first      (config_band_first),
    .config_band_last       (config_band_last),
    .fabric_in_reset        (fabric_in_reset),
    .status_armed           (status_armed),
    .status_ready           (status_ready),
    .status_running         (status_running),
    .status_band            (status_band),
    .status_run_count       (status_run_count),
    .event_run_end          (event_run_end),
    .event_overrun          (event_overrun),
    .event_start_ignored    (event_start_ignored),
    .table_request          (table_request),
    .table_id               (table_id),
    .table_done             (table_done),
    .table_refused          (table_refused),
    .table_rdata            (table_rdata),
    .lane_enable            (lane_enable),
    .impulse_enable         (impulse_enable),
    .coef_enable            (coef_enable),
    .lane_load              (lane_load),
    .step                   (step),
    .first                  (first),
    .fetch                  (fetch),
    .band                   (band),
    .swap                   (swap),
    .pre_valid              (pre_valid),
    .pre_first              (pre_first),
    .coef_table_access      (coef_table_access),
    .coef_table_select      (coef_table_select),
    .coef_table_rdata       (coef_table_rdata),
    .markov_table_access    (markov_table_access),
    .markov_table_capture   (markov_table_capture),
    .markov_table_rdata     (markov_table_rdata),
    .alias_table_access     (alias_table_access),
    .alias_table_capture    (alias_table_capture),
    .alias_table_rdata      (alias_table_rdata),
    .burst_table_access     (burst_table_access),
    .burst_table_capture    (burst_table_capture),
    .burst_table_rdata      (burst_table_rdata),
    .envelope_table_access  (envelope_table_access),
    .envelope_table_capture (envelope_table_capture),
    .envelope_table_rdata   (envelope_table_rdata)
  );

  // ROOT GATES
  logic lane_clk;
  logic impulse_clk;

  nsg_clock_gate u_lane_gate (
    .clk       (clk_smp),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  nsg_clock_gate u_impulse_gate (
    .clk       (clk_smp),
    .enable    (impulse_enable),
    .scan_en   (scan_en),
    .gated_clk (impulse_clk)
  );

  // GAUSSIAN LANES
  // Only the low bits of the uniforms beside the inverse CDF feed the draws.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] uniform [4];
  logic [31:0] uniform_next [4];
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] gauss [4];

  for (genvar i = 0; i < 4; i++) begin : g_lane
    nsg_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .load         (lane_load),
      .seed         (config_seed[32*i +: 32]),
      .step         (step),
      .uniform      (uniform[i]),
      .uniform_next (uniform_next[i]),
      .gauss        (gauss[i])
    );
  end

  // SHAPER
  logic        y_pre_valid;
  logic        y_valid;
  logic [15:0] y0;
  logic [15:0] y1;

  nsg_shaper #(
    .SECTIONS (SECTIONS)
  ) u_shaper (
    .clk          (clk_smp),
    .rst_n        (rst_n),
    .ram_rst_n    (ram_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .coef_enable  (coef_enable),
    .fetch        (fetch),
    .band         (band),
    .swap         (swap),
    .pre_valid    (pre_valid),
    .pre_first    (pre_first),
    .x0           (gauss[0]),
    .x1           (gauss[1]),
    .y_pre_valid  (y_pre_valid),
    .y_valid      (y_valid),
    .y0           (y0),
    .y1           (y1),
    .table_access (coef_table_access),
    .table_select (coef_table_select),
    .table_write  (table_write),
    .table_high   (table_high),
    .table_word   (table_word[7:0]),
    .table_wdata  (table_wdata),
    .table_rdata  (coef_table_rdata)
  );

  // IMPULSE PATH
  // Pair k steps the lanes in cycle c0+2+k, and its impulse pair must meet
  // the shaper output in cycle c0+5+DEPTH+k, DEPTH being the shaper's depth
  // in cycles. One section has a feed stage in front of it and two sections
  // have one each, so the depth is 2, 4 and 3 for one, two and three
  // sections. At depth 2:
  //   c0+2+k  Markov state, alias address and burst position
  //   c0+3+k  alias read, burst address register
  //   c0+4+k  alias entry capture, burst read
  //   c0+5+k  scale select and product, burst capture
  //   c0+6+k  impulse sum with the burst samples
  // Every further cycle of depth adds a pad register after the sum. The
  // envelope macro reads phase(c0+2+DEPTH+k) and its gain is registered in
  // c0+4+DEPTH+k.
  localparam int DEPTH = (SECTIONS == 2) ? 4 : ((SECTIONS < 2) ? 2 : SECTIONS);

  logic [3:0]  state;
  logic        entry;
  logic        classa;
  logic        burst;
  logic        envelope;
  logic [6:0]  burst_length;
  logic [15:0] burst0;
  logic [15:0] burst1;
  logic [15:0] imp0;
  logic [15:0] imp1;
  logic [17:0] impulse_gain;

  nsg_markov u_markov (
    .clk              (impulse_clk),
    .rst_n            (rst_n),
    .ram_rst_n        (ram_rst_n),
    .scan_mode        (scan_mode),
    .step             (step),
    .first            (first),
    .draw_next        ({uniform_next[3][11:0], uniform_next[2][11:8]}),
    .config_imp_state (config_imp_state),
    .config_imp_dwell (config_imp_dwell),
    .config_imp_shift (config_imp_shift),
    .config_state     (config_state),
    .state            (state),
    .entry            (entry),
    .classa           (classa),
    .burst            (burst),
    .envelope         (envelope),
    .burst_length     (burst_length),
    .table_access     (markov_table_access),
    .table_write      (table_write),
    .table_word       (table_word[7:0]),
    .table_wdata      (table_wdata),
    .table_capture    (markov_table_capture),
    .table_rdata      (markov_table_rdata)
  );

  nsg_classa #(
    .DEPTH (DEPTH)
  ) u_classa (
    .clk           (impulse_clk),
    .rst_n         (rst_n),
    .ram_rst_n     (ram_rst_n),
    .scan_mode     (scan_mode),
    .step          (step),
    .state         (state),
    .classa        (classa),
    .index_next    (uniform_next[0][3:0]),
    .draw          ({uniform[1][11:0], uniform[0][11:8]}),
    .gauss2        (gauss[2]),
    .gauss3        (gauss[3]),
    .burst0        (burst0),
    .burst1        (burst1),
    .imp0          (imp0),
    .imp1          (imp1),
    .table_access  (alias_table_access),
    .table_write   (table_write),
    .table_high    (table_high),
    .table_word    (table_word[7:0]),
    .table_wdata   (table_wdata),
    .table_capture (alias_table_capture),
    .table_rdata   (alias_table_rdata)
  );

  nsg_burst u_burst (
    .clk           (impulse_clk),
    .rst_n         (rst_n),
    .ram_rst_n     (ram_rst_n),
    .scan_mode     (scan_mode),
    .step          (step),
    .entry         (entry),
    .state         (state),
    .burst         (burst),
    .burst_length  (burst_length),
    .burst0        (burst0),
    .burst1        (burst1),
    .table_access  (burst_table_access),
    .table_write   (table_write),
    .table_word    (table_word),
    .table_wdata   (table_wdata),
    .table_capture (burst_table_capture),
    .table_rdata   (burst_table_rdata)
  );

  nsg_envelope #(
    .DEPTH (DEPTH)
  ) u_envelope (
    .clk                 (clk_smp),
    .impulse_clk         (impulse_clk),
    .rst_n               (rst_n),
    .ram_rst_n           (ram_rst_n),
    .scan_mode           (scan_mode),
    .mains               (mains),
    .config_phase_inc    (config_phase_inc),
    .config_gain_impulse (config_gain_impulse),
    .step                (step),
    .envelope            (envelope),
    .impulse_gain        (impulse_gain),
    .table_access        (envelope_table_access),
    .table_write         (table_write),
    .table_word          (table_word[9:0]),
    .table_wdata         (table_wdata[15:0]),
    .table_capture       (envelope_table_capture),
    .table_rdata         (envelope_table_rdata)
  );

  // MIXER
  nsg_mixer u_mixer (
    .clk          (clk_smp),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pre_valid    (y_pre_valid),
    .in_valid     (y_valid),
    .y0           (y0),
    .y1           (y1),
    .imp0         (imp0),
    .imp1         (imp1),
    .impulse_gain (impulse_gain),
    .shaped_gain  (config_gain_shaped),
    .dac_data0    (dac_data0),
    .dac_data1    (dac_data1),
    .dac_valid    (dac_valid)
  );

endmodule

// Crossings between the fabric and sample clock domains.
module nsg_cdc (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  output logic         rst_commit_n,         // committed registers, asynchronous
  input  logic         clk_smp,
  input  logic         rst_smp_n,            // raw port
  input  logic         rst_smp_internal_n,
  input  logic         scan_en,

  // FABRIC SIDE
  input  logic         commit_request,       // COMMIT written in this cycle
  output logic         commit_busy,
  output logic         commit_hold,          // a commit is open in the next cycle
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
  output logic         snapshot_run_end,     // pulses with the snapshot that carries them
  output logic         snapshot_overrun,
  output logic         snapshot_start_ignored,
  input  logic         bus_table_start,      // fields valid in this cycle
  input  logic         bus_table_write,
  input  logic [2:0]   bus_table_id,
  input  logic [10:0]  bus_table_word,
  input  logic         bus_table_high,
  input  logic [31:0]  bus_table_wdata,
  output logic         bus_table_done,
  output logic         bus_table_refused,
  output logic         bus_table_abort,
  output logic [31:0]  bus_table_rdata,      // valid with bus_table_done

  // SAMPLE SIDE
  output logic         config_update,
  output logic         config_arm,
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
  input  logic [31:0]  table_rdata
);

  // LAUNCH REGISTERS
  // Every flop read by the other domain, with the side that drives it.
  logic        commit_req_q;       // fabric
  logic        commit_ack_q;       // sample
  logic        status_req_q;       // sample
  logic        status_ack_q;       // fabric
  logic        table_req_q;        // fabric
  logic        table_ack_q;        // sample
  logic        hold_armed_q;       // sample
  logic        hold_ready_q;
  logic        hold_running_q;
  logic [7:0]  hold_band_q;
  logic [31:0] hold_run_count_q;
  logic [2:0]  hold_events_q;
  logic        field_write_q;      // fabric
  logic [2:0]  field_id_q;
  logic [10:0] field_word_q;
  logic        field_high_q;
  logic [31:0] field_wdata_q;
  logic        answer_refused_q;   // sample
  logic [31:0] answer_rdata_q;

  // COMMIT RESET
  // The committed registers and the commit request assert their reset
  // through a three-stage shift of rst_fab_n and release with the port.
  // The sample side sees the fabric reset within 30 ns and then takes
  // neither words nor request edges, and the shift holds both for at
  // least 40 ns. The stages have no reset of their own, and the reset
  // lasts 8 cycles, so the shift is flushed long before the release.
  logic [2:0] commit_reset_q;

  always_ff @(posedge clk_fab) begin
    commit_reset_q <= {commit_reset_q[1:0], rst_fab_n};
  end

  assign rst_commit_n = rst_fab_n | commit_reset_q[2];

  // SAMPLE RESET SEEN BY THE FABRIC
  // The synchronizer resets to "sample in reset", so after its own reset
  // the fabric treats the sample domain as just released and commits. It
  // resets with the commit request, which it clears.
  logic sample_running;
  logic sample_reset_q;
  logic sample_reset_left;

  nsg_sync #(.RESET_VALUE(1'b0)) u_sample_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_commit_n),
    .d     (rst_smp_n),
    .q     (sample_running)
  );

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      sample_reset_q <= 1'b1;
    end else begin
      sample_reset_q <= sample_in_reset;
    end
  end

  assign sample_in_reset      = ~sample_running;
  assign sample_reset_entered = sample_in_reset & ~sample_reset_q;
  assign sample_reset_left    = sample_running & sample_reset_q;

  // COMMIT REQUEST
  // A launch toggles the request one cycle after it is decided, so a
  // committed write that completes in the launch cycle settles before the
  // sample side can see the edge. A COMMIT while busy adds nothing, because
  // committed writes wait and the open commit already carries every word.
  logic commit_ack_sync;
  logic commit_launch;
  logic commit_launch_q;

  nsg_sync u_commit_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (commit_ack_q),
    .q     (commit_ack_sync)
  );

  assign commit_busy   = ((commit_req_q ^ commit_ack_sync) | commit_launch_q) & sample_running;
  assign commit_launch = (commit_request & ~commit_busy & sample_running) | sample_reset_left;
  assign commit_hold   = commit_busy | commit_launch;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      commit_launch_q <= 1'b0;
    end else begin
      commit_launch_q <= commit_launch;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      commit_req_q <= 1'b0;
    end else begin
      commit_req_q <= (commit_req_q ^ commit_launch_q) & sample_running;
    end
  end

  // STATUS CAPTURE
  logic        status_req_sync;
  logic        status_capture;
  logic        snapshot_enable;
  logic        snapshot_clk;

  nsg_sync u_status_req_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
    end
  end

  assign status_capture  = (status_req_sync ^ status_ack_q) & sample_running;
  assign snapshot_enable = status_capture | sample_reset_entered;

  nsg_clock_gate u_snapshot_gate (
    .clk       (clk_fab),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // Entering reset loads zeros, the sample domain's reset state.
  always_ff @(posedge snapshot_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      snapshot_armed     <= 1'b0;
      snapshot_ready     <= 1'b0;
      snapshot_running   <= 1'b0;
      snapshot_band      <= 8'd0;
      snapshot_run_count <= 32'd0;
    end else begin
      snapshot_armed     <= hold_armed_q & sample_running;
      snapshot_ready     <= hold_ready_q & sample_running;
      snapshot_running   <= hold_running_q & sample_running;
      snapshot_band      <= hold_band_q & {8{sample_running}};
      snapshot_run_count <= hold_run_count_q & {32{sample_running}};
    end
  end

  assign snapshot_run_end       = status_capture & hold_events_q[0];
  assign snapshot_overrun       = status_capture & hold_events_q[1];
  assign snapshot_start_ignored = status_capture & hold_events_q[2];

  // TABLE REQUEST
  // The acknowledge synchronizer resets high, so after a fabric reset no
  // request is raised before the real acknowledge has been seen low.
  logic        table_ack_sync;
  logic        table_loaded_q;
  logic        table_raise;
  logic        table_answer;
  logic        table_cancel;
  logic        field_clk;
  logic        wdata_clk;

  nsg_sync #(.RESET_VALUE(1'b1)) u_table_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (table_ack_q),
    .q     (table_ack_sync)
  );

  nsg_clock_gate u_field_gate (
    .clk       (clk_fab),
    .enable    (bus_table_start),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  nsg_clock_gate u_wdata_gate (
    .clk       (clk_fab),
    .enable    (bus_table_start & bus_table_write),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  // Held fields have no reset: a fabric reset must not change a request
  // that the sample side may already be taking.
  always_ff @(posedge field_clk) begin
    field_write_q <= bus_table_write;
    field_id_q    <= bus_table_id;
    field_word_q  <= bus_table_word;
    field_high_q  <= bus_table_high;
  end

  always_ff @(posedge wdata_clk) begin
    field_wdata_q <= bus_table_wdata;
  end

  // The request rises one cycle after the fields are loaded. An access not
  // yet issued fails only once the acknowledge synchronizer has left its
  // reset value, because until then the reset status is that of the
  // fabric's own reset and not yet the sample domain's.
  assign table_raise  = table_loaded_q & ~table_ack_sync & sample_running;
  assign table_answer = table_req_q & table_ack_sync & sample_running;
  assign table_cancel = sample_in_reset & (table_req_q | ((bus_table_start | table_loaded_q) & ~table_ack_sync));

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      table_loaded_q <= 1'b0;
      table_req_q    <= 1'b0;
    end else begin
      table_loaded_q <= (bus_table_start | table_loaded_q) & ~table_raise & ~table_cancel;
      table_req_q    <= (table_req_q | table_raise) & ~table_answer & sample_running;
    end
  end

  assign bus_table_done    = table_answer & ~answer_refused_q;
  assign bus_table_refused = table_answer & answer_refused_q;
  assign bus_table_abort   = table_cancel;
  assign bus_table_rdata   = answer_rdata_q;

  // FABRIC RESET SEEN BY THE SAMPLE DOMAIN
  // The synchronizer resets to "fabric running": the sample domain's own
  // reset must not drop the events of its first cycles.
  logic fabric_running;

  nsg_sync #(.RESET_VALUE(1'b1)) u_fabric_reset_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_internal_n),
    .d     (rst_fab_n),
    .q     (fabric_running)
  );

  assign fabric_in_reset = ~fabric_running;

  // CONFIGURATION CAPTURE
  logic commit_req_sync;
  logic commit_capture;
  logic config_clk;

  nsg_sync u_commit_req_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_internal_n),
    .d     (commit_req_q),
    .q     (commit_req_sync)
  );

  assign commit_capture = (commit_req_sync ^ commit_ack_q) & fabric_running;

  always_ff @(posedge clk_smp or negedge rst_smp_internal_n) begin
    if (!rst_smp_internal_n) begin
      commit_ack_q  <= 1'b0;
      config_update <= 1'b0;
    end else begin
      commit_ack_q  <= commit_req_sync;
      config_update <= commit_capture;
    end
  end

  nsg_clock_gate u_config_gate (
    .clk       (clk_smp),
    .enable    (commit_capture),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_smp_internal_n) begin
    if (!rst_smp_internal_n) begin
      config_arm          <= 1'b0;
      config_length       <= 32'd0;
      config_band_first   <= 8'd0;
      config_band_last    <= 8'd0;
      config_gain_shaped  <= 16'd0;
      config_gain_impulse <= 16'd0;
      config_phase_inc    <= 32'd0;
      config_imp_state    <= 4'd0;
      config_imp_dwell    <= 12'd0;
      config_imp_shift    <= 4'd0;
      config_seed         <= 128'd0;
      config_state        <= 160'd0;
    end else begin
      config_arm          <= reg_arm;
      config_length       <= reg_length;
      config_band_first   <= reg_band_first;
      config_band_last    <= reg_band_last;
      config_gain_shaped  <= reg_gain_shaped;
      config_gain_impulse <= reg_gain_impulse;
      config_phase_inc    <= reg_phase_inc;
      config_imp_state    <= reg_imp_state;
      config_imp_dwell    <= reg_imp_dwell;
      config_imp_shift    <= reg_imp_shift;
      config_seed         <= reg_seed;
      config_state        <= reg_state;
    end
  end

  // STATUS SNAPSHOT
  // A snapshot is loaded once the last one is acknowledged and the request
  // toggles one cycle later. The acknowledge synchronizer resets high, so
  // after a sample reset the first snapshot waits until the fabric has
  // had time to see the release.
  logic       status_ack_sync;
  logic       status_load;
  logic       status_loaded_q;
  logic [2:0] event_pulses;
  logic [2:0] sticky_q;
  logic       hold_clk;

  nsg_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_internal_n),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  assign event_pulses = {event_start_ignored, event_overrun, event_run_end};
  assign status_load  = ~(status_req_q ^ status_ack_sync) & ~status_loaded_q & fabric_running;

  // Events gathered while the fabric domain is in reset are dropped.
  always_ff @(posedge clk_smp or negedge rst_smp_internal_n) begin
    if (!rst_smp_internal_n) begin
      status_loaded_q <= 1'b0;
      status_req_q    <= 1'b0;
      sticky_q        <= 3'd0;
    end else begin
      status_loaded_q <= status_load;
      status_req_q    <= (status_req_q ^ status_loaded_q) & fabric_running;
      sticky_q        <= (sticky_q | event_pulses) & {3{fabric_running & ~status_load}};
    end
  end

  nsg_clock_gate u_hold_gate (
    .clk       (clk_smp),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // The snapshot and the answer below have no reset, so that a sample
  // reset cannot change words that the fabric may be capturing.
  always_ff @(posedge hold_clk) begin
    hold_armed_q     <= status_armed;
    hold_ready_q     <= status_ready;
    hold_running_q   <= status_running;
    hold_band_q      <= status_band;
    hold_run_count_q <= status_run_count;
    hold_events_q    <= sticky_q | event_pulses;
  end

  // TABLE SERVICE
  logic table_req_sync;
  logic table_seen_q;
  logic table_take;
  logic table_done_q;
  logic request_clk;
  logic answer_clk;

  nsg_sync u_table_req_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_internal_n),
    .d     (table_req_q),
    .q     (table_req_sync)
  );

  assign table_take = table_req_sync & ~table_seen_q & fabric_running;

  // The acknowledge rises one cycle after the answer is held and falls
  // with the request. It never rises for a request already withdrawn, nor
  // while the fabric domain is in reset.
  always_ff @(posedge clk_smp or negedge rst_smp_internal_n) begin
    if (!rst_smp_internal_n) begin
      table_seen_q  <= 1'b0;
      table_request <= 1'b0;
      table_done_q  <= 1'b0;
      table_ack_q   <= 1'b0;
    end else begin
      table_seen_q  <= table_req_sync;
      table_request <= table_take;
      table_done_q  <= table_done;
      table_ack_q   <= (table_ack_q | table_done_q) & table_req_sync & fabric_running;
    end
  end

  nsg_clock_gate u_request_gate (
    .clk       (clk_smp),
    .enable    (table_take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  // Request fields, no reset
  always_ff @(posedge request_clk) begin
    table_write <= field_write_q;
    table_id    <= field_id_q;
    table_word  <= field_word_q;
    table_high  <= field_high_q;
    table_wdata <= field_wdata_q;
  end

  nsg_clock_gate u_answer_gate (
    .clk       (clk_smp),
    .enable    (table_done),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_refused_q <= table_refused;
    answer_rdata_q   <= table_rdata;
  end

endmodule

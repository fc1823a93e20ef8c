// Run control of the sample domain, with the band counter and the table server.
module nsg_ctrl #(
  parameter int SECTIONS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // STROBES
  input  logic                seq_start,
  input  logic                seq_band_step,
  input  logic                seq_mains_zc,
  output logic                mains,              // registered zero crossing

  // CONFIGURATION
  input  logic                config_update,
  input  logic                config_arm,
  input  logic [31:0]         config_length,
  input  logic [7:0]          config_band_first,
  input  logic [7:0]          config_band_last,
  input  logic                fabric_in_reset,

  // STATUS
  output logic                status_armed,
  output logic                status_ready,
  output logic                status_running,
  output logic [7:0]          status_band,
  output logic [31:0]         status_run_count,
  output logic                event_run_end,
  output logic                event_overrun,
  output logic                event_start_ignored,

  // TABLE REQUESTS
  input  logic                table_request,
  input  logic [2:0]          table_id,
  output logic                table_done,
  output logic                table_refused,
  output logic [31:0]         table_rdata,

  // ROOT GATE ENABLES
  output logic                lane_enable,
  output logic                impulse_enable,
  output logic                coef_enable,

  // LANES AND SHAPER
  output logic                lane_load,
  output logic                step,
  output logic                first,
  output logic                fetch,
  output logic [7:0]          band,
  output logic                swap,
  output logic                pre_valid,
  output logic                pre_first,

  // TABLE PORTS OF THE UNITS
  output logic                coef_table_access,
  output logic [SECTIONS-1:0] coef_table_select,
  input  logic [31:0]         coef_table_rdata,
  output logic                markov_table_access,
  output logic                markov_table_capture,
  input  logic [31:0]         markov_table_rdata,
  output logic                alias_table_access,
  output logic                alias_table_capture,
  input  logic [31:0]         alias_table_rdata,
  output logic                burst_table_access,
  output logic                burst_table_capture,
  input  logic [31:0]         burst_table_rdata,
  output logic                envelope_table_access,
  output logic                envelope_table_capture,
  input  logic [31:0]         envelope_table_rdata
);

  localparam logic [2:0] ID_MARKOV   = 3'd3;
  localparam logic [2:0] ID_ALIAS    = 3'd4;
  localparam logic [2:0] ID_BURST    = 3'd5;
  localparam logic [2:0] ID_ENVELOPE = 3'd6;
  localparam logic [2:0] ID_COEF_END = 3'(SECTIONS);

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    READY,
    RUNNING
  } state_t;

  // STROBE REGISTERS
  logic start_q;
  logic band_step_q;
  logic mains_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      band_step_q <= 1'b0;
      mains_q     <= 1'b0;
    end else begin
      start_q     <= seq_start;
      band_step_q <= seq_band_step;
      mains_q     <= seq_mains_zc;
    end
  end

  assign mains = mains_q;

  // RUN DECISIONS
  localparam int DEPTH = (SECTIONS == 2) ? 4 : ((SECTIONS < 2) ? 2 : SECTIONS);  // shaper depth in cycles
  localparam int DRAIN = DEPTH + 4;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  state_t      state_q;
  state_t      state_next;
  logic [1:0]  load_count_q;
  logic        arm_q;
  logic        refetch_q;
  logic        preloaded_q;
  logic        stepping_q;
  logic        stepping_delay_q;
  logic        first_q;
  logic        draining_q;
  logic [DRAIN_BITS-1:0] drain_count_q;
  logic [31:0] run_count_q;
  logic [31:0] run_count_next;
  logic [31:0] run_length_q;
  logic        disarm;
  logic        arm;
  logic        refetch;
  logic [7:0]  band_q;
  logic        first_band;
  logic        start_accept;
  logic        band_accept;
  logic        last_step;
  logic        drain_end;
  logic        reload;

  // BAND-STEP WINDOW
  // A band step is taken only when its swap reaches the last section with
  // pair 1 or later of the run, so pair 0 always uses BAND.FIRST. The
  // newer tap closes the window one cycle before the older tap alone would,
  // so a step in the cycle after the window is ignored.
  logic [DEPTH+1:0] band_window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_window_q <= '0;
    end else begin
      band_window_q <= {band_window_q[DEPTH:0], stepping_q};
    end
  end

  assign disarm       = (config_update & ~config_arm) | fabric_in_reset;
  assign arm          = config_update & config_arm & ~fabric_in_reset & (state_q == IDLE);
  assign start_accept = start_q & (state_q == READY) & ~disarm;

  // A commit that moves BAND.FIRST away from the preloaded band preloads
  // again, as arming does. A start accepted in the same cycle keeps the
  // old preload.
  assign refetch = config_update & preloaded_q & (config_band_first != band_q) & ~disarm & ~start_accept;
  assign band_accept  = band_step_q & band_window_q[DEPTH] & band_window_q[DEPTH+1] & (state_q == RUNNING);

  assign run_count_next = first_q ? 32'd1 : run_count_q + 32'd1;
  assign last_step      = stepping_q & (disarm | ((run_length_q != 32'd0) & (run_count_next == run_length_q)));
  assign drain_end      = draining_q & (drain_count_q == DRAIN_BITS'(0));

  // The end of a run fetches BAND.FIRST again in cycle c0+N+4+DEPTH, after
  // the last band step that the window can accept has started its fetch.
  assign reload = draining_q & (drain_count_q == DRAIN_BITS'(2)) & (state_q == RUNNING);

  always_comb begin
    state_next = state_q;
    if (disarm) begin
      state_next = IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (arm) begin
            state_next = LOADING;
          end
        end
        LOADING: begin
          if (refetch) begin
            state_next = LOADING;
          end else if (load_count_q == 2'd0) begin
            state_next = READY;
          end
        end
        READY: begin
          if (start_accept) begin
            state_next = RUNNING;
          end else if (refetch) begin
            state_next = LOADING;
          end
        end
        RUNNING: begin
          if (refetch) begin
            state_next = LOADING;
          end else if (drain_end) begin
            state_next = READY;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // RUN STATE
  // The drain keeps the run state for DRAIN + 1 cycles after the last step,
  // which covers the shaper, the last table read of the impulse path and the
  // reload of the first band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      load_count_q     <= 2'd0;
      arm_q            <= 1'b0;
      refetch_q        <= 1'b0;
      preloaded_q      <= 1'b0;
      stepping_q       <= 1'b0;
      stepping_delay_q <= 1'b0;
      first_q          <= 1'b0;
      draining_q       <= 1'b0;
      drain_count_q    <= DRAIN_BITS'(0);
    end else begin
      state_q          <= state_next;
      arm_q            <= arm;
      refetch_q        <= refetch;
      stepping_delay_q <= stepping_q;
      first_q          <= start_accept;

      if (arm | refetch) begin
        load_count_q <= 2'd2;
      end else if (load_count_q != 2'd0) begin
        load_count_q <= load_count_q - 2'd1;
      end

      if (disarm | start_accept | arm | refetch) begin
        preloaded_q <= 1'b0;
      end else if (first_band) begin
        preloaded_q <= 1'b1;
      end

      if (start_accept) begin
        stepping_q <= 1'b1;
      end else if (last_step) begin
        stepping_q <= 1'b0;
      end

      if (last_step) begin
        draining_q    <= 1'b1;
        drain_count_q <= DRAIN_BITS'(DRAIN);
      end else if (drain_end) begin
        draining_q <= 1'b0;
      end else if (draining_q) begin
        drain_count_q <= drain_count_q - DRAIN_BITS'(1);
      end
    end
  end

  assign lane_load = arm_q;
  assign step      = stepping_q;
  assign first     = first_q;

  // PAIR COUNTER
  logic count_clk;

  nsg_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (stepping_q),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count_q <= 32'd0;
    end else begin
      run_count_q <= run_count_next;
    end
  end

  // RUN LENGTH
  // A run keeps the LENGTH of its start, so a commit during the run cannot
  // move its end below the pairs already stepped.
  logic length_clk;

  nsg_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (start_accept),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length_q <= 32'd0;
    end else begin
      run_length_q <= config_length;
    end
  end

  // BAND COUNTER
  logic [7:0] active_band_q;
  logic [1:0] swap_history_q;
  logic       fetch_delay_q;

  assign swap       = start_accept | band_accept;
  assign first_band = arm_q | refetch_q | reload;
  assign fetch      = first_band | swap;

  always_comb begin
    if (first_band) begin
      band = config_band_first;
    end else if (band_q == config_band_last) begin
      band = config_band_first;
    end else begin
      band = band_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_history_q <= 2'b00;
      fetch_delay_q  <= 1'b0;
    end else begin
      swap_history_q <= {swap_history_q[0], swap};
      fetch_delay_q  <= fetch;
    end
  end

  logic band_clk;

  nsg_clock_gate u_band_gate (
    .clk       (clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q        <= 8'd0;
      active_band_q <= 8'd0;
    end else begin
      band_q <= band;
      if (swap) begin
        active_band_q <= band_q;
      end
    end
  end

  // SHAPER VALID PIPELINE
  logic [1:0] valid_q;
  logic [1:0] first_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= 2'b00;
      first_pipe_q <= 2'b00;
    end else begin
      valid_q      <= {valid_q[0], stepping_q};
      first_pipe_q <= {first_pipe_q[0], first_q};
    end
  end

  assign pre_valid = valid_q[1];
  assign pre_first = first_pipe_q[1];

  // TABLE DECISION
  // A request is decided in the cycle it is seen. A served access reaches
  // the unit's wrapper in the next cycle, its read is captured two cycles
  // later, and the answer leaves from a holding register, because the
  // impulse path may capture over the wrapper output when a start follows.
  logic       request_coef;
  logic       request_impulse;
  logic       refuse;
  logic       serve;
  logic       access_q;
  logic       hold_q;
  logic       capture_q;
  logic       load_q;
  logic       done_q;
  logic       refused_q;
  logic [2:0] id_q;
  logic       id_coef;
  logic       id_impulse;

  assign request_coef    = table_id < ID_COEF_END;
  assign request_impulse = (table_id >= ID_MARKOV) & (table_id <= ID_ENVELOPE);
  assign refuse          = request_coef ? ((state_q != IDLE) | arm)
                                        : (~request_impulse | stepping_q | draining_q | start_accept);
  assign serve           = table_request & ~refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      hold_q    <= 1'b0;
      capture_q <= 1'b0;
      load_q    <= 1'b0;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      access_q  <= serve;
      hold_q    <= access_q;
      capture_q <= hold_q;
      load_q    <= capture_q;
      done_q    <= load_q;
      refused_q <= table_request & refuse;
    end
  end

  // TABLE PORT REGISTERS
  logic table_clk;

  nsg_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_request | load_q),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_q        <= 3'd0;
      table_rdata <= 32'd0;
    end else begin
      if (table_request) begin
        id_q <= table_id;
      end
      if (load_q) begin
        case (id_q)
          ID_MARKOV:   table_rdata <= markov_table_rdata;
          ID_ALIAS:    table_rdata <= alias_table_rdata;
          ID_BURST:    table_rdata <= burst_table_rdata;
          ID_ENVELOPE: table_rdata <= envelope_table_rdata;
          default:     table_rdata <= coef_table_rdata;
        endcase
      end
    end
  end

  assign table_done    = done_q | refused_q;
  assign table_refused = refused_q;

  assign id_coef    = id_q < ID_COEF_END;
  assign id_impulse = (id_q >= ID_MARKOV) & (id_q <= ID_ENVELOPE);

  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      coef_table_select[s] = id_q == 3'(s);
    end
  end

  assign coef_table_access      = access_q & id_coef;
  assign markov_table_access    = access_q & (id_q == ID_MARKOV);
  assign markov_table_capture   = capture_q & (id_q == ID_MARKOV);
  assign alias_table_access     = access_q & (id_q == ID_ALIAS);
  assign alias_table_capture    = capture_q & (id_q == ID_ALIAS);
  assign burst_table_access     = access_q & (id_q == ID_BURST);
  assign burst_table_capture    = capture_q & (id_q == ID_BURST);
  assign envelope_table_access  = access_q & (id_q == ID_ENVELOPE);
  assign envelope_table_capture = capture_q & (id_q == ID_ENVELOPE);

  // ROOT GATE ENABLES
  // Every gate must pass the access edge, the macro edge and the capture
  // edge of a table access. The gates in front of SRAM wrappers stay open
  // in reset, so that the synchronous reset of the macro controls is
  // clocked in even at power-up.
  logic impulse_table_open;
  logic coef_table_open;
  logic armed_next;

  assign impulse_table_open = (serve & request_impulse) | ((access_q | hold_q) & id_impulse);
  assign coef_table_open    = (serve & request_coef) | ((access_q | hold_q) & id_coef);
  assign armed_next         = state_next != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable    <= 1'b0;
      impulse_enable <= 1'b1;
      coef_enable    <= 1'b1;
    end else begin
      lane_enable    <= arm | start_accept | stepping_q | stepping_delay_q;
      impulse_enable <= start_accept | stepping_q | (draining_q & ~drain_end) | impulse_table_open;
      coef_enable    <= armed_next | fetch | fetch_delay_q | coef_table_open;
    end
  end

  // STATUS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_run_end       <= 1'b0;
      event_overrun       <= 1'b0;
      event_start_ignored <= 1'b0;
    end else begin
      event_run_end       <= drain_end;
      event_overrun       <= swap & (swap_history_q != 2'b00);
      event_start_ignored <= start_q & ~start_accept;
    end
  end

  assign status_armed     = state_q != IDLE;
  assign status_ready     = state_q == READY;
  assign status_running   = stepping_q | draining_q;
  assign status_band      = active_band_q;
  assign status_run_count = run_count_q;

endmodule

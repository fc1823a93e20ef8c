// AHB-Lite slave with the register file, the commit and the table access port.
module nsg_ahb #(
  parameter int SECTIONS = 2
) (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         rst_commit_n,   // committed registers
  input  logic         scan_en,

  // BUS
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // CROSSINGS
  output logic         commit_request,
  input  logic         commit_busy,
  input  logic         commit_hold,
  output logic         reg_arm,
  output logic [31:0]  reg_length,
  output logic [7:0]   reg_band_first,
  output logic [7:0]   reg_band_last,
  output logic [15:0]  reg_gain_shaped,
  output logic [15:0]  reg_gain_impulse,
  output logic [31:0]  reg_phase_inc,
  output logic [3:0]   reg_imp_state,
  output logic [11:0]  reg_imp_dwell,
  output logic [3:0]   reg_imp_shift,
  output logic [127:0] reg_seed,
  output logic [159:0] reg_state,
  input  logic         sample_in_reset,
  input  logic         sample_reset_entered,
  input  logic         snapshot_armed,
  input  logic         snapshot_ready,
  input  logic         snapshot_running,
  input  logic [7:0]   snapshot_band,
  input  logic [31:0]  snapshot_run_count,
  input  logic         snapshot_run_end,
  input  logic         snapshot_overrun,
  input  logic         snapshot_start_ignored,
  output logic         bus_table_start,
  output logic         bus_table_write,
  output logic [2:0]   bus_table_id,
  output logic [10:0]  bus_table_word,
  output logic         bus_table_high,
  output logic [31:0]  bus_table_wdata,
  input  logic         bus_table_done,
  input  logic         bus_table_refused,
  input  logic         bus_table_abort,
  input  logic [31:0]  bus_table_rdata
);

  localparam logic [23:0] BLOCK_ID  = 24'h4E5347;
  localparam logic [7:0]  ID_COUNT  = 8'(SECTIONS);
  localparam logic [4:0]  COEF_LAST = 5'(1 + SECTIONS);  // last 2 KB page of the coefficient windows

  // Register word indices
  localparam logic [5:0] INDEX_ID         = 6'h00;
  localparam logic [5:0] INDEX_CTRL       = 6'h01;
  localparam logic [5:0] INDEX_COMMIT     = 6'h02;
  localparam logic [5:0] INDEX_STATUS     = 6'h03;
  localparam logic [5:0] INDEX_EVENTS     = 6'h04;
  localparam logic [5:0] INDEX_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] INDEX_LENGTH     = 6'h06;
  localparam logic [5:0] INDEX_BAND       = 6'h07;
  localparam logic [5:0] INDEX_GAIN       = 6'h08;
  localparam logic [5:0] INDEX_PHASE_INC  = 6'h09;
  localparam logic [5:0] INDEX_IMP        = 6'h0A;
  localparam logic [5:0] INDEX_HOLE       = 6'h0B;
  localparam logic [5:0] INDEX_RUN_COUNT  = 6'h20;

  // ADDRESS PHASE
  // Only the response flops see a decode of the live address phase,
  // because a zero-wait write must already carry its ERROR or wait state
  // in the first data-phase cycle. Everything else decodes the registers.
  logic       transfer;
  logic [5:0] live_index;
  logic       live_register;
  logic       live_coef;
  logic       live_markov;
  logic       live_alias;
  logic       live_burst;
  logic       live_envelope;
  logic       live_table;
  logic       live_legal;
  logic       live_committed;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  assign live_index     = ahb_haddr[7:2];
  assign live_register  = (ahb_haddr[15:8] == 8'h00)
                        & ((~live_index[5] & (live_index != INDEX_HOLE)) | (live_index == INDEX_RUN_COUNT));
  assign live_coef      = (ahb_haddr[15:11] >= 5'd2) & (ahb_haddr[15:11] <= COEF_LAST);
  assign live_markov    = ahb_haddr[15:10] == 6'b001100;
  assign live_alias     = ahb_haddr[15:11] == 5'b01000;
  assign live_burst     = ahb_haddr[15:13] == 3'b011;
  assign live_envelope  = ahb_haddr[15:12] == 4'b1000;
  assign live_table     = live_coef | live_markov | live_alias | live_burst | live_envelope;
  assign live_legal     = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (live_register | live_table);
  assign live_committed = live_register & ((live_index == INDEX_CTRL) | ((live_index >= INDEX_LENGTH) & ~live_index[5]));

  logic        address_clk;
  logic [15:2] addr_q;
  logic        write_q;
  logic        table_q;

  nsg_clock_gate u_address_gate (
    .clk       (clk_fab),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      addr_q  <= '0;
      write_q <= 1'b0;
      table_q <= 1'b0;
    end else begin
      addr_q  <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
      table_q <= live_table & live_legal;
    end
  end

  // RESPONSE
  // ahb_hreadyout and ahb_hresp are the state: ERROR takes (0, 1) then
  // (1, 1), and a wait state is (0, 0) with the kind taken from the
  // address phase.
  logic response_clk;
  logic active_q;
  logic first_q;
  logic active_d;
  logic first_d;
  logic ready_d;
  logic error_d;
  logic waiting;
  logic register_write;
  logic register_read;
  logic table_wait;
  logic table_served;
  logic table_failed;

  assign waiting        = active_q & ~ahb_hreadyout;
  assign register_write = active_q & ahb_hreadyout & ~ahb_hresp & write_q & ~table_q;
  assign register_read  = waiting & ~ahb_hresp & ~write_q & ~table_q;
  assign table_wait     = waiting & ~ahb_hresp & table_q;
  assign table_served   = table_wait & bus_table_done;
  assign table_failed   = table_wait & (bus_table_refused | bus_table_abort);

  always_comb begin
    if (waiting) begin
      active_d = 1'b1;
      first_d  = 1'b0;
      if (ahb_hresp) begin
        ready_d = 1'b1;
        error_d = 1'b1;
      end else if (table_q) begin
        ready_d = table_served;
        error_d = table_failed;
      end else if (write_q) begin
        ready_d = ~commit_hold;
        error_d = 1'b0;
      end else begin
        ready_d = 1'b1;
        error_d = 1'b0;
      end
    end else if (transfer) begin
      active_d = 1'b1;
      first_d  = 1'b1;
      ready_d  = live_legal & ahb_hwrite & ~live_table & ~(live_committed & commit_hold);
      error_d  = ~live_legal;
    end else begin
      active_d = 1'b0;
      first_d  = 1'b0;
      ready_d  = 1'b1;
      error_d  = 1'b0;
    end
  end

  // The gate also opens during reset. ahb_hreadyout resets to 1, and a
  // simulator that starts with the reset already low applies it only at a
  // clock edge.
  nsg_clock_gate u_response_gate (
    .clk       (clk_fab),
    .enable    (transfer | active_q | ~rst_fab_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      active_q      <= 1'b0;
      first_q       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      active_q      <= active_d;
      first_q       <= first_d;
      ahb_hreadyout <= ready_d;
      ahb_hresp     <= error_d;
    end
  end

  // WRITE DECODE
  logic [5:0] index;
  logic       write_ctrl;
  logic       write_events;
  logic       write_irq_enable;
  logic       write_length;
  logic       write_band;
  logic       write_gain;
  logic       write_phase_inc;
  logic       write_imp;
  logic [3:0] write_seed;
  logic [15:0] write_state;

  assign index            = addr_q[7:2];
  assign commit_request   = register_write & (index == INDEX_COMMIT);
  assign write_ctrl       = register_write & (index == INDEX_CTRL);
  assign write_events     = register_write & (index == INDEX_EVENTS);
  assign write_irq_enable = register_write & (index == INDEX_IRQ_ENABLE);
  assign write_length     = register_write & (index == INDEX_LENGTH);
  assign write_band       = register_write & (index == INDEX_BAND);
  assign write_gain       = register_write & (index == INDEX_GAIN);
  assign write_phase_inc  = register_write & (index == INDEX_PHASE_INC);
  assign write_imp        = register_write & (index == INDEX_IMP);

  for (genvar i = 0; i < 4; i++) begin : g_seed_write
    assign write_seed[i] = register_write & (index == 6'(6'h0C + i));
  end

  for (genvar i = 0; i < 16; i++) begin : g_state_write
    assign write_state[i] = register_write & (index == 6'(6'h10 + i));
  end

  // CTRL
  // ARM clears when the sample domain is seen entering reset, so the
  // automatic commit after the release sends it disarmed.
  logic ctrl_clk;

  nsg_clock_gate u_ctrl_gate (
    .clk       (clk_fab),
    .enable    (write_ctrl | sample_reset_entered),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      reg_arm <= 1'b0;
    end else begin
      reg_arm <= ahb_hwdata[0] & ~sample_reset_entered;
    end
  end

  // EVENTS AND IRQ
  // A new event wins over a write-one-to-clear of the same bit.
  logic       events_clk;
  logic       irq_enable_clk;
  logic       irq_clk;
  logic [4:0] events_q;
  logic [4:0] irq_enable_q;
  logic [4:0] events_set;
  logic [4:0] events_clear;
  logic [4:0] events_next;
  logic [4:0] irq_enable_next;
  logic       events_enable;

  assign events_set      = {sample_reset_entered,
                            table_wait & bus_table_refused,
                            snapshot_start_ignored,
                            snapshot_overrun,
                            snapshot_run_end};
  assign events_clear    = ahb_hwdata[4:0] & {5{write_events}};
  assign events_next     = (events_q & ~events_clear) | events_set;
  assign events_enable   = write_events | (|events_set);
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[4:0] : irq_enable_q;

  nsg_clock_gate u_events_gate (
    .clk       (clk_fab),
    .enable    (events_enable),
    .scan_en   (scan_en),
    .gated_clk (events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      events_q <= 5'd0;
    end else begin
      events_q <= events_next;
    end
  end

  nsg_clock_gate u_irq_enable_gate (
    .clk       (clk_fab),
    .enable    (write_irq_enable),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      irq_enable_q <= 5'd0;
    end else begin
      irq_enable_q <= ahb_hwdata[4:0];
    end
  end

  // irq follows EVENTS and IRQ_ENABLE in the edge that changes them.
  nsg_clock_gate u_irq_gate (
    .clk       (clk_fab),
    .enable    (events_enable | write_irq_enable),
    .scan_en   (scan_en),
    .gated_clk (irq_clk)
  );

  always_ff @(posedge irq_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events_next & irq_enable_next);
    end
  end

  // COMMITTED REGISTERS
  logic        length_clk;
  logic        band_clk;
  logic        gain_clk;
  logic        phase_inc_clk;
  logic        imp_clk;
  logic [15:0] band_q;
  logic [31:0] gain_q;
  logic [19:0] imp_q;

  nsg_clock_gate u_length_gate (
    .clk       (clk_fab),
    .enable    (write_length),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      reg_length <= 32'd0;
    end else begin
      reg_length <= ahb_hwdata;
    end
  end

  nsg_clock_gate u_band_gate (
    .clk       (clk_fab),
    .enable    (write_band),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      band_q <= 16'd0;
    end else begin
      band_q <= ahb_hwdata[15:0];
    end
  end

  nsg_clock_gate u_gain_gate (
    .clk       (clk_fab),
    .enable    (write_gain),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      gain_q <= 32'd0;
    end else begin
      gain_q <= ahb_hwdata;
    end
  end

  nsg_clock_gate u_phase_inc_gate (
    .clk       (clk_fab),
    .enable    (write_phase_inc),
    .scan_en   (scan_en),
    .gated_clk (phase_inc_clk)
  );

  always_ff @(posedge phase_inc_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      reg_phase_inc <= 32'd0;
    end else begin
      reg_phase_inc <= ahb_hwdata;
    end
  end

  nsg_clock_gate u_imp_gate (
    .clk       (clk_fab),
    .enable    (write_imp),
    .scan_en   (scan_en),
    .gated_clk (imp_clk)
  );

  always_ff @(posedge imp_clk or negedge rst_commit_n) begin
    if (!rst_commit_n) begin
      imp_q <= 20'd0;
    end else begin
      imp_q <= ahb_hwdata[19:0];
    end
  end

  assign reg_band_first   = band_q[7:0];
  assign reg_band_last    = band_q[15:8];
  assign reg_gain_shaped  = gain_q[15:0];
  assign reg_gain_impulse = gain_q[31:16];
  assign reg_imp_state    = imp_q[3:0];
  assign reg_imp_dwell    = imp_q[15:4];
  assign reg_imp_shift    = imp_q[19:16];

  // SEEDS
  for (genvar i = 0; i < 4; i++) begin : g_seed
    logic        seed_clk;
    logic [31:0] seed_q;

    nsg_clock_gate u_gate (
      .clk       (clk_fab),
      .enable    (write_seed[i]),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_commit_n) begin
      if (!rst_commit_n) begin
        seed_q <= 32'd0;
      end else begin
        seed_q <= ahb_hwdata;
      end
    end

    assign reg_seed[32*i +: 32] = seed_q;
  end

  // STATE REGISTERS
  // Stored as {LENGTH, ENVELOPE, BURST, CLASSA}, the sample side's layout.
  for (genvar i = 0; i < 16; i++) begin : g_state
    logic       state_clk;
    logic [9:0] state_q;

    nsg_clock_gate u_gate (
      .clk       (clk_fab),
      .enable    (write_state[i]),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_commit_n) begin
      if (!rst_commit_n) begin
        state_q <= 10'd0;
      end else begin
        state_q <= {ahb_hwdata[14:8], ahb_hwdata[2:0]};
      end
    end

    assign reg_state[10*i +: 10] = state_q;
  end

  // READ DATA
  logic [31:0] read_word;
  logic [31:0] read_seed;
  logic [9:0]  read_state;
  logic        read_clk;

  assign read_seed  = reg_seed[32*index[1:0] +: 32];
  assign read_state = reg_state[10*index[3:0] +: 10];

  always_comb begin
    read_word = 32'd0;
    case (index)
      INDEX_ID:         read_word = {BLOCK_ID, ID_COUNT};
      INDEX_CTRL:       read_word = {31'd0, reg_arm};
      INDEX_STATUS:     read_word = {16'd0, snapshot_band, 3'd0, sample_in_reset,
                                     snapshot_running, snapshot_ready, snapshot_armed, commit_busy};
      INDEX_EVENTS:     read_word = {27'd0, events_q};
      INDEX_IRQ_ENABLE: read_word = {27'd0, irq_enable_q};
      INDEX_LENGTH:     read_word = reg_length;
      INDEX_BAND:       read_word = {16'd0, band_q};
      INDEX_GAIN:       read_word = gain_q;
      INDEX_PHASE_INC:  read_word = reg_phase_inc;
      INDEX_IMP:        read_word = {12'd0, imp_q};
      INDEX_RUN_COUNT:  read_word = snapshot_run_count;
      default: begin
        if (index[5:2] == 4'h3) begin
          read_word = read_seed;
        end
        if (index[5:4] == 2'b01) begin
          read_word = {17'd0, read_state[9:3], 5'd0, read_state[2:0]};
        end
      end
    endcase
  end

  nsg_clock_gate u_read_gate (
    .clk       (clk_fab),
    .enable    (register_read | (table_served & ~write_q)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      ahb_hrdata <= 32'd0;
    end else if (table_q) begin
      ahb_hrdata <= bus_table_rdata;
    end else begin
      ahb_hrdata <= read_word;
    end
  end

  // TABLE ACCESS
  // The crossing holds these fields from bus_table_start until it answers.
  logic       table_envelope;
  logic       table_burst;
  logic       table_alias;
  logic       table_markov;
  logic [2:0] coef_id;

  assign table_envelope = addr_q[15];
  assign table_burst    = ~addr_q[15] & (addr_q[14:13] == 2'b11);
  assign table_alias    = ~addr_q[15] & (addr_q[14:13] == 2'b10);
  assign table_markov   = ~addr_q[15] & (addr_q[14:12] == 3'b011);
  assign coef_id        = addr_q[13:11] - 3'd2;

  assign bus_table_start = table_wait & first_q;
  assign bus_table_write = write_q;
  assign bus_table_wdata = ahb_hwdata;
  assign bus_table_high  = ~table_envelope & ~table_burst & ~table_markov & addr_q[2];

  always_comb begin
    if (table_envelope) begin
      bus_table_id   = 3'd6;
      bus_table_word = {1'b0, addr_q[11:2]};
    end else if (table_burst) begin
      bus_table_id   = 3'd5;
      bus_table_word = addr_q[12:2];
    end else if (table_alias) begin
      bus_table_id   = 3'd4;
      bus_table_word = {3'd0, addr_q[10:3]};
    end else if (table_markov) begin
      bus_table_id   = 3'd3;
      bus_table_word = {3'd0, addr_q[9:2]};
    end else begin
      bus_table_id   = coef_id;
      bus_table_word = {3'd0, addr_q[10:3]};
    end
  end

endmodule

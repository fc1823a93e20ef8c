// Markov chain of the impulse path, with its dwell counter and row scan.
module nsg_markov (
  input  logic         clk,             // impulse gate
  input  logic         rst_n,
  input  logic         ram_rst_n,
  input  logic         scan_mode,
  input  logic         step,
  input  logic         first,
  input  logic [15:0]  draw_next,       // w of the pair stepped in this cycle
  input  logic [3:0]   config_imp_state,
  input  logic [11:0]  config_imp_dwell,
  input  logic [3:0]   config_imp_shift,
  input  logic [159:0] config_state,
  output logic [3:0]   state,           // X of the pair stepped in this cycle
  output logic         entry,           // that pair enters the state
  output logic         classa,
  output logic         burst,
  output logic         envelope,
  output logic [6:0]   burst_length,

  // TABLE PORT
  input  logic         table_access,
  input  logic         table_write,
  input  logic [7:0]   table_word,
  input  logic [31:0]  table_wdata,
  input  logic         table_capture,
  output logic [31:0]  table_rdata
);

  localparam logic [26:0] MIN_DWELL = 27'd24;

  function automatic logic [26:0] duration(input logic [11:0] dwell, input logic [3:0] shift);
    logic [26:0] pairs;
    pairs = 27'(dwell) << shift;
    if (pairs < MIN_DWELL) begin
      return MIN_DWELL;
    end
    return pairs;
  endfunction

  // CURRENT PAIR
  logic [3:0]  state_q;
  logic        entry_q;
  logic [26:0] remaining_q;    // pairs left in the state, this one included
  logic [3:0]  next_state_q;
  logic [11:0] next_dwell_q;
  logic [26:0] remaining;
  logic        leave;

  assign state     = first ? config_imp_state : state_q;
  assign entry     = first | entry_q;
  assign remaining = first ? duration(config_imp_dwell, config_imp_shift) : remaining_q;
  assign leave     = ~first & (remaining_q == 27'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= 4'd0;
      entry_q     <= 1'b0;
      remaining_q <= 27'd0;
    end else if (step) begin
      if (leave) begin
        state_q     <= next_state_q;
        entry_q     <= 1'b1;
        remaining_q <= duration(next_dwell_q, config_imp_shift);
      end else begin
        state_q     <= state;
        entry_q     <= 1'b0;
        remaining_q <= remaining - 27'd1;
      end
    end
  end

  // STATE FLAGS
  logic [9:0] flags;

  assign flags        = config_state[10*state +: 10];
  assign classa       = flags[0];
  assign burst        = flags[1];
  assign envelope     = flags[2];
  assign burst_length = flags[9:3];

  // ROW SCAN
  // The row of a state is read from its entry pair on, one word per pair,
  // while the dwell runs. A read is evaluated three cycles after it is
  // issued, and the minimum dwell of 24 pairs leaves the last result four
  // pairs of margin before it is switched in.
  logic [15:0] draw_q;         // w of the entry pair
  logic [3:0]  scan_index_q;
  logic        scanning_q;
  logic        found_q;
  logic        read;
  logic [3:0]  read_index;
  logic [2:0]  read_valid_q;
  logic [3:0]  read_index_q [3];
  logic [31:0] word;
  logic        word_valid;
  logic        match;

  assign read       = step & (entry | (scanning_q & ~found_q));
  assign read_index = entry ? 4'd0 : scan_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw_q       <= 16'd0;
      scan_index_q <= 4'd0;
      scanning_q   <= 1'b0;
    end else if (step) begin
      if (entry) begin
        draw_q       <= draw_next;
        scan_index_q <= 4'd1;
        scanning_q   <= 1'b1;
      end else if (scanning_q) begin
        scan_index_q <= scan_index_q + 4'd1;
        scanning_q   <= scan_index_q != 4'd15;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q    <= 3'b000;
      read_index_q[0] <= 4'd0;
      read_index_q[1] <= 4'd0;
      read_index_q[2] <= 4'd0;
    end else begin
      read_valid_q    <= {read_valid_q[1:0], read};
      read_index_q[0] <= read_index;
      read_index_q[1] <= read_index_q[0];
      read_index_q[2] <= read_index_q[1];
    end
  end

  assign word_valid = read_valid_q[2] & ~found_q;
  assign match      = (word[15:0] > draw_q) | (read_index_q[2] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q      <= 1'b0;
      next_state_q <= 4'd0;
      next_dwell_q <= 12'd0;
    end else begin
      if (step & entry) begin
        found_q <= 1'b0;
      end else if (word_valid & match) begin
        found_q      <= 1'b1;
        next_state_q <= word[19:16];
        next_dwell_q <= word[31:20];
      end
    end
  end

  // TABLE
  nsg_sram_256x32 u_table (
    .clk        (clk),
    .ctrl_rst_n (ram_rst_n),
    .scan_mode  (scan_mode),
    .access     (read | table_access),
    .write      (table_access & table_write),
    .addr       (table_access ? table_word : {state, read_index}),
    .wdata      (table_wdata),
    .wmask      ({32{1'b1}}),
    .capture    (read_valid_q[1] | table_capture),
    .rdata      (word)
  );

  assign table_rdata = word;

endmodule

// Mains phase accumulator, envelope read and envelope gain.
module nsg_envelope #(
  parameter int DEPTH = 2        // shaper depth in cycles, 2 to 4
) (
  input  logic        clk,                  // ungated, for the phase
  input  logic        impulse_clk,          // impulse gate
  input  logic        rst_n,
  input  logic        ram_rst_n,
  input  logic        scan_mode,
  input  logic        mains,                // registered zero crossing
  input  logic [31:0] config_phase_inc,
  input  logic [15:0] config_gain_impulse,
  input  logic        step,
  input  logic        envelope,             // ENVELOPE of the state of the pair stepped in this cycle
  output logic [17:0] impulse_gain,

  // TABLE PORT
  input  logic        table_access,
  input  logic        table_write,
  input  logic [9:0]  table_word,
  input  logic [15:0] table_wdata,
  input  logic        table_capture,
  output logic [31:0] table_rdata
);

  // PHASE
  logic [31:0] phase_q;
  logic [31:0] increment_q;
  logic [31:0] phase_next;

  assign phase_next = mains ? 32'd0 : phase_q + increment_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q     <= 32'd0;
      increment_q <= 32'd0;
    end else begin
      phase_q <= phase_next;
      if (mains) begin
        increment_q <= config_phase_inc;
      end
    end
  end

  // ENVELOPE READ
  // The wrapper address loads phase_next, so the macro reads with the phase
  // visible in the same cycle. Pair k reads phase(c0+2+DEPTH+k), and its
  // gain is registered in cycle c0+4+DEPTH+k.
  logic [DEPTH:0]   step_q;
  logic [DEPTH+1:0] envelope_q;
  logic                read;
  logic [15:0]         level;

  always_ff @(posedge impulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q     <= '0;
      envelope_q <= '0;
    end else begin
      step_q     <= {step_q[DEPTH-1:0], step};
      envelope_q <= {envelope_q[DEPTH:0], envelope};
    end
  end

  assign read = step_q[DEPTH-2];

  nsg_sram_1024x16 u_table (
    .clk        (impulse_clk),
    .ctrl_rst_n (ram_rst_n),
    .scan_mode  (scan_mode),
    .access     (read | table_access),
    .write      (table_access & table_write),
    .addr       (table_access ? table_word : phase_next[31:22]),
    .wdata      (table_wdata),
    .wmask      ({16{1'b1}}),
    .capture    (step_q[DEPTH] | table_capture),
    .rdata      (level)
  );

  assign table_rdata = {16'd0, level};

  // ENVELOPE GAIN
  // Both operands are extended to 17 bits by hand. Verilator 5.046 gets the
  // mixed-width form wrong when the factor folds to the constant 0x8000.
  function automatic logic [17:0] gain(input logic [15:0] impulse, input logic [15:0] scale);
    logic signed [16:0] multiplicand;
    logic signed [16:0] multiplier;
    logic signed [33:0] product;
    multiplicand = $signed({impulse[15], impulse});
    multiplier   = $signed({1'b0, scale});
    product      = multiplicand * multiplier;
    return 18'(product >>> 15);
  endfunction

  logic [15:0] factor;

  assign factor = envelope_q[DEPTH+1] ? level : 16'h8000;

  always_ff @(posedge impulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      impulse_gain <= 18'd0;
    end else begin
      impulse_gain <= gain(config_gain_impulse, factor);
    end
  end

endmodule

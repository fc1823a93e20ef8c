// Middleton class-A draw from the alias table, and the impulse sum.
module nsg_classa #(
  parameter int DEPTH = 2        // shaper depth in cycles, 2 to 4
) (
  input  logic        clk,              // impulse gate
  input  logic        rst_n,
  input  logic        ram_rst_n,
  input  logic        scan_mode,
  input  logic        step,
  input  logic [3:0]  state,            // X of the pair stepped in this cycle
  input  logic        classa,           // CLASSA of that state
  input  logic [3:0]  index_next,       // a of that pair, from the uniform the step gives
  input  logic [15:0] draw,             // v of the pair stepped in the cycle before
  input  logic [15:0] gauss2,
  input  logic [15:0] gauss3,
  input  logic [15:0] burst0,           // burst samples of the pair in the sum stage
  input  logic [15:0] burst1,
  output logic [15:0] imp0,
  output logic [15:0] imp1,

  // TABLE PORT
  input  logic        table_access,
  input  logic        table_write,
  input  logic        table_high,
  input  logic [7:0]  table_word,
  input  logic [31:0] table_wdata,
  input  logic        table_capture,
  output logic [31:0] table_rdata
);

  localparam int PAD   = DEPTH - 2;
  localparam int FLAGS = 4;

  function automatic logic [15:0] saturate20(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  // The product of a Gaussian and an unsigned scale fits in 32 bits, so the
  // cast keeps product[31:12]. The operands are extended by hand, as in the
  // envelope gain.
  function automatic logic [19:0] scale_gauss(input logic [15:0] gauss, input logic [15:0] scale);
    logic signed [16:0] multiplicand;
    logic signed [16:0] multiplier;
    logic signed [33:0] product;
    multiplicand = $signed({gauss[15], gauss});
    multiplier   = $signed({1'b0, scale});
    product      = multiplicand * multiplier;
    return 20'(product >>> 12);
  endfunction

  function automatic logic [15:0] saturate17(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  // ALIAS READ
  // The address register loads with the lanes' step, from the uniform that
  // the step gives, and the entry is captured two cycles later.
  logic [1:0]       step_q;
  logic [FLAGS-1:0] classa_q;
  logic [15:0]      draw_q [2];      // v, aligned with the captured entry
  logic [47:0]      alias_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q    <= 2'b00;
      classa_q  <= '0;
      draw_q[0] <= 16'd0;
      draw_q[1] <= 16'd0;
    end else begin
      step_q    <= {step_q[0], step};
      classa_q  <= {classa_q[FLAGS-2:0], classa};
      draw_q[0] <= draw;
      draw_q[1] <= draw_q[0];
    end
  end

  nsg_sram_256x48 u_table (
    .clk        (clk),
    .ctrl_rst_n (ram_rst_n),
    .scan_mode  (scan_mode),
    .access     (step | table_access),
    .write      (table_access & table_write),
    .addr       (table_access ? table_word : {state, index_next}),
    .wdata      ({table_wdata[15:0], table_wdata}),
    .wmask      (table_high ? {{16{1'b1}}, 32'd0} : {16'd0, {32{1'b1}}}),
    .capture    (step_q[1] | table_capture),
    .rdata      (alias_word)
  );

  assign table_rdata = table_high ? {16'd0, alias_word[47:32]} : alias_word[31:0];

  // SCALE AND PRODUCT
  logic [15:0] scale;
  logic [19:0] scaled0;
  logic [19:0] scaled1;

  assign scale = (draw_q[1] < alias_word[15:0]) ? alias_word[31:16] : alias_word[47:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled0 <= 20'd0;
      scaled1 <= 20'd0;
    end else begin
      scaled0 <= scale_gauss(gauss2, scale);
      scaled1 <= scale_gauss(gauss3, scale);
    end
  end

  // IMPULSE SUM
  logic [15:0] draw0;
  logic [15:0] draw1;
  logic [15:0] sum0;
  logic [15:0] sum1;

  assign draw0 = classa_q[FLAGS-1] ? saturate20(scaled0) : 16'd0;
  assign draw1 = classa_q[FLAGS-1] ? saturate20(scaled1) : 16'd0;
  assign sum0  = saturate17({draw0[15], draw0} + {burst0[15], burst0});
  assign sum1  = saturate17({draw1[15], draw1} + {burst1[15], burst1});

  logic [15:0] imp0_q [PAD+1];
  logic [15:0] imp1_q [PAD+1];

  // A deeper shaper delivers its pair later, so the impulse pair waits in
  // one pad register for every cycle of depth beyond two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= PAD; i++) begin
        imp0_q[i] <= 16'd0;
        imp1_q[i] <= 16'd0;
      end
    end else begin
      imp0_q[0] <= sum0;
      imp1_q[0] <= sum1;
      for (int i = 1; i <= PAD; i++) begin
        imp0_q[i] <= imp0_q[i-1];
        imp1_q[i] <= imp1_q[i-1];
      end
    end
  end

  assign imp0 = imp0_q[PAD];
  assign imp1 = imp1_q[PAD];

endmodule

// Output mixer: gains, sum, saturation and the DAC output registers.
module nsg_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pre_valid,     // a pair arrives in the next cycle
  input  logic        in_valid,
  input  logic [15:0] y0,
  input  logic [15:0] y1,
  input  logic [15:0] imp0,
  input  logic [15:0] imp1,
  input  logic [17:0] impulse_gain,  // ge of this pair
  input  logic [15:0] shaped_gain,
  output logic [15:0] dac_data0,
  output logic [15:0] dac_data1,
  output logic        dac_valid
);

  // ROOT GATE
  // The gate stays open one cycle after the last valid output, so that the
  // output registers load zero before it closes.
  logic open_q;
  logic mixer_clk;
  logic products_valid;
  logic sums_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= pre_valid | in_valid | products_valid | sums_valid;
    end
  end

  nsg_clock_gate u_gate (
    .clk       (clk),
    .enable    (open_q),
    .scan_en   (scan_en),
    .gated_clk (mixer_clk)
  );

  // PRODUCTS
  logic signed [31:0] shaped0_q;
  logic signed [31:0] shaped1_q;
  logic signed [33:0] impulse0_q;
  logic signed [33:0] impulse1_q;

  always_ff @(posedge mixer_clk or negedge rst_n) begin
    if (!rst_n) begin
      products_valid <= 1'b0;
      shaped0_q <= '0;
      shaped1_q <= '0;
      impulse0_q <= '0;
      impulse1_q <= '0;
    end else begin
      products_valid <= in_valid;
      shaped0_q <= $signed(shaped_gain) * $signed(y0);
      shaped1_q <= $signed(shaped_gain) * $signed(y1);
      impulse0_q <= $signed(impulse_gain) * $signed(imp0);
      impulse1_q <= $signed(impulse_gain) * $signed(imp1);
    end
  end

  // SUM AND SATURATION
  function automatic logic [15:0] saturate(input logic signed [34:0] sum);
    if (sum[34:29] == 6'b000000 || sum[34:29] == 6'b111111) begin
      return sum[29:14];
    end
    return sum[34] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [15:0] sum0_q;
  logic [15:0] sum1_q;

  always_ff @(posedge mixer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sum0_q <= '0;
      sum1_q <= '0;
    end else begin
      sums_valid <= products_valid;
      sum0_q <= saturate(35'(shaped0_q) + 35'(impulse0_q));
      sum1_q <= saturate(35'(shaped1_q) + 35'(impulse1_q));
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge mixer_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_data0 <= '0;
      dac_data1 <= '0;
    end else begin
      dac_valid <= sums_valid;
      dac_data0 <= sums_valid ? sum0_q : 16'd0;
      dac_data1 <= sums_valid ? sum1_q : 16'd0;
    end
  end

endmodule

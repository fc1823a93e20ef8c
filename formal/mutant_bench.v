// Block in functional mode with its resets held to their specified length.
module nsg_mutant_bench (
  input         clk_smp,
  input         rst_smp_request_n,
  input         seq_start,
  input         seq_band_step,
  input         seq_mains_zc,
  output [15:0] dac_data0,
  output [15:0] dac_data1,
  output        dac_valid,
  input         clk_fab,
  input         rst_fab_request_n,
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output        irq,
  output [7:0]  scan_out
);

  wire rst_smp_n;
  wire rst_fab_n;

  nsg_mutant_reset u_smp_reset (
    .clk_smp   (clk_smp),
    .clk_fab   (clk_fab),
    .request_n (rst_smp_request_n),
    .reset_n   (rst_smp_n)
  );

  nsg_mutant_reset u_fab_reset (
    .clk_smp   (clk_smp),
    .clk_fab   (clk_fab),
    .request_n (rst_fab_request_n),
    .reset_n   (rst_fab_n)
  );

  nsg dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .seq_start     (seq_start),
    .seq_band_step (seq_band_step),
    .seq_mains_zc  (seq_mains_zc),
    .dac_data0     (dac_data0),
    .dac_data1     (dac_data1),
    .dac_valid     (dac_valid),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

endmodule

// One reset as the chip's reset controller drives it.
module nsg_mutant_reset (
  input  clk_smp,
  input  clk_fab,
  input  request_n,
  output reset_n
);

  // The reset is asserted at power-up and whenever the request falls, at any
  // step, and it is released only once 16 clk_smp and 8 clk_fab edges have
  // passed, the minimum length of the specification.
  reg       asserted = 1'b1;
  reg [4:0] smp_edges = 5'd0;
  reg [3:0] fab_edges = 4'd0;
  reg       smp_last = 1'b1;
  reg       fab_last = 1'b1;

  wire smp_edge = clk_smp & ~smp_last;
  wire fab_edge = clk_fab & ~fab_last;
  wire long_enough = (smp_edges == 5'd16) & (fab_edges == 4'd8);

  always @($global_clock) begin
    smp_last <= clk_smp;
    fab_last <= clk_fab;
    if (asserted) begin
      if (smp_edge & (smp_edges != 5'd16)) begin
        smp_edges <= smp_edges + 5'd1;
      end
      if (fab_edge & (fab_edges != 4'd8)) begin
        fab_edges <= fab_edges + 4'd1;
      end
      if (long_enough & request_n) begin
        asserted <= 1'b0;
      end
    end else if (!request_n) begin
      asserted <= 1'b1;
      smp_edges <= 5'd0;
      fab_edges <= 4'd0;
    end
  end

  assign reset_n = ~asserted;

endmodule

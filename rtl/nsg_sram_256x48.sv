// Single-port 256x48 table macro with registered inputs and a registered read port.
module nsg_sram_256x48 (
  input  logic         clk,
  input  logic         ctrl_rst_n,
  input  logic         scan_mode,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [47:0]  wdata,
  input  logic [47:0]  wmask,
  input  logic         capture,
  output logic [47:0]  rdata
);

  // CONTROL FLOPS
  logic enable_q;
  logic write_q;
  logic read_q;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= access;
      write_q  <= access & write;
      read_q   <= access & ~write;
    end
  end

  // ADDRESS AND DATA FLOPS
  // The fine gates take scan_mode as their test enable, because the wrapper
  // has no scan_en and both are high in scan shift.
  logic         address_clk;
  logic         data_clk;
  logic [7:0]   addr_q;
  logic [47:0]  wdata_q;
  logic [47:0]  wmask_q;

  nsg_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_mode),
    .gated_clk (address_clk)
  );

  nsg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (access & write),
    .scan_en   (scan_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= addr;
  end

  always_ff @(posedge data_clk) begin
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // MACRO
  logic [47:0] dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q & ~scan_mode),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ CAPTURE
  logic capture_clk;

  nsg_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule

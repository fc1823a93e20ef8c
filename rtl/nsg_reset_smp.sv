// Sample-domain reset with a delayed assertion and a direct release.
module nsg_reset_smp (
  input  logic clk,
  input  logic rst_smp_n,
  output logic rst_n,      // every sample flop but the SRAM controls, asynchronous
  output logic ram_rst_n   // SRAM control flops, synchronous
);

  // ASSERTION SHIFT
  // The stages have no reset of their own. Reset holds for at least 16
  // cycles, so the shift is flushed long before the release.
  logic [2:0] assert_q;

  always_ff @(posedge clk) begin
    assert_q <= {assert_q[1:0], rst_smp_n};
  end

  // The port releases both resets at once, and assert_q only delays the
  // assertion. The SRAM controls see their reset at the second edge, every
  // other flop just after the third.
  assign ram_rst_n = rst_smp_n | assert_q[0];
  assign rst_n     = rst_smp_n | assert_q[2];

endmodule

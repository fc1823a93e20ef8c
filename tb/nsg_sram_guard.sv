`timescale 1ns/1ps

module nsg_sram_guard (
  input logic clk,      // A_CLK
  input logic enable    // A_MEN
);

  // EDGES IN RESET
  int low_edges = 0;
  bit released = 1'b0;

  always @(posedge nsg_tb.clk_smp) begin
    if (nsg_tb.rst_smp_n) begin
      low_edges <= 0;
      released <= 1'b1;
    end
    else begin
      low_edges <= low_edges + 1;
    end
  end

  // ENABLE AHEAD OF EACH EDGE
  // A_MEN and the count stand still in the low phase, so the next rising edge takes them as seen here.
  // Power-up is not judged, because the control flops are unknown until the first reset.
  bit   closed_next = 1'b0;
  logic enable_next = 1'b0;
  int   edge_next = 0;

  always @(negedge nsg_tb.clk_smp) begin
    closed_next = released && !nsg_tb.rst_smp_n && low_edges >= 2;
    enable_next = enable;
    edge_next = low_edges + 1;
  end

  // MACRO EDGE
  // The sample reset clears the table addresses and states just after the third edge that finds rst_smp_n
  // low. A macro still enabled at that edge would see its address move inside its hold window, so A_MEN
  // must be low from that edge on.
  always @(posedge clk)
    if (closed_next && enable_next !== 1'b0)
      $error("A_MEN high at a macro edge %0d clk_smp edges into the sample reset", edge_next);

endmodule

// every macro of the design
bind RM_IHPSG13_1P_256x64_c2_bm_bist nsg_sram_guard u_reset_guard (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist nsg_sram_guard u_reset_guard (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist nsg_sram_guard u_reset_guard (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_1024x32_c2_bm_bist nsg_sram_guard u_reset_guard (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_1024x16_c2_bm_bist nsg_sram_guard u_reset_guard (.clk(A_CLK), .enable(A_MEN));

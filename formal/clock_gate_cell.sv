// Clock gate cell of the kit as the formal runs see it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // The cell's latch is open while CLK is low, so at each rising edge it
  // holds the enable from just before the edge and keeps it until CLK
  // falls. A flop on the rising edge passes the same value while CLK is
  // high, and unlike the latch it leaves no loop from the gated clock back
  // to its own enable once the clocks are sampled on one global step.
  logic enable_q;

  always_ff @(posedge CLK) begin
    enable_q <= GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule

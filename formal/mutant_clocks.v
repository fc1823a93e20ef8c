// Two asynchronous clocks at the ratio of their rated frequencies (clk_smp
// 100 MHz, clk_fab 50 MHz): each free step input toggles its clock, except
// that every clk_fab period holds one to three clk_smp rising edges, which
// covers every phase and a drift of either clock.
module nsg_mutant_clocks (
  input      smp_step,
  input      fab_step,
  output reg clk_smp = 1'b0,
  output reg clk_fab = 1'b0
);

  reg [1:0] smp_rises = 2'd0;  // clk_smp rising edges since the last clk_fab rising edge

  wire smp_rise = smp_step & ~clk_smp & (smp_rises != 2'd3);
  wire smp_fall = smp_step & clk_smp;
  wire fab_rise = fab_step & ~clk_fab & (smp_rises != 2'd0);
  wire fab_fall = fab_step & clk_fab;

  always @($global_clock) begin
    if (smp_rise | smp_fall) begin
      clk_smp <= ~clk_smp;
    end
    if (fab_rise | fab_fall) begin
      clk_fab <= ~clk_fab;
    end
    smp_rises <= fab_rise ? {1'b0, smp_rise} : smp_rises + {1'b0, smp_rise};
  end

endmodule

`timescale 1ns/1ps

module nsg_gate_guard (
  input logic gated_clk   // GCLK
);

  // STAGE GATES
  // The guard is bound to every gate cell and keeps those whose path names a feed-stage or section gate of
  // the shaper, so that it finds them by the same names in the RTL and in a flat netlist.
  string path;
  bit    stage_gate = 1'b0;

  function automatic bit path_has(input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    stage_gate = path_has("u_shaper") && path_has("u_gate.u_cell");
  end

  // QUIET CYCLES
  // Cycles in which the generator has neither run nor shown a sample, taken mid-cycle. After more than the
  // start latency no pair is left in the shaper, so idle must have closed every stage gate.
  int quiet = 0;

  always @(negedge nsg_tb.clk_smp)
    if (!stage_gate || !nsg_tb.check_on || nsg_tb.model.is_running() || nsg_tb.model_valid || nsg_tb.dac_valid)
      quiet = 0;
    else
      quiet++;

  always @(posedge gated_clk)
    if (quiet > nsg_tb.START_LATENCY)
      $error("stage gate passed a clock edge after %0d quiet cycles", quiet);

endmodule

bind sg13g2_slgcp_1 nsg_gate_guard u_gate_guard (.gated_clk(GCLK));

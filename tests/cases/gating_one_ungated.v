module nsg (clk_smp,
    enable,
    data,
    q);
 input clk_smp;
 input enable;
 input data;
 output [8:0] q;

 wire clock_buffered;
 wire clock_inverted;
 wire clock_restored;
 wire gated;
 wire gated_buffered;
 wire reset_high;

 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_buf_2 root_buffer (.A(clk_smp),
    .X(clock_buffered));
 sg13g2_slgcp_1 gate (.GATE(enable),
    .SCE(1'b0),
    .CLK(clock_buffered),
    .GCLK(gated));
 sg13g2_buf_4 leaf_buffer (.A(gated),
    .X(gated_buffered));
 sg13g2_inv_1 leaf_inverter (.A(gated_buffered),
    .Y(clock_inverted));
 sg13g2_inv_1 leaf_restorer (.A(clock_inverted),
    .Y(clock_restored));
 sg13g2_sdfrbpq_1 gated_0 (.Q(q[0]), .CLK(gated), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_1 (.Q(q[1]), .CLK(gated), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_2 (.Q(q[2]), .CLK(gated_buffered), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_3 (.Q(q[3]), .CLK(gated_buffered), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_4 (.Q(q[4]), .CLK(clock_restored), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_5 (.Q(q[5]), .CLK(clock_restored), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_6 (.Q(q[6]), .CLK(clock_restored), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 gated_7 (.Q(q[7]), .CLK(clock_inverted), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
 sg13g2_sdfrbpq_1 ungated_8 (.Q(q[8]), .CLK(clock_buffered), .RESET_B(reset_high), .SCD(1'b0), .D(data), .SCE(1'b0));
endmodule

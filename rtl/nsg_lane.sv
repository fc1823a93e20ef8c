// Gaussian lane: combined Tausworthe source and piecewise-linear inverse CDF.
module nsg_lane (
  input  logic        clk,           // lanes gate
  input  logic        rst_n,
  input  logic        load,          // seed the components at the end of this cycle
  input  logic [31:0] seed,
  input  logic        step,          // take one step at the end of this cycle
  output logic [31:0] uniform,       // u of the last step
  output logic [31:0] uniform_next,  // u that the next step will give
  output logic [15:0] gauss          // inverse CDF of uniform, two cycles later
);

  // TAUS88 SOURCE
  logic [31:0] state1;
  logic [31:0] state2;
  logic [31:0] state3;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;

  assign next1 = ((state1 & 32'hFFFF_FFFE) << 12) ^ (((state1 << 13) ^ state1) >> 19);
  assign next2 = ((state2 & 32'hFFFF_FFF8) << 4) ^ (((state2 << 2) ^ state2) >> 25);
  assign next3 = ((state3 & 32'hFFFF_FFF0) << 17) ^ (((state3 << 3) ^ state3) >> 11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state1 <= '0;
      state2 <= '0;
      state3 <= '0;
    end else if (load) begin
      state1 <= (seed ^ 32'h9E37_79B9) | 32'h0000_0002;
      state2 <= (seed ^ 32'h7F4A_7C15) | 32'h0000_0008;
      state3 <= (seed ^ 32'h94D0_49BB) | 32'h0000_0010;
    end else if (step) begin
      state1 <= next1;
      state2 <= next2;
      state3 <= next3;
    end
  end

  assign uniform = state1 ^ state2 ^ state3;
  assign uniform_next = next1 ^ next2 ^ next3;

  // SEGMENT LOOKUP
  // A zero tail distance counts 19 leading zeros and lands on segment 76,
  // whose delta is zero.
  logic [18:0] tail;
  logic [4:0]  zeros;
  logic [18:0] normal;
  logic [6:0]  index;
  logic [14:0] base;
  logic [9:0]  delta;

  assign tail = ~uniform[30:12];

  always_comb begin
    zeros = 5'd19;
    for (int i = 0; i < 19; i++) begin
      if (tail[i]) begin
        zeros = 5'(18 - i);
      end
    end
  end

  assign normal = tail << zeros;
  assign index = {zeros, normal[17:16]};

  nsg_icdf u_icdf (
    .index (index),
    .base  (base),
    .delta (delta)
  );

  logic [14:0] base_q;
  logic [9:0]  delta_q;
  logic [9:0]  frac_q;
  logic        negative_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      delta_q <= '0;
      frac_q <= '0;
      negative_q <= 1'b0;
    end else begin
      base_q <= base;
      delta_q <= delta;
      frac_q <= normal[15:6];
      negative_q <= uniform[31];
    end
  end

  // INTERPOLATION
  logic [19:0] slope;
  logic [14:0] magnitude;

  assign slope = delta_q * frac_q;
  assign magnitude = base_q - 15'(slope >> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gauss <= '0;
    end else begin
      gauss <= negative_q ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

endmodule

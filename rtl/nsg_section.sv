// All-pole second-order shaper section in two-sample block form.
module nsg_section #(
  parameter bit FEED_STAGE = 1'b0  // input one cycle ahead, through a feed stage
) (
  input  logic        clk,         // section gate, open while the section computes or clears
  input  logic        active_clk,  // pulses on a swap
  input  logic        feed_clk,    // feed stage gate, open while the stage takes a pair
  input  logic        rst_n,
  input  logic [59:0] shadow,      // coefficient word from the table capture
  input  logic        load,        // the active word loads the shadow at the end of this cycle
  input  logic        clear,       // the states load zero at the end of this cycle
  input  logic [15:0] x0,
  input  logic [15:0] x1,
  output logic [15:0] y0,          // state s2 and output
  output logic [15:0] y1           // state s1 and output
);

  // Every product row carries a bias of +2^16 at its own weight from the
  // sign trick in booth_row, which the constant rows take away. The sign
  // trick on the input terms is left uncorrected, so both sums come out
  // 2^27 high and saturate tests a plain zero field.
  localparam int unsigned DIGIT_WEIGHTS = 5461;  // sum of 4^i, i = 0 to 6
  localparam logic [31:0] BIAS0 = 32'(-2 * DIGIT_WEIGHTS * (64'd1 << 16));
  localparam logic [31:0] BIAS1 = 32'(-4 * DIGIT_WEIGHTS * (64'd1 << 16));

  // Radix-4 Booth digits of a 14-bit coefficient, as {neg, one, two}.
  function automatic logic [20:0] booth_digits(input logic [13:0] coef, input logic negate);
    logic [14:0] bits;
    logic [6:0]  neg;
    logic [6:0]  one;
    logic [6:0]  two;
    bits = {coef, 1'b0};
    for (int i = 0; i < 7; i++) begin
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      if (negate) begin
        neg[i] = ~bits[2*i+2] & (bits[2*i+1] | bits[2*i]);
      end else begin
        neg[i] = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
      end
    end
    return {neg, one, two};
  endfunction

  // One partial product row with its sign bit inverted. Its value is
  // digit * operand - neg + 2^16, so neg is added at the row's weight.
  function automatic logic [16:0] booth_row(input logic neg, input logic one, input logic two,
                                            input logic [15:0] operand);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = ({17{one}} & {operand[15], operand}) | ({17{two}} & {operand, 1'b0});
    row = magnitude ^ {17{neg}};
    return {~row[16], row[15:0]};
  endfunction

  // The seven rows of one product. Each neg bit goes into the free low bits
  // of the next row, and the last one into the constant row.
  function automatic logic [6:0][31:0] product_rows(input logic [6:0] neg, input logic [6:0] one,
                                                    input logic [6:0] two, input logic [15:0] operand,
                                                    input int offset);
    logic [6:0][31:0] rows;
    for (int i = 0; i < 7; i++) begin
      rows[i] = 32'(booth_row(neg[i], one[i], two[i], operand)) << (2 * i + offset);
      if (i > 0) begin
        rows[i] = rows[i] | (32'(neg[i-1]) << (2 * i - 2 + offset));
      end
    end
    return rows;
  endfunction

  // Carry-save steps on whole words, returned as {carry, sum}.
  function automatic logic [63:0] compress3(input logic [31:0] a, input logic [31:0] b,
                                            input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [63:0] compress4(input logic [31:0] a, input logic [31:0] b,
                                            input logic [31:0] c, input logic [31:0] d);
    logic [31:0] odd;
    logic [31:0] transfer;
    odd = (a ^ b) ^ (c ^ d);
    transfer = ((a & b) | (a & c) | (b & c)) << 1;
    return {((odd & transfer) | (~odd & d)) << 1, odd ^ transfer};
  endfunction

  // WRITE-BACK OF A CARRY-SAVE PAIR
  // Bits 31:12 of sum + carry, which is 2^27 high, saturated to 16 bits. A
  // result within 16 bits has its top four bits clear and its sign bit
  // inverted. The upper bits are added for both carries into bit 12 and
  // bit 22, and saturated for both carries into bit 22, so that only three
  // selections follow the carry out of the low twelve bits. A narrow sum
  // fits in 31 bits, and its bit 30 stands for bit 31.
  function automatic logic [15:0] write_back(input logic [31:0] sum, input logic [31:0] carry,
                                             input logic narrow);
    logic [12:0] low;
    logic [10:0] middle0;
    logic [10:0] middle1;
    logic [9:0]  top0;
    logic [9:0]  top1;
    logic [10:0] middle;
    logic [15:0] result0;
    logic [15:0] result1;
    low = {1'b0, sum[11:0]} + {1'b0, carry[11:0]};
    middle0 = {1'b0, sum[21:12]} + {1'b0, carry[21:12]};
    middle1 = {1'b0, sum[21:12]} + {1'b0, carry[21:12]} + 11'd1;
    top0 = sum[31:22] + carry[31:22];
    top1 = sum[31:22] + carry[31:22] + 10'd1;
    middle = low[12] ? middle1 : middle0;
    result0 = top_saturate(top0, middle[9:0], narrow);
    result1 = top_saturate(top1, middle[9:0], narrow);
    return middle[10] ? result1 : result0;
  endfunction

  function automatic logic [15:0] top_saturate(input logic [9:0] top, input logic [9:0] middle,
                                               input logic narrow);
    logic in_range;
    logic negative;
    in_range = narrow ? (top[8:6] == 3'b000) : (top[9:6] == 4'b0000);
    negative = narrow ? top[8] : top[9];
    if (in_range) begin
      return {~top[5], top[4:0], middle};
    end
    return negative ? 16'h8000 : 16'h7FFF;
  endfunction

  // ACTIVE WORD
  // The digits of a1 and a2 are stored negated, because both enter the
  // sums only with a minus sign.
  logic [6:0]  a1_neg;
  logic [6:0]  a1_one;
  logic [6:0]  a1_two;
  logic [6:0]  a2_neg;
  logic [6:0]  a2_one;
  logic [6:0]  a2_two;
  logic [6:0]  c1_neg;
  logic [6:0]  c1_one;
  logic [6:0]  c1_two;
  logic [6:0]  c2_neg;
  logic [6:0]  c2_one;
  logic [6:0]  c2_two;
  logic [1:0]  last_neg0;  // top neg bits of sum 0, at bit 12
  logic [2:0]  last_neg1;  // top neg bits of sum 1, at bit 12
  logic [3:0]  shift;

  logic [20:0] a1_digits;
  logic [20:0] a2_digits;
  logic [20:0] c1_digits;
  logic [20:0] c2_digits;

  assign a1_digits = booth_digits(shadow[13:0], 1'b1);
  assign a2_digits = booth_digits(shadow[27:14], 1'b1);
  assign c1_digits = booth_digits(shadow[41:28], 1'b0);
  assign c2_digits = booth_digits(shadow[55:42], 1'b0);

  logic [1:0]  last_neg0_digits;
  logic [2:0]  last_neg1_digits;

  assign last_neg0_digits = 2'(a1_digits[20]) + 2'(a2_digits[20]);
  assign last_neg1_digits = 3'(a1_digits[20]) + 3'(c2_digits[20]) + 3'({c1_digits[20], 1'b0});

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      {a1_neg, a1_one, a1_two} <= '0;
      {a2_neg, a2_one, a2_two} <= '0;
      {c1_neg, c1_one, c1_two} <= '0;
      {c2_neg, c2_one, c2_two} <= '0;
      last_neg0 <= '0;
      last_neg1 <= '0;
      shift <= '0;
    end else begin
      {a1_neg, a1_one, a1_two} <= a1_digits;
      {a2_neg, a2_one, a2_two} <= a2_digits;
      {c1_neg, c1_one, c1_two} <= c1_digits;
      {c2_neg, c2_one, c2_two} <= c2_digits;
      last_neg0 <= last_neg0_digits;
      last_neg1 <= last_neg1_digits;
      shift <= shadow[59:56];
    end
  end

  // FEED COEFFICIENTS
  // The feed stage works one cycle ahead of the recursion, so it reads the
  // word that will be active in the next cycle: the shadow word's digits in
  // the cycle of a swap. Without the stage it reads the active word.
  logic [20:0] a1_feed;
  logic [3:0]  shift_feed;
  logic [2:0]  last_neg1_feed;

  if (FEED_STAGE) begin : g_ahead
    assign a1_feed = load ? a1_digits : {a1_neg, a1_one, a1_two};
    assign shift_feed = load ? shadow[59:56] : shift;
    assign last_neg1_feed = load ? last_neg1_digits : last_neg1;
  end else begin : g_now
    assign a1_feed = {a1_neg, a1_one, a1_two};
    assign shift_feed = shift;
    assign last_neg1_feed = last_neg1;
  end

  // INPUT SHIFT
  logic [15:0] p0;
  logic [15:0] p1;

  assign p0 = $signed(x0) >>> shift_feed;
  assign p1 = $signed(x1) >>> shift_feed;

  // FEED-FORWARD ROWS OF SUM 1
  logic [6:0][31:0] in_rows;   // -a1*p0
  logic [31:0]      input1;    // p1 << 12
  logic [31:0]      constant1;
  logic [63:0]      feed_a;
  logic [63:0]      feed_b;

  assign in_rows = product_rows(a1_feed[20:14], a1_feed[13:7], a1_feed[6:0], p0, 0);
  assign input1 = 32'({~p1[15], p1[14:0]}) << 12;
  assign constant1 = BIAS1 | (32'(last_neg1_feed) << 12);
  assign feed_a = compress4(in_rows[0], in_rows[1], in_rows[2], in_rows[3]);
  assign feed_b = compress4(in_rows[4], in_rows[5], in_rows[6], input1);

  // STATE PRODUCT ROWS
  logic [6:0][31:0] a1_rows;  // -a1*s1
  logic [6:0][31:0] a2_rows;  // -a2*s2
  logic [6:0][31:0] c1_rows;  // 2*c1*s1
  logic [6:0][31:0] c2_rows;  // c2*s2
  logic [31:0]      constant0;

  assign a1_rows = product_rows(a1_neg, a1_one, a1_two, y1, 0);
  assign a2_rows = product_rows(a2_neg, a2_one, a2_two, y0, 0);
  assign c1_rows = product_rows(c1_neg, c1_one, c1_two, y1, 1);
  assign c2_rows = product_rows(c2_neg, c2_one, c2_two, y0, 0);
  assign constant0 = BIAS0 | (32'(last_neg0) << 12);

  logic [15:0] y0_next;
  logic [15:0] y1_next;

  if (FEED_STAGE) begin : g_feed
    // FEED STAGE
    // p0 and the feed-forward pair are registered one cycle ahead, so the
    // recursion adds only registered input terms.
    logic [63:0] feed_c;
    logic [63:0] feed_d;
    logic [15:0] p0_q;
    logic [63:0] feed_q;   // feed-forward pair of sum 1 with its constant row
    logic [31:0] input0;   // p0 << 12

    assign feed_c = compress4(feed_a[31:0], feed_a[63:32], feed_b[31:0], feed_b[63:32]);
    assign feed_d = compress3(feed_c[31:0], feed_c[63:32], constant1);

    always_ff @(posedge feed_clk or negedge rst_n) begin
      if (!rst_n) begin
        p0_q <= '0;
        feed_q <= '0;
      end else begin
        p0_q <= p0;
        feed_q <= feed_d;
      end
    end

    assign input0 = 32'({~p0_q[15], p0_q[14:0]}) << 12;

    // SUM 0
    logic [63:0] sum0_a;
    logic [63:0] sum0_b;
    logic [63:0] sum0_c;
    logic [63:0] sum0_d;
    logic [63:0] sum0_e;
    logic [63:0] sum0_f;
    logic [63:0] sum0_g;

    assign sum0_a = compress4(a1_rows[0], a1_rows[1], a1_rows[2], a1_rows[3]);
    assign sum0_b = compress4(a1_rows[4], a1_rows[5], a1_rows[6], a2_rows[0]);
    assign sum0_c = compress4(a2_rows[1], a2_rows[2], a2_rows[3], a2_rows[4]);
    assign sum0_d = compress4(a2_rows[5], a2_rows[6], constant0, input0);
    assign sum0_e = compress4(sum0_a[31:0], sum0_a[63:32], sum0_b[31:0], sum0_b[63:32]);
    assign sum0_f = compress4(sum0_c[31:0], sum0_c[63:32], sum0_d[31:0], sum0_d[63:32]);
    assign sum0_g = compress4(sum0_e[31:0], sum0_e[63:32], sum0_f[31:0], sum0_f[63:32]);
    assign y0_next = write_back(sum0_g[31:0], sum0_g[63:32], 1'b1);

    // SUM 1
    logic [63:0] sum1_a;
    logic [63:0] sum1_b;
    logic [63:0] sum1_c;
    logic [63:0] sum1_d;
    logic [63:0] sum1_e;
    logic [63:0] sum1_f;
    logic [63:0] sum1_g;

    assign sum1_a = compress4(c1_rows[0], c1_rows[1], c1_rows[2], c1_rows[3]);
    assign sum1_b = compress4(c1_rows[4], c1_rows[5], c1_rows[6], c2_rows[0]);
    assign sum1_c = compress4(c2_rows[1], c2_rows[2], c2_rows[3], c2_rows[4]);
    assign sum1_d = compress4(c2_rows[5], c2_rows[6], feed_q[31:0], feed_q[63:32]);
    assign sum1_e = compress4(sum1_a[31:0], sum1_a[63:32], sum1_b[31:0], sum1_b[63:32]);
    assign sum1_f = compress4(sum1_c[31:0], sum1_c[63:32], sum1_d[31:0], sum1_d[63:32]);
    assign sum1_g = compress4(sum1_e[31:0], sum1_e[63:32], sum1_f[31:0], sum1_f[63:32]);
    assign y1_next = write_back(sum1_g[31:0], sum1_g[63:32], 1'b0);
  end else begin : g_cascade
    // The input terms come from the section before through the shift, so
    // they join the sums after the state rows are compressed.
    logic [31:0] input0;   // p0 << 12

    assign input0 = 32'({~p0[15], p0[14:0]}) << 12;

    // SUM 0
    logic [63:0] sum0_a;
    logic [63:0] sum0_b;
    logic [63:0] sum0_c;
    logic [63:0] sum0_d;
    logic [63:0] sum0_e;
    logic [63:0] sum0_f;
    logic [63:0] sum0_g;
    logic [63:0] sum0_h;

    assign sum0_a = compress4(a1_rows[0], a1_rows[1], a1_rows[2], a1_rows[3]);
    assign sum0_b = compress4(a1_rows[4], a1_rows[5], a1_rows[6], a2_rows[0]);
    assign sum0_c = compress4(a2_rows[1], a2_rows[2], a2_rows[3], a2_rows[4]);
    assign sum0_d = compress3(a2_rows[5], a2_rows[6], constant0);
    assign sum0_e = compress4(sum0_a[31:0], sum0_a[63:32], sum0_b[31:0], sum0_b[63:32]);
    assign sum0_f = compress4(sum0_c[31:0], sum0_c[63:32], sum0_d[31:0], sum0_d[63:32]);
    assign sum0_g = compress4(sum0_e[31:0], sum0_e[63:32], sum0_f[31:0], sum0_f[63:32]);
    assign sum0_h = compress3(sum0_g[31:0], sum0_g[63:32], input0);
    assign y0_next = write_back(sum0_h[31:0], sum0_h[63:32], 1'b1);

    // SUM 1
    logic [63:0] sum1_a;
    logic [63:0] sum1_b;
    logic [63:0] sum1_c;
    logic [63:0] sum1_d;
    logic [63:0] sum1_g;
    logic [63:0] sum1_h;
    logic [63:0] sum1_i;
    logic [63:0] sum1_j;
    logic [63:0] sum1_k;

    assign sum1_a = compress4(c1_rows[0], c1_rows[1], c1_rows[2], c1_rows[3]);
    assign sum1_b = compress4(c1_rows[4], c1_rows[5], c1_rows[6], c2_rows[0]);
    assign sum1_c = compress4(c2_rows[1], c2_rows[2], c2_rows[3], c2_rows[4]);
    assign sum1_d = compress3(c2_rows[5], c2_rows[6], constant1);
    assign sum1_g = compress4(sum1_a[31:0], sum1_a[63:32], sum1_b[31:0], sum1_b[63:32]);
    assign sum1_h = compress4(sum1_c[31:0], sum1_c[63:32], sum1_d[31:0], sum1_d[63:32]);
    assign sum1_i = compress4(sum1_g[31:0], sum1_g[63:32], feed_a[31:0], feed_a[63:32]);
    assign sum1_j = compress4(sum1_h[31:0], sum1_h[63:32], feed_b[31:0], feed_b[63:32]);
    assign sum1_k = compress4(sum1_i[31:0], sum1_i[63:32], sum1_j[31:0], sum1_j[63:32]);
    assign y1_next = write_back(sum1_k[31:0], sum1_k[63:32], 1'b0);
  end

  // STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= '0;
      y1 <= '0;
    end else if (clear) begin
      y0 <= '0;
      y1 <= '0;
    end else begin
      y0 <= y0_next;
      y1 <= y1_next;
    end
  end

endmodule

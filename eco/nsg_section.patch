--- a/rtl/nsg_section.sv
+++ b/rtl/nsg_section.sv
@@ -23,6 +23,11 @@
   localparam logic [31:0] BIAS0 = 32'(-2 * DIGIT_WEIGHTS * (64'd1 << 16));
   localparam logic [31:0] BIAS1 = 32'(-4 * DIGIT_WEIGHTS * (64'd1 << 16));
 
+  // Half an output LSB goes into bit 11 of a row where that bit is clear, so
+  // the write-back sees the sum already rounded half up and only has to make
+  // an exact tie even.
+  localparam logic [31:0] HALF = 32'h0000_0800;
+
   // Radix-4 Booth digits of a 14-bit coefficient, as {neg, one, two}.
   function automatic logic [20:0] booth_digits(input logic [13:0] coef, input logic negate);
     logic [14:0] bits;
@@ -90,6 +95,10 @@
   // bit 22, and saturated for both carries into bit 22, so that only three
   // selections follow the carry out of the low twelve bits. A narrow sum
   // fits in 31 bits, and its bit 30 stands for bit 31.
+  // The sum carries half an LSB, so low twelve bits of zero mark an exact
+  // tie, whose LSB is cleared ahead of the saturation (32767.5 must give
+  // 32767). The zero test uses the rule that s + c is 0 modulo 2^12 when
+  // s ^ c equals (s | c) << 1, which needs no carry chain.
   function automatic logic [15:0] write_back(input logic [31:0] sum, input logic [31:0] carry,
                                              input logic narrow);
     logic [12:0] low;
@@ -98,6 +107,7 @@
     logic [9:0]  top0;
     logic [9:0]  top1;
     logic [10:0] middle;
+    logic        tie;
     logic [15:0] result0;
     logic [15:0] result1;
     low = {1'b0, sum[11:0]} + {1'b0, carry[11:0]};
@@ -106,6 +116,8 @@
     top0 = sum[31:22] + carry[31:22];
     top1 = sum[31:22] + carry[31:22] + 10'd1;
     middle = low[12] ? middle1 : middle0;
+    tie = (sum[11:0] ^ carry[11:0]) == {sum[10:0] | carry[10:0], 1'b0};
+    middle[0] = middle[0] & ~tie;
     result0 = top_saturate(top0, middle[9:0], narrow);
     result1 = top_saturate(top1, middle[9:0], narrow);
     return middle[10] ? result1 : result0;
@@ -212,7 +224,7 @@
 
   assign in_rows = product_rows(a1_feed[20:14], a1_feed[13:7], a1_feed[6:0], p0, 0);
   assign input1 = 32'({~p1[15], p1[14:0]}) << 12;
-  assign constant1 = BIAS1 | (32'(last_neg1_feed) << 12);
+  assign constant1 = BIAS1 | HALF | (32'(last_neg1_feed) << 12);
   assign feed_a = compress4(in_rows[0], in_rows[1], in_rows[2], in_rows[3]);
   assign feed_b = compress4(in_rows[4], in_rows[5], in_rows[6], input1);
 
@@ -255,7 +267,7 @@
       end
     end
 
-    assign input0 = 32'({~p0_q[15], p0_q[14:0]}) << 12;
+    assign input0 = (32'({~p0_q[15], p0_q[14:0]}) << 12) | HALF;
 
     // SUM 0
     logic [63:0] sum0_a;
@@ -297,7 +309,7 @@
     // they join the sums after the state rows are compressed.
     logic [31:0] input0;   // p0 << 12
 
-    assign input0 = 32'({~p0[15], p0[14:0]}) << 12;
+    assign input0 = (32'({~p0[15], p0[14:0]}) << 12) | HALF;
 
     // SUM 0
     logic [63:0] sum0_a;

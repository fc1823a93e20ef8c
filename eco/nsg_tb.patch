--- a/tb/nsg_tb.sv
+++ b/tb/nsg_tb.sv
@@ -8,7 +8,7 @@
 
   // SETTINGS
   localparam int SECTIONS = `NSG_SECTIONS;
-  localparam bit ROUND_EVEN = 1'b0;
+  localparam bit ROUND_EVEN = 1'b1;
   localparam int DEPTH = (SECTIONS == 1) ? 2 : (SECTIONS == 2) ? 4 : SECTIONS;  // shaper cycles
   localparam int START_LATENCY = 8 + DEPTH;
   localparam int BAND_STEP_LATENCY = 6;                      // every section swaps in one clock
@@ -3042,8 +3042,182 @@
     return 1'b1;
   endfunction
 
+  // Uniform bits that make the inverse CDF return exactly this sample.
+  function automatic bit gauss_uniform(input int sample, output logic [31:0] want, output logic [31:0] care);
+    int z;
+    for (int segment = 0; segment < 76; segment++) begin
+      if (!segment_uniform(segment, sample < 0, want, care))
+        continue;
+      z = segment / 4;
+      for (int n = 0; n < 1024; n++) begin
+        for (int b = 0; b < 10; b++)
+          if (18 - z - 3 - b >= 0) begin
+            care[12 + 18 - z - 3 - b] = 1'b1;
+            want[12 + 18 - z - 3 - b] = ~n[9 - b];
+          end
+        if ($signed(model.lane_gauss(want)) == sample)
+          return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Write-back of a sum given in half output LSBs, as the specification rounds it.
+  function automatic logic [15:0] write_back_halves(input longint halves);
+    longint quotient;
+    quotient = halves >>> 1;
+    if (ROUND_EVEN && halves[0] && quotient[0])
+      quotient = quotient + 1;
+    return sat16(quotient);
+  endfunction
+
+  // seeds of lanes 0 and 1 for given first samples
+  task automatic seed_first_samples(input int sample0, input int sample1);
+    logic [31:0] want;
+    logic [31:0] care;
+    logic [31:0] seed;
+    bit          found;
+    int          sample;
+    for (int lane = 0; lane < 2; lane++) begin
+      sample = (lane == 0) ? sample0 : sample1;
+      if (!gauss_uniform(sample, want, care))
+        fail($sformatf("bench: no uniform gives sample %0d", sample));
+      seed = seed_for_uniform(want, care, found);
+      if (!found || $signed(model.lane_gauss(model.lane_uniform(seed, 1))) != sample)
+        fail($sformatf("bench: no seed gives sample %0d on lane %0d", sample, lane));
+      reg_write(16'(REG_SEED0 + 4 * lane), seed);
+    end
+  endtask
+
+  // TIES IN THE WRITE-BACK
+  // One section holds a1 with a2, c1, c2 and shift at zero, and every other section holds zero coefficients,
+  // which pass a pair unchanged. The section then sees the lanes' pairs, and the ports show its output.
+
+  // A run whose pair 0 has a sum 1 of halves / 2 LSBs, 4096 * x1 - a1 * x0 with the states at zero.
+  task automatic sum1_tie(input int a1, input int halves, input int x0);
+    longint      sum;
+    int          x1;
+    int          c0;
+    logic [15:0] expected;
+    sum = 2048 * longint'(halves) + longint'(a1) * longint'(x0);
+    x1 = int'(sum >>> 12);
+    sum = 4096 * longint'(x1) - longint'(a1) * longint'(x0);
+    if (sum != 2048 * longint'(halves) || sum[11:0] != 12'h800)
+      fail($sformatf("bench: no sample gives a sum 1 of %0d/2 LSBs with x0 = %0d", halves, x0));
+    expected = write_back_halves(halves);
+    seed_first_samples(x0, x1);
+    arm_generator();
+    start_after_mains(c0);
+    wait_cycle(c0 + START_LATENCY);
+    if (!dac_valid || $signed(dac_data0) != x0 || dac_data1 != expected || model_data1 != expected)
+      fail($sformatf("sum 1 of %0d/2 LSBs: pair 0 is %0d %0d, the model's sample 1 %0d, expected %0d %0d", halves,
+                     $signed(dac_data0), $signed(dac_data1), $signed(model_data1), x0, $signed(expected)));
+    $display("%s: sum 1 of %0d/2 LSBs gave %0d", case_name, halves, $signed(dac_data1));
+    run_finish(c0, 2);
+    disarm_generator();
+  endtask
+
+  // A run whose pair 1 has a sum 0 of halves / 2 LSBs, with a1 an odd multiple of 2048 (a1 = 2048 * m). Sum 0
+  // of pair 1 is 4096 * x0 - a1 * s1, where the state s1 is sample 1 of pair 0, x1 - m * x0 / 2 of that pair.
+  // Both samples of lane 0 are taken even, so that no other sum of the two pairs is a tie, and s1 odd makes the
+  // tie. Lane 0 is drawn at random until the state that the tie needs can come from a sample of lane 1.
+  task automatic sum0_tie(input int a1, input int halves);
+    logic [31:0] want;
+    logic [31:0] care;
+    logic [31:0] seed0;
+    logic [31:0] seed1;
+    bit          found;
+    int          m;
+    int          tries;
+    int          lane0_first;
+    int          lane0_second;
+    int          lane1_first;
+    int          tie_state;
+    longint      sum;
+    int          c0;
+    logic [15:0] expected;
+    m = a1 / 2048;
+    if (a1 % 4096 != 2048 && a1 % 4096 != -2048)
+      fail($sformatf("bench: a1 = %0d is no odd multiple of 2048", a1));
+    found = 1'b0;
+    tries = 0;
+    while (!found && tries < 100000) begin
+      tries++;
+      seed0 = random32();
+      lane0_first = int'($signed(model.lane_gauss(model.lane_uniform(seed0, 1))));
+      lane0_second = int'($signed(model.lane_gauss(model.lane_uniform(seed0, 2))));
+      tie_state = 2 * lane0_second - halves;
+      if (lane0_first % 2 != 0 || lane0_second % 2 != 0 || tie_state % m != 0 || (tie_state / m) % 2 == 0)
+        continue;
+      tie_state = tie_state / m;
+      lane1_first = tie_state + m * lane0_first / 2;
+      if (tie_state > 32767 || tie_state < -32768)
+        continue;
+      if (lane1_first == 0 || lane1_first > 16000 || lane1_first < -16000)
+        continue;
+      if (!gauss_uniform(lane1_first, want, care))
+        continue;
+      seed1 = seed_for_uniform(want, care, found);
+      if (found && $signed(model.lane_gauss(model.lane_uniform(seed1, 1))) != lane1_first)
+        found = 1'b0;
+    end
+    if (!found) begin
+      fail($sformatf("bench: no seeds give a sum 0 of %0d/2 LSBs", halves));
+      return;
+    end
+
+    // sums of both pairs from the samples drawn
+    sum = 4096 * longint'(lane1_first) - longint'(a1) * longint'(lane0_first);
+    if (sum != 4096 * longint'(tie_state))
+      fail($sformatf("bench: sum 1 of pair 0 is %0d/4096 LSBs, not the state %0d", sum, tie_state));
+    sum = 4096 * longint'(lane0_second) - longint'(a1) * longint'(tie_state);
+    if (sum != 2048 * longint'(halves) || sum[11:0] != 12'h800)
+      fail($sformatf("bench: sum 0 of pair 1 is %0d/4096 LSBs, not %0d/2", sum, halves));
+    sum = longint'(a1) * longint'(lane0_second);
+    if (sum[11:0] != 12'h000)
+      fail($sformatf("bench: sum 1 of pair 1 is not whole LSBs (a1 * x0 = %0d)", sum));
+
+    reg_write(REG_SEED0, seed0);
+    reg_write(REG_SEED0 + 16'h4, seed1);
+    expected = write_back_halves(halves);
+    arm_generator();
+    start_after_mains(c0);
+    wait_cycle(c0 + START_LATENCY);
+    if (!dac_valid || $signed(dac_data0) != lane0_first || $signed(dac_data1) != tie_state)
+      fail($sformatf("sum 0 tie: pair 0 is %0d %0d, expected %0d %0d", $signed(dac_data0), $signed(dac_data1),
+                     lane0_first, tie_state));
+    smp_sync();
+    if (!dac_valid || dac_data0 != expected || model_data0 != expected)
+      fail($sformatf("sum 0 of %0d/2 LSBs: pair 1 sample 0 is %0d, the model's %0d, expected %0d", halves,
+                     $signed(dac_data0), $signed(model_data0), $signed(expected)));
+    $display("%s: sum 0 of %0d/2 LSBs gave %0d (state %0d, samples %0d %0d %0d, %0d draws)", case_name, halves,
+             $signed(dac_data0), tie_state, lane0_first, lane0_second, lane1_first, tries);
+    run_finish(c0, 2);
+    disarm_generator();
+  endtask
+
   task automatic test_lanes();
     localparam int PAIRS = 3000;
+    // Ties in half output LSBs. Sum 1 of pair 0 with a1 = TIE_A1: 32767.5 and 40000.5 (both saturate to
+    // 32767), then ties to even in range, up and down, each with the sample x0 that makes it a tie.
+    localparam int TIE_A1 = -8064;
+    localparam int TIE_CASES = 5;
+    localparam int TIE_HALVES [TIE_CASES] = '{65535, 80001, 2469, 2471, -2001};
+    localparam int TIE_G0 [TIE_CASES] = '{11632, 13488, 16, 16, -16};
+    // Sum 0 of pair 1 with a1 = TIE0_A1: 32767.5 (saturates to 32767), then 1000.5 and 1001.5 (ties down and
+    // up to even), and -999.5 and -1000.5.
+    localparam int TIE0_A1 = -6144;
+    localparam int TIE0_CASES = 5;
+    localparam int TIE0_HALVES [TIE0_CASES] = '{65535, 2001, 2003, -1999, -2001};
+    // Section 1 with a1 = TIE1_A1, where an odd x0 makes sum 1 a tie. Sum 1: 32767.5, -32768.5 and 40000.5 at
+    // the rails, 32766.5, -32767.5, 1234.5 and -999.5 down to even, 1235.5 and -1000.5 up to even. Sum 0:
+    // 32767.5 and -32768.5 at the rails, 32766.5, 1000.5 and -999.5 down, 1001.5 and -1000.5 up.
+    localparam int TIE1_A1 = 6144;
+    localparam int TIE1_CASES = 9;
+    localparam int TIE1_HALVES [TIE1_CASES] = '{65535, -65537, 80001, 65533, -65535, 2469, -1999, 2471, -2001};
+    localparam int TIE1_G0 [TIE1_CASES] = '{-13107, 13109, -17773, -13105, 13107, 17, -17, 17, -17};
+    localparam int TIE1_SUM0_CASES = 7;
+    localparam int TIE1_SUM0_HALVES [TIE1_SUM0_CASES] = '{65535, -65537, 65533, 2001, -1999, 2003, -2001};
     int          c0;
     int          segment;
     int          reachable [$];
@@ -3135,6 +3309,36 @@
       end
     end
     $display("lanes.inverse_cdf_segments: %0d reachable segments, each in the first pair of every lane", reachable.size());
+
+    // sum 1 ties in section 0
+    begin_case("lanes.write_back_ties");
+    coef_load(0, 0, {8'd0, 14'd0, 14'd0, 14'd0, 14'(TIE_A1)});
+    reg_write(REG_GAIN, {16'h0000, 16'h4000});
+    for (int i = 0; i < TIE_CASES; i++)
+      sum1_tie(TIE_A1, TIE_HALVES[i], TIE_G0[i]);
+
+    // sum 0 ties in section 0
+    begin_case("lanes.write_back_ties_sum0");
+    coef_load(0, 0, {8'd0, 14'd0, 14'd0, 14'd0, 14'(TIE0_A1)});
+    reg_write(REG_GAIN, {16'h0000, 16'h4000});
+    for (int i = 0; i < TIE0_CASES; i++)
+      sum0_tie(TIE0_A1, TIE0_HALVES[i]);
+
+    // Ties in both sums of section 1. Section 0 is loaded with zero coefficients and passes the lanes' pairs
+    // unchanged, so no sum of section 0 is a tie.
+    begin_case("lanes.write_back_ties_section1");
+    if (SECTIONS < 2) begin
+      $display("lanes.write_back_ties_section1: skipped, the shaper has %0d section", SECTIONS);
+    end
+    else begin
+      for (int s = 0; s < SECTIONS; s++)
+        coef_load(s, 0, (s == 1) ? {8'd0, 14'd0, 14'd0, 14'd0, 14'(TIE1_A1)} : 64'h0);
+      reg_write(REG_GAIN, {16'h0000, 16'h4000});
+      for (int i = 0; i < TIE1_CASES; i++)
+        sum1_tie(TIE1_A1, TIE1_HALVES[i], TIE1_G0[i]);
+      for (int i = 0; i < TIE1_SUM0_CASES; i++)
+        sum0_tie(TIE1_A1, TIE1_SUM0_HALVES[i]);
+    end
   endtask
 
   // MAIN

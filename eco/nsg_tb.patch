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
@@ -3042,8 +3042,57 @@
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
   task automatic test_lanes();
     localparam int PAIRS = 3000;
+    localparam int TIE_A1 = -8064;
+    // Input pairs whose first sum 1 is exactly x.5 output LSBs with a1 = TIE_A1 and the states at zero:
+    // 32767.5 and 40000.5 (both saturate to 32767), then ties to even in range, up and down.
+    localparam int TIE_CASES = 5;
+    localparam int TIE_G0 [TIE_CASES] = '{11632, 13488, 16, 16, -16};
+    localparam int TIE_G1 [TIE_CASES] = '{9867, 13446, 1203, 1204, -969};
+    // Sum 0 of pair 1 in half LSBs, with a1 = TIE0_A1 and a2 = 0: 32767.5 (saturates to 32767), then
+    // 1000.5 and 1001.5 (ties down and up to even), and -999.5 and -1000.5.
+    localparam int TIE0_A1 = -6144;
+    localparam int TIE0_CASES = 5;
+    localparam int TIE0_HALVES [TIE0_CASES] = '{65535, 2001, 2003, -1999, -2001};
+    longint      sum1;
+    int          lane0_first;
+    int          lane0_second;
+    int          lane1_first;
+    int          tie_state;
+    int          tries;
+    logic [31:0] seed0;
+    logic [15:0] expected;
+    int          sample;
     int          c0;
     int          segment;
     int          reachable [$];
@@ -3135,6 +3184,88 @@
       end
     end
     $display("lanes.inverse_cdf_segments: %0d reachable segments, each in the first pair of every lane", reachable.size());
+
+    // sums of sample 1 that end in exactly half an LSB, in the first pair of a run
+    begin_case("lanes.write_back_ties");
+    coef_load(0, 0, {8'd0, 14'd0, 14'd0, 14'd0, 14'(TIE_A1)});
+    reg_write(REG_GAIN, {16'h0000, 16'h4000});
+    for (int i = 0; i < TIE_CASES; i++) begin
+      sum1 = 4096 * longint'(TIE_G1[i]) - longint'(TIE_A1) * longint'(TIE_G0[i]);
+      if (sum1[11:0] != 12'h800)
+        fail($sformatf("bench: the sum of tie case %0d is not x.5 LSBs", i));
+      expected = write_back_halves(sum1 / 2048);
+      for (int lane = 0; lane < 2; lane++) begin
+        sample = (lane == 0) ? TIE_G0[i] : TIE_G1[i];
+        if (!gauss_uniform(sample, want, care))
+          fail($sformatf("bench: no uniform gives sample %0d", sample));
+        seed = seed_for_uniform(want, care, found);
+        if (!found || $signed(model.lane_gauss(model.lane_uniform(seed, 1))) != sample)
+          fail($sformatf("bench: no seed gives sample %0d on lane %0d", sample, lane));
+        reg_write(16'(REG_SEED0 + 4 * lane), seed);
+      end
+      arm_generator();
+      start_after_mains(c0);
+      wait_cycle(c0 + START_LATENCY);
+      if (!dac_valid || $signed(dac_data0) != TIE_G0[i] || dac_data1 != expected)
+        fail($sformatf("sum 1 of %0d/2 LSBs: pair 0 is %0d %0d, expected %0d %0d", sum1 / 2048, $signed(dac_data0),
+                       $signed(dac_data1), TIE_G0[i], $signed(expected)));
+      $display("lanes.write_back_ties: sum 1 of %0d/2 LSBs gave %0d", sum1 / 2048, $signed(dac_data1));
+      run_finish(c0, 2);
+      disarm_generator();
+    end
+
+    // Sums of sample 0 that end in exactly half an LSB. Sum 0 of pair 1 is 4096 * x0 - a1 * s1, where the
+    // tie_state s1 is sample 1 of pair 0, x1 + 1.5 * x0 of that pair. Both samples of lane 0 are taken even,
+    // so that no other sum of the two pairs is a tie, and s1 odd makes the tie. Lane 0 is drawn at random
+    // until the tie_state that the tie needs can come from a sample of lane 1.
+    begin_case("lanes.write_back_ties_sum0");
+    coef_load(0, 0, {8'd0, 14'd0, 14'd0, 14'd0, 14'(TIE0_A1)});
+    reg_write(REG_GAIN, {16'h0000, 16'h4000});
+    for (int i = 0; i < TIE0_CASES; i++) begin
+      found = 1'b0;
+      tries = 0;
+      while (!found && tries < 100000) begin
+        tries++;
+        seed0 = random32();
+        lane0_first = int'($signed(model.lane_gauss(model.lane_uniform(seed0, 1))));
+        lane0_second = int'($signed(model.lane_gauss(model.lane_uniform(seed0, 2))));
+        tie_state = TIE0_HALVES[i] - 2 * lane0_second;
+        if (lane0_first % 2 != 0 || lane0_second % 2 != 0 || tie_state % 3 != 0 || (tie_state / 3) % 2 == 0)
+          continue;
+        tie_state = tie_state / 3;
+        lane1_first = tie_state - 3 * lane0_first / 2;
+        if (tie_state > 32767 || tie_state < -32768)
+          continue;
+        if (lane1_first == 0 || lane1_first > 16000 || lane1_first < -16000)
+          continue;
+        if (!gauss_uniform(lane1_first, want, care))
+          continue;
+        seed = seed_for_uniform(want, care, found);
+        if (found && $signed(model.lane_gauss(model.lane_uniform(seed, 1))) != lane1_first)
+          found = 1'b0;
+      end
+      if (!found) begin
+        fail($sformatf("bench: no seeds give a sum 0 of %0d/2 LSBs", TIE0_HALVES[i]));
+        continue;
+      end
+      reg_write(REG_SEED0, seed0);
+      reg_write(REG_SEED0 + 16'h4, seed);
+      expected = write_back_halves(TIE0_HALVES[i]);
+      arm_generator();
+      start_after_mains(c0);
+      wait_cycle(c0 + START_LATENCY);
+      if (!dac_valid || $signed(dac_data0) != lane0_first || $signed(dac_data1) != tie_state)
+        fail($sformatf("sum 0 tie: pair 0 is %0d %0d, expected %0d %0d", $signed(dac_data0), $signed(dac_data1),
+                       lane0_first, tie_state));
+      smp_sync();
+      if (!dac_valid || dac_data0 != expected || model_data0 != expected)
+        fail($sformatf("sum 0 of %0d/2 LSBs: pair 1 sample 0 is %0d, the model's %0d, expected %0d", TIE0_HALVES[i],
+                       $signed(dac_data0), $signed(model_data0), $signed(expected)));
+      $display("lanes.write_back_ties_sum0: sum 0 of %0d/2 LSBs gave %0d (state %0d, samples %0d %0d %0d, %0d draws)",
+               TIE0_HALVES[i], $signed(dac_data0), tie_state, lane0_first, lane0_second, lane1_first, tries);
+      run_finish(c0, 2);
+      disarm_generator();
+    end
   endtask
 
   // MAIN

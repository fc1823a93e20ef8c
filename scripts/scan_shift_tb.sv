`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int FLUSH = 64;                   // pattern bits beyond the chain's length

  // PORTS
  logic        clk_smp = 1'b0;
  logic        clk_fab = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  wire  [15:0] dac_data0;
  wire  [15:0] dac_data1;
  wire         dac_valid;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  // Shift mode: scan_en and scan_mode high, both resets held inactive, functional inputs quiet.
  nsg dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (1'b1),
    .seq_start     (1'b0),
    .seq_band_step (1'b0),
    .seq_mains_zc  (1'b0),
    .dac_data0     (dac_data0),
    .dac_data1     (dac_data1),
    .dac_valid     (dac_valid),
    .clk_fab       (clk_fab),
    .rst_fab_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The fabric clock runs a quarter period behind, since the two are asynchronous.
  always #(PERIOD / 2) clk_smp = ~clk_smp;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_fab = ~clk_fab;
  end

  // CHAIN SETTINGS
  int length [CHAINS];
  bit invert [CHAINS];
  bit fabric [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int done = 0;
  bit settings_ok = 1'b1;

  initial
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]))
        settings_ok = 1'b0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), invert[i]))
        settings_ok = 1'b0;
      if (!$value$plusargs($sformatf("fabric%0d=%%d", i), fabric[i]))
        settings_ok = 1'b0;
      mismatches[i] = 0;
      first_miss[i] = -1;
    end

  // Bit n of a chain's pattern, from a 31-bit LFSR seeded per chain, so that no shift of it matches itself.
  function automatic bit pattern(input int chain, input int n);
    logic [30:0] state;
    state = 31'h1234_5678 ^ (31'(chain) * 31'h0EDC_BA98);
    for (int k = 0; k <= n; k++)
      state = {state[29:0], state[30] ^ state[27]};
    return state[0];
  endfunction

  // SHIFT
  // Bit n is driven after falling edge n and taken by the next rising edge. It reaches the last of L
  // flops one rising edge per flop later, so scan_out must show it after falling edge n + L.
  task automatic shift_chain(input int chain);
    int  cycles;
    bit  expected;
    bit  seen;
    cycles = length[chain] + FLUSH;
    for (int m = 0; m <= cycles + length[chain]; m++) begin
      if (fabric[chain])
        @(negedge clk_fab);
      else
        @(negedge clk_smp);
      if (m >= length[chain] && m - length[chain] < cycles) begin
        expected = pattern(chain, m - length[chain]) ^ invert[chain];
        seen = scan_out[chain];
        if (seen !== expected) begin
          if (first_miss[chain] < 0)
            first_miss[chain] = m - length[chain];
          mismatches[chain]++;
        end
      end
      scan_in[chain] = (m < cycles) ? pattern(chain, m) : 1'b0;
    end
    done++;
  endtask

  initial begin
    #1;
    if (!settings_ok) begin
      $display("FAIL scan: chain lengths missing from the plusargs");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      fork
        automatic int chain = i;
        shift_chain(chain);
      join_none
  end

  // VERDICT
  initial begin
    int failing;
    int shortest;
    int longest;
    wait (done == CHAINS);
    failing = 0;
    shortest = length[0];
    longest = length[0];
    for (int i = 0; i < CHAINS; i++) begin
      shortest = (length[i] < shortest) ? length[i] : shortest;
      longest = (length[i] > longest) ? length[i] : longest;
      $display("chain %0d: %0d flops on %s, %0d of %0d bits wrong%s", i, length[i], fabric[i] ? "clk_fab" : "clk_smp",
               mismatches[i], length[i] + FLUSH,
               (first_miss[i] < 0) ? "" : $sformatf(", first at bit %0d", first_miss[i]));
      if (mismatches[i] != 0)
        failing++;
    end
    if (failing == 0)
      $display("PASS scan: %0d chains of %0d to %0d flops each shift their pattern out after exactly their length",
               CHAINS, shortest, longest);
    else
      $display("FAIL scan: %0d of %0d chains do not shift their pattern out after their length", failing, CHAINS);
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit;
    #1;
    limit = 200;
    for (int i = 0; i < CHAINS; i++)
      limit = (3 * length[i] + 200 > limit) ? 3 * length[i] + 200 : limit;
    #(PERIOD * limit);
    $display("FAIL scan: no verdict after %0d shift cycles", limit);
    $finish;
  end

endmodule

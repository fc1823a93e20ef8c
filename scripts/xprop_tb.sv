`timescale 1ns/1ps

module xprop_tb;

  localparam real SMP_PERIOD = 10.0;
  localparam real FAB_PERIOD = 20.0;
  localparam int IDLE_CYCLES = 8;              // clk_fab cycles of AHB idle after the later release

  // PORTS
  reg          clk_smp = 1'b0;
  reg          clk_fab = 1'b0;
  reg          rst_smp_n = 1'b0;
  reg          rst_fab_n = 1'b0;
  wire  [15:0] dac_data0;
  wire  [15:0] dac_data1;
  wire         dac_valid;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  // Functional mode with the bus idle: no transfer, HREADY high, strobes low.
  nsg dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .seq_start     (1'b0),
    .seq_band_step (1'b0),
    .seq_mains_zc  (1'b0),
    .dac_data0     (dac_data0),
    .dac_data1     (dac_data1),
    .dac_valid     (dac_valid),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;

  initial begin
    #(FAB_PERIOD / 8);
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // OUTPUT SAMPLING
  // Each output is sampled at every falling edge of its clock once the reset has been held for its
  // minimum length, and every sample that holds x or z counts.
  real reset_ns;
  bit  checking = 1'b0;
  int  samples = 0;
  int  unknown = 0;
  string first_unknown = "";

  task automatic note(input string name, input logic [31:0] value, input int width);
    for (int b = 0; b < width; b++)
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknown++;
        if (first_unknown == "")
          first_unknown = $sformatf("%s[%0d] = %b at %0.1f ns", name, b, value[b], $realtime);
      end
  endtask

  always @(negedge clk_smp)
    if (checking) begin
      samples++;
      note("dac_data0", {16'h0, dac_data0}, 16);
      note("dac_data1", {16'h0, dac_data1}, 16);
      note("dac_valid", {31'h0, dac_valid}, 1);
    end

  always @(negedge clk_fab)
    if (checking) begin
      samples++;
      note("ahb_hrdata", ahb_hrdata, 32);
      note("ahb_hreadyout", {31'h0, ahb_hreadyout}, 1);
      note("ahb_hresp", {31'h0, ahb_hresp}, 1);
      note("irq", {31'h0, irq}, 1);
    end

  // RESETS
  // Both resets are asserted from the first instant, with every flop unknown, and each is released in
  // step with its own clock once the minimum length has passed.
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 160.0;
    #(reset_ns);
    checking = 1'b1;
    fork
      begin
        @(posedge clk_smp);
        #(SMP_PERIOD / 10) rst_smp_n = 1'b1;
      end
      begin
        @(posedge clk_fab);
        #(FAB_PERIOD / 10) rst_fab_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    #1;
    if (samples == 0)
      $display("FAIL xprop: no output was sampled");
    else if (unknown == 0)
      $display("PASS xprop: every control output known at %0d falling clock edges, from %0.0f ns into both resets through %0d idle AHB cycles",
               samples, reset_ns, IDLE_CYCLES);
    else
      $display("FAIL xprop: %0d unknown output bits at %0d falling clock edges, from %0.0f ns into both resets, first %s",
               unknown, samples, reset_ns, first_unknown);
    $finish;
  end

endmodule

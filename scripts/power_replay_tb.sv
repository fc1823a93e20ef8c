`timescale 1ns/1ps

module power_replay_tb;

  // PORTS
  logic [72:0] inputs = '0;
  wire  [75:0] outputs;

  nsg dut (
    .clk_smp       (inputs[72]),
    .clk_fab       (inputs[71]),
    .rst_smp_n     (inputs[70]),
    .rst_fab_n     (inputs[69]),
    .seq_start     (inputs[68]),
    .seq_band_step (inputs[67]),
    .seq_mains_zc  (inputs[66]),
    .ahb_hsel      (inputs[65]),
    .ahb_haddr     (inputs[64:49]),
    .ahb_htrans    (inputs[48:47]),
    .ahb_hwrite    (inputs[46]),
    .ahb_hsize     (inputs[45:43]),
    .ahb_hwdata    (inputs[42:11]),
    .ahb_hready    (inputs[10]),
    .scan_en       (inputs[9]),
    .scan_mode     (inputs[8]),
    .scan_in       (inputs[7:0]),
    .dac_data0     (outputs[75:60]),
    .dac_data1     (outputs[59:44]),
    .dac_valid     (outputs[43]),
    .ahb_hrdata    (outputs[42:11]),
    .ahb_hreadyout (outputs[10]),
    .ahb_hresp     (outputs[9]),
    .irq           (outputs[8]),
    .scan_out      (outputs[7:0])
  );

  // REPLAY
  // The bench's ports are applied again from the record of its run on this netlist, time for time.
  // Clocks change first and every other input 1 ps later, so that an input that the bench changed in
  // the same step as an edge (ahb_hready follows ahb_hreadyout) is taken by the flops as it was. The
  // outputs must then match the record 2 ps after each step.
  string       file;
  string       dump;
  real         from_ns;
  real         to_ns;
  longint      from_ps;
  longint      to_ps;
  integer      handle;
  longint      now_ps = 0;
  longint      time_ps;
  longint      group_ps;
  logic [72:0] value_in;
  logic [75:0] value_out;
  logic [72:0] group_in;
  logic [75:0] group_out;
  int          fields;
  int          steps = 0;
  int          mismatches = 0;
  string       first_mismatch = "";
  bit          have_group = 1'b0;
  bit          dumping = 1'b0;
  logic        window_end = 1'b0;         // gives the dump a last time stamp at the window's end

  task automatic wait_until(input longint at_ps);
    if (at_ps > now_ps)
      #(real'(at_ps - now_ps) / 1000.0);
    now_ps = at_ps;
  endtask

  task automatic apply(input longint at_ps, input logic [72:0] step_in, input logic [75:0] step_out);
    if (!dumping && at_ps >= from_ps) begin
      wait_until(from_ps);
      $dumpfile(dump);
      $dumpvars(0, power_replay_tb);
      dumping = 1'b1;
    end
    wait_until(at_ps);
    inputs[72:71] = step_in[72:71];
    wait_until(at_ps + 1);
    inputs[70:0] = step_in[70:0];
    wait_until(at_ps + 2);
    steps++;
    if (outputs !== step_out) begin
      mismatches++;
      if (first_mismatch == "")
        first_mismatch = $sformatf("at %0d ps outputs %h, recorded %h", at_ps, outputs, step_out);
    end
  endtask

  initial begin
    if (!$value$plusargs("record_file=%s", file) || !$value$plusargs("dump_file=%s", dump)
        || !$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $display("FAIL replay: record_file, dump_file and a window dump_from_ns to dump_to_ns are needed");
      $finish;
    end
    from_ps = longint'(from_ns * 1000.0);
    to_ps = longint'(to_ns * 1000.0);
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("FAIL replay: cannot open %s", file);
      $finish;
    end

    // Lines of one time form a step, of which the last values count.
    while (1) begin
      fields = $fscanf(handle, "%d %h %h\n", time_ps, value_in, value_out);
      if (fields != 3 || (have_group && time_ps != group_ps)) begin
        if (!have_group || group_ps > to_ps)
          break;
        if (fields == 3 && time_ps < group_ps + 3) begin
          $display("FAIL replay: record steps at %0d and %0d ps are closer than 3 ps", group_ps, time_ps);
          $finish;
        end
        apply(group_ps, group_in, group_out);
      end
      if (fields != 3)
        break;
      group_ps = time_ps;
      group_in = value_in;
      group_out = value_out;
      have_group = 1'b1;
    end

    if (!dumping || group_ps <= to_ps) begin
      $display("FAIL replay: the record of %0d steps ends at %0d ps, before the window %0.1f to %0.1f ns ends",
               steps, now_ps, from_ns, to_ns);
      $finish;
    end
    wait_until(to_ps);
    window_end = 1'b1;
    #0.001;
    $dumpflush;
    if (mismatches != 0)
      $display("FAIL replay: %0d of %0d steps differ from the record, first %s", mismatches, steps, first_mismatch);
    else
      $display("PASS replay: %0d steps match the record, dumped %0.1f to %0.1f ns", steps, from_ns, to_ns);
    $finish;
  end

endmodule

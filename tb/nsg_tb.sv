`timescale 1ns/1ps

`ifndef NSG_SECTIONS
`define NSG_SECTIONS 1
`endif

module nsg_tb;

  // SETTINGS
  localparam int SECTIONS = `NSG_SECTIONS;
  localparam bit ROUND_EVEN = 1'b0;
  localparam int DEPTH = (SECTIONS == 1) ? 2 : (SECTIONS == 2) ? 4 : SECTIONS;  // shaper cycles
  localparam int START_LATENCY = 8 + DEPTH;
  localparam int BAND_STEP_LATENCY = 6;                      // every section swaps in one clock
  localparam int MAINS_LATENCY = 8;                          // the envelope read follows the shaper
  localparam int CAPTURE_DEPTH = 512;
  localparam int XFER_MAX = 8;
  localparam int PRINT_LIMIT = 8;

  // REGISTERS
  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_CTRL       = 16'h004;
  localparam logic [15:0] REG_COMMIT     = 16'h008;
  localparam logic [15:0] REG_STATUS     = 16'h00C;
  localparam logic [15:0] REG_EVENTS     = 16'h010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h014;
  localparam logic [15:0] REG_LENGTH     = 16'h018;
  localparam logic [15:0] REG_BAND       = 16'h01C;
  localparam logic [15:0] REG_GAIN       = 16'h020;
  localparam logic [15:0] REG_PHASE_INC  = 16'h024;
  localparam logic [15:0] REG_IMP        = 16'h028;
  localparam logic [15:0] REG_SEED0      = 16'h030;
  localparam logic [15:0] REG_STATE0     = 16'h040;
  localparam logic [15:0] REG_RUN_COUNT  = 16'h080;

  localparam int EV_RUN_END = 0;
  localparam int EV_OVERRUN = 1;
  localparam int EV_START_IGNORED = 2;
  localparam int EV_REFUSED = 3;
  localparam int EV_SMP_RESET = 4;

  localparam int ST_COMMIT_BUSY = 0;
  localparam int ST_ARMED = 1;
  localparam int ST_READY = 2;
  localparam int ST_RUNNING = 3;
  localparam int ST_SMP_RESET = 4;

  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // TABLE WINDOWS
  localparam int TAB_COEF = 'h1000;
  localparam int TAB_MARKOV = 'h3000;
  localparam int TAB_ALIAS = 'h4000;
  localparam int TAB_BURST = 'h6000;
  localparam int TAB_ENVELOPE = 'h8000;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        seq_start = 1'b0;
  logic        seq_band_step = 1'b0;
  logic        seq_mains_zc = 1'b0;
  wire  [15:0] dac_data0;
  wire  [15:0] dac_data1;
  wire         dac_valid;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  wire  [15:0] model_data0;
  wire  [15:0] model_data1;
  wire         model_valid;

  // A second slave on the bus can stretch its own data phases, so HREADY is the AND of both.
  logic other_ready = 1'b1;

  assign ahb_hready = ahb_hreadyout & other_ready;

  nsg dut (
    .clk_smp,
    .rst_smp_n,
    .seq_start,
    .seq_band_step,
    .seq_mains_zc,
    .dac_data0,
    .dac_data1,
    .dac_valid,
    .clk_fab,
    .rst_fab_n,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .irq,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  nsg_model #(.SECTIONS(SECTIONS), .ROUND_EVEN(ROUND_EVEN)) model (
    .clk_smp,
    .rst_smp_n,
    .seq_start,
    .seq_band_step,
    .seq_mains_zc,
    .data0(model_data0),
    .data1(model_data1),
    .valid(model_valid)
  );

  // BENCH STATE
  string       test_name = "";
  string       case_name = "power_up";
  int          seed = 1;
  int          errors = 0;
  int          case_mismatches = 0;
  logic [31:0] random_state = 32'h2545_F491;
  real         smp_period = 10.0;
  real         fab_period = 20.0;
  real         fab_offset = 0.0;
  real         fab_pending_shift = 0.0;
  real         watchdog_ns = 8.0e6;
  int          smp_cycle = 0;

  logic [31:0] shadow [33];                 // fabric registers as written
  logic [31:0] committed [33];              // words carried by the last commit
  bit          armed = 1'b0;                // the model has been armed
  int          last_run_pairs = 0;
  bit          loaded [int];                // table addresses written with OKAY

  int          base_overruns = 0;
  int          base_ignored = 0;
  int          base_run_ends = 0;
  bit          expect_refused = 1'b0;
  bit          expect_smp_reset = 1'b0;

  int          strobe_cycle = 0;            // cycle of the last strobe pulse
  realtime     strobe_edge_time = 0.0;      // edge that sampled it
  int          mains_cycles [$];            // for the envelope check
  logic [31:0] mains_increments [$];
  bit          traffic_on = 1'b0;
  bit          traffic_band_steps = 1'b1;
  bit          verbose = 1'b0;

  // MONITOR STATE
  bit          check_on = 1'b0;
  bit          cut_pending = 1'b0;
  bit          cut_seen = 1'b0;
  int          cut_pairs = 0;
  int          cut_cycle = 0;
  bit          monitor_last_valid = 1'b0;
  int          dut_run_pairs = 0;
  int          valid_rise_cycle = 0;
  int          valid_last_cycle = 0;
  int          valid_fall_cycle = 0;
  realtime     valid_rise_time = 0.0;
  realtime     valid_fall_time = 0.0;
  longint      valid_total = 0;
  bit          capture_on = 1'b0;
  int          capture_slot = 0;
  int          capture_base = 0;
  logic [32:0] capture [2][CAPTURE_DEPTH];

  // AHB TRANSFER LIST
  logic [15:0] x_addr [XFER_MAX];
  logic        x_write [XFER_MAX];
  logic [2:0]  x_size [XFER_MAX];
  logic [1:0]  x_trans [XFER_MAX];
  logic        x_sel [XFER_MAX];            // 0 for a transfer to the other slave
  int          x_other_waits [XFER_MAX];    // wait states that the other slave inserts
  logic [31:0] x_wdata [XFER_MAX];
  int          x_gap [XFER_MAX];            // idle cycles before the address phase
  real         x_stretch [XFER_MAX];        // fabric clock stretch before the address phase
  logic [31:0] x_rdata [XFER_MAX];
  logic        x_resp [XFER_MAX];
  int          x_waits [XFER_MAX];
  bit          x_done [XFER_MAX];
  realtime     x_addr_time [XFER_MAX];      // edge that took the address phase
  realtime     x_end_time [XFER_MAX];       // edge that ended the data phase
  int          x_count = 0;
  bit          ahb_aborted = 1'b0;
  int          ahb_wait_limit = 100;

  function automatic int word_index(input logic [15:0] offset);
    return int'(offset) / 4;
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("CHECK FAILED [%s] at %0.1f ns: %s", case_name, $realtime, message);
  endfunction

  function automatic void begin_case(input string name);
    case_name = name;
    case_mismatches = 0;
    $display("CASE %s at %0.1f ns", name, $realtime);
  endfunction

  task automatic finish_bench();
    check_on = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks, last case %s)", errors, case_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run does not depend on how $urandom is seeded.
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // CLOCKS
  task automatic smp_clock();
    forever begin
      #(smp_period / 2.0);
      clk_smp = ~clk_smp;
    end
  endtask

  task automatic fab_clock();
    #(smp_period / 2.0 + fab_offset);
    forever begin
      clk_fab = 1'b1;
      #(fab_period / 2.0);
      clk_fab = 1'b0;
      #(fab_period / 2.0 + fab_pending_shift);
      fab_pending_shift = 0.0;
    end
  endtask

  always @(posedge clk_smp)
    smp_cycle <= smp_cycle + 1;

  task automatic smp_sync();
    @(posedge clk_smp);
    #1;
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
    #1;
  endtask

  task automatic wait_cycle(input int cycle);
    while (smp_cycle + 1 < cycle)
      smp_sync();
  endtask

  task automatic fab_sync();
    @(posedge clk_fab);
    #1;
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #1;
  endtask

  // OUTPUT MONITOR
  // While a disarm or a fabric reset is on its way, the run ends at a cycle that the crossing
  // decides. The end is then taken from the ports and given to the model afterwards.
  int monitor_cycle;

  function automatic void mismatch(input string message);
    errors++;
    case_mismatches++;
    if (case_mismatches <= PRINT_LIMIT)
      $display("MISMATCH [%s] cycle %0d at %0.1f ns: %s (dut valid %0b data %04h %04h, model valid %0b data %04h %04h)",
               case_name, monitor_cycle, $realtime, message, dac_valid, dac_data0, dac_data1,
               model_valid, model_data0, model_data1);
  endfunction

  always @(negedge clk_smp) begin
    monitor_cycle = smp_cycle + 1;
    if (check_on) begin
      if (!dac_valid && (dac_data0 != 16'h0 || dac_data1 != 16'h0))
        mismatch("data not zero while dac_valid is low");
      if (cut_pending && cut_seen) begin
        if (dac_valid)
          mismatch("output after the end of a cut run");
      end
      else if (cut_pending && !dac_valid && model_valid) begin
        cut_seen = 1'b1;
        cut_pairs = dut_run_pairs;
        cut_cycle = monitor_cycle;
      end
      else if (dac_valid != model_valid || dac_data0 != model_data0 || dac_data1 != model_data1) begin
        mismatch("output differs from the model");
      end
    end
    if (dac_valid && !monitor_last_valid) begin
      dut_run_pairs = 0;
      valid_rise_cycle = monitor_cycle;
      valid_rise_time = $realtime - smp_period / 2.0;
    end
    if (dac_valid) begin
      dut_run_pairs++;
      valid_last_cycle = monitor_cycle;
      valid_total++;
    end
    if (!dac_valid && monitor_last_valid) begin
      valid_fall_cycle = monitor_cycle;
      valid_fall_time = $realtime - smp_period / 2.0;
    end
    monitor_last_valid = dac_valid;
    if (capture_on && monitor_cycle >= capture_base && monitor_cycle < capture_base + CAPTURE_DEPTH)
      capture[capture_slot][monitor_cycle - capture_base] = {dac_valid, dac_data1, dac_data0};
  end

  function automatic int capture_difference(input int first, input int last);
    for (int i = first; i <= last; i++)
      if (capture[0][i] != capture[1][i])
        return i;
    return -1;
  endfunction

  task automatic capture_start(input int slot, input int base);
    for (int i = 0; i < CAPTURE_DEPTH; i++)
      capture[slot][i] = 33'h0;
    capture_slot = slot;
    capture_base = base;
    capture_on = 1'b1;
  endtask

  // AHB MASTER
  task automatic xfer_add(input logic [15:0] addr, input logic write, input logic [31:0] wdata, input int gap = 0,
                          input real stretch = 0.0, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                          input logic sel = 1'b1, input int other_waits = 0);
    x_addr[x_count] = addr;
    x_other_waits[x_count] = other_waits;
    x_write[x_count] = write;
    x_wdata[x_count] = wdata;
    x_gap[x_count] = gap;
    x_stretch[x_count] = stretch;
    x_size[x_count] = size;
    x_trans[x_count] = trans;
    x_sel[x_count] = sel;
    x_count++;
  endtask

  // Address, control and write data are random wherever no phase carries them, so the block must
  // take them only in their own cycles.
  task automatic ahb_idle();
    logic [31:0] noise;
    noise = random32();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = noise[15:0];
    ahb_hwrite = noise[16];
    ahb_hsize = noise[19:17];
    ahb_hwdata = random32();
  endtask

  // The master is one process that runs each list handed to it. Verilator inlines every task at
  // each call, so a caller only queues the request and waits.
  int ahb_requests = 0;
  int ahb_completed = 0;

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
  endtask

  // Runs the list back to back and checks the response protocol. It starts and ends just after a
  // rising edge of clk_fab, and a fabric reset abandons the list.
  task automatic ahb_server();
    forever begin
      wait (ahb_requests != ahb_completed);
      ahb_serve();
      ahb_completed++;
    end
  endtask

  task automatic ahb_serve();
    int   next;
    int   data;
    int   idle_left;
    int   other_left;
    bit   address_driven;
    bit   stretched;
    bit   error_first;
    logic ready;
    logic resp;
    logic [31:0] rdata;
    next = 0;
    data = -1;
    other_left = 0;
    idle_left = (x_count > 0) ? x_gap[0] : 0;
    stretched = 1'b0;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    for (int i = 0; i < x_count; i++) begin
      x_done[i] = 1'b0;
      x_waits[i] = 0;
      x_resp[i] = 1'b0;
      x_rdata[i] = 32'h0;
      x_addr_time[i] = 0.0;
      x_end_time[i] = 0.0;
    end
    while (next < x_count || data >= 0) begin
      if (!rst_fab_n) begin
        ahb_aborted = 1'b1;
        break;
      end
      address_driven = (next < x_count) && (idle_left == 0);
      if (address_driven) begin
        if (!stretched && x_stretch[next] > 0.0)
          fab_pending_shift = x_stretch[next];
        stretched = 1'b1;
        ahb_hsel = x_sel[next];
        ahb_haddr = x_addr[next];
        ahb_htrans = x_trans[next];
        ahb_hwrite = x_write[next];
        ahb_hsize = x_size[next];
      end
      else begin
        ahb_idle();
      end
      ahb_hwdata = (data >= 0 && x_write[data]) ? x_wdata[data] : random32();
      other_ready = !(data >= 0 && !x_sel[data] && other_left > 0);
      if (data >= 0 && !x_sel[data]) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail("HREADYOUT low or HRESP high in the data phase of another slave");
        other_left--;
      end
      ready = ahb_hreadyout & other_ready;
      resp = (data >= 0 && !x_sel[data]) ? 1'b0 : ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge clk_fab);
      #1;
      if (!rst_fab_n) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (ready) begin
        if (data >= 0) begin
          x_rdata[data] = rdata;
          x_resp[data] = resp;
          x_done[data] = 1'b1;
          x_end_time[data] = $realtime - 1.0;
          if (resp && !error_first)
            fail($sformatf("ERROR response to 0x%04h without its first cycle", x_addr[data]));
          if (!resp && error_first)
            fail($sformatf("first ERROR cycle to 0x%04h ended with OKAY", x_addr[data]));
          data = -1;
        end
        else if (resp) begin
          fail("HRESP high with no transfer in its data phase");
        end
        error_first = 1'b0;
        if (address_driven) begin
          x_addr_time[next] = $realtime - 1.0;
          data = next;
          other_left = x_other_waits[next];
          next++;
          stretched = 1'b0;
          if (next < x_count)
            idle_left = x_gap[next];
        end
        else if (idle_left > 0) begin
          idle_left--;
        end
      end
      else if (data < 0) begin
        fail("HREADYOUT low with no transfer in its data phase");
      end
      else begin
        x_waits[data]++;
        if (resp)
          error_first = 1'b1;
        if (x_waits[data] > ahb_wait_limit) begin
          fail($sformatf("bus hang: transfer to 0x%04h still waiting after %0d cycles", x_addr[data], x_waits[data]));
          ahb_aborted = 1'b1;
          break;
        end
      end
    end
    ahb_idle();
    other_ready = 1'b1;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] value, output logic resp, output int waits,
                           input logic [2:0] size = 3'd2);
    x_count = 0;
    xfer_add(addr, 1'b1, value, 0, 0.0, size);
    ahb_run();
    resp = x_resp[0];
    waits = x_waits[0];
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] value, output logic resp, output int waits,
                          input logic [2:0] size = 3'd2);
    x_count = 0;
    xfer_add(addr, 1'b0, 32'h0, 0, 0.0, size);
    ahb_run();
    value = x_rdata[0];
    resp = x_resp[0];
    waits = x_waits[0];
  endtask

  // REGISTER ACCESS
  function automatic bit is_committed(input logic [15:0] offset);
    return offset == REG_CTRL || offset == REG_LENGTH || offset == REG_BAND || offset == REG_GAIN ||
           offset == REG_PHASE_INC || offset == REG_IMP || (offset >= REG_SEED0 && offset <= 16'h07C);
  endfunction

  function automatic logic [31:0] reg_mask(input logic [15:0] offset);
    if (offset == REG_CTRL)
      return 32'h0000_0001;
    if (offset == REG_IRQ_ENABLE)
      return 32'h0000_001F;
    if (offset == REG_BAND)
      return 32'h0000_FFFF;
    if (offset == REG_IMP)
      return 32'h000F_FFFF;
    if (offset >= REG_STATE0 && offset <= 16'h07C)
      return 32'h0000_7F07;
    if (offset == REG_LENGTH || offset == REG_GAIN || offset == REG_PHASE_INC || (offset >= REG_SEED0 && offset <= 16'h03C))
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic bit is_writable(input logic [15:0] offset);
    return offset == REG_IRQ_ENABLE || is_committed(offset);
  endfunction

  task automatic do_reg_write(input logic [15:0] offset, input logic [31:0] value);
    logic resp;
    int   waits;
    ahb_write(offset, value, resp, waits);
    if (ahb_aborted)
      return;
    if (resp != OKAY)
      fail($sformatf("write of 0x%08h to register 0x%03h got ERROR", value, offset));
    else if (!is_committed(offset) && waits != 0)
      fail($sformatf("write to register 0x%03h took %0d wait states", offset, waits));
    if (is_writable(offset))
      shadow[word_index(offset)] = value & reg_mask(offset);
  endtask

  task automatic do_reg_read(input logic [15:0] offset, output logic [31:0] value);
    logic resp;
    int   waits;
    ahb_read(offset, value, resp, waits);
    if (ahb_aborted)
      return;
    if (resp != OKAY)
      fail($sformatf("read of register 0x%03h got ERROR", offset));
    else if (waits != 1)
      fail($sformatf("read of register 0x%03h took %0d wait states, not 1", offset, waits));
  endtask

  task automatic do_reg_expect(input logic [15:0] offset, input logic [31:0] expected, input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] value;
    do_reg_read(offset, value);
    if (!ahb_aborted && ((value ^ expected) & care) != 0)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", offset, value, expected & care));
  endtask

  task automatic do_status_read(output logic [31:0] value);
    do_reg_read(REG_STATUS, value);
  endtask

  task automatic do_status_wait(input int bit_index, input logic level, input int limit = 100);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      do_status_read(value);
      if (value[bit_index] == level)
        return;
    end
    fail($sformatf("STATUS bit %0d did not become %0b (STATUS 0x%08h)", bit_index, level, value));
  endtask

  // COMMITS
  task automatic model_load_committed();
    for (int offset = 'h18; offset <= 'h7C; offset += 4)
      if (offset != 'h2C)
        model.set_register(12'(offset), committed[offset / 4]);
  endtask

  task automatic commit_snapshot();
    for (int i = 0; i < 33; i++)
      committed[i] = shadow[i];
  endtask

  task automatic do_commit_wait();
    do_status_wait(ST_COMMIT_BUSY, 1'b0);
  endtask

  // model update once the commit is acknowledged
  task automatic do_commit_finish();
    bit arm_word;
    arm_word = committed[word_index(REG_CTRL)][0];
    if (!arm_word && armed) begin
      if (cut_pending)
        resolve_cut();
      model.disarm();
      armed = 1'b0;
      model_load_committed();
    end
    else begin
      model_load_committed();
      if (arm_word && !armed) begin
        do_status_wait(ST_READY, 1'b1);
        model.arm();
        armed = 1'b1;
      end
    end
  endtask

  task automatic do_commit();
    commit_snapshot();
    if (!committed[word_index(REG_CTRL)][0] && armed && model.is_running())
      cut_pending = 1'b1;
    do_reg_write(REG_COMMIT, 32'h1);
    do_commit_wait();
    do_commit_finish();
  endtask

  task automatic arm_generator();
    reg_write(REG_CTRL, 32'h1);
    commit();
  endtask

  task automatic disarm_generator();
    reg_write(REG_CTRL, 32'h0);
    commit();
  endtask

  // Waits until the ports show the end of a run that a disarm or a fabric reset cut, then gives the
  // model the length of the run as it came out.
  task automatic resolve_cut();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    smp_sync();
    while (!cut_seen && quiet < 12 && limit < 600) begin
      if (!model.is_running() && !model_valid && !dac_valid)
        quiet++;
      else
        quiet = 0;
      smp_sync();
      limit++;
    end
    if (cut_seen) begin
      model.end_run(cut_pairs);
      last_run_pairs = cut_pairs;
      $display("run cut after %0d pairs, last pair in cycle %0d", cut_pairs, cut_cycle - 1);
    end
    else if (limit >= 600) begin
      fail("the run did not end after a disarm or fabric reset");
    end
    smp_sync();
    smp_sync();
    cut_pending = 1'b0;
    cut_seen = 1'b0;
  endtask

  // EVENTS AND STATUS
  function automatic logic [4:0] events_expected();
    logic [4:0] expected;
    expected[EV_RUN_END] = model.run_end_count() > base_run_ends;
    expected[EV_OVERRUN] = model.overrun_count() > base_overruns;
    expected[EV_START_IGNORED] = model.start_ignored_count() > base_ignored;
    expected[EV_REFUSED] = expect_refused;
    expected[EV_SMP_RESET] = expect_smp_reset;
    return expected;
  endfunction

  function automatic void events_rebase();
    base_run_ends = model.run_end_count();
    base_overruns = model.overrun_count();
    base_ignored = model.start_ignored_count();
    expect_refused = 1'b0;
    expect_smp_reset = 1'b0;
  endfunction

  task automatic do_events_clear();
    fab_cycles(20);
    do_reg_write(REG_EVENTS, 32'h1F);
    events_rebase();
  endtask

  task automatic do_events_check(input logic [4:0] care = 5'h1F, input string what = "");
    logic [31:0] value;
    logic [4:0]  expected;
    fab_cycles(20);
    do_reg_read(REG_EVENTS, value);
    expected = events_expected();
    if (((value[4:0] ^ expected) & care) != 5'h0 || value[31:5] != 27'h0)
      fail($sformatf("EVENTS reads 0x%02h, expected 0x%02h in bits 0x%02h %s", value, expected & care, care, what));
    fab_sync();
    if (irq != |(value[4:0] & shadow[word_index(REG_IRQ_ENABLE)][4:0]))
      fail($sformatf("irq is %0b with EVENTS 0x%02h and IRQ_ENABLE 0x%02h", irq, value, shadow[word_index(REG_IRQ_ENABLE)]));
  endtask

  task automatic do_status_check(input string what = "");
    logic [31:0] value;
    logic [31:0] expected;
    fab_cycles(20);
    do_status_read(value);
    expected = {16'h0, model.active_band(), 3'b000, 1'b0, model.is_running(), model.is_ready(), armed, 1'b0};
    if (value != expected)
      fail($sformatf("STATUS reads 0x%08h, expected 0x%08h %s", value, expected, what));
  endtask

  task automatic do_run_count_check(input int expected);
    fab_cycles(20);
    do_reg_expect(REG_RUN_COUNT, 32'(expected));
  endtask

  // TABLES
  function automatic logic [15:0] coef_address(input int section, input int band, input int half);
    return 16'(TAB_COEF + 'h800 * section + 8 * band + 4 * half);
  endfunction

  function automatic logic [15:0] markov_address(input int state, input int entry);
    return 16'(TAB_MARKOV + 4 * (16 * state + entry));
  endfunction

  function automatic logic [15:0] alias_address(input int state, input int entry, input int half);
    return 16'(TAB_ALIAS + 8 * (16 * state + entry) + 4 * half);
  endfunction

  function automatic logic [15:0] burst_address(input int word);
    return 16'(TAB_BURST + 4 * word);
  endfunction

  function automatic logic [15:0] envelope_address(input int entry);
    return 16'(TAB_ENVELOPE + 4 * entry);
  endfunction

  // Bits written and read back. Reserved coefficient bits 63:60 are always written as 0.
  function automatic logic [31:0] table_mask(input logic [15:0] addr);
    if (addr >= 16'(TAB_COEF) && addr < 16'(TAB_COEF + 'h800 * SECTIONS) && addr[2])
      return 32'h0FFF_FFFF;
    if (addr >= 16'(TAB_ALIAS) && addr < 16'h4800 && addr[2])
      return 32'h0000_FFFF;
    if (addr >= 16'(TAB_ENVELOPE))
      return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic do_table_write(input logic [15:0] addr, input logic [31:0] value);
    logic resp;
    int   waits;
    ahb_write(addr, value, resp, waits);
    if (ahb_aborted)
      return;
    if (resp != OKAY) begin
      fail($sformatf("table write to 0x%04h got ERROR", addr));
    end
    else begin
      model.write_table(addr, value);
      loaded[int'(addr)] = 1'b1;
    end
  endtask

  task automatic do_table_check(input logic [15:0] addr);
    logic [31:0] value;
    logic        resp;
    int          waits;
    ahb_read(addr, value, resp, waits);
    if (ahb_aborted)
      return;
    if (resp != OKAY)
      fail($sformatf("table read of 0x%04h got ERROR", addr));
    else if (value != model.read_table(addr))
      fail($sformatf("table word 0x%04h reads 0x%08h, model holds 0x%08h", addr, value, model.read_table(addr)));
  endtask

  task automatic do_tables_check_all();
    foreach (loaded[addr])
      do_table_check(16'(addr));
  endtask

  function automatic int round_real(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  // coefficient word from a1 and a2, with c1 and c2 rounded
  function automatic logic [63:0] coef_word(input int a1, input int a2, input int shift);
    int c1;
    int c2;
    c1 = round_real((real'(a1) * real'(a1) / 4096.0 - real'(a2)) / 2.0);
    c2 = round_real(real'(a1) * real'(a2) / 4096.0);
    return {4'd0, 4'(shift), 14'(c2), 14'(c1), 14'(a2), 14'(a1)};
  endfunction

  // sections beyond SECTIONS have no table and are skipped
  task automatic coef_load(input int section, input int band, input logic [63:0] word);
    if (section >= SECTIONS)
      return;
    table_write(coef_address(section, band, 0), word[31:0]);
    table_write(coef_address(section, band, 1), word[63:32]);
  endtask

  function automatic logic [31:0] markov_word(input int threshold, input int next, input int dwell);
    return {12'(dwell), 4'(next), 16'(threshold)};
  endfunction

  // row of zero thresholds, which always takes entry 15
  task automatic markov_row(input int state, input int next, input int dwell);
    for (int j = 0; j < 16; j++)
      table_write(markov_address(state, j), markov_word(0, next, dwell));
  endtask

  task automatic alias_load(input int state, input int entry, input int threshold, input int scale_a, input int scale_b);
    table_write(alias_address(state, entry, 0), {16'(scale_a), 16'(threshold)});
    table_write(alias_address(state, entry, 1), {16'h0, 16'(scale_b)});
  endtask

  function automatic logic [31:0] state_flags(input bit classa, input bit burst, input bit envelope, input int length);
    return {17'd0, 7'(length), 5'd0, envelope, burst, classa};
  endfunction

  function automatic logic [31:0] imp_word(input int state, input int dwell, input int shift);
    return {12'd0, 4'(shift), 12'(dwell), 4'(state)};
  endfunction

  // STROBES
  // strobes for the next rising edge
  task automatic pulse(input bit start, input bit band_step, input bit mains);
    strobe_cycle = smp_cycle + 1;
    seq_start = start;
    seq_band_step = band_step;
    seq_mains_zc = mains;
    if (mains) begin
      mains_cycles.push_back(strobe_cycle);
      mains_increments.push_back(committed[word_index(REG_PHASE_INC)]);
    end
    if (verbose)
      $display("strobe in cycle %0d: start %0b band step %0b mains %0b", strobe_cycle, start, band_step, mains);
    @(posedge clk_smp);
    strobe_edge_time = $realtime;
    #1;
    seq_start = 1'b0;
    seq_band_step = 1'b0;
    seq_mains_zc = 1'b0;
  endtask

  task automatic pulse_at(input int cycle, input bit start, input bit band_step, input bit mains);
    wait_cycle(cycle);
    if (smp_cycle + 1 != cycle)
      fail($sformatf("strobe for cycle %0d issued late, in cycle %0d", cycle, smp_cycle + 1));
    pulse(start, band_step, mains);
  endtask

  // run of the committed LENGTH, first and last sample
  task automatic run_checked(input int pairs, output int c0, input int mains_lead = 20);
    smp_sync();
    if (mains_lead > 0) begin
      pulse(1'b0, 1'b0, 1'b1);
      smp_cycles(mains_lead - 1);
    end
    if (!model.is_ready())
      fail("run started while the model is not ready");
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
    run_finish(c0, pairs);
  endtask

  task automatic run_finish(input int c0, input int pairs);
    wait_cycle(c0 + START_LATENCY + pairs + 2);
    if (valid_rise_cycle != c0 + START_LATENCY)
      fail($sformatf("first sample of the run started in cycle %0d came in cycle %0d, expected %0d",
                     c0, valid_rise_cycle, c0 + START_LATENCY));
    if (valid_last_cycle != c0 + START_LATENCY + pairs - 1 || dut_run_pairs != pairs)
      fail($sformatf("run of %0d pairs from cycle %0d gave %0d pairs, last in cycle %0d, expected %0d",
                     pairs, c0, dut_run_pairs, valid_last_cycle, c0 + START_LATENCY + pairs - 1));
    last_run_pairs = pairs;
    wait_cycle(c0 + pairs + 7 + DEPTH);
    if (armed && !model.is_ready())
      fail("model not ready after the run");
  endtask

  task automatic start_after_mains(output int c0, input int lead = 20);
    smp_sync();
    pulse(1'b0, 1'b0, 1'b1);
    smp_cycles(lead - 1);
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
  endtask

  // background band steps and mains crossings
  task automatic traffic(input int band_period, input int mains_period);
    int count;
    count = 0;
    smp_sync();
    while (traffic_on) begin
      count++;
      if (mains_period > 0 && count % mains_period == 0)
        pulse(1'b0, 1'b0, 1'b1);
      else if (band_period > 0 && count % band_period == 0 && traffic_band_steps)
        pulse(1'b0, 1'b1, 1'b0);
      else
        smp_sync();
    end
  endtask

  // RESETS
  // Each reset is released in step with its own clock once it has been low for the given time.
  logic [31:0] first_access_value = 32'h0;

  task automatic reset_pulse(input bit smp, input bit fab, input real hold = 160.0, input bit smp_strobe = 1'b0,
                             input bit fab_access = 1'b0, input real fab_delay = 0.0);
    realtime t0;
    t0 = $realtime;
    if (smp)
      rst_smp_n = 1'b0;
    // The master resets its own outputs with HRESETn, so the write data of a transfer in flight change at once.
    if (fab) begin
      rst_fab_n = 1'b0;
      ahb_idle();
    end
    fork
      begin
        if (smp) begin
          do
            smp_sync();
          while ($realtime - t0 < hold);
          rst_smp_n = 1'b1;
          if (smp_strobe)
            pulse(1'b1, 1'b0, 1'b1);
        end
      end
      begin
        if (fab) begin
          do
            fab_sync();
          while ($realtime - t0 < hold + fab_delay);
          rst_fab_n = 1'b1;
          if (fab_access)
            first_fabric_access();
        end
      end
    join
  endtask

  // write and read-back in the first cycles after rst_fab_n rises
  task automatic first_fabric_access();
    first_access_value = {27'h0, 5'(random32() | 32'h4)};
    x_count = 0;
    xfer_add(REG_IRQ_ENABLE, 1'b1, first_access_value);
    xfer_add(REG_IRQ_ENABLE, 1'b0, 32'h0);
    ahb_run();
    if (x_resp[0] != OKAY || x_resp[1] != OKAY || x_rdata[1] != first_access_value)
      fail($sformatf("first access after the fabric reset: write 0x%02h, read 0x%02h, responses %0b %0b",
                     first_access_value, x_rdata[1], x_resp[0], x_resp[1]));
    shadow[word_index(REG_IRQ_ENABLE)] = first_access_value;
  endtask

  task automatic do_settle_after_reset();
    logic [31:0] value;
    int          tries;
    fab_sync();
    tries = 0;
    do begin
      do_status_read(value);
      tries++;
    end while ((value[ST_SMP_RESET] || value[ST_COMMIT_BUSY]) && tries < 100);
    if (tries >= 100)
      fail($sformatf("after the reset STATUS stays 0x%08h (SMP_RESET or COMMIT_BUSY stuck)", value));
    fab_cycles(20);
    do_status_wait(ST_COMMIT_BUSY, 1'b0);
  endtask

  // BUS COMMANDS
  // Register, table and commit work runs in one server process for the same reason as the master.
  // The do_ tasks run only there, and a caller reaches them through the tasks below.
  typedef enum int {
    CMD_REG_WRITE, CMD_REG_READ, CMD_REG_EXPECT, CMD_STATUS_WAIT, CMD_COMMIT_WAIT, CMD_COMMIT_FINISH, CMD_COMMIT,
    CMD_EVENTS_CLEAR, CMD_EVENTS_CHECK, CMD_STATUS_CHECK, CMD_RUN_COUNT_CHECK, CMD_TABLE_WRITE, CMD_TABLE_CHECK,
    CMD_TABLES_CHECK_ALL, CMD_SETTLE
  } command_t;

  command_t    command = CMD_REG_READ;
  logic [31:0] command_a = 32'h0;
  logic [31:0] command_b = 32'h0;
  logic [31:0] command_c = 32'h0;
  string       command_text = "";
  logic [31:0] command_result = 32'h0;
  int          command_requests = 0;
  int          command_completed = 0;

  task automatic bus_command(input command_t op, input logic [31:0] a = 32'h0, input logic [31:0] b = 32'h0,
                             input logic [31:0] c = 32'h0, input string text = "");
    command = op;
    command_a = a;
    command_b = b;
    command_c = c;
    command_text = text;
    command_requests++;
    wait (command_completed == command_requests);
  endtask

  task automatic bus_server();
    logic [31:0] value;
    forever begin
      wait (command_requests != command_completed);
      case (command)
        CMD_REG_WRITE:        do_reg_write(command_a[15:0], command_b);
        CMD_REG_READ: begin
          do_reg_read(command_a[15:0], value);
          command_result = value;
        end
        CMD_REG_EXPECT:       do_reg_expect(command_a[15:0], command_b, command_c);
        CMD_STATUS_WAIT:      do_status_wait(int'(command_a), command_b[0], int'(command_c));
        CMD_COMMIT_WAIT:      do_commit_wait();
        CMD_COMMIT_FINISH:    do_commit_finish();
        CMD_COMMIT:           do_commit();
        CMD_EVENTS_CLEAR:     do_events_clear();
        CMD_EVENTS_CHECK:     do_events_check(command_a[4:0], command_text);
        CMD_STATUS_CHECK:     do_status_check(command_text);
        CMD_RUN_COUNT_CHECK:  do_run_count_check(int'(command_a));
        CMD_TABLE_WRITE:      do_table_write(command_a[15:0], command_b);
        CMD_TABLE_CHECK:      do_table_check(command_a[15:0]);
        CMD_TABLES_CHECK_ALL: do_tables_check_all();
        CMD_SETTLE:           do_settle_after_reset();
        default:              fail("bench: unknown bus command");
      endcase
      command_completed++;
    end
  endtask

  task automatic reg_write(input logic [15:0] offset, input logic [31:0] value);
    bus_command(CMD_REG_WRITE, 32'(offset), value);
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] value);
    bus_command(CMD_REG_READ, 32'(offset));
    value = command_result;
  endtask

  task automatic reg_expect(input logic [15:0] offset, input logic [31:0] expected, input logic [31:0] care = 32'hFFFF_FFFF);
    bus_command(CMD_REG_EXPECT, 32'(offset), expected, care);
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task automatic status_wait(input int bit_index, input logic level, input int limit = 100);
    bus_command(CMD_STATUS_WAIT, 32'(bit_index), 32'(level), 32'(limit));
  endtask

  task automatic commit_wait();
    bus_command(CMD_COMMIT_WAIT);
  endtask

  task automatic commit_finish();
    bus_command(CMD_COMMIT_FINISH);
  endtask

  task automatic commit();
    bus_command(CMD_COMMIT);
  endtask

  task automatic events_clear();
    bus_command(CMD_EVENTS_CLEAR);
  endtask

  task automatic events_check(input logic [4:0] care = 5'h1F, input string what = "");
    bus_command(CMD_EVENTS_CHECK, 32'(care), 32'h0, 32'h0, what);
  endtask

  task automatic status_check(input string what = "");
    bus_command(CMD_STATUS_CHECK, 32'h0, 32'h0, 32'h0, what);
  endtask

  task automatic run_count_check(input int expected);
    bus_command(CMD_RUN_COUNT_CHECK, 32'(expected));
  endtask

  task automatic table_write(input logic [15:0] addr, input logic [31:0] value);
    bus_command(CMD_TABLE_WRITE, 32'(addr), value);
  endtask

  task automatic table_check(input logic [15:0] addr);
    bus_command(CMD_TABLE_CHECK, 32'(addr));
  endtask

  task automatic tables_check_all();
    bus_command(CMD_TABLES_CHECK_ALL);
  endtask

  task automatic settle_after_reset();
    bus_command(CMD_SETTLE);
  endtask

  // POWER UP
  task automatic power_up();
    logic [31:0] value;
    // both resets from power-up
    begin_case("power_up");
    for (int i = 0; i < 33; i++) begin
      shadow[i] = 32'h0;
      committed[i] = 32'h0;
    end
    #2;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    #60;
    check_on = 1'b1;
    #(200.0 + real'(random_range(0, 40)));
    smp_sync();
    rst_smp_n = 1'b1;
    fab_cycles(3);
    rst_fab_n = 1'b1;
    settle_after_reset();
    model_load_committed();
    reg_read(REG_ID, value);
    if (value[7:0] != 8'(SECTIONS))
      fail($sformatf("the design reports %0d sections and the bench is built for %0d", value[7:0], SECTIONS));
  endtask

  // COMMON SET-UPS
  task automatic seeds_write(input logic [31:0] base);
    for (int i = 0; i < 4; i++)
      reg_write(16'(REG_SEED0 + 4 * i), base + 32'h1111_1111 * 32'(i + 1));
  endtask

  // one band and one quiet state
  task automatic setup_basic(input int length = 16);
    coef_load(0, 0, coef_word(-4915, 2048, 0));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    markov_row(0, 0, 24);
    reg_write(REG_BAND, 32'h0);
    reg_write(REG_GAIN, {16'h0000, 16'h2000});
    seeds_write(32'h1234_5678);
    reg_write(REG_IMP, imp_word(0, 24, 0));
    reg_write(REG_STATE0, 32'h0);
    reg_write(REG_LENGTH, 32'(length));
    commit();
  endtask

  // TEST REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic        resp;
    int          waits;
    int          c0;
    logic [15:0] offsets [$];
    logic [15:0] unmapped [$];
    realtime     t_event;
    realtime     t_irq;
    logic [2:0]  sizes [3];

    // reset values
    begin_case("registers.reset_values");
    reg_expect(REG_ID, {24'h4E5347, 8'(SECTIONS)});
    offsets = '{REG_CTRL, REG_STATUS, REG_EVENTS, REG_IRQ_ENABLE, REG_LENGTH, REG_BAND, REG_GAIN, REG_PHASE_INC,
                REG_IMP, REG_RUN_COUNT};
    foreach (offsets[i])
      reg_expect(offsets[i], 32'h0);
    for (int i = 0; i < 20; i++)
      reg_expect(16'(REG_SEED0 + 4 * i), 32'h0);
    ahb_read(REG_COMMIT, value, resp, waits);
    if (resp != OKAY)
      fail("read of COMMIT got ERROR");
    if (irq != 1'b0 || ahb_hresp != 1'b0 || ahb_hreadyout != 1'b1)
      fail("bus outputs or irq not at their reset values");

    // read and write
    begin_case("registers.read_write");
    offsets = '{REG_CTRL, REG_IRQ_ENABLE, REG_LENGTH, REG_BAND, REG_GAIN, REG_PHASE_INC, REG_IMP};
    for (int i = 0; i < 20; i++)
      offsets.push_back(16'(REG_SEED0 + 4 * i));
    foreach (offsets[i]) begin
      reg_write(offsets[i], 32'hFFFF_FFFF);
      reg_expect(offsets[i], reg_mask(offsets[i]));
      pattern = random32();
      reg_write(offsets[i], pattern);
      reg_expect(offsets[i], pattern & reg_mask(offsets[i]));
    end
    foreach (offsets[i]) begin
      reg_write(offsets[i], 32'h0);
      reg_expect(offsets[i], 32'h0);
    end
    status_check("after register writes without a commit");

    // read-only registers
    begin_case("registers.read_only");
    offsets = '{REG_ID, REG_STATUS, REG_RUN_COUNT};
    foreach (offsets[i]) begin
      ahb_write(offsets[i], 32'hFFFF_FFFF, resp, waits);
      if (resp != OKAY)
        fail($sformatf("write to read-only register 0x%03h got ERROR", offsets[i]));
    end
    reg_expect(REG_ID, {24'h4E5347, 8'(SECTIONS)});
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_RUN_COUNT, 32'h0);

    // ERROR responses, which must change nothing
    begin_case("registers.error_responses");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    table_write(markov_address(0, 0), 32'h5A5A_1234);
    sizes = '{3'd0, 3'd1, 3'd3};
    foreach (sizes[i]) begin
      logic [2:0] size;
      size = sizes[i];
      ahb_write(REG_IRQ_ENABLE, 32'h1F, resp, waits, size);
      if (resp != ERROR)
        fail($sformatf("register write of size %0d got OKAY", size));
      ahb_read(REG_ID, value, resp, waits, size);
      if (resp != ERROR)
        fail($sformatf("register read of size %0d got OKAY", size));
      ahb_write(markov_address(0, 0), 32'hFFFF_FFFF, resp, waits, size);
      if (resp != ERROR)
        fail($sformatf("table write of size %0d got OKAY", size));
    end
    for (int byte_offset = 1; byte_offset < 4; byte_offset++) begin
      ahb_write(16'(REG_IRQ_ENABLE + byte_offset), 32'h1F, resp, waits);
      if (resp != ERROR)
        fail($sformatf("unaligned register write at offset %0d got OKAY", byte_offset));
      ahb_read(16'(REG_ID + byte_offset), value, resp, waits);
      if (resp != ERROR)
        fail($sformatf("unaligned register read at offset %0d got OKAY", byte_offset));
      ahb_write(16'(markov_address(0, 0) + byte_offset), 32'hFFFF_FFFF, resp, waits);
      if (resp != ERROR)
        fail($sformatf("unaligned table write at offset %0d got OKAY", byte_offset));
    end
    unmapped = '{16'h002C, 16'h0084, 16'h00FC, 16'h0100, 16'h0FFC, 16'h2800, 16'h2FFC, 16'h3400, 16'h3FFC,
                 16'h4800, 16'h5FFC, 16'h9000, 16'hC000, 16'hFFFC};
    // coefficient windows of the sections that the design does not have
    for (int s = SECTIONS; s < 3; s++) begin
      unmapped.push_back(coef_address(s, 0, 0));
      unmapped.push_back(coef_address(s, 255, 1));
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF, resp, waits);
      if (resp != ERROR)
        fail($sformatf("write to unmapped address 0x%04h got OKAY", unmapped[i]));
      ahb_read(unmapped[i], value, resp, waits);
      if (resp != ERROR)
        fail($sformatf("read of unmapped address 0x%04h got OKAY", unmapped[i]));
    end
    // IDLE and BUSY transfers, and a transfer to another slave
    x_count = 0;
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h1F, 0, 0.0, 3'd2, 2'b00);
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h1F, 0, 0.0, 3'd2, 2'b01);
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h1F, 0, 0.0, 3'd2, 2'b10, 1'b0);
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h1F, 0, 0.0, 3'd2, 2'b11, 1'b0);
    ahb_run();
    for (int i = 0; i < 4; i++)
      if (x_resp[i] != OKAY || x_waits[i] != 0)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d: response %0b after %0d wait states", i, x_resp[i], x_waits[i]));
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    // address phases held while another slave stretches its data phase
    x_count = 0;
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h1F, 0, 0.0, 3'd2, 2'b10, 1'b0, 3);
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h0A);
    xfer_add(REG_IRQ_ENABLE, 1'b0, 32'h0, 0, 0.0, 3'd2, 2'b10, 1'b0, 2);
    xfer_add(REG_IRQ_ENABLE, 1'b0, 32'h0);
    xfer_add(REG_ID, 1'b0, 32'h0, 0, 0.0, 3'd2, 2'b10, 1'b0, 1);
    xfer_add(markov_address(0, 0), 1'b0, 32'h0);
    ahb_run();
    if (x_waits[0] != 3 || x_waits[1] != 0 || x_waits[2] != 2 || x_waits[3] != 1 || x_waits[4] != 1)
      fail($sformatf("wait states %0d %0d %0d %0d %0d around another slave, expected 3 0 2 1 1",
                     x_waits[0], x_waits[1], x_waits[2], x_waits[3], x_waits[4]));
    if (x_resp[1] != OKAY || x_resp[3] != OKAY || x_rdata[3] != 32'h0A || x_resp[5] != OKAY ||
        x_rdata[5] != model.read_table(markov_address(0, 0)))
      fail($sformatf("transfers held behind another slave: read 0x%08h and 0x%08h", x_rdata[3], x_rdata[5]));
    shadow[word_index(REG_IRQ_ENABLE)] = 32'h0A;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    table_check(markov_address(0, 0));
    events_rebase();
    events_check(5'h1F, "after ERROR responses");

    // sticky events, write one to clear, and irq
    begin_case("registers.events_rw1c");
    setup_basic(16);
    smp_sync();
    pulse(1'b1, 1'b0, 1'b0);
    arm_generator();
    ahb_read(coef_address(0, 0, 0), value, resp, waits);
    if (resp != ERROR)
      fail("coefficient read while armed got OKAY");
    expect_refused = 1'b1;
    smp_sync();
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
    pulse_at(c0 + 3 + DEPTH, 1'b0, 1'b1, 1'b0);
    pulse_at(c0 + 4 + DEPTH, 1'b0, 1'b1, 1'b0);
    run_finish(c0, 16);
    events_check(5'h1F, "after a run with an overrun");
    fab_sync();
    reset_pulse(1'b1, 1'b0);
    armed = 1'b0;
    shadow[word_index(REG_CTRL)] = 32'h0;
    expect_smp_reset = 1'b1;
    settle_after_reset();
    model_load_committed();
    events_check(5'h1F, "with every event");
    for (int b = 0; b < 5; b++) begin
      reg_write(REG_IRQ_ENABLE, 32'h1 << b);
      fab_cycles(2);
      if (irq != 1'b1)
        fail($sformatf("irq low with EVENTS bit %0d and its enable set", b));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    fab_cycles(2);
    if (irq != 1'b0)
      fail("irq high with IRQ_ENABLE zero");
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reg_write(REG_EVENTS, 32'h0);
    reg_expect(REG_EVENTS, 32'h1F);
    for (int b = 0; b < 5; b++) begin
      reg_write(REG_EVENTS, 32'h1 << b);
      reg_expect(REG_EVENTS, 32'h1F & ~((32'h2 << b) - 32'h1));
      fab_cycles(2);
      if (irq != (b < 4))
        fail($sformatf("irq is %0b after clearing EVENTS bits 0 to %0d", irq, b));
    end
    events_rebase();
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // first transfer after a long bus idle
    begin_case("registers.first_transfer_after_idle");
    ahb_idle();
    fab_cycles(125);
    x_count = 0;
    xfer_add(REG_IRQ_ENABLE, 1'b1, 32'h15);
    xfer_add(REG_IRQ_ENABLE, 1'b0, 32'h0);
    ahb_run();
    shadow[word_index(REG_IRQ_ENABLE)] = 32'h15;
    if (x_resp[0] != OKAY || x_resp[1] != OKAY || x_rdata[1] != 32'h15)
      fail($sformatf("write and read-back after idle: read 0x%08h, responses %0b %0b", x_rdata[1], x_resp[0], x_resp[1]));
    fab_cycles(125);
    reg_write(REG_LENGTH, 32'h0000_1234);
    reg_expect(REG_LENGTH, 32'h0000_1234);
    fab_cycles(125);
    table_write(markov_address(0, 1), 32'hA5A5_0042);
    table_check(markov_address(0, 1));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_LENGTH, 32'd16);
    reg_expect(REG_EVENTS, 32'h0);

    // an event during bus idle reaches irq
    begin_case("registers.irq_during_bus_idle");
    reg_write(REG_IRQ_ENABLE, 32'h1 << EV_START_IGNORED);
    events_clear();
    ahb_idle();
    fab_cycles(50);
    if (irq != 1'b0)
      fail("irq high before the event");
    smp_sync();
    t_event = $realtime;
    pulse(1'b1, 1'b0, 1'b0);
    t_irq = 0.0;
    for (int i = 0; i < 100 && t_irq == 0.0; i++) begin
      fab_sync();
      if (irq)
        t_irq = $realtime;
    end
    if (t_irq == 0.0)
      fail("an ignored start during bus idle did not raise irq within 2 us");
    else
      $display("registers.irq_during_bus_idle: irq rose %0.0f ns after the strobe with the bus idle", t_irq - t_event);
    events_check(5'h1F, "after the event during bus idle");
    events_clear();
    fab_cycles(2);
    if (irq != 1'b0)
      fail("irq still high after EVENTS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // TEST TABLES
  task automatic test_tables();
    logic [15:0] addr;
    logic [15:0] reads [$];
    logic [31:0] value;
    logic [31:0] high;
    logic        resp;
    int          waits;
    int          c0;

    // word 0, the last word and one word for each address bit of every macro, all written before
    // any is read, so that a wrong address bit shows as two words that alias
    begin_case("tables.load_readback");
    for (int b = -1; b <= 8; b++) begin
      int index;
      index = (b < 0) ? 0 : (b == 8) ? 255 : (1 << b);
      for (int s = 0; s < SECTIONS; s++) begin
        table_write(coef_address(s, index, 0), random32());
        table_write(coef_address(s, index, 1), random32() & 32'h0FFF_FFFF);
      end
      table_write(markov_address(index / 16, index % 16), random32());
      table_write(alias_address(index / 16, index % 16, 0), random32());
      table_write(alias_address(index / 16, index % 16, 1), random32());
    end
    for (int b = -1; b <= 10; b++) begin
      int index;
      index = (b < 0) ? 0 : (b == 10) ? 1023 : (1 << b);
      table_write(burst_address(index), random32());
      table_write(burst_address(1024 + index), random32());
      table_write(envelope_address(index), random32());
    end
    tables_check_all();

    // unused bits read 0, and a half write keeps the other half
    foreach (loaded[a]) begin
      ahb_read(16'(a), value, resp, waits);
      if ((value & ~table_mask(16'(a))) != 32'h0)
        fail($sformatf("unused bits of table word 0x%04h read 0x%08h", a, value));
    end
    high = model.read_table(coef_address(SECTIONS - 1, 1, 1));
    table_write(coef_address(SECTIONS - 1, 1, 0), 32'h1357_9BDF);
    ahb_read(coef_address(SECTIONS - 1, 1, 1), value, resp, waits);
    if (value != high)
      fail($sformatf("upper coefficient half 0x%08h changed to 0x%08h by a write of the lower half", high, value));
    value = model.read_table(alias_address(0, 1, 0));
    table_write(alias_address(0, 1, 1), 32'hFFFF_0FF0);
    table_check(alias_address(0, 1, 0));
    table_check(alias_address(0, 1, 1));
    if (model.read_table(alias_address(0, 1, 0)) != value)
      fail("the model changed the lower alias half on a write of the upper half");
    $display("tables.load_readback: %0d table words loaded and read back", loaded.size());

    // coefficient halves read between reads of the other tables
    begin_case("tables.mixed_reads");
    reads = '{coef_address(0, 1, 1), markov_address(0, 1), coef_address(0, 1, 0), alias_address(0, 1, 1),
              coef_address(0, 2, 1), burst_address(1), coef_address(0, 4, 0), envelope_address(2),
              coef_address(0, 4, 1), coef_address(0, 2, 0)};
    foreach (reads[i])
      table_check(reads[i]);

    tables_arm_window();
    tables_start_window();

    // refused while armed or running
    begin_case("tables.refused_while_running");
    reg_write(REG_LENGTH, 32'd150);
    reg_write(REG_BAND, 32'h0);
    commit();
    events_clear();
    ahb_read(coef_address(0, 0, 0), value, resp, waits);
    if (resp != ERROR)
      fail("coefficient read while ready got OKAY");
    table_check(markov_address(2, 0));
    smp_sync();
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
    fab_cycles(4);
    ahb_read(markov_address(2, 0), value, resp, waits);
    if (resp != ERROR)
      fail("Markov read while running got OKAY");
    ahb_write(burst_address(256), 32'h7FFF_7FFF, resp, waits);
    if (resp != ERROR)
      fail("burst write while running got OKAY");
    ahb_write(envelope_address(0), 32'h0000_1234, resp, waits);
    if (resp != ERROR)
      fail("envelope write while running got OKAY");
    ahb_write(coef_address(SECTIONS - 1, 0, 0), 32'h0, resp, waits);
    if (resp != ERROR)
      fail("coefficient write while running got OKAY");
    expect_refused = 1'b1;
    run_finish(c0, 150);
    events_check(5'h1F, "after refused accesses");
    disarm_generator();
    tables_check_all();
    events_clear();
  endtask

  // A coefficient write issued in each sample cycle position around the arm commit. It may be served
  // only while the sample domain is idle, and then the preload must take it.
  task automatic tables_arm_window();
    logic [15:0] target;
    logic [31:0] value;
    logic        resp;
    int          gap;
    bit          odd;
    int          table_index;
    int          commit_index;
    int          c0;
    realtime     offset;

    // coefficient write around arming
    begin_case("tables.arm_window");
    coef_load(0, 7, coef_word(-3277, 1638, 0));
    coef_load(1, 7, coef_word(1638, 819, 0));
    markov_row(0, 0, 24);
    reg_write(REG_BAND, {16'h0, 8'd7, 8'd7});
    reg_write(REG_LENGTH, 32'd8);
    reg_write(REG_GAIN, {16'h0, 16'h3000});
    reg_write(REG_IMP, imp_word(0, 24, 0));
    reg_write(REG_STATE0, 32'h0);
    seeds_write(32'h0BAD_F00D);
    commit();
    target = coef_address(0, 7, 0);
    for (int i = 0; i < 20; i++) begin
      gap = i / 2 - 1;
      odd = i[0];
      value = {4'(random32()), 14'(random_range(-1500, 1500)), 14'(random_range(-3000, 3000))};
      reg_write(REG_CTRL, 32'h1);
      commit_snapshot();
      x_count = 0;
      if (gap < 0) begin
        xfer_add(target, 1'b1, value);
        xfer_add(REG_COMMIT, 1'b1, 32'h1, 0, odd ? smp_period : 0.0);
        table_index = 0;
        commit_index = 1;
      end
      else begin
        xfer_add(REG_COMMIT, 1'b1, 32'h1);
        xfer_add(target, 1'b1, value, gap, odd ? smp_period : 0.0);
        table_index = 1;
        commit_index = 0;
      end
      ahb_run();
      resp = x_resp[table_index];
      offset = x_addr_time[table_index] - x_addr_time[commit_index];
      if (x_resp[commit_index] != OKAY)
        fail("COMMIT write got ERROR");
      if (x_end_time[table_index] <= x_addr_time[commit_index] && resp != OKAY)
        fail("coefficient write that ended before the arm commit got ERROR");
      if (offset >= 160.0 && resp != ERROR)
        fail($sformatf("coefficient write %0.0f ns after the arm commit was served", offset));
      $display("tables.arm_window: coefficient write %0.0f ns after the COMMIT address phase: %s",
               offset, resp ? "ERROR" : "OKAY");
      if (resp == OKAY) begin
        model.write_table(target, value);
        loaded[int'(target)] = 1'b1;
      end
      else begin
        expect_refused = 1'b1;
      end
      commit_wait();
      commit_finish();
      run_checked(8, c0, 12);
      disarm_generator();
      table_check(target);
      events_check(5'h1F, $sformatf("after the arm window position %0d", i));
      events_clear();
    end
  endtask

  // A table write issued in each sample cycle around an accepted start. It is served only when the
  // sample domain decides it before the start, and a served write shows in the run.
  task automatic tables_start_window();
    localparam int STATE = 2;
    localparam int TARGET_PAIR = 40;
    logic [15:0] target;
    logic [31:0] value;
    logic        resp;
    int          c0;
    realtime     t0;
    realtime     address_edge;
    realtime     joined;

    // table write around a start
    begin_case("tables.start_window");
    coef_load(0, 0, coef_word(-4915, 2048, 1));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    markov_row(STATE, STATE, 128);
    for (int w = 0; w < 48; w++)
      table_write(burst_address(128 * STATE + w), {16'(random_range(-6000, 6000)), 16'(random_range(-6000, 6000))});
    reg_write(REG_BAND, 32'h0);
    reg_write(REG_GAIN, {16'h4000, 16'h1000});
    reg_write(16'(REG_STATE0 + 4 * STATE), state_flags(1'b0, 1'b1, 1'b0, 47));
    reg_write(REG_IMP, imp_word(STATE, 128, 0));
    reg_write(REG_LENGTH, 32'd60);
    reg_write(REG_CTRL, 32'h1);
    commit();
    target = burst_address(128 * STATE + TARGET_PAIR);
    for (int k = -6; k <= 14; k++) begin
      value = {16'(random_range(-30000, 30000)), 16'(random_range(-30000, 30000))};
      fab_sync();
      t0 = $realtime;
      address_edge = t0 - 1.0 + 9.0 * fab_period;
      x_count = 0;
      xfer_add(target, 1'b1, value, 8);
      fork
        ahb_run();
        begin
          #(address_edge + real'(k - 1) * smp_period + 1.0 - t0);
          c0 = smp_cycle + 1;
          pulse(1'b1, 1'b0, 1'b0);
        end
      join
      joined = $realtime;
      resp = x_resp[0];
      if (x_addr_time[0] < address_edge - 0.01 || x_addr_time[0] > address_edge + 0.01)
        fail("bench: the address phase was not taken at the planned edge");
      if (strobe_edge_time <= x_addr_time[0] + smp_period && resp != ERROR)
        fail("table write whose address phase came at most one sample cycle before the accepted start was served");
      if (strobe_edge_time > x_end_time[0] && resp != OKAY)
        fail("table write that ended before the start got ERROR");
      $display("tables.start_window: start sampled %0.0f ns after the table address phase: %s",
               strobe_edge_time - x_addr_time[0], resp ? "ERROR" : "OKAY");
      if (resp == OKAY) begin
        if (joined > strobe_edge_time + real'(TARGET_PAIR) * smp_period)
          fail("bench: the write response came too late to update the model before the word is used");
        model.write_table(target, value);
      end
      else begin
        expect_refused = 1'b1;
      end
      run_finish(c0, 60);
      table_check(target);
      events_check(5'h1F, $sformatf("after the start window position %0d", k));
      events_clear();
    end
  endtask

  // TEST LATENCY
  task automatic setup_latency();
    coef_load(0, 0, coef_word(-4915, 2048, 1));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    coef_load(0, 1, coef_word(3277, 2867, 3));
    coef_load(1, 1, coef_word(-2458, 1638, 0));
    markov_row(0, 0, 200);
    for (int a = 0; a < 16; a++)
      alias_load(0, a, random_range(0, 65535), 'h4000, 'h1000);
    for (int e = 0; e < 64; e++)
      table_write(envelope_address(e), (e == 0) ? 32'h0000_C000 : 32'(16'h1000 + 16'h0380 * e));
    reg_write(REG_BAND, {16'h0, 8'd1, 8'd0});
    reg_write(REG_GAIN, {16'h2000, 16'h2000});
    reg_write(REG_PHASE_INC, 32'h0010_0000);
    reg_write(REG_IMP, imp_word(0, 200, 0));
    reg_write(REG_STATE0, state_flags(1'b1, 1'b0, 1'b1, 0));
    reg_write(REG_LENGTH, 32'd40);
    seeds_write(32'hCAFE_0001);
    commit();
  endtask

  // re-arm, which reseeds the lanes, then start 30 cycles after a mains crossing
  task automatic rearm_and_start(input int slot, output int c0, input bit band_step_too = 1'b0, input bit mains_too = 1'b0);
    if (armed)
      disarm_generator();
    arm_generator();
    smp_sync();
    pulse(1'b0, 1'b0, 1'b1);
    smp_cycles(29);
    c0 = smp_cycle + 1;
    capture_start(slot, c0);
    pulse(1'b1, band_step_too, mains_too);
  endtask

  // BAND-STEP WINDOW EDGES
  localparam int EDGE_PAIRS = 5;

  // Two short runs with the same band steps, the first followed by a restart in the first cycle that
  // accepts it. STATUS, EVENTS and RUN_COUNT are read after the second.
  task automatic band_window_edge(input string name, input int first, input int second = -1);
    int c0;
    int c1;
    begin_case(name);
    events_clear();
    for (int run = 0; run < 2; run++) begin
      start_after_mains(c0);
      pulse_at(c0 + first, 1'b0, 1'b1, 1'b0);
      if (second >= 0)
        pulse_at(c0 + second, 1'b0, 1'b1, 1'b0);
      if (run == 0) begin
        c1 = c0 + EDGE_PAIRS + 6 + DEPTH;
        pulse_at(c1, 1'b1, 1'b0, 1'b0);
        run_finish(c1, EDGE_PAIRS);
      end
      else begin
        run_finish(c0, EDGE_PAIRS);
      end
    end
    status_check($sformatf("after runs of %0d pairs with band steps %0d%s cycles after the start", EDGE_PAIRS, first,
                           (second >= 0) ? $sformatf(" and %0d", second) : ""));
    events_check(5'h1F, "after the band-step window runs");
    run_count_check(EDGE_PAIRS);
  endtask

  // A run that a disarm ends. The commit leaves from the same bus phase in every call, so the crossing ends
  // the run at the same pair, and the model is given that length before the band step comes near it.
  task automatic band_window_disarm_run(input int offset, input int known, output int pairs);
    int c0;
    arm_generator();
    reg_write(REG_CTRL, 32'h0);                              // sent by the commit below
    pulse(1'b0, 1'b0, 1'b1);
    fab_sync();
    smp_sync();
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
    if (known > 0)
      model.end_run(known);
    fork
      begin
        fab_cycles(4);
        commit();
      end
      if (offset > 0)
        pulse_at(c0 + offset, 1'b0, 1'b1, 1'b0);
    join
    pairs = (known > 0) ? dut_run_pairs : last_run_pairs;
    if (known > 0 && pairs != known)
      fail($sformatf("the disarm ended the run after %0d pairs, %0d in the first run", pairs, known));
  endtask

  task automatic band_window_edges();
    int offsets [$];
    int pairs;
    int ended;

    disarm_generator();
    reg_write(REG_BAND, {16'h0, 8'd2, 8'd0});
    reg_write(REG_LENGTH, 32'(EDGE_PAIRS));
    arm_generator();
    offsets = '{2 + DEPTH, 3 + DEPTH, 1 + DEPTH + EDGE_PAIRS, 2 + DEPTH + EDGE_PAIRS, 3 + DEPTH + EDGE_PAIRS};
    foreach (offsets[i])
      band_window_edge($sformatf("band_window.edge_%0d", offsets[i]), offsets[i]);
    band_window_edge("band_window.end_pair", 1 + DEPTH + EDGE_PAIRS, 2 + DEPTH + EDGE_PAIRS);

    // disarm-ended runs, where the window closes with the disarm
    begin_case("band_window.disarm_length");
    disarm_generator();
    reg_write(REG_LENGTH, 32'd0);
    commit();
    band_window_disarm_run(0, 0, pairs);
    if (pairs < 3 + DEPTH)
      fail($sformatf("the disarm ended the run after %0d pairs, too few for the band-step window", pairs));
    offsets = '{pairs, pairs + 1, 1 + DEPTH + pairs, 2 + DEPTH + pairs};
    foreach (offsets[i]) begin
      begin_case($sformatf("band_window.disarm_%0d_of_%0d", offsets[i], pairs));
      events_clear();
      band_window_disarm_run(offsets[i], pairs, ended);
      status_check("after a band step near the disarm");
      events_check(5'h1F, "after a band step near the disarm");
      run_count_check(pairs);
    end
    reg_write(REG_LENGTH, 32'd40);
    commit();
  endtask

  task automatic test_latency();
    int c0;
    int c1;
    int latency;
    int first;
    int ignored_before;
    int offsets [$];

    setup_latency();

    // start latency, first and last sample
    begin_case("latency.start");
    rearm_and_start(0, c0);
    run_finish(c0, 40);
    latency = valid_rise_cycle - c0;
    $display("FIGURE start_latency %0d", latency);
    if (latency != START_LATENCY)
      fail($sformatf("start latency %0d, specified %0d", latency, START_LATENCY));
    if (valid_fall_cycle != c0 + START_LATENCY + 40)
      fail("dac_valid did not fall after the last pair");

    // band-step latency against the run without it
    begin_case("latency.band_step");
    rearm_and_start(1, c0);
    pulse_at(c0 + 15, 1'b0, 1'b1, 1'b0);
    run_finish(c0, 40);
    first = capture_difference(0, CAPTURE_DEPTH - 1);
    latency = first - 15;
    if (first < 0)
      fail("the band step changed no output");
    else
      $display("FIGURE band_step_latency %0d", latency);
    if (latency != BAND_STEP_LATENCY)
      fail($sformatf("band-step latency %0d, specified %0d", latency, BAND_STEP_LATENCY));

    // mains crossing latency against the run without it
    begin_case("latency.mains");
    rearm_and_start(1, c0);
    pulse_at(c0 + 20, 1'b0, 1'b0, 1'b1);
    run_finish(c0, 40);
    first = capture_difference(0, CAPTURE_DEPTH - 1);
    latency = first - 20;
    if (first < 0)
      fail("the mains crossing changed no output");
    else
      $display("FIGURE mains_latency %0d", latency);
    if (latency != MAINS_LATENCY)
      fail($sformatf("mains crossing latency %0d, specified %0d", latency, MAINS_LATENCY));

    // strobes in one cycle
    begin_case("latency.start_with_band_step");
    events_clear();
    rearm_and_start(1, c0, 1'b1, 1'b0);
    run_finish(c0, 40);
    first = capture_difference(0, CAPTURE_DEPTH - 1);
    if (first >= 0)
      fail($sformatf("a band step with the start changed the output from cycle %0d of the run", first));
    events_check(5'h1F, "after start with band step");

    // start and mains crossing in one cycle
    begin_case("latency.start_with_mains");
    rearm_and_start(1, c0, 1'b0, 1'b1);
    run_finish(c0, 40);
    first = capture_difference(0, CAPTURE_DEPTH - 1);
    if (first != START_LATENCY)
      fail($sformatf("a mains crossing with the start first changed cycle %0d of the run, expected %0d", first, START_LATENCY));

    // band step and mains crossing in one cycle
    begin_case("latency.band_step_with_mains");
    rearm_and_start(1, c0);
    pulse_at(c0 + 15, 1'b0, 1'b1, 1'b1);
    run_finish(c0, 40);
    first = capture_difference(0, CAPTURE_DEPTH - 1);
    if (first != 15 + BAND_STEP_LATENCY)
      fail($sformatf("band step with mains crossing first changed cycle %0d of the run, expected %0d", first, 15 + BAND_STEP_LATENCY));
    if (model.overrun_count() != base_overruns)
      fail("the model counted an overrun for single band steps");
    capture_on = 1'b0;

    for (int i = 0; i < 3; i++) begin
      // two band steps 1, 2 and 3 cycles apart
      begin_case($sformatf("latency.overrun_steps_%0d_apart", i + 1));
      events_clear();
      start_after_mains(c0);
      pulse_at(c0 + 10, 1'b0, 1'b1, 1'b0);
      pulse_at(c0 + 11 + i, 1'b0, 1'b1, 1'b0);
      run_finish(c0, 40);
      if ((model.overrun_count() > base_overruns) != (i < 2))
        fail("the model disagrees with the overrun rule");
      events_check(5'h1F, "after two band steps");
    end

    // band-step window: the first and last accepted cycles and the cycles just outside them
    offsets = '{2 + DEPTH, 3 + DEPTH, 1 + DEPTH + 40, 2 + DEPTH + 40};
    foreach (offsets[i]) begin
      begin_case($sformatf("latency.band_step_window_%0d", offsets[i]));
      rearm_and_start(1, c0);
      pulse_at(c0 + offsets[i], 1'b0, 1'b1, 1'b0);
      run_finish(c0, 40);
      first = capture_difference(0, CAPTURE_DEPTH - 1);
      if (i == 0 || i == 3) begin
        if (first >= 0)
          fail($sformatf("a band step %0d cycles after the start changed the output from cycle %0d of the run",
                         offsets[i], first));
      end
      else if (first != offsets[i] + BAND_STEP_LATENCY) begin
        fail($sformatf("a band step %0d cycles after the start first changed cycle %0d of the run, expected %0d",
                       offsets[i], first, offsets[i] + BAND_STEP_LATENCY));
      end
    end
    capture_on = 1'b0;

    // The last band step of the window fetches the next band just before the end-of-run reload, and
    // the next run must still begin with BAND.FIRST. A third band makes the two fetches differ.
    begin_case("latency.restart_after_last_band_step");
    disarm_generator();
    coef_load(0, 2, coef_word(-2000, 1500, 2));
    coef_load(1, 2, coef_word(1000, 900, 0));
    reg_write(REG_BAND, {16'h0, 8'd2, 8'd0});
    arm_generator();
    start_after_mains(c0);
    pulse_at(c0 + 1 + DEPTH + 40, 1'b0, 1'b1, 1'b0);
    c1 = c0 + 40 + 6 + DEPTH;
    pulse_at(c1, 1'b1, 1'b0, 1'b0);
    run_finish(c1, 40);
    status_check("after a restart that followed a band step at the end of the window");

    // start-ignored window after a run, then a restart
    begin_case("latency.start_ignored_window");
    events_clear();
    ignored_before = model.start_ignored_count();
    start_after_mains(c0);
    pulse(1'b1, 1'b0, 1'b0);
    pulse_at(c0 + 40 + 5 + DEPTH, 1'b1, 1'b0, 1'b0);
    c1 = c0 + 40 + 6 + DEPTH;
    pulse_at(c1, 1'b1, 1'b0, 1'b0);
    if (model.start_ignored_count() != ignored_before + 2)
      fail($sformatf("the model ignored %0d starts, expected 2", model.start_ignored_count() - ignored_before));
    run_finish(c1, 40);
    if (valid_rise_cycle != c1 + START_LATENCY)
      fail("the start in the first cycle after the window did not restart the generator");
    events_check(5'h1F, "after the ignored starts");
    status_check("ready after the restart");
    run_count_check(40);

    // a run that a disarm ends, and zero output while idle
    begin_case("latency.disarm_ends_run");
    reg_write(REG_LENGTH, 32'd0);
    commit();
    events_clear();
    start_after_mains(c0);
    smp_cycles(100);
    disarm_generator();
    if (last_run_pairs < 90 || last_run_pairs > 140)
      fail($sformatf("the disarm ended the run after %0d pairs, outside the crossing window", last_run_pairs));
    events_check(5'h1F, "after a disarm ended the run");
    status_check("idle after the disarm");
    run_count_check(last_run_pairs);
    smp_cycles(200);
    reg_write(REG_LENGTH, 32'd40);
    commit();
  endtask

  // Band 2 is loaded and every run starts soon after a mains crossing, so no output reads an SRAM word that
  // was never written, which gate-level runs fill at random.
  task automatic test_band_window();
    setup_latency();
    coef_load(0, 2, coef_word(-2000, 1500, 2));
    coef_load(1, 2, coef_word(1000, 900, 0));
    band_window_edges();
  endtask

  // TEST MARKOV CHAIN
  localparam int QUIET = 3;
  localparam int FIRST_PATH = 5;
  localparam int OTHER_PATH = 9;
  localparam int RETURN_STATE = 0;

  logic [31:0] lane_s1 [4];
  logic [31:0] lane_s2 [4];
  logic [31:0] lane_s3 [4];

  // own lane generator
  function automatic void lanes_seed();
    for (int i = 0; i < 4; i++) begin
      lane_s1[i] = (committed[word_index(REG_SEED0) + i] ^ 32'h9E3779B9) | 32'h00000002;
      lane_s2[i] = (committed[word_index(REG_SEED0) + i] ^ 32'h7F4A7C15) | 32'h00000008;
      lane_s3[i] = (committed[word_index(REG_SEED0) + i] ^ 32'h94D049BB) | 32'h00000010;
    end
  endfunction

  function automatic logic [15:0] lanes_step_w();
    logic [31:0] u [4];
    for (int i = 0; i < 4; i++) begin
      lane_s1[i] = ((lane_s1[i] & 32'hFFFFFFFE) << 12) ^ (((lane_s1[i] << 13) ^ lane_s1[i]) >> 19);
      lane_s2[i] = ((lane_s2[i] & 32'hFFFFFFF8) << 4) ^ (((lane_s2[i] << 2) ^ lane_s2[i]) >> 25);
      lane_s3[i] = ((lane_s3[i] & 32'hFFFFFFF0) << 17) ^ (((lane_s3[i] << 3) ^ lane_s3[i]) >> 11);
      u[i] = lane_s1[i] ^ lane_s2[i] ^ lane_s3[i];
    end
    return {u[3][11:0], u[2][11:8]};
  endfunction

  function automatic logic [31:0] template_word(input int state);
    if (state == FIRST_PATH)
      return 32'h1001_1000;
    if (state == OTHER_PATH)
      return 32'h3001_3000;
    if (state == RETURN_STATE)
      return 32'h0501_0500;
    return 32'h0;
  endfunction

  // Predicts the ports for each pair of a run from the rows loaded by test_markov, and checks the
  // captured run against it: the output is the template of the state while its position is within
  // the template, and zero elsewhere.
  task automatic markov_predict_check(input int pairs, input int shift, output int path_state);
    int          state;
    int          position;
    int          next_entry;
    int          next_state;
    int          next_dwell;
    int          duration;
    int          entry;
    logic [15:0] w;
    logic [31:0] word;
    logic [32:0] expected;
    int          bad;
    lanes_seed();
    bad = 0;
    path_state = -1;
    state = int'(committed[word_index(REG_IMP)][3:0]);
    next_dwell = int'(committed[word_index(REG_IMP)][15:4]);
    next_entry = 0;
    next_state = state;
    position = 0;
    for (int k = 0; k < pairs; k++) begin
      w = lanes_step_w();
      if (k == next_entry) begin
        state = next_state;
        position = 0;
        entry = 15;
        for (int j = 14; j >= 0; j--)
          if (model.read_table(markov_address(state, j))[15:0] > w)
            entry = j;
        word = model.read_table(markov_address(state, entry));
        duration = next_dwell << shift;
        if (duration < 24)
          duration = 24;
        next_entry = k + duration;
        next_state = int'(word[19:16]);
        next_dwell = int'(word[31:20]);
        if (k > 0 && path_state < 0)
          path_state = state;
      end
      else begin
        position++;
      end
      expected = (position <= 23) ? {1'b1, template_word(state)} : {1'b1, 32'h0};
      if (capture[capture_slot][START_LATENCY + k] != expected) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("pair %0d in state %0d at position %0d: ports %09h, expected %09h",
                         k, state, position, capture[capture_slot][START_LATENCY + k], expected));
      end
    end
  endtask

  // states that the chain of the committed configuration visits in a run, from the loaded rows
  function automatic logic [15:0] chain_states(input int pairs);
    int          state;
    int          next_entry;
    int          next_state;
    int          next_dwell;
    int          duration;
    int          entry;
    logic [15:0] w;
    logic [31:0] word;
    logic [15:0] visited;
    lanes_seed();
    visited = 16'h0;
    next_state = int'(committed[word_index(REG_IMP)][3:0]);
    next_dwell = int'(committed[word_index(REG_IMP)][15:4]);
    next_entry = 0;
    for (int k = 0; k < pairs; k++) begin
      w = lanes_step_w();
      if (k == next_entry) begin
        state = next_state;
        visited[state] = 1'b1;
        entry = 15;
        for (int j = 14; j >= 0; j--)
          if (model.read_table(markov_address(state, j))[15:0] > w)
            entry = j;
        word = model.read_table(markov_address(state, entry));
        duration = next_dwell << committed[word_index(REG_IMP)][19:16];
        if (duration < 24)
          duration = 24;
        next_entry = k + duration;
        next_state = int'(word[19:16]);
        next_dwell = int'(word[31:20]);
      end
    end
    return visited;
  endfunction

  task automatic test_markov();
    int          c0;
    int          path;
    logic [31:0] seed2;
    logic [31:0] seed3;
    logic [31:0] u2;
    logic [31:0] u3;
    logic [15:0] w;

    // chain rows and templates
    begin_case("markov.setup");
    coef_load(0, 0, coef_word(-4915, 2048, 1));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    // the quiet start state leaves for FIRST_PATH unless w = 0xFFFF
    table_write(markov_address(QUIET, 0), markov_word('hFFFF, FIRST_PATH, 1));
    for (int j = 1; j < 15; j++)
      table_write(markov_address(QUIET, j), markov_word(0, QUIET, 1));
    table_write(markov_address(QUIET, 15), markov_word(0, OTHER_PATH, 1));
    // a row of zeros, which takes entry 15 to state 0 with dwell 0
    for (int j = 0; j < 16; j++)
      table_write(markov_address(FIRST_PATH, j), 32'h0);
    markov_row(OTHER_PATH, RETURN_STATE, 1);
    markov_row(RETURN_STATE, QUIET, 1);
    for (int i = 0; i < 3; i++) begin
      int state;
      state = (i == 0) ? FIRST_PATH : (i == 1) ? OTHER_PATH : RETURN_STATE;
      for (int w = 0; w < 24; w++)
        table_write(burst_address(128 * state + w), template_word(state));
      reg_write(16'(REG_STATE0 + 4 * state), state_flags(1'b0, 1'b1, 1'b0, 23));
    end
    reg_write(16'(REG_STATE0 + 4 * QUIET), 32'h0);
    reg_write(REG_BAND, 32'h0);
    reg_write(REG_GAIN, {16'h4000, 16'h0000});
    reg_write(REG_LENGTH, 32'd130);
    reg_write(REG_IMP, imp_word(QUIET, 1, 0));
    seeds_write(32'h7777_0000);
    commit();

    // dwell of one pair, stretched to 24
    begin_case("markov.dwell_of_one_pair");
    if (model.lane_uniform(committed[word_index(REG_SEED0) + 3], 1)[11:0] == 12'hFFF &&
        model.lane_uniform(committed[word_index(REG_SEED0) + 2], 1)[11:8] == 4'hF)
      fail("bench: the ordinary seeds give w = 0xFFFF at pair 0");
    arm_generator();
    smp_sync();
    c0 = smp_cycle + 1;
    capture_start(0, c0);
    pulse(1'b1, 1'b0, 1'b0);
    run_finish(c0, 130);
    markov_predict_check(130, 0, path);
    if (path != FIRST_PATH)
      fail($sformatf("the chain left the start state for state %0d, expected %0d", path, FIRST_PATH));
    if (capture[0][START_LATENCY + 23] != 33'h1_0000_0000 || capture[0][START_LATENCY + 24] != {1'b1, template_word(FIRST_PATH)})
      fail("the stretched dwell of one pair did not last exactly 24 pairs");

    // dwell of 9 with IMP.SHIFT = 2
    begin_case("markov.dwell_shift");
    disarm_generator();
    reg_write(REG_IMP, imp_word(QUIET, 9, 2));
    arm_generator();
    smp_sync();
    c0 = smp_cycle + 1;
    capture_start(0, c0);
    pulse(1'b1, 1'b0, 1'b0);
    run_finish(c0, 130);
    markov_predict_check(130, 2, path);
    if (capture[0][START_LATENCY + 35] != 33'h1_0000_0000 || capture[0][START_LATENCY + 36] != {1'b1, template_word(FIRST_PATH)})
      fail("a dwell of 9 with IMP.SHIFT = 2 did not last 36 pairs");

    // seeds found with the model's lane_uniform that give w = 0xFFFF at the entry of pair 0
    begin_case("markov.uniform_all_ones");
    seed3 = 32'h0;
    for (int s = 1; s < 1_000_000; s++) begin
      u3 = model.lane_uniform(32'(s), 1);
      if (u3[11:0] == 12'hFFF) begin
        seed3 = 32'(s);
        break;
      end
    end
    seed2 = 32'h0;
    for (int s = 1; s < 1_000_000; s++) begin
      u2 = model.lane_uniform(32'(s), 1);
      if (u2[11:8] == 4'hF) begin
        seed2 = 32'(s);
        break;
      end
    end
    disarm_generator();
    reg_write(REG_IMP, imp_word(QUIET, 1, 0));
    reg_write(16'(REG_SEED0 + 8), seed2);
    reg_write(16'(REG_SEED0 + 12), seed3);
    commit_snapshot();
    lanes_seed();
    w = lanes_step_w();
    $display("markov.uniform_all_ones: SEED2 = 0x%08h and SEED3 = 0x%08h give w[0] = 0x%04h", seed2, seed3, w);
    if (w != 16'hFFFF)
      fail("the seeds found with the model's lane_uniform do not give w = 0xFFFF by the specified generator");
    arm_generator();
    smp_sync();
    c0 = smp_cycle + 1;
    capture_start(0, c0);
    pulse(1'b1, 1'b0, 1'b0);
    run_finish(c0, 130);
    markov_predict_check(130, 0, path);
    if (path != OTHER_PATH)
      fail($sformatf("with w = 0xFFFF the chain went to state %0d, expected entry 15 to state %0d", path, OTHER_PATH));
    capture_on = 1'b0;
    disarm_generator();
  endtask

  // TEST ENVELOPE
  localparam int ENVELOPE_STATE = 6;

  // Own prediction of an envelope-only stream: GAIN.SHAPED = 0, a constant template and no class-A
  // draw, so every output shows the envelope word at the phase of its pair.
  task automatic envelope_check(input int c0, input int pairs, input string what);
    int          cycle;
    int          crossing;
    logic [31:0] phase;
    logic [31:0] word;
    logic [15:0] env;
    longint      ge;
    longint      out0;
    longint      out1;
    logic [32:0] expected;
    int          bad;
    int          first_index;
    bad = 0;
    first_index = -1;
    word = template_word_envelope();
    for (int k = 0; k < pairs; k++) begin
      cycle = c0 + START_LATENCY + k;
      crossing = -1;
      foreach (mains_cycles[i])
        if (mains_cycles[i] + 2 <= cycle - 6)
          crossing = i;
      if (crossing < 0) begin
        fail("bench: no mains crossing before the run");
        return;
      end
      phase = 32'(cycle - 6 - mains_cycles[crossing] - 2) * mains_increments[crossing];
      env = 16'(model.read_table(envelope_address(int'(phase[31:22]))));
      if (k == 0)
        first_index = int'(phase[31:22]);
      ge = (longint'($signed(committed[word_index(REG_GAIN)][31:16])) * longint'(env)) >>> 15;
      out0 = (ge * longint'($signed(word[15:0]))) >>> 14;
      out1 = (ge * longint'($signed(word[31:16]))) >>> 14;
      expected = {1'b1, sat16(out1), sat16(out0)};
      if (capture[capture_slot][START_LATENCY + k] != expected) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s pair %0d at envelope entry %0d: ports %09h, expected %09h",
                         what, k, phase[31:22], capture[capture_slot][START_LATENCY + k], expected));
      end
    end
    $display("envelope: %s starts at envelope entry %0d", what, first_index);
  endtask

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] template_word_envelope();
    return 32'h1000_2000;
  endfunction

  task automatic test_envelope();
    int c0;
    int z;

    // envelope-only stream
    begin_case("envelope.setup");
    coef_load(0, 0, coef_word(-4915, 2048, 1));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    markov_row(ENVELOPE_STATE, ENVELOPE_STATE, 24);
    for (int w = 0; w < 24; w++)
      table_write(burst_address(128 * ENVELOPE_STATE + w), template_word_envelope());
    for (int e = 0; e < 64; e++)
      table_write(envelope_address(e), 32'(16'h0200 * (e + 1)));
    reg_write(16'(REG_STATE0 + 4 * ENVELOPE_STATE), state_flags(1'b0, 1'b1, 1'b1, 23));
    reg_write(REG_BAND, 32'h0);
    reg_write(REG_GAIN, {16'h4000, 16'h0000});
    reg_write(REG_PHASE_INC, 32'h0008_0000);
    reg_write(REG_IMP, imp_word(ENVELOPE_STATE, 24, 0));
    reg_write(REG_LENGTH, 32'd60);
    seeds_write(32'h0E0E_0E0E);
    reg_write(REG_CTRL, 32'h1);
    commit();

    // run after a crossing
    begin_case("envelope.run_after_crossing");
    smp_sync();
    z = smp_cycle + 1;
    pulse(1'b0, 1'b0, 1'b1);
    pulse_at(z + 20, 1'b1, 1'b0, 1'b0);
    c0 = strobe_cycle;
    capture_start(0, c0);
    run_finish(c0, 60);
    envelope_check(c0, 60, "run 1");

    // stopped across a crossing, with a new increment that waits for the next one
    begin_case("envelope.idle_across_crossing");
    pulse_at(z + 250, 1'b0, 1'b0, 1'b1);
    reg_write(REG_PHASE_INC, 32'h0010_0000);
    commit();
    pulse_at(z + 250 + 150, 1'b1, 1'b0, 1'b0);
    c0 = strobe_cycle;
    capture_start(0, c0);
    pulse_at(c0 + 30, 1'b0, 1'b0, 1'b1);
    run_finish(c0, 60);
    envelope_check(c0, 60, "run 2, started between crossings");

    // disarmed, every gate closed, across a crossing
    begin_case("envelope.disarmed_across_crossing");
    disarm_generator();
    smp_sync();
    z = smp_cycle + 1;
    pulse(1'b0, 1'b0, 1'b1);
    smp_cycles(30);
    arm_generator();
    wait_cycle(z + 120);
    smp_sync();
    c0 = smp_cycle + 1;
    if (c0 > z + 150)
      fail("bench: arming took too long for the loaded envelope range");
    capture_start(0, c0);
    pulse(1'b1, 1'b0, 1'b0);
    run_finish(c0, 60);
    envelope_check(c0, 60, "run 3, after a crossing while disarmed");
    capture_on = 1'b0;
    disarm_generator();

    // one crossing pulse per mains cycle plays the whole table, its second half too
    begin_case("envelope.whole_cycle");
    // every entry that a 32-cycle mains period visits is written, the first half low and the second high
    for (int e = 0; e < 1024; e += 32)
      table_write(envelope_address(e), 32'((e < 512) ? 16'h0400 + 16'h0040 * (e / 32) : 16'h7000 - 16'h0100 * (e / 32)));
    reg_write(REG_PHASE_INC, 32'h0800_0000);
    arm_generator();
    smp_cycles(150);
    smp_sync();
    z = smp_cycle + 1;
    pulse(1'b0, 1'b0, 1'b1);
    pulse_at(z + 10, 1'b1, 1'b0, 1'b0);
    c0 = strobe_cycle;
    capture_start(0, c0);
    run_finish(c0, 60);
    capture_on = 1'b0;
    disarm_generator();
  endtask

  // TEST COMMIT CROSSING
  task automatic test_commit();
    int          c0;
    logic [31:0] value;
    int          commits;

    setup_basic(20);

    // commit, then a committed register in the next transfer
    begin_case("commit.write_in_next_transfer");
    reg_write(REG_CTRL, 32'h1);
    commit_snapshot();
    x_count = 0;
    xfer_add(REG_COMMIT, 1'b1, 32'h1);
    xfer_add(REG_LENGTH, 1'b1, 32'd33);
    ahb_run();
    shadow[word_index(REG_LENGTH)] = 32'd33;
    if (x_resp[0] != OKAY || x_resp[1] != OKAY)
      fail("commit and write got ERROR");
    if (x_waits[1] == 0)
      fail("a write to a committed register right after COMMIT did not wait");
    $display("commit.write_in_next_transfer: the write waited %0d cycles", x_waits[1]);
    commit_wait();
    commit_finish();
    run_checked(20, c0);
    reg_expect(REG_LENGTH, 32'd33);
    disarm_generator();
    arm_generator();
    run_checked(33, c0);
    disarm_generator();

    // committed register, then COMMIT in the next transfer
    begin_case("commit.write_then_commit");
    reg_write(REG_CTRL, 32'h1);
    x_count = 0;
    xfer_add(REG_LENGTH, 1'b1, 32'd25);
    xfer_add(REG_COMMIT, 1'b1, 32'h1);
    shadow[word_index(REG_LENGTH)] = 32'd25;
    commit_snapshot();
    ahb_run();
    commit_wait();
    commit_finish();
    run_checked(25, c0);

    // two events in consecutive sample clocks, for several offsets
    reg_write(REG_LENGTH, 32'd40);
    commit();
    for (int offset = -3; offset <= 3; offset++) begin
      // overrun and ignored start
      begin_case($sformatf("commit.events_overrun_and_ignored_%0d", offset));
      events_clear();
      smp_sync();
      c0 = smp_cycle + 1;
      pulse(1'b1, 1'b0, 1'b0);
      for (int cycle = c0 + 8; cycle <= c0 + 16; cycle++)
        pulse_at(cycle, cycle == c0 + 12 + offset, cycle == c0 + 10 || cycle == c0 + 11, 1'b0);
      run_finish(c0, 40);
      if (events_expected() != 5'b0_0111)
        fail("bench: the model did not see the run end, the overrun and the ignored start");
      events_check(5'h1F, "with overrun and ignored start close together");
    end
    for (int offset = -2; offset <= 2; offset++) begin
      // run end and ignored start
      begin_case($sformatf("commit.events_run_end_and_ignored_%0d", offset));
      events_clear();
      smp_sync();
      c0 = smp_cycle + 1;
      pulse(1'b1, 1'b0, 1'b0);
      pulse_at(c0 + 41 + offset, 1'b1, 1'b0, 1'b0);
      run_finish(c0, 40);
      if (events_expected() != 5'b0_0101)
        fail("bench: the model did not see the run end and the ignored start");
      events_check(5'h1F, "with run end and ignored start close together");
    end
    disarm_generator();

    // a sample reset after an odd and an even number of commits leaves the domain disarmed
    for (int count = 1; count <= 4; count++) begin
      // one to four commits, then a sample reset
      begin_case($sformatf("commit.smp_reset_after_%0d_commits", count));
      events_clear();
      arm_generator();
      commits = 1;
      while (commits < count) begin
        reg_write(REG_GAIN, {16'h0000, 16'(16'h2000 + commits)});
        commit();
        commits++;
      end
      fab_sync();
      reset_pulse(1'b1, 1'b0);
      armed = 1'b0;
      shadow[word_index(REG_CTRL)] = 32'h0;
      settle_after_reset();
      commit_snapshot();
      model_load_committed();
      expect_smp_reset = 1'b1;
      fab_cycles(50);
      status_check("after the sample reset");
      reg_expect(REG_CTRL, 32'h0);
      smp_sync();
      pulse(1'b1, 1'b0, 1'b0);
      smp_cycles(40);
      if (valid_last_cycle > strobe_cycle)
        fail("the generator ran after a sample reset");
      events_check(5'h1F, "after the sample reset");
    end

    // a commit while the sample domain is in reset completes at once
    begin_case("commit.during_smp_reset");
    events_clear();
    fab_sync();
    rst_smp_n = 1'b0;
    fab_cycles(6);
    reg_expect(REG_STATUS, 32'h1 << ST_SMP_RESET, 32'h1F);
    reg_write(REG_LENGTH, 32'd17);
    reg_expect(REG_LENGTH, 32'd17);
    reg_write(REG_COMMIT, 32'h1);
    fab_cycles(4);
    reg_expect(REG_STATUS, 32'h1 << ST_SMP_RESET, 32'h1F);
    begin
      logic resp;
      int   waits;
      ahb_write(markov_address(0, 3), 32'h0, resp, waits);
      if (resp != ERROR)
        fail("table write while the sample domain is in reset got OKAY");
      ahb_read(markov_address(0, 3), value, resp, waits);
      if (resp != ERROR)
        fail("table read while the sample domain is in reset got OKAY");
    end
    smp_sync();
    rst_smp_n = 1'b1;
    expect_smp_reset = 1'b1;
    settle_after_reset();
    commit_snapshot();
    model_load_committed();
    tables_check_all();
    arm_generator();
    run_checked(17, c0);
    events_check(5'b1_0111, "after the commit during the sample reset");
    disarm_generator();
  endtask

  // TEST RESETS
  logic [31:0] saved [33];
  logic [15:0] reset_targets [$];

  task automatic setup_resets();
    coef_load(0, 0, coef_word(-4915, 2048, 1));
    coef_load(1, 0, coef_word(2458, 1229, 1));
    coef_load(0, 1, coef_word(3277, 2867, 2));
    coef_load(1, 1, coef_word(-2458, 1638, 0));
    markov_row(0, 0, 24);
    for (int a = 0; a < 2; a++)
      alias_load(0, a, random_range(0, 65535), random_range(0, 65535), random_range(0, 65535));
    for (int w = 0; w < 8; w++)
      table_write(burst_address(w), random32());
    for (int w = 1024; w < 1028; w++)
      table_write(burst_address(w), random32());
    for (int e = 0; e < 8; e++)
      table_write(envelope_address(e), random32() & 32'hFFFF);
    reg_write(REG_BAND, {16'h0, 8'd1, 8'd0});
    reg_write(REG_GAIN, {16'h3000, 16'h2000});
    reg_write(REG_PHASE_INC, 32'h0004_0000);
    reg_write(REG_IMP, imp_word(0, 24, 0));
    reg_write(REG_STATE0, state_flags(1'b0, 1'b1, 1'b1, 7));
    reg_write(REG_LENGTH, 32'd30);
    seeds_write(32'h5EED_0000 + 32'(seed));
    commit();
    for (int i = 0; i < 33; i++)
      saved[i] = shadow[i];
    reset_targets = '{coef_address(0, 0, 0), coef_address(SECTIONS - 1, 1, 1), markov_address(0, 0), alias_address(0, 1, 1),
                      burst_address(0), burst_address(1027), envelope_address(0), coef_address(0, 0, 1),
                      markov_address(0, 9), burst_address(5)};
  endtask

  function automatic string kind_name(input int kind);
    if (kind == 0)
      return "smp";
    if (kind == 1)
      return "fab";
    return "both";
  endfunction

  function automatic string operation_name(input int operation);
    if (operation == 0)
      return "commit";
    if (operation == 1)
      return "status";
    return "table_write";
  endfunction

  // registers, tables, events, irq and generator after a reset
  task automatic reset_recover(input bit smp, input bit fab, input bit smp_strobe, input logic [15:0] target,
                               input logic [31:0] old_value, input logic [31:0] new_value, input bit write_ended,
                               input logic write_resp);
    logic [31:0] value;
    int          c0;
    settle_after_reset();
    armed = 1'b0;
    if (fab) begin
      for (int i = 0; i < 33; i++)
        if (i != word_index(REG_IRQ_ENABLE))
          shadow[i] = 32'h0;
      for (int offset = 'h04; offset <= 'h7C; offset += 4)
        if (offset != 'h08 && offset != 'h0C && offset != 'h10 && offset != 'h14 && offset != 'h2C)
          reg_expect(16'(offset), 32'h0);
      if (!smp) begin
        reg_expect(REG_EVENTS, 32'h0);
        run_count_check(last_run_pairs);
      end
    end
    else begin
      shadow[word_index(REG_CTRL)] = 32'h0;
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_LENGTH, saved[word_index(REG_LENGTH)]);
      reg_expect(REG_GAIN, saved[word_index(REG_GAIN)]);
      reg_expect(16'(REG_STATE0), saved[word_index(REG_STATE0)]);
      run_count_check(0);
    end
    commit_snapshot();
    model_load_committed();
    status_check("after the reset");
    if (smp && !fab) begin
      expect_smp_reset = 1'b1;
      events_check(smp_strobe ? 5'b1_0100 : 5'b1_0000, "after the sample reset");
    end

    // restore the configuration that a fabric reset cleared
    if (fab) begin
      for (int offset = 'h18; offset <= 'h7C; offset += 4)
        if (offset != 'h2C)
          reg_write(16'(offset), saved[offset / 4]);
      commit();
    end

    // the table word in flight is whole, old or new, and no other word has changed
    if (target != 16'h0) begin
      begin
        logic [31:0] got;
        logic        resp;
        int          waits;
        ahb_read(target, got, resp, waits);
        if (resp != OKAY)
          fail($sformatf("table read of 0x%04h after the reset got ERROR", target));
        else if (got == (new_value & table_mask(target))) begin
          model.write_table(target, new_value);
          $display("table write in flight: made (response %s)", write_ended ? (write_resp ? "ERROR" : "OKAY") : "none");
        end
        else if (got == old_value) begin
          if (write_ended && write_resp == OKAY)
            fail($sformatf("table write to 0x%04h ended OKAY but was not made", target));
          $display("table write in flight: dropped (response %s)", write_ended ? (write_resp ? "ERROR" : "OKAY") : "none");
        end
        else begin
          fail($sformatf("table word 0x%04h reads 0x%08h after the reset, neither old 0x%08h nor new 0x%08h",
                         target, got, old_value, new_value & table_mask(target)));
        end
      end
    end
    tables_check_all();

    // later status and interrupts
    reg_write(REG_IRQ_ENABLE, 32'h1 << EV_START_IGNORED);
    events_clear();
    smp_sync();
    pulse(1'b1, 1'b0, 1'b0);
    events_check(5'h1F, "after an ignored start following the reset");
    events_clear();
    fab_cycles(2);
    if (irq != 1'b0)
      fail("irq high after the events were cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // the generator still runs, and after a sample reset the phase is zero until the first crossing
    reg_write(REG_LENGTH, 32'd30);
    arm_generator();
    run_checked(30, c0, smp ? 0 : 20);
    run_count_check(30);
    disarm_generator();
    events_clear();
  endtask

  task automatic reset_wait(input realtime t, input bit smp_edge, input real sub_cycle);
    if (smp_edge) begin
      #(t - $realtime);
      @(posedge clk_smp);
      #(sub_cycle);
    end
    else begin
      #(t + sub_cycle - $realtime);
    end
  endtask

  // Issues one transfer between the clocks and hits it with a reset a given number of sample cycles
  // after its start. Operation 0 is an arm commit, 1 a status event, 2 a table write.
  task automatic reset_during(input int kind, input int operation, input int offset, input int target_index);
    bit          smp;
    bit          fab;
    bit          smp_strobe;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime     t0;
    bit          write_ended;
    logic        write_resp;
    real         sub_cycle;
    smp = (kind != 1);
    // Even offsets assert just after a clock edge, which gives pulses of exactly 160 ns. A sample reset
    // timed from a clk_fab edge waits for the next clk_smp edge first, because the fabric phase varies.
    sub_cycle = (offset % 2 == 0) ? 1.0 : 3.0;
    fab = (kind != 0);
    smp_strobe = (operation == 0) && smp;
    target = 16'h0;
    old_value = 32'h0;
    new_value = 32'h0;
    write_ended = 1'b0;
    write_resp = OKAY;
    // reset in one cycle of a crossing transfer
    begin_case($sformatf("resets.%s_during_%s_cycle_%0d", kind_name(kind), operation_name(operation), offset));
    if (operation == 0) begin
      reg_write(REG_CTRL, 32'h1);
      commit_snapshot();
      fab_sync();
      t0 = $realtime - 1.0 + fab_period;
      x_count = 0;
      xfer_add(REG_COMMIT, 1'b1, 32'h1);
      fork
        ahb_run();
        begin
          reset_wait(t0 + real'(offset) * smp_period, smp, sub_cycle);
          reset_pulse(smp, fab, 160.0, smp_strobe, fab);
        end
      join
    end
    else if (operation == 1) begin
      smp_sync();
      pulse(1'b1, 1'b0, 1'b0);
      t0 = strobe_edge_time;
      reset_wait(t0 + real'(offset) * smp_period, 1'b0, sub_cycle);
      reset_pulse(smp, fab, 160.0, 1'b0, fab);
    end
    else begin
      target = reset_targets[target_index % reset_targets.size()];
      old_value = model.read_table(target);
      new_value = random32() & table_mask(target);
      fab_sync();
      t0 = $realtime - 1.0 + fab_period;
      x_count = 0;
      xfer_add(target, 1'b1, new_value);
      fork
        begin
          ahb_run();
          write_ended = x_done[0];
          write_resp = x_resp[0];
        end
        begin
          reset_wait(t0 + real'(offset) * smp_period, smp, sub_cycle);
          reset_pulse(smp, fab, 160.0, 1'b0, fab);
        end
      join
    end
    reset_recover(smp, fab, smp_strobe, target, old_value, new_value, write_ended, write_resp);
  endtask

  // reset in the middle of a run, strobes and bus traffic
  task automatic reset_mid_traffic(input int kind, input int order);
    bit smp;
    bit fab;
    int c0;
    int polls;
    logic [31:0] value;
    smp = (kind != 1);
    fab = (kind != 0);
    // reset during a run
    begin_case($sformatf("resets.%s_mid_traffic_%0d", kind_name(kind), order));
    reg_write(REG_LENGTH, 32'd0);
    saved[word_index(REG_LENGTH)] = 32'd0;
    arm_generator();
    smp_sync();
    pulse(1'b0, 1'b0, 1'b1);
    smp_cycles(4);
    pulse(1'b1, 1'b0, 1'b0);
    c0 = strobe_cycle;
    traffic_on = 1'b1;
    fork
      traffic(17, 90);
    join_none
    polls = random_range(8, 30);
    for (int i = 0; i < polls; i++)
      status_read(value);
    // The model learns where a fabric reset cut the run only afterwards, and cannot take back a band
    // step that it has already applied to a pair before the cut. Band steps therefore stop here.
    if (fab && !smp) begin
      cut_pending = 1'b1;
      traffic_band_steps = 1'b0;
    end
    #(real'(random_range(0, 18)) + 0.25);
    if (kind == 2 && order == 1) begin
      rst_smp_n = 1'b0;
      smp_sync();
      reset_pulse(1'b0, 1'b1, 160.0, 1'b0, 1'b1);
      smp_sync();
      rst_smp_n = 1'b1;
    end
    else begin
      reset_pulse(smp, fab, 160.0 + real'(random_range(0, 200)), 1'b0, fab, (kind == 2 && order == 2) ? 40.0 : 0.0);
    end
    // A mains crossing after the release would load an increment that the model gets only later.
    traffic_on = 1'b0;
    smp_cycles(100);
    traffic_band_steps = 1'b1;
    smp_cycles(4);
    if (fab && !smp) begin
      resolve_cut();
      model.disarm();
      armed = 1'b0;
    end
    else begin
      last_run_pairs = 0;
    end
    reset_recover(smp, fab, 1'b0, 16'h0, 32'h0, 32'h0, 1'b0, OKAY);
    saved[word_index(REG_LENGTH)] = 32'd30;
  endtask

  // A sample reset asserted in a given cycle of a run that reads every table: the fetch after the start
  // swap, the Markov row scan, an alias entry and an envelope word in every pair, and the burst template
  // in pairs 0 to 7. Odd cycles assert it 5 ns after the edge, even ones 1 ns after.
  task automatic reset_during_reads(input int offset);
    int c0;
    // sample reset while the tables are read
    begin_case($sformatf("resets.smp_during_reads_cycle_%0d", offset));
    reg_write(REG_LENGTH, 32'd0);
    saved[word_index(REG_LENGTH)] = 32'd0;
    arm_generator();
    start_after_mains(c0, 4);
    wait_cycle(c0 + offset);
    #(offset % 2 == 1 ? 4.0 : 0.0);
    reset_pulse(1'b1, 1'b0);
    smp_cycles(20);
    last_run_pairs = 0;
    reset_recover(1'b1, 1'b0, 1'b0, 16'h0, 32'h0, 32'h0, 1'b0, OKAY);
    saved[word_index(REG_LENGTH)] = 32'd30;
  endtask

  task automatic test_resets(input int kind);
    int c0;
    // tables and configuration for the reset cases
    begin_case("resets.setup");
    setup_resets();
    arm_generator();
    run_checked(30, c0);
    disarm_generator();
    for (int order = 0; order < 3; order++)
      reset_mid_traffic(kind, order);
    if (kind == 0)
      for (int offset = 1; offset <= 14; offset++)
        reset_during_reads(offset);
    for (int offset = 0; offset < 16; offset++)
      reset_during(kind, 0, offset, 0);
    if (kind != 2)
      for (int offset = 0; offset < 16; offset++)
        reset_during(kind, 1, offset, 0);
    for (int offset = 0; offset < 20; offset++)
      reset_during(kind, 2, offset, offset + seed);
  endtask

  // TEST FABRIC RESET AFTER A COMMIT
  // A COMMIT with every word unchanged while a run streams, and rst_fab_n falling a given time after
  // the end of its data phase. The run must stop as on a disarm with every pair that leaves it whole.
  task automatic fab_reset_after_commit(input real delay);
    int      c0;
    realtime data_end;
    begin_case($sformatf("commit_fab_reset.after_%0.1f_ns", delay));
    arm_generator();
    start_after_mains(c0);
    wait_cycle(c0 + 40);

    // commit and fabric reset
    cut_pending = 1'b1;
    commit_snapshot();
    fab_sync();
    x_count = 0;
    xfer_add(REG_COMMIT, 1'b1, 32'h1);
    ahb_run();
    data_end = x_end_time[0];
    if (x_resp[0] != OKAY || x_waits[0] != 0)
      fail($sformatf("COMMIT during the run took %0d wait states, response %0b", x_waits[0], x_resp[0]));
    #(data_end + delay - $realtime);
    reset_pulse(1'b0, 1'b1, 160.0);
    smp_cycles(40);
    resolve_cut();
    model.disarm();
    armed = 1'b0;

    // state after the reset
    settle_after_reset();
    for (int i = 0; i < 33; i++)
      shadow[i] = 32'h0;
    commit_snapshot();
    model_load_committed();
    status_check("after the fabric reset");
    reg_expect(REG_EVENTS, 32'h0);
    run_count_check(last_run_pairs);
    events_rebase();

    // configuration again
    for (int offset = 'h18; offset <= 'h7C; offset += 4)
      if (offset != 'h2C)
        reg_write(16'(offset), saved[offset / 4]);
  endtask

  task automatic test_commit_fab_reset();
    begin_case("commit_fab_reset.setup");
    setup_resets();
    for (int b = 2; b < 8; b++) begin
      coef_load(0, b, coef_word(-4500 + 400 * b, 1300 + 150 * b, b % 3));
      coef_load(1, b, coef_word(2458 - 300 * b, 1229 + 100 * b, 1));
    end
    reg_write(REG_BAND, 32'h0000_0700);
    reg_write(REG_GAIN, 32'h4000_4000);
    reg_write(REG_LENGTH, 32'd0);
    commit();
    for (int i = 0; i < 33; i++)
      saved[i] = shadow[i];
    for (int step = 1; step <= 24; step++)
      fab_reset_after_commit(2.5 * real'(step));
  endtask

  // TEST BAND COMMITTED WHILE ARMED
  // Bands BAND_LOW to BAND_HIGH each have their own coefficients, and every band that a run below can
  // step to lies in that range.
  localparam int BAND_LOW = 'h38;
  localparam int BAND_HIGH = 'h5F;
  localparam int BAND_PAIRS = 100;

  function automatic logic [31:0] band_word(input int band);
    return {16'h0, 8'(band), 8'(band)};
  endfunction

  // run with a band step every 10 cycles inside the band-step window, then STATUS.BAND
  task automatic band_run(input string what);
    int c0;
    start_after_mains(c0);
    for (int cycle = c0 + 3 + DEPTH; cycle <= c0 + 1 + DEPTH + BAND_PAIRS; cycle += 10)
      pulse_at(cycle, 1'b0, 1'b1, 1'b0);
    run_finish(c0, BAND_PAIRS);
    status_check(what);
  endtask

  task automatic band_rearm(input int first);
    if (armed)
      disarm_generator();
    reg_write(REG_BAND, band_word(first));
    arm_generator();
  endtask

  task automatic test_commit_band();
    int c0;
    begin_case("commit_band.setup");
    setup_basic(BAND_PAIRS);
    for (int b = BAND_LOW; b <= BAND_HIGH; b++) begin
      coef_load(0, b, coef_word(-4500 + 31 * b, 1300 + 6 * b, b % 3));
      coef_load(1, b, coef_word(2458 - 17 * b, 1229 + 3 * b, 1));
    end
    reg_write(REG_GAIN, 32'h0000_4000);
    commit();

    // commit right behind the arm
    begin_case("commit_band.after_arm");
    reg_write(REG_BAND, band_word('h40));
    reg_write(REG_CTRL, 32'h1);
    commit_snapshot();
    x_count = 0;
    xfer_add(REG_COMMIT, 1'b1, 32'h1);
    xfer_add(REG_BAND, 1'b1, band_word('h3C));
    xfer_add(REG_COMMIT, 1'b1, 32'h1);
    ahb_run();
    if (x_resp[0] != OKAY || x_resp[1] != OKAY || x_resp[2] != OKAY)
      fail("arm commit, BAND write or second commit got ERROR");
    commit_wait();
    commit_finish();
    shadow[word_index(REG_BAND)] = band_word('h3C);
    commit_snapshot();
    commit_finish();
    smp_cycles(20);
    band_run("after a BAND commit behind the arm");

    // commit in state ready
    begin_case("commit_band.ready");
    band_rearm('h44);
    reg_write(REG_BAND, band_word('h50));
    commit();
    smp_cycles(20);
    band_run("after a BAND commit in state ready");

    // commit around the end of a run, from before the end-of-run fetch to after it
    for (int offset = -10; offset <= 6; offset += 2) begin
      begin_case($sformatf("commit_band.run_end_%0d", offset));
      band_rearm('h48);
      reg_write(REG_BAND, band_word('h40));
      start_after_mains(c0);
      for (int cycle = c0 + 3 + DEPTH; cycle <= c0 + 1 + DEPTH + BAND_PAIRS; cycle += 10)
        pulse_at(cycle, 1'b0, 1'b1, 1'b0);
      wait_cycle(c0 + BAND_PAIRS + DEPTH + offset);
      commit_snapshot();
      x_count = 0;
      xfer_add(REG_COMMIT, 1'b1, 32'h1);
      ahb_run();
      run_finish(c0, BAND_PAIRS);
      commit_wait();
      commit_finish();
      smp_cycles(20);
      band_run("after a BAND commit at the end of a run");
    end
    disarm_generator();
  endtask

  // TEST LENGTH COMMITTED DURING A RUN
  task automatic test_commit_length();
    int c0;
    begin_case("commit_length.setup");
    setup_basic(600);
    arm_generator();

    // LENGTH below the pairs already generated
    begin_case("commit_length.below_count");
    events_clear();
    start_after_mains(c0);
    wait_cycle(c0 + 200);
    reg_write(REG_LENGTH, 32'd50);
    commit();
    run_finish(c0, 600);
    events_check(5'h1F, "after a run whose LENGTH was lowered");
    run_count_check(600);

    // next run takes the new LENGTH
    begin_case("commit_length.next_run");
    events_clear();
    run_checked(50, c0);
    events_check(5'h1F, "after the run of the new LENGTH");
    run_count_check(50);
    disarm_generator();
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    localparam int PAIRS = 1100;
    int      c0;
    realtime idle_start;
    realtime idle_end;
    longint  valid_before;
    real     msps;
    int      a1;
    int      a2;

    // full configuration
    begin_case("workload.setup");
    // eight bands of stable sections
    for (int b = 0; b < 8; b++) begin
      a1 = -6500 + 1800 * b;
      a2 = 1200 + 250 * b;
      coef_load(0, b, coef_word(a1, a2, b % 3));
      coef_load(1, b, coef_word(-a1 / 2, 3300 - 200 * b, 0));
    end
    // chain: 0 class-A, 1 burst and envelope, 2 class-A and envelope, 3 quiet
    table_write(markov_address(0, 0), markov_word('h5000, 1, 40));
    table_write(markov_address(0, 1), markov_word('hA000, 2, 30));
    table_write(markov_address(0, 2), markov_word('hE000, 3, 60));
    for (int j = 3; j < 16; j++)
      table_write(markov_address(0, j), markov_word(0, 0, 24));
    table_write(markov_address(1, 0), markov_word('h8000, 2, 50));
    table_write(markov_address(1, 1), markov_word('hFFFF, 3, 24));
    for (int j = 2; j < 16; j++)
      table_write(markov_address(1, j), markov_word(0, 0, 35));
    table_write(markov_address(2, 0), markov_word('h6000, 0, 45));
    table_write(markov_address(2, 1), markov_word('hC000, 1, 32));
    for (int j = 2; j < 16; j++)
      table_write(markov_address(2, j), markov_word(0, 3, 28));
    table_write(markov_address(3, 0), markov_word('hB000, 0, 70));
    for (int j = 1; j < 16; j++)
      table_write(markov_address(3, j), markov_word(0, 2, 26));
    for (int a = 0; a < 16; a++) begin
      alias_load(0, a, random_range(0, 65535), random_range('h3000, 'h8000), random_range('h0800, 'h1800));
      alias_load(2, a, random_range(0, 65535), random_range('h2000, 'h6000), random_range('h0400, 'h1000));
    end
    for (int w = 0; w < 32; w++)
      table_write(burst_address(128 + w), {16'(random_range(-9000, 9000)), 16'(random_range(-9000, 9000))});
    for (int e = 0; e < 64; e++)
      table_write(envelope_address(e), 32'('h2000 + 16'(round_real(24000.0 * $sin(3.14159265 * real'(e) / 64.0)))));
    reg_write(REG_STATE0, state_flags(1'b1, 1'b0, 1'b0, 0));
    reg_write(REG_STATE0 + 16'h4, state_flags(1'b0, 1'b1, 1'b1, 31));
    reg_write(REG_STATE0 + 16'h8, state_flags(1'b1, 1'b0, 1'b1, 0));
    reg_write(REG_STATE0 + 16'hC, 32'h0);
    reg_write(REG_BAND, {16'h0, 8'd7, 8'd0});
    reg_write(REG_GAIN, {16'h2000, 16'h1800});
    reg_write(REG_PHASE_INC, 32'd335544);
    reg_write(REG_IMP, imp_word(0, 40, 0));
    reg_write(REG_LENGTH, 32'(PAIRS));
    seeds_write(32'h600D_5EED);
    commit();
    tables_check_all();

    // idle: generator stopped, clocks running, bus idle, mains crossings going on
    begin_case("workload.idle");
    events_clear();
    smp_sync();
    pulse(1'b0, 1'b0, 1'b1);
    ahb_idle();
    idle_start = $realtime;
    smp_cycles(300);
    valid_before = valid_total;
    smp_cycles(2);
    idle_end = $realtime;
    if (valid_total != valid_before)
      fail("output during the idle window");
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    // full load
    begin_case("workload.full_load");
    arm_generator();
    smp_sync();
    pulse(1'b0, 1'b0, 1'b1);
    smp_cycles(20);
    c0 = smp_cycle + 1;
    pulse(1'b1, 1'b0, 1'b0);
    valid_before = valid_total;
    for (int t = 1; t <= PAIRS + 12; t++) begin
      if (t % 780 == 0)
        pulse(1'b0, 1'b0, 1'b1);
      else if (t % 37 == 0 && t < PAIRS)
        pulse(1'b0, 1'b1, 1'b0);
      else
        smp_sync();
    end
    run_finish(c0, PAIRS);
    msps = 2.0 * real'(valid_total - valid_before) / ((valid_fall_time - valid_rise_time) / 1000.0);
    $display("FIGURE load_start_ns %0.1f", valid_rise_time);
    $display("FIGURE load_end_ns %0.1f", valid_fall_time);
    $display("FIGURE stream_msps %0.1f", msps);
    if (msps < 200.0)
      fail($sformatf("stream rate %0.1f MS/s below 200", msps));
    if (valid_fall_time - valid_rise_time < 10000.0)
      fail("full-load window shorter than 10 us");
    $display("workload: %0d pairs, %0d overruns, band %0d at the end, chain states visited 0x%04h", PAIRS,
             model.overrun_count() - base_overruns, model.active_band(), chain_states(PAIRS));
    if (chain_states(PAIRS) != 16'h000F)
      fail("the chain did not visit all four states of the workload");
    events_check(5'h1F, "after the workload");
    status_check("after the workload");
    run_count_check(PAIRS);
    disarm_generator();
  endtask

  // TEST LANES
  // Sums of the samples at the ports over one run, for the statistics of two lanes.
  task automatic lanes_statistics(input int c0, input int pairs, input string what);
    real sum [2];
    real squares [2];
    real mean;
    real sigma;
    int  largest;
    int  value;
    for (int i = 0; i < 2; i++) begin
      sum[i] = 0.0;
      squares[i] = 0.0;
    end
    largest = 0;
    wait_cycle(c0 + START_LATENCY);
    for (int k = 0; k < pairs; k++) begin
      for (int i = 0; i < 2; i++) begin
        value = int'($signed(i == 0 ? dac_data0 : dac_data1));
        sum[i] += real'(value);
        squares[i] += real'(value) * real'(value);
        if (value > largest || -value > largest)
          largest = (value < 0) ? -value : value;
      end
      smp_sync();
    end
    for (int i = 0; i < 2; i++) begin
      mean = sum[i] / real'(pairs);
      sigma = $sqrt(squares[i] / real'(pairs) - mean * mean);
      $display("lanes: %s sample %0d: mean %0.1f, standard deviation %0.1f LSB", what, i, mean, sigma);
      if (mean > 300.0 || mean < -300.0 || sigma < 3850.0 || sigma > 4350.0)
        fail($sformatf("%s sample %0d: mean %0.1f and deviation %0.1f, expected 0 and 4096", what, i, mean, sigma));
    end
    if (largest > 20074)
      fail($sformatf("%s: a sample of magnitude %0d, above the largest of the inverse CDF", what, largest));
  endtask

  // The first uniform of a lane is an affine function of its seed over GF(2), so a seed that gives
  // chosen uniform bits is found by elimination on the images of the unit seeds.
  function automatic logic [31:0] seed_for_uniform(input logic [31:0] want, input logic [31:0] care, output bit found);
    logic [31:0] base;
    logic [31:0] column [32];
    logic [31:0] rows [32];
    logic        rhs [32];
    int          pivot [32];
    int          count;
    int          rank;
    int          row;
    logic [31:0] swap_row;
    logic        swap_rhs;
    logic [31:0] seed;
    base = model.lane_uniform(32'h0, 1);
    for (int j = 0; j < 32; j++)
      column[j] = model.lane_uniform(32'h1 << j, 1) ^ base;
    count = 0;
    for (int b = 0; b < 32; b++)
      if (care[b]) begin
        for (int j = 0; j < 32; j++)
          rows[count][j] = column[j][b];
        rhs[count] = want[b] ^ base[b];
        count++;
      end
    rank = 0;
    for (int col = 0; col < 32 && rank < count; col++) begin
      row = -1;
      for (int i = rank; i < count; i++)
        if (row < 0 && rows[i][col])
          row = i;
      if (row < 0)
        continue;
      swap_row = rows[row];
      rows[row] = rows[rank];
      rows[rank] = swap_row;
      swap_rhs = rhs[row];
      rhs[row] = rhs[rank];
      rhs[rank] = swap_rhs;
      for (int i = 0; i < count; i++)
        if (i != rank && rows[i][col]) begin
          rows[i] = rows[i] ^ rows[rank];
          rhs[i] = rhs[i] ^ rhs[rank];
        end
      pivot[rank] = col;
      rank++;
    end
    found = 1'b1;
    for (int i = rank; i < count; i++)
      if (rhs[i])
        found = 1'b0;
    seed = random32();
    for (int i = 0; i < rank; i++)
      seed[pivot[i]] = 1'b0;
    for (int i = 0; i < rank; i++)
      seed[pivot[i]] = rhs[i] ^ (^(rows[i] & seed));
    if (found && ((model.lane_uniform(seed, 1) ^ want) & care) != 32'h0)
      found = 1'b0;
    return seed;
  endfunction

  // segment of the inverse CDF that a uniform falls in
  function automatic int uniform_segment(input logic [31:0] uniform);
    logic [18:0] tail;
    int          z;
    tail = ~uniform[30:12];
    if (tail == 19'h0)
      return 76;
    z = 0;
    while (!tail[18 - z])
      z++;
    tail = tail << z;
    return 4 * z + int'(tail[17:16]);
  endfunction

  // Uniform bits that put the inverse CDF in a segment: the tail distance t = ~u[30:12] has its
  // leading one at bit 18 - z and the two bits after it equal to sub. Segment 76 is t = 0.
  function automatic bit segment_uniform(input int segment, input bit negative, output logic [31:0] want,
                                         output logic [31:0] care);
    int z;
    int sub;
    logic [18:0] tail;
    logic [18:0] tail_care;
    z = segment / 4;
    sub = segment % 4;
    if (segment == 76) begin
      tail = 19'h0;
      tail_care = 19'h7FFFF;
    end
    else begin
      if (z > 18 || (z == 17 && sub % 2 == 1) || (z == 18 && sub != 0))
        return 1'b0;
      tail = 19'h0;
      tail_care = 19'h0;
      for (int b = 18; b >= 18 - z; b--)
        tail_care[b] = 1'b1;
      tail[18 - z] = 1'b1;
      for (int b = 0; b < 2; b++)
        if (18 - z - 1 - b >= 0) begin
          tail_care[18 - z - 1 - b] = 1'b1;
          tail[18 - z - 1 - b] = (b == 0) ? sub[1] : sub[0];
        end
    end
    want = {negative, ~tail, 12'h0};
    care = {1'b1, tail_care, 12'h0};
    return 1'b1;
  endfunction

  task automatic test_lanes();
    localparam int PAIRS = 3000;
    int          c0;
    int          segment;
    int          reachable [$];
    logic [31:0] want;
    logic [31:0] care;
    logic [31:0] seed;
    bit          found;
    int          rails;

    // identity sections and a class-A draw of scale 1.0
    begin_case("lanes.setup");
    coef_load(0, 0, 64'h0);
    coef_load(1, 0, 64'h0);
    markov_row(0, 0, 4095);
    for (int a = 0; a < 16; a++)
      alias_load(0, a, random_range(0, 65535), 'h1000, 'h1000);
    reg_write(REG_STATE0, state_flags(1'b1, 1'b0, 1'b0, 0));
    reg_write(REG_BAND, 32'h0);
    reg_write(REG_IMP, imp_word(0, 4095, 0));
    reg_write(REG_LENGTH, 32'(PAIRS));
    seeds_write(32'h1A2B_3C4D);

    // lanes 0 and 1 through the shaper
    begin_case("lanes.shaped");
    reg_write(REG_GAIN, {16'h0000, 16'h4000});
    arm_generator();
    start_after_mains(c0);
    lanes_statistics(c0, PAIRS, "lanes 0 and 1");
    run_finish(c0, PAIRS);

    // lanes 2 and 3 through the class-A draw
    begin_case("lanes.impulse");
    reg_write(REG_GAIN, {16'h4000, 16'h0000});
    commit();
    start_after_mains(c0);
    lanes_statistics(c0, PAIRS, "lanes 2 and 3");
    run_finish(c0, PAIRS);
    disarm_generator();

    // sections in saturation
    // Full-scale fields, not derived from a1 and a2, hold section 0 in a cycle between the rails. The sums
    // of section 1 then come near 2^30 in magnitude, where bit 30 of its carry-save pair decides the sign.
    begin_case("lanes.full_scale_sections");
    coef_load(0, 0, {8'd0, 14'd0, 14'(-8192), 14'(-2048), 14'(-8192)});
    coef_load(1, 0, {8'd0, 14'(-2048), 14'(8191), 14'(2048), 14'(8191)});
    reg_write(REG_GAIN, {16'h0000, 16'h4000});
    reg_write(REG_LENGTH, 32'd64);
    arm_generator();
    start_after_mains(c0);
    wait_cycle(c0 + START_LATENCY);
    rails = 0;
    for (int k = 0; k < 64; k++) begin
      if (dac_data0 == 16'h7FFF || dac_data0 == 16'h8000)
        rails++;
      if (dac_data1 == 16'h7FFF || dac_data1 == 16'h8000)
        rails++;
      smp_sync();
    end
    run_finish(c0, 64);
    disarm_generator();
    $display("lanes.full_scale_sections: %0d of 128 samples at a rail", rails);
    if (rails < 64)
      fail($sformatf("full-scale coefficients put only %0d of 128 samples at a rail", rails));
    coef_load(0, 0, 64'h0);
    coef_load(1, 0, 64'h0);

    // every reachable segment of the inverse CDF in the first pair, on every lane
    begin_case("lanes.inverse_cdf_segments");
    reg_write(REG_LENGTH, 32'd2);
    reachable.delete();
    for (int segment = 0; segment < 77; segment++)
      if (segment_uniform(segment, 1'b0, want, care))
        reachable.push_back(segment);
    for (int i = 0; i < reachable.size(); i += 2) begin
      for (int lane = 0; lane < 4; lane++) begin
        segment = reachable[(i + lane % 2) % reachable.size()];
        void'(segment_uniform(segment, random32() & 1, want, care));
        seed = seed_for_uniform(want, care, found);
        if (!found || uniform_segment(model.lane_uniform(seed, 1)) != segment)
          fail($sformatf("bench: no seed puts lane %0d in segment %0d", lane, segment));
        reg_write(16'(REG_SEED0 + 4 * lane), seed);
      end
      for (int path = 0; path < 2; path++) begin
        reg_write(REG_GAIN, path == 0 ? {16'h0000, 16'h4000} : {16'h4000, 16'h0000});
        arm_generator();
        start_after_mains(c0);
        run_finish(c0, 2);
        disarm_generator();
      end
    end
    $display("lanes.inverse_cdf_segments: %0d reachable segments, each in the first pair of every lane", reachable.size());
  endtask

  // MAIN
  task automatic watchdog();
    #(watchdog_ns);
    $display("watchdog: no verdict after %0.0f ns in case %s", watchdog_ns, case_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  endtask

  task automatic main_sequence();
    power_up();
    case (test_name)
      "registers":   test_registers();
      "tables":      test_tables();
      "latency":     test_latency();
      "band_window": test_band_window();
      "markov":      test_markov();
      "envelope":    test_envelope();
      "commit": begin
        test_commit();
        test_commit_band();
        test_commit_length();
        test_commit_fab_reset();
      end
      "resets_smp":  test_resets(0);
      "resets_fab":  test_resets(1);
      "resets_both": test_resets(2);
      "workload":    test_workload();
      "lanes":       test_lanes();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase
    smp_cycles(50);
    finish_bench();
  endtask

  // seed of a run without +seed, from the name of its test
  function automatic int name_seed(input string name);
    logic [31:0] hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
    return 100 + int'(hash % 32'd9900);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(test_name);
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 10.0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("fab_period_ns=%f", fab_period))
      fab_period = 20.0;
    if (random_state == 32'h0)
      random_state = 32'h1;
    // The fabric phase is drawn in steps of 0.1 ns over a whole fabric period, 40 ps off the grid. The bench
    // times some actions from clk_fab edges plus whole or quarter nanoseconds, and the offset keeps them
    // off the clk_smp edges, where the order of events would decide.
    fab_offset = 0.04 + 0.1 * real'(random_range(0, $rtoi(fab_period * 10.0) - 1));
    $display("nsg_tb: test %s, seed %0d, clk_smp %0.2f ns, clk_fab %0.2f ns, fabric offset %0.2f ns",
             test_name, seed, smp_period, fab_period, fab_offset);
    fork
      smp_clock();
      fab_clock();
      ahb_server();
      bus_server();
      watchdog();
      main_sequence();
    join_none
  end

endmodule

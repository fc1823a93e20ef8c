// Spectrum shaper: cascaded sections with double-buffered coefficients.
module nsg_shaper #(
  parameter int SECTIONS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ram_rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic                coef_enable,   // armed, or a table access
  input  logic                fetch,         // coefficient address loads band
  input  logic [7:0]          band,
  input  logic                swap,          // active words load the shadows
  input  logic                pre_valid,     // section 0 computes a pair in the next cycle
  input  logic                pre_first,     // and that pair starts a run
  input  logic [15:0]         x0,
  input  logic [15:0]         x1,
  output logic                y_pre_valid,   // the last section computes a pair
  output logic                y_valid,       // y0 and y1 hold a pair
  output logic [15:0]         y0,
  output logic [15:0]         y1,
  input  logic                table_access,
  input  logic [SECTIONS-1:0] table_select,
  input  logic                table_write,
  input  logic                table_high,    // bits 63:32 of the word
  input  logic [7:0]          table_word,
  input  logic [31:0]         table_wdata,
  output logic [31:0]         table_rdata
);

  // COEFFICIENT CLOCKS
  // The active words sit on a fine gate under the coefficient gate, opened
  // by the swap itself.
  logic coef_clk;
  logic active_clk;

  nsg_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_enable),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  nsg_clock_gate u_active_gate (
    .clk       (coef_clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // STAGE ENABLES
  // busy[t] is high in the cycles in which stage t takes a pair, and
  // starting[t] in the cycle of the first pair of a run. One section has a
  // feed stage in front (stage 0). At two sections stage 2s is the feed
  // stage of section s and stage 2s+1 its recursion.
  localparam bit FEED_EACH = SECTIONS == 2;
  localparam int PAD = (SECTIONS < 2) ? 1 : 0;
  localparam int STAGES = FEED_EACH ? 2 * SECTIONS : SECTIONS + PAD;

  logic [STAGES-1:0] busy;
  logic [STAGES-1:0] starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      starting <= '0;
      y_valid <= 1'b0;
    end else begin
      busy <= STAGES'({busy, pre_valid});
      starting <= STAGES'({starting, pre_first});
      y_valid <= busy[STAGES-1];
    end
  end

  assign y_pre_valid = busy[STAGES-1];

  // TABLE PORT
  // A fetch wins over a table access in the same cycle. Reads are captured
  // two cycles after the access. The read data come from the capture
  // register, which is also the shadow word, so they hold only until the
  // next read or fetch of that section.
  logic [SECTIONS-1:0] select_q;
  logic                high_q;
  logic [SECTIONS-1:0] read_started;
  logic [SECTIONS-1:0] read_done;
  logic [SECTIONS-1:0] access;
  logic                write;
  logic [7:0]          address;

  assign write = table_access & table_write & ~fetch;
  assign address = fetch ? band : table_word;
  assign access = {SECTIONS{fetch}} | (table_select & {SECTIONS{table_access}});

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      high_q <= 1'b0;
      read_started <= '0;
      read_done <= '0;
    end else begin
      if (table_access) begin
        select_q <= table_select;
        high_q <= table_high;
      end
      read_started <= access & {SECTIONS{~write}};
      read_done <= read_started;
    end
  end

  // SECTION CHAIN
  // The states of a section are cleared in the cycle before it takes the
  // first pair of a run, so that the recursion carries no first-pair mask.
  // A section with a feed stage takes its pairs one cycle early into it, and
  // at two sections the feed stage of section 1 takes the registered states
  // of section 0.
  localparam bit FEED_STAGE = (PAD == 1) || FEED_EACH;
  localparam int FEED_CLOCKS = FEED_EACH ? SECTIONS : 1;

  logic [STAGES:0]        clearing;
  logic                   load;
  logic [FEED_CLOCKS-1:0] feed_clk;
  logic [15:0]            chain0 [SECTIONS+1];
  logic [15:0]            chain1 [SECTIONS+1];
  logic [31:0]            table_half [SECTIONS];

  assign clearing = {starting, pre_first};
  assign load = coef_enable & swap;
  assign chain0[0] = x0;
  assign chain1[0] = x1;

  if (PAD == 1) begin : g_pad
    nsg_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy[0]),
      .scan_en   (scan_en),
      .gated_clk (feed_clk)
    );
  end else if (!FEED_EACH) begin : g_no_pad
    assign feed_clk = 1'b0;
  end

  for (genvar s = 0; s < SECTIONS; s++) begin : g_section
    localparam int STAGE = FEED_EACH ? 2 * s + 1 : PAD + s;  // stage of the recursion

    logic [63:0] shadow;
    logic        section_clk;

    nsg_sram_256x64 u_coef (
      .clk        (coef_clk),
      .ctrl_rst_n (ram_rst_n),
      .scan_mode  (scan_mode),
      .access     (access[s]),
      .write      (write),
      .addr       (address),
      .wdata      ({table_wdata, table_wdata}),
      .wmask      ({{32{table_high}}, {32{~table_high}}}),
      .capture    (read_done[s]),
      .rdata      (shadow)
    );

    if (FEED_EACH) begin : g_feed
      nsg_clock_gate u_gate (
        .clk       (clk),
        .enable    (busy[2*s]),
        .scan_en   (scan_en),
        .gated_clk (feed_clk[s])
      );
    end

    nsg_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy[STAGE] | clearing[STAGE]),
      .scan_en   (scan_en),
      .gated_clk (section_clk)
    );

    nsg_section #(
      .FEED_STAGE (FEED_STAGE)
    ) u_section (
      .clk        (section_clk),
      .active_clk (active_clk),
      .feed_clk   (feed_clk[FEED_EACH ? s : 0]),
      .rst_n      (rst_n),
      .shadow     (shadow[59:0]),
      .load       (load),
      .clear      (clearing[STAGE]),
      .x0         (chain0[s]),
      .x1         (chain1[s]),
      .y0         (chain0[s+1]),
      .y1         (chain1[s+1])
    );

    // Reserved bits 63:60 read as zero.
    assign table_half[s] = high_q ? {4'd0, shadow[59:32]} : shadow[31:0];
  end

  assign y0 = chain0[SECTIONS];
  assign y1 = chain1[SECTIONS];

  always_comb begin
    table_rdata = '0;
    for (int s = 0; s < SECTIONS; s++) begin
      table_rdata = table_rdata | (table_half[s] & {32{select_q[s]}});
    end
  end

endmodule

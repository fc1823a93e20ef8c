// Burst template playback from the two template macros.
module nsg_burst (
  input  logic        clk,              // impulse gate
  input  logic        rst_n,
  input  logic        ram_rst_n,
  input  logic        scan_mode,
  input  logic        step,
  input  logic        entry,            // the pair stepped in this cycle enters its state
  input  logic [3:0]  state,
  input  logic        burst,            // BURST of that state
  input  logic [6:0]  burst_length,     // LENGTH of that state
  output logic [15:0] burst0,           // samples of the pair in the impulse sum stage
  output logic [15:0] burst1,

  // TABLE PORT
  input  logic        table_access,
  input  logic        table_write,
  input  logic [10:0] table_word,
  input  logic [31:0] table_wdata,
  input  logic        table_capture,
  output logic [31:0] table_rdata
);

  // POSITION
  logic [6:0] position_q;
  logic       playing_q;
  logic [6:0] position;
  logic       playing;

  assign position = entry ? 7'd0 : position_q;
  assign playing  = entry ? burst : playing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 7'd0;
      playing_q  <= 1'b0;
    end else if (step) begin
      position_q <= position + 7'd1;
      playing_q  <= playing & (position != burst_length);
    end
  end

  // READ REQUEST
  // The impulse sum of pair k is made in cycle c0+6+k, so the read is
  // issued one cycle after the step from a registered address.
  logic [10:0] read_word;
  logic        read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 11'd0;
      read      <= 1'b0;
    end else begin
      read_word <= {state, position};
      read      <= step & playing;
    end
  end

  // TEMPLATE MACROS
  logic        read_lower;
  logic        read_upper;
  logic        table_lower;
  logic        table_upper;
  logic [2:0]  lower_q;         // read of burst[0] in flight, by stage
  logic [2:0]  upper_q;
  logic [31:0] lower_word;
  logic [31:0] upper_word;

  assign read_lower  = read & ~read_word[10];
  assign read_upper  = read & read_word[10];
  assign table_lower = table_access & ~table_word[10];
  assign table_upper = table_access & table_word[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_q <= 3'b000;
      upper_q <= 3'b000;
    end else begin
      lower_q <= {lower_q[1:0], read_lower};
      upper_q <= {upper_q[1:0], read_upper};
    end
  end

  nsg_sram_1024x32 u_table0 (
    .clk        (clk),
    .ctrl_rst_n (ram_rst_n),
    .scan_mode  (scan_mode),
    .access     (read_lower | table_lower),
    .write      (table_lower & table_write),
    .addr       (table_access ? table_word[9:0] : read_word[9:0]),
    .wdata      (table_wdata),
    .wmask      ({32{1'b1}}),
    .capture    (lower_q[1] | (table_capture & ~table_word[10])),
    .rdata      (lower_word)
  );

  nsg_sram_1024x32 u_table1 (
    .clk        (clk),
    .ctrl_rst_n (ram_rst_n),
    .scan_mode  (scan_mode),
    .access     (read_upper | table_upper),
    .write      (table_upper & table_write),
    .addr       (table_access ? table_word[9:0] : read_word[9:0]),
    .wdata      (table_wdata),
    .wmask      ({32{1'b1}}),
    .capture    (upper_q[1] | (table_capture & table_word[10])),
    .rdata      (upper_word)
  );

  // SAMPLE SELECT
  assign burst0 = (lower_word[15:0] & {16{lower_q[2]}}) | (upper_word[15:0] & {16{upper_q[2]}});
  assign burst1 = (lower_word[31:16] & {16{lower_q[2]}}) | (upper_word[31:16] & {16{upper_q[2]}});

  assign table_rdata = table_word[10] ? upper_word : lower_word;

endmodule

// Behavioral reference model of nsg, cycle-exact at the DAC ports.
module nsg_model #(parameter int SECTIONS = 1, parameter bit ROUND_EVEN = 1'b0) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        seq_start,
  input  logic        seq_band_step,
  input  logic        seq_mains_zc,
  output logic [15:0] data0,
  output logic [15:0] data1,
  output logic        valid
);

  // One and two sections have a feed stage in front of each recursion, three sections have none. The last
  // section takes pair k in cycle run_start + 4 + DEPTH + k, and each section before it STEP cycles earlier.
  localparam int DEPTH = (SECTIONS == 1) ? 2 : (SECTIONS == 2) ? 4 : SECTIONS;
  localparam int STEP = DEPTH / SECTIONS;
  localparam int FIRST_LEAD = 4 + DEPTH - STEP * (SECTIONS - 1);    // section 0
  localparam int RESTART = 5 + DEPTH;                                 // ready again at edge run_start + N + RESTART

  // CONSTANTS
  localparam int RING = 64;                                  // per-pair records in flight
  localparam longint UNBOUNDED = 64'sh3FFF_FFFF_FFFF_FFFF;    // pairs of a LENGTH = 0 run

  localparam int ICDF_BASE [77] = '{
    2763, 2002, 1305, 644,
    4712, 4137, 3634, 3180,
    6284, 5807, 5399, 5037,
    7630, 7216, 6865, 6558,
    8822, 8452, 8140, 7870,
    9902, 9565, 9282, 9038,
    10895, 10584, 10324, 10100,
    11819, 11529, 11287, 11078,
    12686, 12412, 12185, 11990,
    13504, 13246, 13031, 12847,
    14281, 14035, 13831, 13657,
    15021, 14787, 14593, 14426,
    15729, 15504, 15319, 15160,
    16405, 16191, 16013, 15861,
    17050, 16846, 16676, 16532,
    17660, 17468, 17308, 17170,
    18228, 18050, 17901, 17773,
    18738, 18581, 18447, 18331,
    19172, 19042, 18929, 18828,
    20074
  };

  localparam int ICDF_DELTA [77] = '{
    761, 697, 661, 644,
    575, 503, 454, 417,
    477, 408, 362, 325,
    414, 351, 307, 274,
    370, 312, 270, 240,
    337, 283, 244, 216,
    311, 260, 224, 198,
    290, 242, 209, 183,
    274, 227, 195, 171,
    258, 215, 184, 161,
    246, 204, 174, 153,
    234, 194, 167, 145,
    225, 185, 159, 139,
    214, 178, 152, 132,
    204, 170, 144, 127,
    192, 160, 138, 120,
    178, 149, 128, 113,
    157, 134, 116, 103,
    130, 113, 101, 90,
    0
  };

  // TYPES
  typedef enum logic [1:0] {IDLE, LOADING, READY, RUNNING} control_state_t;

  typedef struct packed {
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] s3;
  } taus_t;

  typedef struct packed {
    longint      due;                                        // edge that makes the pair visible
    longint      run;
    longint      pair;
    logic [15:0] out0;
    logic [15:0] out1;
  } output_entry_t;

  typedef struct packed {
    longint     due;                                         // edge that writes the shadow words
    logic [7:0] band;
  } fetch_entry_t;

  typedef struct packed {
    longint                    strobe;                       // cycle of the band step
    logic                      overrun;
    logic [SECTIONS-1:0][63:0] active_before;
    logic [7:0]                band_before;
  } swap_entry_t;

  // TABLES
  logic [63:0] coef_table [SECTIONS][256];
  logic [31:0] markov_table [256];
  logic [47:0] alias_table [256];
  logic [31:0] burst_table [2048];
  logic [15:0] envelope_table [1024];

  // CONFIGURATION
  logic [31:0] length_reg;
  logic [31:0] band_reg;
  logic [31:0] gain_reg;
  logic [31:0] phase_inc_reg;
  logic [31:0] imp_reg;
  logic [31:0] seed_reg [4];
  logic [31:0] state_reg [16];

  // SAMPLE DOMAIN STATE
  longint         edge_count;
  int             low_edges;
  logic           in_reset;
  control_state_t control;

  taus_t lane [4];
  taus_t lane_at_start [4];

  logic [SECTIONS-1:0][63:0] active_words;
  logic [SECTIONS-1:0][63:0] shadow_words;
  logic [7:0]                active_tag;                     // band held by the active words
  logic [7:0]                shadow_tag;
  logic [7:0]                band;
  fetch_entry_t              fetch_queue [$];
  longint                    swap_due;
  logic                      swap_from_band_step;
  longint                    swap_strobe;
  longint                    last_swap;
  swap_entry_t               swap_log [$];

  logic signed [15:0] section_y0 [SECTIONS];                 // state s2
  logic signed [15:0] section_y1 [SECTIONS];                 // state s1
  logic signed [15:0] section_out0 [SECTIONS][RING];         // output of each pair
  logic signed [15:0] section_out1 [SECTIONS][RING];

  logic [3:0]  chain_state;
  longint      chain_position;
  longint      chain_next_entry;
  logic [3:0]  chain_next_state;
  logic [11:0] chain_next_dwell;

  logic signed [15:0] pair_g0 [RING];
  logic signed [15:0] pair_g1 [RING];
  logic signed [15:0] pair_imp0 [RING];
  logic signed [15:0] pair_imp1 [RING];
  logic [3:0]         pair_state [RING];

  logic [31:0] phase;
  logic [31:0] increment;
  logic [15:0] envelope_history [16];                        // word read with the phase of each cycle
  logic        mains_strobe;

  longint refetch_ready;                                     // edge from which a start is taken again, or -1
  logic   run_exists;
  logic   run_open;                                          // lanes still to take steps
  logic   run_cut;
  longint run_id;
  longint run_start;
  longint run_pairs;
  longint run_disarm;                                        // cycle in which a disarm ended the run
  longint steps_done;

  output_entry_t output_queue [$];
  logic [15:0]   shown_out0;
  logic [15:0]   shown_out1;
  logic          shown_valid;
  longint        shown_run;
  longint        shown_pair;
  longint        emitted;

  longint overruns;
  longint starts_ignored;
  longint run_ends;

  assign data0 = shown_out0;
  assign data1 = shown_out1;
  assign valid = shown_valid;

  // ARITHMETIC
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] write_back(input longint accumulator);
    longint quotient;
    longint remainder;
    quotient = accumulator >>> 12;
    remainder = accumulator & 64'd4095;
    if (ROUND_EVEN && (remainder > 2048 || (remainder == 2048 && (quotient & 1) != 0)))
      quotient = quotient + 1;
    return sat16(quotient);
  endfunction

  // One pair through one section. Returns {y1, y0}.
  function automatic logic [31:0] section_pair(input logic [63:0] word, input logic signed [15:0] x0,
                                               input logic signed [15:0] x1, input logic signed [15:0] s1,
                                               input logic signed [15:0] s2);
    longint a1;
    longint a2;
    longint c1;
    longint c2;
    longint p0;
    longint p1;
    longint acc0;
    longint acc1;
    int     shift;
    a1 = longint'($signed(word[13:0]));
    a2 = longint'($signed(word[27:14]));
    c1 = longint'($signed(word[41:28]));
    c2 = longint'($signed(word[55:42]));
    shift = int'(word[59:56]);
    p0 = longint'(x0) >>> shift;
    p1 = longint'(x1) >>> shift;
    acc0 = (p0 <<< 12) - a1 * longint'(s1) - a2 * longint'(s2);
    acc1 = (p1 <<< 12) - a1 * p0 + 2 * c1 * longint'(s1) + c2 * longint'(s2);
    return {write_back(acc1), write_back(acc0)};
  endfunction

  // LANES
  function automatic taus_t taus_seed(input logic [31:0] seed);
    taus_t state;
    state.s1 = (seed ^ 32'h9E3779B9) | 32'h00000002;
    state.s2 = (seed ^ 32'h7F4A7C15) | 32'h00000008;
    state.s3 = (seed ^ 32'h94D049BB) | 32'h00000010;
    return state;
  endfunction

  function automatic taus_t taus_step(input taus_t state);
    taus_t next;
    next.s1 = ((state.s1 & 32'hFFFFFFFE) << 12) ^ (((state.s1 << 13) ^ state.s1) >> 19);
    next.s2 = ((state.s2 & 32'hFFFFFFF8) << 4) ^ (((state.s2 << 2) ^ state.s2) >> 25);
    next.s3 = ((state.s3 & 32'hFFFFFFF0) << 17) ^ (((state.s3 << 3) ^ state.s3) >> 11);
    return next;
  endfunction

  function automatic logic [31:0] taus_uniform(input taus_t state);
    return state.s1 ^ state.s2 ^ state.s3;
  endfunction

  function automatic logic [31:0] lane_uniform(input logic [31:0] seed, input int steps);
    taus_t state;
    state = taus_seed(seed);
    for (int i = 0; i < steps; i++)
      state = taus_step(state);
    return taus_uniform(state);
  endfunction

  function automatic logic [15:0] lane_gauss(input logic [31:0] uniform);
    logic [18:0] tail;
    logic [18:0] normalized;
    int          zeros;
    int          index;
    int          magnitude;
    tail = ~uniform[30:12];
    if (tail == 19'd0) begin
      magnitude = ICDF_BASE[76];
    end
    else begin
      zeros = 0;
      while (tail[18 - zeros] == 1'b0)
        zeros++;
      normalized = tail << zeros;
      index = 4 * zeros + int'(normalized[17:16]);
      magnitude = ICDF_BASE[index] - ((ICDF_DELTA[index] * int'(normalized[15:6])) >>> 10);
    end
    if (uniform[31])
      magnitude = -magnitude;
    return magnitude[15:0];
  endfunction

  // BAND SEQUENCE
  function automatic logic [7:0] next_band(input logic [7:0] current);
    if (current == band_reg[15:8])
      return band_reg[7:0];
    return current + 8'd1;
  endfunction

  function automatic logic [SECTIONS-1:0][63:0] coef_words(input logic [7:0] index);
    logic [SECTIONS-1:0][63:0] words;
    for (int s = 0; s < SECTIONS; s++)
      words[s] = coef_table[s][index];
    return words;
  endfunction

  task automatic preload();
    band = band_reg[7:0];
    shadow_words = coef_words(band);
    shadow_tag = band;
    fetch_queue.delete();
  endtask

  // IMPULSE PATH
  task automatic chain_enter(input longint pair, input logic [3:0] state, input logic [11:0] dwell,
                             input logic [15:0] uniform);
    int          entry;
    logic        found;
    logic [31:0] word;
    longint      duration;
    entry = 15;
    found = 1'b0;
    for (int j = 0; j < 15; j++) begin
      if (!found && markov_table[16 * int'(state) + j][15:0] > uniform) begin
        entry = j;
        found = 1'b1;
      end
    end
    word = markov_table[16 * int'(state) + entry];
    chain_state = state;
    chain_position = 0;
    chain_next_state = word[19:16];
    chain_next_dwell = word[31:20];
    duration = longint'(dwell) << imp_reg[19:16];
    if (duration < 24)
      duration = 24;
    chain_next_entry = pair + duration;
  endtask

  // Lane step of one pair, with every draw that depends on its uniforms.
  task automatic generate_pair(input longint pair);
    logic [31:0]        uniform [4];
    logic signed [15:0] gauss [4];
    logic [15:0]        draw_index;
    logic [15:0]        draw_uniform;
    logic [15:0]        chain_uniform;
    logic [31:0]        flags;
    logic [47:0]        entry;
    logic [15:0]        scale;
    longint             classa0;
    longint             classa1;
    longint             burst0;
    longint             burst1;
    logic [31:0]        word;
    int                 slot;

    for (int i = 0; i < 4; i++) begin
      lane[i] = taus_step(lane[i]);
      uniform[i] = taus_uniform(lane[i]);
      gauss[i] = $signed(lane_gauss(uniform[i]));
    end
    steps_done++;

    draw_index = {12'd0, uniform[0][3:0]};
    draw_uniform = {uniform[1][11:0], uniform[0][11:8]};
    chain_uniform = {uniform[3][11:0], uniform[2][11:8]};

    if (pair == 0)
      chain_enter(pair, imp_reg[3:0], imp_reg[15:4], chain_uniform);
    else if (pair == chain_next_entry)
      chain_enter(pair, chain_next_state, chain_next_dwell, chain_uniform);
    else
      chain_position++;
    flags = state_reg[chain_state];

    entry = alias_table[16 * int'(chain_state) + int'(draw_index)];
    scale = (draw_uniform < entry[15:0]) ? entry[31:16] : entry[47:32];
    classa0 = longint'($signed(sat16((longint'(gauss[2]) * longint'(scale)) >>> 12)));
    classa1 = longint'($signed(sat16((longint'(gauss[3]) * longint'(scale)) >>> 12)));

    burst0 = 0;
    burst1 = 0;
    if (flags[1] && chain_position <= longint'(flags[14:8])) begin
      word = burst_table[128 * int'(chain_state) + int'(chain_position)];
      burst0 = longint'($signed(word[15:0]));
      burst1 = longint'($signed(word[31:16]));
    end
    if (!flags[0]) begin
      classa0 = 0;
      classa1 = 0;
    end

    slot = int'(pair % longint'(RING));
    pair_g0[slot] = gauss[0];
    pair_g1[slot] = gauss[1];
    pair_imp0[slot] = $signed(sat16(classa0 + burst0));
    pair_imp1[slot] = $signed(sat16(classa1 + burst1));
    pair_state[slot] = chain_state;
  endtask

  // MIXER
  task automatic mix_pair(input longint edge_now, input longint pair);
    int            slot;
    logic [31:0]   flags;
    logic [15:0]   envelope;
    longint        impulse_gain;
    longint        shaped_gain;
    output_entry_t entry;
    slot = int'(pair % longint'(RING));
    flags = state_reg[pair_state[slot]];
    envelope = 16'h8000;
    if (flags[2])
      envelope = envelope_history[int'((edge_now - 2) % 16)];
    shaped_gain = longint'($signed(gain_reg[15:0]));
    impulse_gain = (longint'($signed(gain_reg[31:16])) * longint'(envelope)) >>> 15;
    entry.due = edge_now + 3;
    entry.run = run_id;
    entry.pair = pair;
    entry.out0 = sat16((shaped_gain * longint'(section_y0[SECTIONS - 1]) + impulse_gain * longint'(pair_imp0[slot])) >>> 14);
    entry.out1 = sat16((shaped_gain * longint'(section_y1[SECTIONS - 1]) + impulse_gain * longint'(pair_imp1[slot])) >>> 14);
    output_queue.push_back(entry);
  endtask

  // RESET
  task automatic apply_reset();
    control = IDLE;
    length_reg = '0;
    band_reg = '0;
    gain_reg = '0;
    phase_inc_reg = '0;
    imp_reg = '0;
    for (int i = 0; i < 4; i++) begin
      seed_reg[i] = '0;
      lane[i] = '0;
      lane_at_start[i] = '0;
    end
    for (int i = 0; i < 16; i++)
      state_reg[i] = '0;
    active_words = '0;
    shadow_words = '0;
    active_tag = '0;
    shadow_tag = '0;
    band = '0;
    fetch_queue.delete();
    swap_due = -1;
    swap_from_band_step = 1'b0;
    swap_strobe = -1;
    last_swap = -100;
    swap_log.delete();
    for (int s = 0; s < SECTIONS; s++) begin
      section_y0[s] = '0;
      section_y1[s] = '0;
    end
    chain_state = '0;
    chain_position = 0;
    chain_next_entry = 0;
    chain_next_state = '0;
    chain_next_dwell = '0;
    phase = '0;
    increment = '0;
    mains_strobe = 1'b0;
    run_exists = 1'b0;
    run_open = 1'b0;
    run_cut = 1'b0;
    run_start = 0;
    run_pairs = 0;
    run_disarm = UNBOUNDED;
    refetch_ready = -1;
    steps_done = 0;
    output_queue.delete();
    shown_out0 = '0;
    shown_out1 = '0;
    shown_valid = 1'b0;
    emitted = 0;
  endtask

  initial begin
    for (int s = 0; s < SECTIONS; s++)
      for (int i = 0; i < 256; i++)
        coef_table[s][i] = '0;
    for (int i = 0; i < 256; i++) begin
      markov_table[i] = '0;
      alias_table[i] = '0;
    end
    for (int i = 0; i < 2048; i++)
      burst_table[i] = '0;
    for (int i = 0; i < 1024; i++)
      envelope_table[i] = '0;
    for (int i = 0; i < 16; i++)
      envelope_history[i] = '0;
    edge_count = 0;
    low_edges = 0;
    in_reset = 1'b0;
    run_id = 0;
    shown_run = -1;
    shown_pair = -1;
    overruns = 0;
    starts_ignored = 0;
    run_ends = 0;
    apply_reset();
    in_reset = 1'b0;
  end

  // ONE CLOCK EDGE
  // Every value read here is the one visible in cycle edge_now, and every value written is the one
  // visible in cycle edge_now + 1, so the order of the steps below matters.
  task automatic clock_edge(input longint edge_now);
    logic       start_taken;
    logic       step_taken;
    longint     pair;
    int         slot;
    logic [31:0] result;
    swap_entry_t record;

    envelope_history[int'(edge_now % 16)] = envelope_table[phase[31:22]];

    // strobes
    if (control == LOADING && refetch_ready >= 0 && edge_now >= refetch_ready) begin
      control = READY;
      refetch_ready = -1;
    end
    start_taken = 1'b0;
    if (seq_start) begin
      if (control == READY)
        start_taken = 1'b1;
      else
        starts_ignored++;
    end
    // Band steps count only where their swap reaches the last section with pair 1 or later.
    step_taken = seq_band_step && run_exists && edge_now >= run_start + 3 + longint'(DEPTH)
                 && edge_now <= run_start + 1 + longint'(DEPTH) + run_pairs && edge_now < run_disarm;

    // sections, each on the output that the section before gave for the same pair
    for (int s = 0; s < SECTIONS; s++) begin
      pair = edge_now - run_start - longint'(FIRST_LEAD + STEP * s);
      if (run_exists && pair >= 0 && pair < run_pairs) begin
        slot = int'(pair % longint'(RING));
        if (s == 0)
          result = section_pair(active_words[s], pair_g0[slot], pair_g1[slot],
                                pair == 0 ? 16'sd0 : section_y1[s], pair == 0 ? 16'sd0 : section_y0[s]);
        else
          result = section_pair(active_words[s], section_out0[s - 1][slot], section_out1[s - 1][slot],
                                pair == 0 ? 16'sd0 : section_y1[s], pair == 0 ? 16'sd0 : section_y0[s]);
        section_y0[s] = $signed(result[15:0]);
        section_y1[s] = $signed(result[31:16]);
        section_out0[s][slot] = section_y0[s];
        section_out1[s][slot] = section_y1[s];
        if (s == SECTIONS - 1)
          mix_pair(edge_now, pair);
      end
    end

    // lanes and impulse draws
    pair = edge_now - run_start - 2;
    if (run_exists && pair >= 0 && pair < run_pairs)
      generate_pair(pair);

    // coefficient swap, then shadow refresh
    if (swap_due == edge_now) begin
      record.strobe = swap_strobe;
      record.overrun = (edge_now - last_swap) <= 2;
      record.active_before = active_words;
      record.band_before = active_tag;
      if (swap_from_band_step)
        swap_log.push_back(record);
      if (record.overrun)
        overruns++;
      active_words = shadow_words;
      active_tag = shadow_tag;
      band = next_band(band);
      fetch_queue.push_back('{due: edge_now + 2, band: band});
      last_swap = edge_now;
      swap_due = -1;
    end
    while (fetch_queue.size() > 0 && fetch_queue[0].due <= edge_now) begin
      shadow_words = coef_words(fetch_queue[0].band);
      shadow_tag = fetch_queue[0].band;
      void'(fetch_queue.pop_front());
    end

    // mains phase
    if (mains_strobe) begin
      phase = '0;
      increment = phase_inc_reg;
    end
    else begin
      phase = phase + increment;
    end
    mains_strobe = seq_mains_zc;

    // output register
    while (output_queue.size() > 0 && output_queue[0].due < edge_now)
      void'(output_queue.pop_front());
    if (output_queue.size() > 0 && output_queue[0].due == edge_now) begin
      shown_out0 = output_queue[0].out0;
      shown_out1 = output_queue[0].out1;
      shown_valid = 1'b1;
      shown_run = output_queue[0].run;
      shown_pair = output_queue[0].pair;
      if (shown_run == run_id)
        emitted++;
      void'(output_queue.pop_front());
    end
    else begin
      shown_out0 = '0;
      shown_out1 = '0;
      shown_valid = 1'b0;
      shown_run = -1;
      shown_pair = -1;
    end

    // run state
    if (run_open && edge_now >= run_start + 1 + run_pairs) begin
      run_open = 1'b0;
      run_ends++;
      if (control == RUNNING)
        control = LOADING;
    end
    if (control == LOADING && refetch_ready < 0 && edge_now >= run_start + run_pairs + RESTART) begin
      control = READY;
      preload();
    end
    if (start_taken) begin
      control = RUNNING;
      run_id++;
      run_exists = 1'b1;
      run_open = 1'b1;
      run_cut = 1'b0;
      run_start = edge_now;
      run_pairs = (length_reg == 32'd0) ? UNBOUNDED : longint'(length_reg);
      run_disarm = UNBOUNDED;
      steps_done = 0;
      emitted = 0;
      for (int i = 0; i < 4; i++)
        lane_at_start[i] = lane[i];
      swap_log.delete();
      swap_due = edge_now + 1;
      swap_from_band_step = 1'b0;
      swap_strobe = edge_now;
    end
    if (step_taken) begin
      swap_due = edge_now + 1;
      swap_from_band_step = 1'b1;
      swap_strobe = edge_now;
    end
  endtask

  // The internal reset asserts just after the third edge that sees rst_smp_n low and releases with it.
  always @(posedge clk_smp) begin
    edge_count++;
    if (rst_smp_n)
      low_edges = 0;
    else
      low_edges++;
    if (in_reset && rst_smp_n)
      in_reset = 1'b0;
    if (in_reset) begin
      envelope_history[int'(edge_count % 16)] = envelope_table[0];
    end
    else begin
      clock_edge(edge_count);
      if (low_edges >= 3) begin
        apply_reset();
        in_reset = 1'b1;
      end
    end
  end

  function automatic logic held_in_reset();
    return in_reset && !rst_smp_n;
  endfunction

  // BENCH ACCESS
  // A commit applied in the cycle after the call comes after the preload, or after the end-of-run fetch
  // in cycle run_start + run_pairs + RESTART - 1.
  function automatic logic first_band_fetched();
    if (control == READY)
      return 1'b1;
    return control == LOADING && refetch_ready < 0 && run_exists && edge_count + 1 >= run_start + run_pairs + RESTART;
  endfunction

  // A commit that moves BAND.FIRST after its fetch preloads the new band. The bench hands a commit over
  // once it is acknowledged, which is later than the cycle in which it was applied, so the cycle after
  // the call stands for that one, and starts in it and the two after it are ignored.
  task automatic refetch();
    preload();
    control = LOADING;
    refetch_ready = edge_count + 4;
  endtask

  task automatic set_register(input logic [11:0] offset, input logic [31:0] value);
    logic first_moved;
    if (held_in_reset())
      return;
    case (offset)
      12'h018: length_reg = value;
      12'h01C: begin
        first_moved = value[7:0] != band_reg[7:0] && first_band_fetched();
        band_reg = {16'd0, value[15:0]};
        if (first_moved)
          refetch();
      end
      12'h020: gain_reg = value;
      12'h024: phase_inc_reg = value;
      12'h028: imp_reg = {12'd0, value[19:0]};
      12'h030, 12'h034, 12'h038, 12'h03C: seed_reg[offset[3:2]] = value;
      default: begin
        if (offset >= 12'h040 && offset <= 12'h07C && offset[1:0] == 2'd0)
          state_reg[offset[5:2]] = {17'd0, value[14:8], 5'd0, value[2:0]};
        else
          $warning("nsg_model: set_register offset 0x%03h is not a committed register", offset);
      end
    endcase
  endtask

  task automatic arm();
    if (held_in_reset() || control != IDLE) begin
      $warning("nsg_model: arm() outside state idle is ignored");
      return;
    end
    for (int i = 0; i < 4; i++)
      lane[i] = taus_seed(seed_reg[i]);
    preload();
    control = READY;
  endtask

  // A run ends with the pair stepped in the cycle of the call unless end_run gave its length first.
  task automatic disarm();
    if (held_in_reset())
      return;
    if (run_open && !run_cut && edge_count - run_start < run_pairs)
      end_run(int'(edge_count - run_start));
    control = IDLE;
    refetch_ready = -1;
  endtask

  // Pairs at and beyond the cut are dropped wherever they stand, the lanes are wound back to the
  // cut, and band steps after the cut are undone, because the bench learns the cut only afterwards.
  task automatic end_run(input int pairs);
    longint cut;
    int     first_late;
    if (!run_exists || pairs < 0)
      return;
    cut = longint'(pairs);
    run_cut = 1'b1;
    if (cut >= run_pairs)
      return;
    run_pairs = cut;
    run_disarm = run_start + 1 + cut;

    if (steps_done > cut) begin
      for (int i = 0; i < 4; i++) begin
        lane[i] = lane_at_start[i];
        for (longint k = 0; k < cut; k++)
          lane[i] = taus_step(lane[i]);
      end
      steps_done = cut;
    end

    for (int i = output_queue.size() - 1; i >= 0; i--)
      if (output_queue[i].run == run_id && output_queue[i].pair >= cut)
        output_queue.delete(i);
    if (shown_valid && shown_run == run_id && shown_pair >= cut) begin
      shown_out0 = '0;
      shown_out1 = '0;
      shown_valid = 1'b0;
    end
    if (emitted > cut)
      emitted = cut;

    if (swap_due > edge_count && swap_from_band_step && swap_strobe > run_start + cut)
      swap_due = -1;
    first_late = -1;
    for (int i = swap_log.size() - 1; i >= 0; i--)
      if (swap_log[i].strobe > run_start + cut)
        first_late = i;
    if (first_late >= 0) begin
      if (swap_log[first_late].strobe + 2 <= edge_count && swap_log[first_late].strobe + 2 <= run_start + longint'(FIRST_LEAD - 1) + cut)
        $warning("nsg_model: band step in cycle %0d came after the cut at %0d pairs and was already used",
                 swap_log[first_late].strobe, cut);
      active_words = swap_log[first_late].active_before;
      active_tag = swap_log[first_late].band_before;
      for (int i = swap_log.size() - 1; i >= first_late; i--) begin
        if (swap_log[i].overrun)
          overruns--;
        swap_log.delete(i);
      end
    end

    if (run_open && edge_count >= run_start + 1 + cut) begin
      run_open = 1'b0;
      run_ends++;
      if (control == RUNNING)
        control = LOADING;
    end
    if (control == LOADING && refetch_ready < 0 && edge_count >= run_start + cut + RESTART) begin
      control = READY;
      preload();
    end
  endtask

  task automatic write_table(input logic [15:0] address, input logic [31:0] value);
    int section;
    int index;
    if (address[1:0] != 2'd0)
      return;
    if (address >= 16'h1000 && int'(address) < 32'h1000 + 32'h800 * SECTIONS) begin
      section = (int'(address) - 32'h1000) >> 11;
      index = int'(address[10:3]);
      if (address[2])
        coef_table[section][index][63:32] = value;
      else
        coef_table[section][index][31:0] = value;
    end
    else if (address >= 16'h3000 && address <= 16'h33FF) begin
      markov_table[address[9:2]] = value;
    end
    else if (address >= 16'h4000 && address <= 16'h47FF) begin
      if (address[2])
        alias_table[address[10:3]][47:32] = value[15:0];
      else
        alias_table[address[10:3]][31:0] = value;
    end
    else if (address >= 16'h6000 && address <= 16'h7FFF) begin
      burst_table[(int'(address) - 32'h6000) >> 2] = value;
    end
    else if (address >= 16'h8000 && address <= 16'h8FFF) begin
      envelope_table[address[11:2]] = value[15:0];
    end
  endtask

  function automatic logic [31:0] read_table(input logic [15:0] address);
    int section;
    if (address[1:0] != 2'd0)
      return '0;
    if (address >= 16'h1000 && int'(address) < 32'h1000 + 32'h800 * SECTIONS) begin
      section = (int'(address) - 32'h1000) >> 11;
      return address[2] ? {4'd0, coef_table[section][address[10:3]][59:32]} : coef_table[section][address[10:3]][31:0];
    end
    if (address >= 16'h3000 && address <= 16'h33FF)
      return markov_table[address[9:2]];
    if (address >= 16'h4000 && address <= 16'h47FF)
      return address[2] ? {16'd0, alias_table[address[10:3]][47:32]} : alias_table[address[10:3]][31:0];
    if (address >= 16'h6000 && address <= 16'h7FFF)
      return burst_table[(int'(address) - 32'h6000) >> 2];
    if (address >= 16'h8000 && address <= 16'h8FFF)
      return {16'd0, envelope_table[address[11:2]]};
    return '0;
  endfunction

  // STATUS
  function automatic int pairs_emitted();
    return int'(emitted);
  endfunction

  function automatic int overrun_count();
    return int'(overruns);
  endfunction

  function automatic int start_ignored_count();
    return int'(starts_ignored);
  endfunction

  function automatic int run_end_count();
    return int'(run_ends);
  endfunction

  function automatic logic is_ready();
    return !held_in_reset() && control == READY;
  endfunction

  function automatic logic is_running();
    return !held_in_reset() && control == RUNNING;
  endfunction

  function automatic logic [7:0] active_band();
    return active_tag;
  endfunction

endmodule

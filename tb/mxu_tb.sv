module mxu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mxu_pkg::*;

  // CASE FILE LAYOUT
  localparam int PRODUCT_WORDS = 1288;
  localparam int INSTR_WORD = 0;
  localparam int A_MASK_WORD = 1;
  localparam int B_MASK_WORD = 2;
  localparam int CONFIG0_WORD = 3;
  localparam int CONFIG1_WORD = 4;
  localparam int A_BEAT_WORD = 8;
  localparam int B_BEAT_WORD = 264;
  localparam int C_BEAT_WORD = 520;
  localparam int D0_BEAT_WORD = 776;
  localparam int D1_BEAT_WORD = 1032;
  localparam int MAX_CASES = 48;
  localparam int CASE_WORDS = 1 + PRODUCT_WORDS * MAX_CASES;

  // PRODUCT TIMING
  localparam int BEAT_STEP = PRODUCT_CYCLES / BEATS;  // cycles between operand beats
  localparam int MACS_PER_PRODUCT = 16 * 16 * 32;

  // D value j of column c leaves array row 7 at T + 77 + c + j (T + 47 + c + j at depth 4), then
  // passes one drain register, 7 - c cycles of deskew and the output register.
  localparam int D_ROW7 = (DOT_DEPTH == 2) ? 77 : 47;
  localparam int D_LATENCY = D_ROW7 + 1 + 7 + 1;

  // Element (r, c) reads the C staging of pass p at T + BEAT_STEP * p + C_READ + r + c, and a C beat
  // taken at t is in the staging registers of row r from t + C_STAGED - r.
  localparam int C_READ = (DOT_DEPTH == 2) ? 8 : 7;
  localparam int C_STAGED = 11;

  localparam int SYNC_STAGES = 2;
  localparam int FIRST_ACCEPT = SYNC_STAGES + FLUSH_CYCLES + 1;  // E0 to E19
  localparam int RING_FIRST_ACCEPT = SYNC_STAGES + 1;
  localparam int TEST_FIRST_ACCEPT = FIRST_ACCEPT - SYNC_STAGES;            // E0 to E17 in test mode
  localparam int TEST_RING_FIRST_ACCEPT = RING_FIRST_ACCEPT - SYNC_STAGES;  // R0 to R1 in test mode
  localparam int INITIAL_RESET_EDGES = 8;
  localparam int DEFAULT_LEAD = 20;

  // The D beat already at the ports when rst_n falls stays there until the next edge, because the
  // output register has a synchronous reset. No later beat of that product may appear.
  localparam int RESET_GRACE = 1;

  // RING REGISTERS
  localparam int ID_ADDRESS = 'h00;
  localparam int CONFIG_ADDRESS = 'h01;
  localparam int STATUS_ADDRESS = 'h02;
  localparam logic [15:0] STATUS_PENDING = 16'h0001;
  localparam logic [15:0] STATUS_DROPPED = 16'h0002;

  // A write that must be dropped. It forces E4M3 A and E5M2 B, which changes the result of every
  // config.hex product whose config1 is 0x0000.
  localparam logic [15:0] REFUSED_CONFIG = 16'h0014;

  // Cycles from a product's beat 0 to the pairs of CONFIG writes of the ring run
  localparam int PAIR_POINTS = 6;
  localparam int PAIR_OFFSETS [PAIR_POINTS] = '{2, 14, 26, 38, 50, 58};

  // Cycles from a product's beat 0 to the CONFIG writes that are followed by a STATUS read on every ring
  // cycle. The write is taken one or two ring cycles later, so the first points reach the core just as
  // the product starts and wait the longest. Two more writes follow once the traffic has stopped.
  localparam int STREAM_POINTS = 6;
  localparam int STREAM_OFFSETS [STREAM_POINTS] = '{-12, -9, -6, 8, 30, 46};
  localparam int STREAM_IDLE_POINTS = 2;
  localparam int STREAM_READS = 24;

  // SPECIAL VALUES
  localparam logic [31:0] NAN_A = 32'h7f7f_7f7f;   // E4M3 NaN in every byte
  localparam logic [31:0] ONE_B = 32'h3838_3838;   // E4M3 1.0 in every byte
  localparam logic [31:0] ONE_C = 32'h3f80_0000;
  localparam logic [31:0] STRAY_C = 32'h4040_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  // BENCH LIMITS
  localparam int MAX_EDGES = 8192;
  localparam int MAX_SLOTS = 256;
  localparam int MAX_EPOCHS = 128;
  localparam int RING_EDGES = 2048;
  localparam int RING_SLOTS = 32;
  localparam int MESSAGE_LIMIT = 40;
  localparam int NONE = -1;
  localparam int NEVER = 32'h3fff_ffff;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic a_valid = 1'b0;
  logic [31:0] a_instr = '0;
  logic [255:0] a_data = '0;
  logic b_valid = 1'b0;
  logic [255:0] b_data = '0;
  logic c_valid = 1'b0;
  logic [255:0] c_data = '0;
  logic d_valid;
  logic [255:0] d_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mxu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .a_valid        (a_valid),
    .a_instr        (a_instr),
    .a_data         (a_data),
    .b_valid        (b_valid),
    .b_data         (b_data),
    .c_valid        (c_valid),
    .c_data         (c_data),
    .d_valid        (d_valid),
    .d_data         (d_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  real period_ns = 0.8889;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;
  string test_name = "arith";
  int edge_count = 0;
  int ring_edge_count = 0;
  int error_count = 0;
  logic [63:0] noise_state = 64'h2545_f491_4f6c_dd1d;

  string case_file = "";
  int case_count = 0;
  logic [31:0] case_words [CASE_WORDS];

  // Operand and C schedule, indexed by the edge at which the beat is taken
  int operand_slot [MAX_EDGES];
  int operand_beat [MAX_EDGES];
  int c_slot [MAX_EDGES];
  int c_beat [MAX_EDGES];
  bit reset_low [MAX_EDGES];
  bit stray_a [MAX_EDGES];
  bit stray_b [MAX_EDGES];
  bit stray_c [MAX_EDGES];
  int accept_from = NEVER;     // first edge at which the core takes a beat
  int d_zero_from = NEVER;
  int last_start = NONE;

  // Scoreboard, one slot per product in start order
  int product_count = 0;
  int oldest_product = 0;
  int product_case [MAX_SLOTS];
  int product_start [MAX_SLOTS];
  int product_next [MAX_SLOTS];     // next D beat expected
  int product_lost_from [MAX_SLOTS];
  int product_sets [MAX_SLOTS];     // bit 0: config0 results allowed, bit 1: config1 results
  int product_match [MAX_SLOTS];
  int product_report [MAX_SLOTS];
  int product_first_d [MAX_SLOTS];
  int max_drain = NONE;
  int products_done = 0;
  int products_config1 = 0;  // matched the config1 results alone

  // Active configuration epochs, stamped with the core edge count
  int epoch_count = 1;
  logic [15:0] epoch_value [MAX_EPOCHS];
  int epoch_written [MAX_EPOCHS];
  int epoch_settled [MAX_EPOCHS];

  // Ring transfers
  logic [31:0] ring_tx [RING_SLOTS];
  logic [31:0] ring_expect [RING_SLOTS];
  logic [31:0] ring_mask [RING_SLOTS];
  bit ring_ignored [RING_SLOTS];
  logic [31:0] ring_rx [RING_SLOTS];
  int ring_stamp [RING_SLOTS];
  int ring_taken [RING_SLOTS];   // ring edge at which each flit was taken
  int ring_due [RING_EDGES];
  int ring_accept_from = NEVER;
  bit ring_stop = 1'b0;
  bit ring_idle = 1'b1;

  // Operand traffic that follows the ring sequence
  int traffic_cases [16];
  int traffic_size = 0;
  int traffic_generation = 0;
  int traffic_generation_start = NEVER;
  int traffic_origin = NEVER;  // beat 0 of one product, the others follow every PRODUCT_CYCLES
  bit traffic_stop = 1'b0;
  int traffic_reset_gap = 0;   // cycles that the traffic leaves free after a core reset

  // Core reset as the ring side sees it
  int core_fall_edge = NEVER;       // first clk edge after rst_n falls
  int core_fall_ring_edge = NEVER;  // ring_clk edges before rst_n falls
  int reload_seen_fall = NEVER;     // core_fall_ring_edge of the last reset after which STATUS[0] read 0

  // CONFIG transfer bound
  real core_edge_time [MAX_EDGES];
  real ring_edge_time [RING_EDGES];
  bit bound_quiet = 1'b0;            // STATUS[0] has read 0 since the last reset
  int bound_reset_ring_edge = 0;     // ring edge count at the last change of rst_n or ring_rst_n
  int bound_write_edge = NONE;       // ring edge of the last CONFIG write taken while quiet
  int bound_transfers = 0;
  int bound_reads = 0;
  real bound_share = 0.0;            // largest time to the first read of 0, as a share of its bound
  real bound_share_ns = 0.0;
  real bound_share_limit_ns = 0.0;

  // CONFIG bookkeeping of the reset runs
  logic [15:0] ring_value = CONFIG_RESET;
  bit expect_dropped = 1'b0;
  int writes_taken = 0;
  int last_settled = 0;

  // MESSAGES
  // The message limit hides later steps of a long run, so each step keeps its own count and first message.
  // A D beat counts against the step in which its product started.
  localparam int MAX_STEPS = 64;
  int step_count = 1;
  int current_step = 0;
  int error_step = NONE;
  string step_label [MAX_STEPS] = '{default: "startup"};
  int step_errors [MAX_STEPS] = '{default: 0};
  string step_first [MAX_STEPS];
  int product_step [MAX_SLOTS];

  function automatic void begin_step(string label);
    if (step_count >= MAX_STEPS) begin
      fail("bench: too many steps");
      return;
    end
    step_label[step_count] = label;
    current_step = step_count;
    step_count++;
  endfunction

  function automatic void report_steps();
    for (int step = 0; step < step_count; step++)
      if (step_errors[step] == 0)
        $display("step %0d, %s: passed", step, step_label[step]);
      else
        $display("step %0d, %s: %0d errors, first at %s", step, step_label[step], step_errors[step], step_first[step]);
  endfunction

  function automatic void fail(string text);
    int step;
    step = (error_step != NONE) ? error_step : current_step;
    if (step_errors[step] == 0)
      step_first[step] = $sformatf("edge %0d: %s", edge_count, text);
    step_errors[step]++;
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR (%0.3f ns, edge %0d): %s", $realtime, edge_count, text);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("ERROR: further messages suppressed");
  endfunction

  function automatic string product_name(int slot);
    return $sformatf("product %0d (%s case %0d, beat 0 at edge %0d)", slot, case_file, product_case[slot],
                     product_start[slot]);
  endfunction

  // NOISE FOR IGNORED LANES
  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[31:0];
  endfunction

  function automatic logic [255:0] noise_beat();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++)
      value[32 * lane +: 32] = noise();
    return value;
  endfunction

  // CASE FILES
  function automatic logic [31:0] case_word(int index, int offset);
    return case_words[1 + PRODUCT_WORDS * index + offset];
  endfunction

  function automatic logic [255:0] case_beat(int index, int offset, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++)
      value[32 * lane +: 32] = case_word(index, offset + 8 * beat + lane);
    return value;
  endfunction

  task automatic load_cases(string name);
    logic [31:0] mask;
    case_file = name;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh({"tests/cases/", name}, case_words);
    case_count = case_words[0];
    if (case_count < 1 || case_count >= MAX_CASES) begin
      fail($sformatf("tests/cases/%s holds %0d products", name, case_count));
      case_count = 0;
    end
    for (int index = 0; index < case_count; index++) begin
      mask = case_word(index, A_MASK_WORD);
      if (!mask[0] || case_word(index, 5) != 0 || case_word(index, 6) != 0 || case_word(index, 7) != 0)
        fail($sformatf("%s case %0d is malformed", name, index));
    end
  endtask

  // Products of a second file go after those already loaded, so one run can mix two files.
  task automatic append_cases(string name, output int first);
    logic [31:0] words [CASE_WORDS];
    int count;
    first = NONE;
    for (int i = 0; i < CASE_WORDS; i++)
      words[i] = '0;
    $readmemh({"tests/cases/", name}, words);
    count = words[0];
    if (count < 1 || case_count + count >= MAX_CASES) begin
      fail($sformatf("tests/cases/%s holds %0d products, and %0d are loaded", name, count, case_count));
      return;
    end
    first = case_count;
    for (int i = 0; i < PRODUCT_WORDS * count; i++)
      case_words[1 + PRODUCT_WORDS * case_count + i] = words[1 + i];
    case_count += count;
  endtask

  // NaN operands give a NaN result whatever C holds, so this product can start before its C beats arrive.
  function automatic int add_nan_case();
    int base;
    base = 1 + PRODUCT_WORDS * case_count;
    for (int offset = 0; offset < PRODUCT_WORDS; offset++)
      case_words[base + offset] = '0;
    case_words[base + A_MASK_WORD] = '1;
    case_words[base + B_MASK_WORD] = '1;
    case_words[base + CONFIG0_WORD] = CONFIG_RESET;
    case_words[base + CONFIG1_WORD] = CONFIG_RESET;
    for (int word = 0; word < 256; word++) begin
      case_words[base + A_BEAT_WORD + word] = NAN_A;
      case_words[base + B_BEAT_WORD + word] = ONE_B;
      case_words[base + C_BEAT_WORD + word] = ONE_C;
      case_words[base + D0_BEAT_WORD + word] = CANONICAL_NAN;
      case_words[base + D1_BEAT_WORD + word] = CANONICAL_NAN;
    end
    case_count++;
    return case_count - 1;
  endfunction

  // C LEAD WINDOW
  // C beat j carries matrix row i = j >> 1, which is array row r = i & 7 of pass p.
  function automatic int c_row(int j);
    return (j >> 1) & 7;
  endfunction

  function automatic int c_pass(int j);
    return 2 * ((j >> 1) >> 3) + (j & 1);
  endfunction

  // In staging no later than element (r, 0) reads it
  function automatic int c_latest(int start, int j);
    return start + BEAT_STEP * c_pass(j) + C_READ + c_row(j) - (C_STAGED - c_row(j));
  endfunction

  // In staging only after element (r, 7) has read the previous product's value
  function automatic int c_earliest(int previous_start, int j);
    return previous_start + BEAT_STEP * c_pass(j) + C_READ + c_row(j) + 7 - (C_STAGED - c_row(j)) + 1;
  endfunction

  // Lowest lead: every C beat in time for k-step 0
  function automatic int lead_min();
    int lead = -NEVER;
    for (int j = 0; j < BEATS; j++)
      if (j - c_latest(0, j) > lead)
        lead = j - c_latest(0, j);
    return lead;
  endfunction

  // Highest lead: products back to back
  function automatic int lead_max();
    int lead = NEVER;
    for (int j = 0; j < BEATS; j++)
      if (j - c_earliest(-PRODUCT_CYCLES, j) < lead)
        lead = j - c_earliest(-PRODUCT_CYCLES, j);
    return lead;
  endfunction

  // SCHEDULE
  function automatic int add_product(int index, int start, int lead, bit late_c = 1'b0);
    int slot;
    int at;
    int j;
    slot = product_count;
    if (slot >= MAX_SLOTS || start - lead < 1 || start + PRODUCT_CYCLES + D_LATENCY + BEATS >= MAX_EDGES) begin
      fail($sformatf("bench: product at edge %0d does not fit the schedule", start));
      return NONE;
    end
    if (start < accept_from)
      fail($sformatf("bench: product at edge %0d starts before the core accepts (edge %0d)", start, accept_from));

    product_count++;
    product_case[slot] = index;
    product_start[slot] = start;
    product_next[slot] = 0;
    product_lost_from[slot] = NEVER;
    product_sets[slot] = NONE;
    product_match[slot] = 0;
    product_report[slot] = 0;
    product_first_d[slot] = NONE;
    product_step[slot] = current_step;

    for (at = start; at < start + BEAT_STEP * BEATS; at += BEAT_STEP) begin
      if (operand_slot[at] != NONE)
        fail($sformatf("bench: operand beats of products %0d and %0d meet at edge %0d", operand_slot[at], slot, at));
      operand_slot[at] = slot;
      operand_beat[at] = (at - start) / BEAT_STEP;
    end

    for (at = start - lead; at < start + BEATS - lead; at++) begin
      j = at - start + lead;
      if (!late_c) begin
        if (at > c_latest(start, j))
          fail($sformatf("bench: C beat %0d of product %0d at edge %0d is after %0d", j, slot, at, c_latest(start, j)));
        if (last_start != NONE && at < c_earliest(last_start, j))
          fail($sformatf("bench: C beat %0d of product %0d at edge %0d is before %0d", j, slot, at,
                         c_earliest(last_start, j)));
      end
      if (at < accept_from)
        fail($sformatf("bench: C beat %0d of product %0d at edge %0d precedes edge %0d", j, slot, at, accept_from));
      if (c_slot[at] != NONE)
        fail($sformatf("bench: C beats of products %0d and %0d meet at edge %0d", c_slot[at], slot, at));
      c_slot[at] = slot;
      c_beat[at] = j;
    end

    last_start = start;
    return slot;
  endfunction

  // rst_n falls after edge fall - 1 and rises after edge fall + cycles - 1, which is E0. Every product
  // scheduled so far loses its D beats from the fall on, and its beats after the fall are not sent.
  function automatic void add_core_reset(int fall, int cycles);
    if (fall < edge_count + 2)
      fail($sformatf("bench: core reset at edge %0d scheduled at edge %0d", fall, edge_count));
    for (int at = fall; at < fall + cycles; at++)
      reset_low[at] = 1'b1;
    for (int at = fall; at < MAX_EDGES; at++) begin
      operand_slot[at] = NONE;
      c_slot[at] = NONE;
    end
    for (int slot = oldest_product; slot < product_count; slot++)
      if (fall < product_lost_from[slot])
        product_lost_from[slot] = fall;
    accept_from = fall + cycles - 1 + FIRST_ACCEPT;
    last_start = NONE;
  endfunction

  // CONFIGURATION EPOCHS
  function automatic void add_epoch(logic [15:0] value, int written);
    if (epoch_count >= MAX_EPOCHS) begin
      fail("bench: too many CONFIG changes");
      return;
    end
    epoch_value[epoch_count] = value;
    epoch_written[epoch_count] = written;
    epoch_settled[epoch_count] = NEVER;
    epoch_count++;
  endfunction

  function automatic void settle_epoch(int settled);
    epoch_settled[epoch_count - 1] = settled;
  endfunction

  // A product may use the last value settled before its beat 0, or any value written since.
  function automatic int expected_sets(int slot);
    int start;
    int settled;
    int sets;
    logic [31:0] config0;
    logic [31:0] config1;
    start = product_start[slot];
    config0 = case_word(product_case[slot], CONFIG0_WORD);
    config1 = case_word(product_case[slot], CONFIG1_WORD);
    settled = 0;
    sets = 0;
    for (int k = 0; k < epoch_count; k++)
      if (epoch_settled[k] < start)
        settled = k;
    for (int k = settled; k < epoch_count; k++) begin
      if (k != settled && epoch_written[k] >= start)
        continue;
      if (epoch_value[k] == config0[15:0])
        sets |= 1;
      if (epoch_value[k] == config1[15:0])
        sets |= 2;
      if (epoch_value[k] != config0[15:0] && epoch_value[k] != config1[15:0])
        fail($sformatf("bench: %s has no results for CONFIG %04h", product_name(slot), epoch_value[k]));
    end
    return sets;
  endfunction

  // CLOCKS
  task automatic core_clock();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      edge_count++;
      if (edge_count < MAX_EDGES)
        core_edge_time[edge_count] = $realtime;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      ring_edge_count++;
      if (ring_edge_count < RING_EDGES)
        ring_edge_time[ring_edge_count] = $realtime;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  task automatic wait_core_edges(int count);
    int target;
    target = edge_count + count;
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic wait_edge(int at);
    while (edge_count < at)
      @(posedge clk);
  endtask

  task automatic wait_ring_edge(int at);
    while (ring_edge_count < at)
      @(posedge ring_clk);
  endtask

  // Beat 0 of the first traffic product at or after an edge
  function automatic int traffic_start_after(int at);
    int start;
    start = traffic_origin;
    while (start < at)
      start += PRODUCT_CYCLES;
    return start;
  endfunction

  // OPERAND AND C DRIVER
  task automatic drive_inputs(int at);
    int slot;
    int beat;
    logic [31:0] mask;
    rst_n = (at < MAX_EDGES) ? !reset_low[at] : 1'b1;
    a_valid = 1'b0;
    a_instr = noise();
    a_data = noise_beat();
    b_valid = 1'b0;
    b_data = noise_beat();
    c_valid = 1'b0;
    c_data = noise_beat();
    if (at >= MAX_EDGES)
      return;

    slot = operand_slot[at];
    if (slot != NONE) begin
      beat = operand_beat[at];
      mask = case_word(product_case[slot], A_MASK_WORD);
      a_valid = mask[beat];
      a_data = case_beat(product_case[slot], A_BEAT_WORD, beat);
      if (beat == 0)
        a_instr = case_word(product_case[slot], INSTR_WORD);
      mask = case_word(product_case[slot], B_MASK_WORD);
      b_valid = mask[beat];
      b_data = case_beat(product_case[slot], B_BEAT_WORD, beat);
    end
    if (stray_a[at])
      a_valid = 1'b1;
    if (stray_b[at])
      b_valid = 1'b1;

    slot = c_slot[at];
    if (slot != NONE) begin
      c_valid = 1'b1;
      c_data = case_beat(product_case[slot], C_BEAT_WORD, c_beat[at]);
    end
    if (stray_c[at]) begin
      c_valid = 1'b1;
      c_data = {8{STRAY_C}};
    end
  endtask

  task automatic core_driver();
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      drive_inputs(edge_count + 1);
    end
  endtask

  // D MONITOR
  task automatic check_d_beat(int slot, int beat, int at);
    int index;
    int drain;
    logic [7:0] wrong0;
    logic [7:0] wrong1;
    logic [7:0] wrong;
    logic [31:0] seen;
    logic [31:0] expected;
    index = product_case[slot];
    if (product_sets[slot] == NONE) begin
      product_sets[slot] = expected_sets(slot);
      product_match[slot] = product_sets[slot];
    end
    if (beat == 0)
      product_first_d[slot] = at;

    for (int column = 0; column < 8; column++) begin
      seen = d_data[32 * column +: 32];
      wrong0[column] = seen !== case_word(index, D0_BEAT_WORD + 8 * beat + column);
      wrong1[column] = seen !== case_word(index, D1_BEAT_WORD + 8 * beat + column);
    end

    // Keep both result sets alive until one fails, then report against the one that lasted
    if (product_match[slot] != 0) begin
      product_report[slot] = product_match[slot][0] ? 0 : 1;
      if (wrong0 != 0)
        product_match[slot] &= ~1;
      if (wrong1 != 0)
        product_match[slot] &= ~2;
    end
    if (product_match[slot] == 0) begin
      wrong = (product_report[slot] == 0) ? wrong0 : wrong1;
      for (int column = 0; column < 8; column++)
        if (wrong[column]) begin
          expected = case_word(index, (product_report[slot] == 0 ? D0_BEAT_WORD : D1_BEAT_WORD) + 8 * beat + column);
          error_step = product_step[slot];
          fail($sformatf("%s D beat %0d column %0d at edge %0d: expected %08h (CONFIG %04h), seen %08h",
                         product_name(slot), beat, column, at, expected,
                         case_word(index, product_report[slot] == 0 ? CONFIG0_WORD : CONFIG1_WORD),
                         d_data[32 * column +: 32]));
          error_step = NONE;
        end
    end

    if (beat == BEATS - 1) begin
      drain = at - (product_start[slot] + BEAT_STEP * (BEATS - 1));
      if (drain > max_drain)
        max_drain = drain;
      products_done++;
      if (product_match[slot] == 2)
        products_config1++;
    end
  endtask

  task automatic check_d_port(int at);
    int slot;
    int due;
    bit pending;
    slot = NONE;
    due = NEVER;
    pending = 1'b0;

    // Retire products whose remaining beats are done, lost to a reset or overdue
    while (oldest_product < product_count) begin
      slot = oldest_product;
      if (product_next[slot] >= BEATS) begin
        oldest_product++;
        continue;
      end
      due = product_start[slot] + D_LATENCY + product_next[slot];
      if (due >= product_lost_from[slot] + RESET_GRACE) begin
        product_next[slot] = BEATS;
        continue;
      end
      if (due < at) begin
        if (due < product_lost_from[slot]) begin
          error_step = product_step[slot];
          fail($sformatf("%s D beat %0d missing at edge %0d", product_name(slot), product_next[slot], due));
          error_step = NONE;
        end
        product_next[slot]++;
        continue;
      end
      pending = 1'b1;
      break;
    end

    if ($isunknown(d_valid)) begin
      fail($sformatf("d_valid unknown at edge %0d", at));
    end else if (d_valid) begin
      if (!pending || due != at) begin
        if (pending)
          fail($sformatf("unexpected D beat at edge %0d, next due is %s D beat %0d at edge %0d", at,
                         product_name(slot), product_next[slot], due));
        else
          fail($sformatf("unexpected D beat at edge %0d, none due", at));
      end else begin
        check_d_beat(slot, product_next[slot], at);
        product_next[slot]++;
      end
    end else if (at >= d_zero_from && d_data !== '0) begin
      fail($sformatf("d_data %064h while d_valid is 0 at edge %0d", d_data, at));
    end
  endtask

  task automatic d_monitor();
    forever begin
      @(posedge clk);
      #(period_ns * 0.9);
      if (edge_count >= INITIAL_RESET_EDGES)
        check_d_port(edge_count + 1);
    end
  endtask

  // Wait until every scheduled D beat has been seen or written off, then watch a while for strays.
  task automatic finish_products();
    int deadline;
    deadline = (product_count > 0 ? product_start[product_count - 1] : edge_count) + D_LATENCY + BEATS;
    while (oldest_product < product_count && edge_count < deadline)
      @(posedge clk);
    wait_core_edges(16);
    if (oldest_product < product_count)
      fail($sformatf("%s and later never completed", product_name(oldest_product)));
  endtask

  // RING
  function automatic logic [31:0] flit(bit write, int hops, int address, logic [15:0] data);
    logic [31:0] value;
    value[31] = write;
    value[30:24] = hops[6:0];
    value[23:16] = address[7:0];
    value[15:0] = data;
    return value;
  endfunction

  function automatic logic [31:0] forwarded(logic [31:0] value);
    if (value[30:24] != 7'd127)
      value[30:24] = value[30:24] - 7'd1;
    return value;
  endfunction

  function automatic void ring_put(int i, logic [31:0] sent, logic [31:0] expected, logic [31:0] mask = '1,
                                   bit ignored = 1'b0);
    ring_tx[i] = sent;
    ring_expect[i] = expected;
    ring_mask[i] = mask;
    ring_ignored[i] = ignored;
  endfunction

  function automatic void ring_put_forwarded(int i, logic [31:0] sent);
    ring_put(i, sent, forwarded(sent));
  endfunction

  // Flits go out on consecutive ring cycles, and each response is due one ring edge after its flit is taken.
  task automatic ring_burst(int count, string label);
    for (int i = 0; i <= count; i++) begin
      @(posedge ring_clk);
      if (i > 0) begin
        ring_stamp[i - 1] = edge_count;
        ring_taken[i - 1] = ring_edge_count;
      end
      #(ring_period_ns * 0.25);
      if (i == count) begin
        ring_in_valid = 1'b0;
        ring_in_data = noise();
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx[i];
        ring_rx[i] = 'x;
        if (ring_ignored[i] != (ring_edge_count + 1 < ring_accept_from))
          fail($sformatf("bench: ring %s flit %0d taken at ring edge %0d, first accepted %0d", label, i,
                         ring_edge_count + 1, ring_accept_from));
        if (!ring_ignored[i] && ring_edge_count + 2 < RING_EDGES)
          ring_due[ring_edge_count + 2] = i;
      end
    end
    @(posedge ring_clk);
    for (int i = 0; i < count; i++)
      if (!ring_ignored[i] && (ring_rx[i] & ring_mask[i]) !== (ring_expect[i] & ring_mask[i]))
        fail($sformatf("ring %s flit %0d (%08h): expected %08h under mask %08h, seen %08h", label, i, ring_tx[i],
                       ring_expect[i], ring_mask[i], ring_rx[i]));
  endtask

  // CONFIG TRANSFER BOUND
  // With no reset since STATUS[0] last read 0, STATUS[0] must read 0 at most 8 ring_clk cycles and 4 clk
  // cycles after the edge of a CONFIG write, plus the core's wait for a product boundary.
  localparam int BOUND_RING_CYCLES = 8;
  localparam int BOUND_CORE_CYCLES = 4;

  // The request reaches the core's load logic at the third clk edge after the write at the earliest, and a
  // product that has started by then holds the load until the edge after its last beat.
  function automatic int bound_wait(int write_edge);
    int arrival;
    int load;
    int longest;
    arrival = 1;
    while (arrival < edge_count && core_edge_time[arrival] <= ring_edge_time[write_edge])
      arrival++;
    arrival += 2;
    longest = 0;
    for (int slot = 0; slot < product_count; slot++) begin
      load = product_start[slot] + BEAT_STEP * (BEATS - 1) + 1;
      if (product_start[slot] <= arrival && load - arrival > longest)
        longest = load - arrival;
    end
    return longest;
  endfunction

  function automatic real bound_ns(int write_edge);
    return BOUND_RING_CYCLES * ring_period_ns + (BOUND_CORE_CYCLES + bound_wait(write_edge)) * period_ns;
  endfunction

  // A write whose response carries another word was dropped, and the pending transfer keeps its own edge.
  function automatic void check_config_bound(logic [31:0] sent, logic [31:0] seen, int at);
    real since_ns;
    real limit_ns;
    if (sent[30:24] != 7'd0 || at >= RING_EDGES)
      return;
    if (sent[31] && sent[23:16] == CONFIG_ADDRESS) begin
      if (bound_quiet && seen[CONFIG_BITS-1:0] === sent[CONFIG_BITS-1:0])
        bound_write_edge = at;
      return;
    end
    if (sent[31] || sent[23:16] != STATUS_ADDRESS)
      return;
    if (!bound_quiet) begin
      if (seen[0] === 1'b0 && rst_n === 1'b1 && ring_rst_n === 1'b1 && at >= bound_reset_ring_edge + 4)
        bound_quiet = 1'b1;
      return;
    end
    if (bound_write_edge == NONE)
      return;
    bound_reads++;
    since_ns = ring_edge_time[at] - ring_edge_time[bound_write_edge];
    limit_ns = bound_ns(bound_write_edge);
    if (seen[0] === 1'b0) begin
      bound_transfers++;
      if (since_ns / limit_ns > bound_share) begin
        bound_share = since_ns / limit_ns;
        bound_share_ns = since_ns;
        bound_share_limit_ns = limit_ns;
      end
      bound_write_edge = NONE;
    end else if (since_ns >= limit_ns + 0.001) begin
      fail($sformatf("CONFIG write at ring edge %0d: STATUS[0] still reads 1 at ring edge %0d, %0.3f ns later, bound %0.3f ns",
                     bound_write_edge, at, since_ns, limit_ns));
      bound_write_edge = NONE;
    end
  endfunction

  task automatic reset_bound_watch();
    forever begin
      @(rst_n or ring_rst_n);
      bound_quiet = 1'b0;
      bound_write_edge = NONE;
      bound_reset_ring_edge = ring_edge_count;
    end
  endtask

  task automatic ring_monitor();
    int at;
    int index;
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.9);
      at = ring_edge_count + 1;
      if (at <= SYNC_STAGES + 1)
        continue;
      index = (at < RING_EDGES) ? ring_due[at] : NONE;
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid unknown at ring edge %0d", at));
      end else if (index != NONE) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("no response to ring flit %08h at ring edge %0d", ring_tx[index], at));
        else begin
          ring_rx[index] = ring_out_data;
          check_config_bound(ring_tx[index], ring_out_data, at - 1);
        end
      end else if (ring_out_valid !== 1'b0 || ring_out_data !== '0) begin
        fail($sformatf("unexpected ring output %0b %08h at ring edge %0d", ring_out_valid, ring_out_data, at));
      end
    end
  endtask

  task automatic ring_ready();
    while (ring_edge_count + 2 <= ring_accept_from)
      @(posedge ring_clk);
  endtask

  task automatic ring_access(bit write, int address, logic [15:0] data, logic [15:0] expected, logic [15:0] mask,
                             string label, output logic [15:0] value, output int stamp);
    ring_put(0, flit(write, 0, address, data), flit(write, 127, address, expected), {16'hffff, mask});
    ring_burst(1, label);
    value = ring_rx[0][15:0];
    stamp = ring_stamp[0];
  endtask

  task automatic ring_expect_value(bit write, int address, logic [15:0] data, logic [15:0] expected, string label);
    logic [15:0] value;
    int stamp;
    ring_access(write, address, data, expected, 16'hffff, label, value, stamp);
  endtask

  // Poll STATUS until the transfer is no longer pending; stamp is the core edge count at that read.
  task automatic wait_config_taken(bit dropped, output int stamp);
    logic [15:0] value;
    int polls;
    polls = 0;
    do begin
      ring_access(1'b0, STATUS_ADDRESS, 16'h0, dropped ? STATUS_DROPPED : 16'h0, STATUS_DROPPED, "STATUS poll", value,
                  stamp);
      polls++;
    end while (value[0] !== 1'b0 && polls < 40);
    if (value[0] !== 1'b0)
      fail("STATUS[0] still reads 1 after 40 reads");
  endtask

  task automatic ring_reset_pulse(int cycles, output int assert_stamp);
    @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b0;
    assert_stamp = edge_count;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b1;
    ring_accept_from = ring_edge_count + RING_FIRST_ACCEPT;
  endtask

  task automatic ring_startup();
    repeat (INITIAL_RESET_EDGES / 2) @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b1;
    ring_accept_from = ring_edge_count + RING_FIRST_ACCEPT;
  endtask

  // STATUS[0] may read 1 from the first ring edge after rst_n falls. It must read 1 from the fourth edge
  // until the core has reloaded CONFIG, so the first 0 from that edge on ends the reset's window.
  task automatic check_status_after_reset(logic [15:0] value, int taken, string label);
    if (core_fall_ring_edge == NEVER || taken <= core_fall_ring_edge || reload_seen_fall == core_fall_ring_edge) begin
      if (value[0] !== 1'b0)
        fail($sformatf("ring %s at ring edge %0d: STATUS[0] reads 1 with no transfer and no core reset pending",
                       label, taken));
    end else if (value[0] === 1'b0 && taken >= core_fall_ring_edge + 4) begin
      reload_seen_fall = core_fall_ring_edge;
    end
  endtask

  task automatic ring_background();
    logic [15:0] value;
    int stamp;
    ring_idle = 1'b0;
    ring_ready();
    while (!ring_stop) begin
      ring_expect_value(1'b0, ID_ADDRESS, 16'h0, RING_ID, "read ID");
      ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG");
      ring_access(1'b0, STATUS_ADDRESS, 16'h0, 16'h0, 16'hfffe, "read STATUS", value, stamp);
      check_status_after_reset(value, ring_taken[0], "read STATUS");
      ring_put_forwarded(0, flit(1'b1, 3, CONFIG_ADDRESS, 16'h0000));
      ring_put_forwarded(1, flit(1'b0, 127, ID_ADDRESS, 16'h1234));
      ring_burst(2, "forwarding");
    end
    ring_idle = 1'b1;
  endtask

  // OPERAND TRAFFIC FOR THE RING RUN
  task automatic traffic_loop(int start, int lead);
    int picked_generation;
    int pick;
    int accept_seen;
    picked_generation = NONE;
    pick = 0;
    accept_seen = accept_from;
    traffic_origin = start;
    while (!traffic_stop) begin
      while (edge_count < start - lead - 4 && accept_from == accept_seen && !traffic_stop)
        @(posedge clk);
      if (traffic_stop)
        break;

      // A core reset was scheduled, so the traffic starts again once the core accepts
      if (accept_from != accept_seen) begin
        accept_seen = accept_from;
        start = accept_from + traffic_reset_gap + lead;
        traffic_origin = start;
        continue;
      end
      if (picked_generation != traffic_generation) begin
        picked_generation = traffic_generation;
        traffic_generation_start = start;
        pick = 0;
      end
      void'(add_product(traffic_cases[pick % traffic_size], start, lead));
      pick++;
      start += PRODUCT_CYCLES;
    end
  endtask

  // Returns once a product of the new set has taken its beat 0.
  task automatic switch_traffic(int cases [16], int size);
    for (int i = 0; i < size; i++)
      traffic_cases[i] = cases[i];
    traffic_size = size;
    traffic_generation_start = NEVER;
    traffic_generation++;
    while (traffic_generation_start == NEVER || edge_count <= traffic_generation_start)
      @(posedge clk);
  endtask

  // RUNS
  task automatic run_back_to_back(string name, int lead, int loops);
    int start;
    load_cases(name);
    start = accept_from + lead;
    for (int loop = 0; loop < loops; loop++)
      for (int index = 0; index < case_count; index++) begin
        void'(add_product(index, start, lead));
        start += PRODUCT_CYCLES;
      end
    finish_products();
  endtask

  // Element (7, 0) holds its pass 2 result in D staging from T + 79 and inserts it 27 cycles later (from
  // T + 48 and 28 cycles later at depth 4).
  localparam int PENDING_FALL_FIRST = (DOT_DEPTH == 2) ? 74 : 43;
  localparam int PENDING_FALL_LAST = PENDING_FALL_FIRST + 10;

  task automatic run_after_reset();
    int r3_case;
    int other_case;
    int start;
    load_cases("arith.hex");
    r3_case = NONE;
    other_case = NONE;
    for (int index = case_count - 1; index >= 0; index--) begin
      bit zero_a = 1'b1;
      bit one_c = 1'b1;
      for (int word = 0; word < 256; word++) begin
        zero_a &= case_word(index, A_BEAT_WORD + word) == 0;
        one_c &= case_word(index, C_BEAT_WORD + word) == ONE_C && case_word(index, D0_BEAT_WORD + word) == ONE_C;
      end
      if (zero_a && one_c)
        r3_case = index;
      else if (case_word(index, C_BEAT_WORD) != ONE_C)
        other_case = index;
    end
    if (r3_case == NONE || other_case == NONE) begin
      fail("arith.hex has no product with C = 1.0 and zero A, or none with another C");
      return;
    end

    // Beats at E18 must be ignored, and the first C beat is taken at E19
    stray_a[accept_from - 1] = 1'b1;
    stray_c[accept_from - 1] = 1'b1;
    start = accept_from + DEFAULT_LEAD;
    void'(add_product(r3_case, start, DEFAULT_LEAD));

    // Idle gaps, so that stale C staging would show
    start += PRODUCT_CYCLES + 40;
    void'(add_product(other_case, start, DEFAULT_LEAD));
    start += PRODUCT_CYCLES + 24;
    void'(add_product(r3_case, start, DEFAULT_LEAD));

    // One-cycle resets that fall around the cycle in which element (7, 0) sets its pass 2 result pending
    // with the longest wait, so that the flush must cancel an insertion that is due after it has ended
    start += D_LATENCY + BEATS + DEFAULT_LEAD;
    for (int offset = PENDING_FALL_FIRST; offset <= PENDING_FALL_LAST; offset++) begin
      void'(add_product(other_case, start, DEFAULT_LEAD));
      add_core_reset(start + offset, 1);
      start = accept_from + DEFAULT_LEAD;
    end
    void'(add_product(other_case, start, DEFAULT_LEAD));
    finish_products();
    reset_in_test_mode(other_case);
  endtask

  // RESET IN TEST MODE
  localparam int TEST_RESET = 16;
  localparam int TEST_RING_RESET = 2;

  // test_mode may change only while both resets are low, so the ring reset falls inside the core reset.
  // The run ends in test mode.
  task automatic reset_in_test_mode(int other_case);
    int nan_case;
    int fall;
    int start;
    int release_edge;
    int stamp;
    nan_case = add_nan_case();
    fall = edge_count + 4;
    add_core_reset(fall, TEST_RESET);
    accept_from = fall + TEST_RESET - 1 + TEST_FIRST_ACCEPT;

    // Beats at E16 are ignored, and a product takes its beat 0 and C beat 0 at E17
    stray_a[accept_from - 1] = 1'b1;
    stray_c[accept_from - 1] = 1'b1;
    void'(add_product(nan_case, accept_from, 0, 1'b1));
    start = accept_from + (PRODUCT_CYCLES > BEATS + DEFAULT_LEAD ? PRODUCT_CYCLES : BEATS + DEFAULT_LEAD);
    void'(add_product(other_case, start, DEFAULT_LEAD));

    // Ring reset and test mode
    wait_edge(fall);
    @(posedge ring_clk);
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b0;
    if (rst_n !== 1'b0)
      fail("bench: rst_n is high when test_mode rises");
    test_mode = 1'b1;
    release_edge = ring_edge_count + TEST_RING_RESET;
    ring_accept_from = release_edge + TEST_RING_FIRST_ACCEPT;

    // The write at R0 is ignored, the ID read at R1 is served
    ring_put(0, flit(1'b1, 0, CONFIG_ADDRESS, REFUSED_CONFIG), '0, '0, 1'b1);
    ring_put(1, flit(1'b0, 0, ID_ADDRESS, 16'h0), flit(1'b0, 127, ID_ADDRESS, RING_ID));
    ring_put(2, flit(1'b0, 0, STATUS_ADDRESS, 16'h0), flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING));
    fork
      begin
        wait_ring_edge(release_edge);
        #(ring_period_ns * 0.25);
        ring_rst_n = 1'b1;
      end
      begin
        wait_ring_edge(release_edge - 2);
        ring_burst(3, "first flits after a ring reset in test mode");
      end
    join
    if (ring_taken[1] != ring_accept_from)
      fail($sformatf("bench: ID read at ring edge %0d, not %0d", ring_taken[1], ring_accept_from));
    wait_config_taken(1'b0, stamp);
    ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG in test mode");
    finish_products();
  endtask

  task automatic run_core_reset();
    int start;
    int fall;
    int nan_case;
    load_cases("random.hex");
    nan_case = add_nan_case();
    start = accept_from + DEFAULT_LEAD;
    for (int index = 0; index < 6; index++)
      void'(add_product(index, start + PRODUCT_CYCLES * index, DEFAULT_LEAD));

    // Reset halfway through the D beats of product 2, while a later product takes its operand beats
    fall = start + 2 * PRODUCT_CYCLES + D_LATENCY + BEATS / 2;
    add_core_reset(fall, 2);
    stray_a[accept_from - 1] = 1'b1;
    stray_c[accept_from - 1] = 1'b1;
    void'(add_product(nan_case, accept_from, 0, 1'b1));

    // Then products whose C beats follow the late ones
    start = accept_from + (PRODUCT_CYCLES > BEATS + DEFAULT_LEAD ? PRODUCT_CYCLES : BEATS + DEFAULT_LEAD);
    void'(add_product(6, start, DEFAULT_LEAD));
    void'(add_product(7, start + PRODUCT_CYCLES, DEFAULT_LEAD));

    fork
      ring_background();
    join_none
    finish_products();
    ring_stop = 1'b1;
    wait (ring_idle);
    if (reload_seen_fall != core_fall_ring_edge)
      fail("STATUS[0] never read 0 after the core reset");
  endtask

  task automatic run_gaps();
    int gap [6] = '{0, 7, 0, 1, 3, 0};
    int start;
    load_cases("gaps.hex");
    start = accept_from + DEFAULT_LEAD;
    for (int at = accept_from; at < start; at++)
      stray_b[at] = 1'b1;
    for (int index = 0; index < case_count; index++) begin
      void'(add_product(index, start, DEFAULT_LEAD));

      // Valids between beat cycles at depth 2 are ignored with their data
      if (BEAT_STEP > 1)
        for (int at = start + 1; at < start + PRODUCT_CYCLES; at += BEAT_STEP) begin
          stray_a[at] = 1'b1;
          stray_b[at] = 1'b1;
        end
      start += PRODUCT_CYCLES;
      for (int at = start; at < start + gap[index % 6]; at++)
        stray_b[at] = 1'b1;
      start += gap[index % 6];
    end
    finish_products();
  endtask

  // Products with valids at 0 over beats 20 to 29 or 30 and 31, back to back at the lowest lead, the default
  // lead and the highest lead for products back to back. Case 5 and case 7 are the beats that the collector
  // sends after the pause of case 4 and case 6, which start the next product. NONE stands for the late B
  // beats of case 2, which come alone and must be ignored.
  task automatic run_pause();
    int order [11] = '{0, 8, 1, 2, NONE, 3, 4, 5, 6, 7, 9};
    int leads [3];
    int start;
    int last;
    int last_lead;
    load_cases("pause.hex");
    if (case_count != 10) begin
      fail($sformatf("pause.hex holds %0d products, not 10", case_count));
      return;
    end
    // One call an element: Verilator 5.046 returns 0 for the second function call in an assignment pattern
    leads[0] = lead_min();
    leads[1] = DEFAULT_LEAD;
    leads[2] = lead_max();
    start = accept_from + leads[0];
    last = NONE;
    last_lead = 0;
    foreach (leads[pass]) begin

      // The C beats of a higher lead must not meet those of the product before
      if (last != NONE && start < last + BEATS - last_lead + leads[pass])
        start = last + BEATS - last_lead + leads[pass];
      foreach (order[position]) begin
        if (order[position] == NONE) begin
          for (int at = start; at < start + 10 * BEAT_STEP; at += BEAT_STEP)
            stray_b[at] = 1'b1;
          start += 10 * BEAT_STEP;
          continue;
        end
        void'(add_product(order[position], start, leads[pass]));
        last = start;
        start += PRODUCT_CYCLES;
      end
      last_lead = leads[pass];
    end
    finish_products();
  endtask

  // Every bcast.hex product under the reset CONFIG, then again under its config1 once the ring has written it
  task automatic run_bcast();
    int start;
    int stamp;
    logic [15:0] value;
    logic [31:0] config1;
    load_cases("bcast.hex");
    config1 = case_word(0, CONFIG1_WORD);
    for (int index = 0; index < case_count; index++)
      if (case_word(index, CONFIG1_WORD) != config1 || case_word(index, CONFIG0_WORD) != CONFIG_RESET)
        fail($sformatf("bcast.hex case %0d does not share the CONFIG values of case 0", index));
    start = accept_from + DEFAULT_LEAD;
    for (int index = 0; index < case_count; index++) begin
      void'(add_product(index, start, DEFAULT_LEAD));
      start += PRODUCT_CYCLES;
    end

    // Written once the last product of the first pass has started
    ring_ready();
    wait_edge(start - PRODUCT_CYCLES + 1);
    ring_access(1'b1, CONFIG_ADDRESS, config1[15:0], config1[15:0], 16'hffff, "write CONFIG", value, stamp);
    add_epoch(config1[15:0], stamp);
    wait_config_taken(1'b0, stamp);
    settle_epoch(stamp);
    if (start < edge_count + DEFAULT_LEAD + 4)
      start = edge_count + DEFAULT_LEAD + 4;
    for (int index = 0; index < case_count; index++) begin
      void'(add_product(index, start, DEFAULT_LEAD));
      start += PRODUCT_CYCLES;
    end
    finish_products();
    if (products_config1 != case_count)
      fail($sformatf("%0d products ran under config1 alone, not %0d", products_config1, case_count));
  endtask

  task automatic run_workload();
    int first;
    int last;
    real macs_per_cycle;
    run_back_to_back("random.hex", DEFAULT_LEAD, 1);
    first = 0;
    last = product_count - 1;
    if (last <= first || product_first_d[first] == NONE || product_first_d[last] == NONE) begin
      fail("workload: no steady state to measure");
      return;
    end
    macs_per_cycle = real'(MACS_PER_PRODUCT) * (last - first) / (product_first_d[last] - product_first_d[first]);
    $display("FIGURE macs_per_cycle %0.1f", macs_per_cycle);
    $display("FIGURE dot_depth %0d", DOT_DEPTH);
  endtask

  task automatic run_ring();
    int phase_count;
    logic [15:0] phase_value [8];
    int phase_cases [8][16];
    int phase_size [8];
    int all_cases [16];
    logic [15:0] value;
    int stamp;
    int assert_stamp;
    logic [31:0] config1;
    bit found;
    int start;

    load_cases("config.hex");
    phase_count = 0;
    for (int index = 0; index < case_count && index < 16; index++) begin
      all_cases[index] = index;
      config1 = case_word(index, CONFIG1_WORD);
      found = 1'b0;
      for (int phase = 0; phase < phase_count; phase++)
        if (phase_value[phase] == config1[15:0]) begin
          phase_cases[phase][phase_size[phase]] = index;
          phase_size[phase]++;
          found = 1'b1;
        end
      if (!found && config1[15:0] != CONFIG_RESET && phase_count < 8) begin
        phase_value[phase_count] = config1[15:0];
        phase_cases[phase_count][0] = index;
        phase_size[phase_count] = 1;
        phase_count++;
      end
    end
    if (phase_count < 2) begin
      fail("config.hex needs two CONFIG values apart from the reset value");
      return;
    end
    for (int i = 0; i < 16; i++)
      traffic_cases[i] = all_cases[i];
    traffic_size = case_count < 16 ? case_count : 16;

    fork
      traffic_loop(accept_from + DEFAULT_LEAD, DEFAULT_LEAD);
      begin
        ring_ready();

        // Registers at hops 0
        ring_expect_value(1'b0, ID_ADDRESS, 16'h0, RING_ID, "read ID");
        ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG");
        ring_expect_value(1'b0, STATUS_ADDRESS, 16'h0, 16'h0, "read STATUS");
        ring_expect_value(1'b0, 'h03, 16'h0, 16'h0, "read unmapped");
        ring_expect_value(1'b1, ID_ADDRESS, 16'h1234, RING_ID, "write ID");
        ring_expect_value(1'b1, 'hff, 16'hbeef, 16'h0, "write unmapped");

        // Forwarding, with writes for other nodes that must not land here
        ring_put_forwarded(0, flit(1'b0, 1, ID_ADDRESS, 16'h1111));
        ring_put_forwarded(1, flit(1'b1, 1, CONFIG_ADDRESS, 16'h0000));
        ring_put_forwarded(2, flit(1'b0, 63, 'h55, 16'ha5a5));
        ring_put_forwarded(3, flit(1'b1, 126, CONFIG_ADDRESS, 16'h001c));
        ring_put_forwarded(4, flit(1'b0, 127, ID_ADDRESS, 16'h4d58));
        ring_put_forwarded(5, flit(1'b1, 127, CONFIG_ADDRESS, 16'h0000));
        ring_burst(6, "forwarding");
        ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG after forwarding");
        ring_expect_value(1'b0, STATUS_ADDRESS, 16'h0, 16'h0, "read STATUS after forwarding");

        // One CONFIG value at a time, with traffic that has results for it
        for (int phase = 0; phase < phase_count; phase++) begin
          switch_traffic(phase_cases[phase], phase_size[phase]);
          value = phase_value[phase];

          // The acknowledge crosses two synchronizers each way, so STATUS[0] is still 1 three ring
          // cycles after the write. A second write in that time is dropped.
          ring_put(0, flit(1'b1, 0, CONFIG_ADDRESS, value | 16'hffe0), flit(1'b1, 127, CONFIG_ADDRESS, value));
          if (phase == 0) begin
            ring_put(1, flit(1'b1, 0, CONFIG_ADDRESS, phase_value[1]), flit(1'b1, 127, CONFIG_ADDRESS, value));
            ring_put(2, flit(1'b0, 0, CONFIG_ADDRESS, 16'h0), flit(1'b0, 127, CONFIG_ADDRESS, value));
            ring_put(3, flit(1'b0, 0, STATUS_ADDRESS, 16'h0),
                     flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING | STATUS_DROPPED));
            ring_burst(4, "write while pending");
          end else begin
            ring_put(1, flit(1'b0, 0, CONFIG_ADDRESS, 16'h0), flit(1'b0, 127, CONFIG_ADDRESS, value));
            ring_put(2, flit(1'b0, 0, STATUS_ADDRESS, 16'h0), flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING));
            ring_burst(3, "write CONFIG");
          end
          add_epoch(value, ring_stamp[0]);
          wait_config_taken(phase == 0, stamp);
          settle_epoch(stamp);
          ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, value, "read CONFIG after write");
          wait_core_edges(PRODUCT_CYCLES + DEFAULT_LEAD);

          ring_access(1'b1, CONFIG_ADDRESS, CONFIG_RESET, CONFIG_RESET, 16'hffff, "restore CONFIG", value, stamp);
          add_epoch(CONFIG_RESET, stamp);
          wait_config_taken(1'b0, stamp);
          settle_epoch(stamp);
        end

        // Two writes on consecutive ring cycles at points spread over a product, the first taken and the
        // second dropped, against back-to-back products. The first writes alternate with the reset value.
        switch_traffic(phase_cases[0], phase_size[0]);
        for (int pair = 0; pair < PAIR_POINTS; pair++) begin
          value = (pair % 2 == 0) ? phase_value[0] : CONFIG_RESET;
          start = traffic_start_after(edge_count + 8);
          wait_edge(start + PAIR_OFFSETS[pair]);
          ring_put(0, flit(1'b1, 0, CONFIG_ADDRESS, value), flit(1'b1, 127, CONFIG_ADDRESS, value));
          ring_put(1, flit(1'b1, 0, CONFIG_ADDRESS, REFUSED_CONFIG), flit(1'b1, 127, CONFIG_ADDRESS, value));
          ring_put(2, flit(1'b0, 0, STATUS_ADDRESS, 16'h0),
                   flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING | STATUS_DROPPED));
          ring_burst(3, $sformatf("two writes %0d cycles into a product", PAIR_OFFSETS[pair]));
          add_epoch(value, ring_stamp[0]);
          wait_config_taken(1'b1, stamp);
          settle_epoch(stamp);
          ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, value, "read CONFIG after two writes");
        end

        // Ring reset alone while products run under a written CONFIG
        switch_traffic(phase_cases[0], phase_size[0]);
        ring_access(1'b1, CONFIG_ADDRESS, phase_value[0], phase_value[0], 16'hffff, "write CONFIG", value, stamp);
        add_epoch(phase_value[0], stamp);
        wait_config_taken(1'b0, stamp);
        settle_epoch(stamp);
        wait_core_edges(PRODUCT_CYCLES + 7);
        ring_reset_pulse(2, assert_stamp);
        add_epoch(CONFIG_RESET, assert_stamp);

        // The flit at the second edge after the release is ignored, the one at the third is taken
        ring_put(0, flit(1'b0, 0, CONFIG_ADDRESS, 16'h0), '0, '0, 1'b1);
        ring_put(1, flit(1'b0, 0, ID_ADDRESS, 16'h0), flit(1'b0, 127, ID_ADDRESS, RING_ID));
        ring_burst(2, "first flits after ring reset");
        ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG after ring reset");
        wait_config_taken(1'b0, stamp);
        settle_epoch(stamp);
        wait_core_edges(PRODUCT_CYCLES + DEFAULT_LEAD);

        // Ring reset while a transfer is pending, which may land before the resend or not
        ring_access(1'b1, CONFIG_ADDRESS, phase_value[0], phase_value[0], 16'hffff, "write CONFIG", value, stamp);
        add_epoch(phase_value[0], stamp);
        ring_reset_pulse(2, assert_stamp);
        add_epoch(CONFIG_RESET, assert_stamp);
        ring_ready();
        ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, CONFIG_RESET, "read CONFIG after ring reset");
        wait_config_taken(1'b0, stamp);
        settle_epoch(stamp);
        wait_core_edges(PRODUCT_CYCLES + DEFAULT_LEAD);

        // A CONFIG write and then a STATUS read on each ring cycle, so that the transfer's bound is judged
        // at every edge
        switch_traffic(phase_cases[0], phase_size[0]);
        for (int point = 0; point < STREAM_POINTS + STREAM_IDLE_POINTS; point++) begin
          value = (point % 2 == 0) ? phase_value[0] : CONFIG_RESET;
          if (point < STREAM_POINTS) begin
            start = traffic_start_after(edge_count + 16);
            wait_edge(start + STREAM_OFFSETS[point]);
          end else if (point == STREAM_POINTS) begin
            traffic_stop = 1'b1;
            wait_core_edges(PRODUCT_CYCLES + DEFAULT_LEAD + 8);
          end
          ring_put(0, flit(1'b1, 0, CONFIG_ADDRESS, value), flit(1'b1, 127, CONFIG_ADDRESS, value));
          for (int read = 1; read <= STREAM_READS; read++)
            ring_put(read, flit(1'b0, 0, STATUS_ADDRESS, 16'h0), flit(1'b0, 127, STATUS_ADDRESS, 16'h0),
                     32'hffff_fffe);
          fork
            ring_burst(STREAM_READS + 1, "CONFIG write and STATUS on each cycle");
            begin
              repeat (2) @(posedge ring_clk);
              add_epoch(value, edge_count);
            end
          join
          wait_config_taken(1'b0, stamp);
          settle_epoch(stamp);
          ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, value, "read CONFIG after the stream");
        end
      end
    join
    finish_products();
    if (bound_transfers < STREAM_POINTS + STREAM_IDLE_POINTS)
      fail($sformatf("bench: the CONFIG bound judged %0d transfers, fewer than the %0d written on each cycle",
                     bound_transfers, STREAM_POINTS + STREAM_IDLE_POINTS));
  endtask

  // CONFIG TRANSFER AGAINST RESETS
  localparam int SHORT_RESET = 2;
  localparam int LONG_RESET = 80;
  localparam int SHORT_RING_RESET = 2;
  localparam int LONG_RING_RESET = 8;
  localparam int STATUS_POLLS = 60;

  // Handshake phase in which a reset falls
  localparam int PHASE_IDLE = 0;      // no transfer since the last one settled
  localparam int PHASE_UNSEEN = 1;    // request raised, not yet through the core's synchronizer
  localparam int PHASE_WAITING = 2;   // core holds the request until the product boundary
  localparam int PHASE_ACKED = 3;     // core loaded and raised the acknowledge, ring has not seen it
  localparam int PHASE_DROPPED = 4;   // ring dropped the request, core acknowledge still high
  localparam int PHASE_RELEASED = 5;  // core dropped the acknowledge, ring still pending
  localparam int PHASE_DONE = 6;      // handshake over and STATUS[0] read 0
  localparam int PHASES = 7;

  // Products at the first accepted edge after a core reset
  int window_case = NONE;
  int window_count = 0;
  int window_slot [4];

  string phase_name [PHASES] = '{"idle", "unseen", "waiting", "acked", "dropped", "released", "done"};
  int phase_parity [PHASES];          // bit 0: after an even number of writes, bit 1: after an odd number
  logic [15:0] reset_run_value = CONFIG_RESET;

  // A word that waits for a product boundary is loaded at the edge after the product's last beat.
  function automatic int load_edge(int start);
    return start + BEAT_STEP * (BEATS - 1) + 1;
  endfunction

  // Fewest clk edges from a traffic product's beat 0 to a reset that falls in each phase
  function automatic int fall_offset(int phase);
    case (phase)
      PHASE_UNSEEN:   return 6;
      PHASE_WAITING:  return 12;
      PHASE_ACKED:    return load_edge(0) + 2;
      PHASE_DROPPED:  return load_edge(0) + 12;
      PHASE_RELEASED: return load_edge(0) + 12;
      default:        return 6;
    endcase
  endfunction

  task automatic config_write(logic [15:0] value, string label, output int stamp);
    logic [15:0] seen;
    ring_access(1'b1, CONFIG_ADDRESS, value, value, 16'hffff, label, seen, stamp);
    add_epoch(value, stamp);
    ring_value = value;
    expect_dropped = 1'b0;
    writes_taken++;
  endtask

  task automatic poll_status(string label, output int stamp);
    logic [15:0] value;
    int polls;
    polls = 0;
    do begin
      ring_access(1'b0, STATUS_ADDRESS, 16'h0, expect_dropped ? STATUS_DROPPED : 16'h0, STATUS_DROPPED, label, value,
                  stamp);
      polls++;
    end while (value[0] !== 1'b0 && polls < STATUS_POLLS);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: STATUS[0] still reads 1 after %0d reads", label, STATUS_POLLS));
  endtask

  // Products that start after the STATUS read of 0 must use the ring's CONFIG.
  task automatic settle_ring_value(string label);
    int stamp;
    poll_status({label, ", STATUS poll"}, stamp);
    settle_epoch(stamp);
    last_settled = stamp;
    ring_expect_value(1'b0, CONFIG_ADDRESS, 16'h0, ring_value, {label, ", read CONFIG"});
  endtask

  // A core reset hides the D beats of every product in flight. The first product that starts after the last
  // settled read is the one that shows the settled value, so the reset waits until it has drained.
  task automatic settled_product(output int slot, output int earliest);
    slot = NONE;
    while (slot == NONE) begin
      for (int index = 0; index < product_count && slot == NONE; index++)
        if (product_start[index] > last_settled && product_lost_from[index] == NEVER)
          slot = index;
      if (slot == NONE)
        @(posedge clk);
    end
    earliest = product_start[slot] + D_LATENCY + BEATS;
  endtask

  // Nothing may change the CONFIG value before a product has started under the settled one.
  task automatic bind_settled_value(output int slot, output int earliest);
    settled_product(slot, earliest);
    wait_edge(product_start[slot] + 1);
  endtask

  // The core cannot load a word before its reset has ended, so STATUS[0] must still read 1 until then.
  function automatic void check_settled_after_reset(int fall, int cycles, string label);
    if (last_settled < fall + cycles)
      fail($sformatf("%s: STATUS[0] read 0 at edge %0d, while rst_n was low from edge %0d to edge %0d", label,
                     last_settled, fall, fall + cycles - 1));
  endfunction

  function automatic void check_settled_product(int slot, string label);
    if (product_first_d[slot] == NONE || product_next[slot] < BEATS)
      fail($sformatf("bench: %s falls before %s has drained", label, product_name(slot)));
  endfunction

  function automatic void note_parity(int phase, string label);
    phase_parity[phase] |= (writes_taken % 2 == 0) ? 1 : 2;
    $display("%s at edge %0d, after %0d CONFIG writes", label, edge_count, writes_taken);
  endfunction

  // With first_product set, a window.hex product starts at the first accepted edge after the reset, when the
  // ring's CONFIG may not be back in the core yet, and the traffic resumes once it has finished.
  task automatic core_reset_case(int phase, int cycles, bit restore, bit refuse, bit first_product = 1'b0);
    string label;
    int slot;
    int earliest;
    int start;
    int fall;
    int stamp;
    int mark;
    int first_read;
    label = $sformatf("%s core reset of %0d cycles", phase_name[phase], cycles);
    if (first_product)
      label = {label, ", product at the first accepted edge"};
    bind_settled_value(slot, earliest);
    if (restore) begin
      begin_step(label);
      config_write(CONFIG_RESET, {label, ", restore CONFIG"}, stamp);
      settle_ring_value({label, ", restore"});
      bind_settled_value(slot, earliest);
    end

    // Reset in the chosen phase
    if (phase == PHASE_IDLE) begin
      wait_edge(earliest);
      if (!restore)
        begin_step(label);
      note_parity(phase, label);
      fall = edge_count + 4;
    end else begin
      start = traffic_start_after(earliest - fall_offset(phase) > edge_count + 8 ? earliest - fall_offset(phase)
                                                                                   : edge_count + 8);
      wait_edge(start + 4);
      if (!restore)
        begin_step(label);
      note_parity(phase, label);
      if (phase == PHASE_UNSEEN) begin
        fork
          config_write(reset_run_value, {label, ", write CONFIG"}, stamp);
          begin
            // The write is taken at the second ring edge from here
            repeat (2) @(posedge ring_clk);
            fall = edge_count + 2;
            add_core_reset(fall, cycles);
          end
        join
      end else begin
        config_write(reset_run_value, {label, ", write CONFIG"}, stamp);
        case (phase)
          PHASE_WAITING: fall = edge_count + 2;
          PHASE_ACKED:   fall = load_edge(start) + 2;
          PHASE_DROPPED, PHASE_RELEASED: begin
            // The ring sees the acknowledge at its second edge after the load and drops the request at the third
            wait_edge(load_edge(start));
            mark = ring_edge_count;
            wait_ring_edge(mark + 3);
            fall = edge_count + (phase == PHASE_DROPPED ? 2 : 5);
          end
          default: begin
            settle_ring_value(label);
            fall = edge_count + 4;
          end
        endcase
      end
    end
    if (fall < earliest)
      fail($sformatf("bench: %s at edge %0d comes before edge %0d", label, fall, earliest));
    if (phase == PHASE_WAITING && fall >= load_edge(start))
      fail($sformatf("bench: %s at edge %0d comes after the load at edge %0d", label, fall, load_edge(start)));
    if (first_product)
      traffic_reset_gap = PRODUCT_CYCLES;
    if (phase != PHASE_UNSEEN)
      add_core_reset(fall, cycles);
    if (first_product)
      window_slot[window_count++] = add_product(window_case, accept_from, 0, 1'b1);
    add_epoch(CONFIG_RESET, fall);
    add_epoch(ring_value, fall);
    while (core_fall_edge != fall)
      @(posedge clk);
    traffic_reset_gap = 0;
    check_settled_product(slot, label);

    // STATUS[0] from the fourth ring edge after rst_n falls, and a write that it refuses
    first_read = core_fall_ring_edge + 4;
    if (ring_edge_count > first_read - 2)
      fail($sformatf("bench: %s, ring edge %0d passed before the first STATUS read", label, ring_edge_count));
    wait_ring_edge(first_read - 2);
    ring_put(0, flit(1'b0, 0, STATUS_ADDRESS, 16'h0),
             flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING | (expect_dropped ? STATUS_DROPPED : 16'h0)));
    if (refuse) begin
      ring_put(1, flit(1'b1, 0, CONFIG_ADDRESS, REFUSED_CONFIG), flit(1'b1, 127, CONFIG_ADDRESS, ring_value));
      ring_put(2, flit(1'b0, 0, STATUS_ADDRESS, 16'h0),
               flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING | STATUS_DROPPED));
      ring_burst(3, {label, ", write while STATUS[0] is 1"});
      if (ring_rx[2][0] !== 1'b1)
        fail($sformatf("%s: STATUS[0] read 0 right after the write, so its refusal went unchecked", label));
      expect_dropped = 1'b1;
    end else begin
      ring_burst(1, {label, ", STATUS at the fourth ring edge"});
    end
    if (ring_taken[0] != first_read)
      fail($sformatf("bench: %s, first STATUS read at ring edge %0d, not %0d", label, ring_taken[0], first_read));
    settle_ring_value(label);
    check_settled_after_reset(fall, cycles, label);
  endtask

  task automatic ring_reset_case(int phase, int cycles);
    string label;
    int start;
    int stamp;
    int mark;
    label = $sformatf("%s ring reset of %0d ring cycles", phase_name[phase], cycles);
    start = traffic_start_after(edge_count + 8);
    wait_edge(start + 4);
    begin_step(label);
    note_parity(phase, label);
    config_write(reset_run_value, {label, ", write CONFIG"}, stamp);
    case (phase)
      PHASE_ACKED: begin
        wait_edge(load_edge(start));
      end
      PHASE_DROPPED: begin
        wait_edge(load_edge(start));
        mark = ring_edge_count;
        wait_ring_edge(mark + 2);
      end
      PHASE_DONE: begin
        settle_ring_value(label);
      end
      default: ;
    endcase

    // The pulse falls a quarter period after the next ring edge
    ring_reset_pulse(cycles, stamp);
    add_epoch(CONFIG_RESET, stamp);
    ring_value = CONFIG_RESET;
    expect_dropped = 1'b0;
    ring_ready();
    settle_ring_value(label);
  endtask

  // Core and ring resets that overlap, after which the core must end with the reset value
  task automatic overlap_case(bit core_first);
    string label;
    int slot;
    int earliest;
    int start;
    int fall;
    int stamp;
    int ring_stamp_value;
    label = core_first ? "long core reset after the acknowledge, ring reset inside it"
                       : "long ring reset while requested, core reset inside it";
    settled_product(slot, earliest);
    if (core_first) begin
      start = traffic_start_after(earliest - fall_offset(PHASE_ACKED) > edge_count + 8
                                  ? earliest - fall_offset(PHASE_ACKED) : edge_count + 8);
      wait_edge(start + 4);
      begin_step(label);
      note_parity(PHASE_ACKED, label);
      config_write(reset_run_value, {label, ", write CONFIG"}, stamp);
      fall = load_edge(start) + 2;
      add_core_reset(fall, LONG_RESET);
      add_epoch(CONFIG_RESET, fall);
      add_epoch(ring_value, fall);
      while (core_fall_edge != fall)
        @(posedge clk);
      wait_ring_edge(core_fall_ring_edge + 2);
      ring_reset_pulse(SHORT_RING_RESET, ring_stamp_value);
    end else begin
      start = traffic_start_after(earliest > edge_count + 8 ? earliest : edge_count + 8);
      wait_edge(start + 4);
      begin_step(label);
      note_parity(PHASE_WAITING, label);
      config_write(reset_run_value, {label, ", write CONFIG"}, stamp);
      fork
        ring_reset_pulse(LONG_RING_RESET, ring_stamp_value);
        begin
          wait (ring_rst_n === 1'b0);
          fall = edge_count + 10;
          add_core_reset(fall, SHORT_RESET);
          add_epoch(CONFIG_RESET, fall);
        end
      join
    end
    if (fall < earliest)
      fail($sformatf("bench: %s at edge %0d comes before edge %0d", label, fall, earliest));
    check_settled_product(slot, label);
    add_epoch(CONFIG_RESET, ring_stamp_value);
    ring_value = CONFIG_RESET;
    expect_dropped = 1'b0;
    ring_ready();
    settle_ring_value(label);
    check_settled_after_reset(fall, core_first ? LONG_RESET : SHORT_RESET, label);
  endtask

  // Traffic of the config.hex products that share the config1 of case 0
  task automatic pick_reset_traffic(output bit found);
    logic [31:0] config1;
    load_cases("config.hex");
    config1 = case_word(0, CONFIG1_WORD);
    reset_run_value = config1[15:0];
    traffic_size = 0;
    for (int index = 0; index < case_count && traffic_size < 16; index++) begin
      config1 = case_word(index, CONFIG1_WORD);
      if (config1[15:0] == reset_run_value) begin
        traffic_cases[traffic_size] = index;
        traffic_size++;
      end
    end
    if (reset_run_value == CONFIG_RESET || reset_run_value == REFUSED_CONFIG) begin
      fail("config.hex case 0 needs a config1 apart from the reset value and the refused value");
      found = 1'b0;
      return;
    end
    found = 1'b1;
  endtask

  // The window product must give other results under the reset value and under the ring's value in every D
  // beat, so that each beat shows which one the core used.
  task automatic pick_window_case();
    logic [31:0] config0;
    logic [31:0] config1;
    bit differs;
    append_cases("window.hex", window_case);
    if (window_case == NONE || window_case >= case_count)
      return;
    config0 = case_word(window_case, CONFIG0_WORD);
    config1 = case_word(window_case, CONFIG1_WORD);
    if (config0[15:0] != CONFIG_RESET || config1[15:0] != reset_run_value)
      fail($sformatf("window.hex has results for CONFIG %04h and %04h, not %04h and %04h", config0[15:0],
                     config1[15:0], CONFIG_RESET, reset_run_value));
    for (int beat = 0; beat < BEATS; beat++) begin
      differs = 1'b0;
      for (int column = 0; column < 8; column++)
        differs |= case_word(window_case, D0_BEAT_WORD + 8 * beat + column)
                    != case_word(window_case, D1_BEAT_WORD + 8 * beat + column);
      if (!differs)
        fail($sformatf("window.hex D beat %0d is the same under both CONFIG values", beat));
    end
  endtask

  // The ring takes its first flit at R3 while the resend of the reset value is still to come.
  task automatic first_flit_after_ring_reset(bit write, string label);
    int stamp;
    ring_reset_pulse(SHORT_RING_RESET, stamp);
    add_epoch(CONFIG_RESET, stamp);
    ring_value = CONFIG_RESET;
    expect_dropped = 1'b0;
    wait_ring_edge(ring_accept_from - 2);
    if (write) begin
      ring_put(0, flit(1'b1, 0, CONFIG_ADDRESS, REFUSED_CONFIG), flit(1'b1, 127, CONFIG_ADDRESS, CONFIG_RESET));
      ring_put(1, flit(1'b0, 0, STATUS_ADDRESS, 16'h0),
               flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING | STATUS_DROPPED));
      ring_burst(2, label);
      expect_dropped = 1'b1;
    end else begin
      ring_put(0, flit(1'b0, 0, STATUS_ADDRESS, 16'h0), flit(1'b0, 127, STATUS_ADDRESS, STATUS_PENDING));
      ring_burst(1, label);
    end
    if (ring_taken[0] != ring_accept_from)
      fail($sformatf("bench: %s at ring edge %0d, not %0d", label, ring_taken[0], ring_accept_from));
    settle_ring_value(label);
  endtask

  task automatic run_ring_first_flit();
    int stamp;
    int slot;
    int earliest;
    bit found;
    pick_reset_traffic(found);
    if (!found)
      return;
    fork
      traffic_loop(accept_from + DEFAULT_LEAD, DEFAULT_LEAD);
      begin
        ring_ready();
        poll_status("startup", stamp);
        config_write(reset_run_value, "write CONFIG", stamp);
        settle_ring_value("write CONFIG");
        first_flit_after_ring_reset(1'b0, "STATUS in the first flit after a ring reset");
        bind_settled_value(slot, earliest);
        config_write(reset_run_value, "write CONFIG", stamp);
        settle_ring_value("write CONFIG");

        // Every product starts before the last reset, so a write that gets through changes none of them
        traffic_stop = 1'b1;
        wait_edge(product_start[product_count - 1] + 1);
        first_flit_after_ring_reset(1'b1, "CONFIG write in the first flit after a ring reset");
      end
    join
    finish_products();
  endtask

  task automatic run_config_reset();
    int stamp;
    int slot;
    int earliest;
    bit found;
    int reset_traffic [16];
    int reset_traffic_size;
    int window_traffic [16];
    pick_reset_traffic(found);
    if (!found)
      return;
    for (int phase = 0; phase < PHASES; phase++)
      phase_parity[phase] = 0;
    pick_window_case();

    fork
      traffic_loop(accept_from + DEFAULT_LEAD, DEFAULT_LEAD);
      begin
        ring_ready();
        poll_status("startup", stamp);
        config_write(reset_run_value, "first write", stamp);
        settle_ring_value("first write");

        // Core reset alone
        core_reset_case(PHASE_IDLE, SHORT_RESET, 1'b0, 1'b1);
        core_reset_case(PHASE_IDLE, LONG_RESET, 1'b0, 1'b1);
        core_reset_case(PHASE_UNSEEN, SHORT_RESET, 1'b1, 1'b0);
        core_reset_case(PHASE_UNSEEN, LONG_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_WAITING, SHORT_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_WAITING, LONG_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_ACKED, SHORT_RESET, 1'b1, 1'b0);
        core_reset_case(PHASE_ACKED, LONG_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_ACKED, LONG_RESET, 1'b1, 1'b0);
        core_reset_case(PHASE_DROPPED, SHORT_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_DROPPED, LONG_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_RELEASED, SHORT_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_RELEASED, LONG_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_DONE, SHORT_RESET, 1'b0, 1'b0);
        core_reset_case(PHASE_DONE, LONG_RESET, 1'b0, 1'b0);

        // None of the window product's C beats is in time, so its elements read the C that earlier products left
        // in staging. The traffic sends the window case for these steps to make that the product's own C.
        for (int i = 0; i < traffic_size; i++)
          reset_traffic[i] = traffic_cases[i];
        reset_traffic_size = traffic_size;
        window_traffic[0] = window_case;
        switch_traffic(window_traffic, 1);
        wait_core_edges(BEATS);
        core_reset_case(PHASE_IDLE, SHORT_RESET, 1'b0, 1'b0, 1'b1);
        core_reset_case(PHASE_IDLE, LONG_RESET, 1'b0, 1'b0, 1'b1);
        switch_traffic(reset_traffic, reset_traffic_size);

        // Ring reset alone
        ring_reset_case(PHASE_WAITING, SHORT_RING_RESET);
        ring_reset_case(PHASE_WAITING, LONG_RING_RESET);
        ring_reset_case(PHASE_ACKED, SHORT_RING_RESET);
        ring_reset_case(PHASE_DROPPED, SHORT_RING_RESET);
        ring_reset_case(PHASE_DONE, SHORT_RING_RESET);

        // Both
        overlap_case(1'b1);
        overlap_case(1'b0);

        // No transfer again, after an even number of writes
        bind_settled_value(slot, earliest);
        begin_step("writes before the last idle reset");
        for (int write = 0; write < 2; write++) begin
          config_write(reset_run_value, "last writes", stamp);
          settle_ring_value("last writes");
        end
        core_reset_case(PHASE_IDLE, LONG_RESET, 1'b0, 1'b1);
        wait_core_edges(PRODUCT_CYCLES + DEFAULT_LEAD);
        traffic_stop = 1'b1;
      end
    join
    finish_products();
    report_steps();
    for (int i = 0; i < window_count; i++)
      if (window_slot[i] != NONE && product_match[window_slot[i]] != 0)
        $display("%s ran under CONFIG %04h", product_name(window_slot[i]),
                 case_word(window_case, product_match[window_slot[i]][0] ? CONFIG0_WORD : CONFIG1_WORD));
    for (int phase = PHASE_IDLE; phase < PHASE_DONE + 1; phase++)
      $display("phase %s: reset after an even number of writes %0d, after an odd number %0d", phase_name[phase],
               phase_parity[phase][0], phase_parity[phase][1]);
  endtask

  // MAIN
  task automatic reset_watch();
    forever begin
      @(negedge rst_n);
      core_fall_edge = edge_count + 1;
      core_fall_ring_edge = ring_edge_count;
    end
  endtask

  task automatic watchdog();
    #(period_ns * (MAX_EDGES - 64));
    fail("watchdog: the run did not finish");
    finish_run();
  endtask

  task automatic finish_run();
    $display("CONFIG bound: %0d transfers, %0d STATUS reads judged, latest first read of 0 at %0.3f ns of a %0.3f ns bound",
             bound_transfers, bound_reads, bound_share_ns, bound_share_limit_ns);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    for (int at = 0; at < MAX_EDGES; at++) begin
      operand_slot[at] = NONE;
      c_slot[at] = NONE;
      reset_low[at] = at >= 1 && at <= INITIAL_RESET_EDGES;
      stray_a[at] = 1'b0;
      stray_b[at] = 1'b0;
      stray_c[at] = 1'b0;
    end
    for (int at = 0; at < RING_EDGES; at++)
      ring_due[at] = NONE;
    epoch_value[0] = CONFIG_RESET;
    epoch_written[0] = -NEVER;
    epoch_settled[0] = -NEVER;
    accept_from = INITIAL_RESET_EDGES + FIRST_ACCEPT;
    d_zero_from = accept_from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    fork
      core_clock();
      ring_clock();
      core_driver();
      d_monitor();
      ring_monitor();
      ring_startup();
      reset_watch();
      reset_bound_watch();
      watchdog();
    join_none

    $display("run %s: DOT_DEPTH %0d, clk %0.4f ns, C lead window %0d to %0d", test_name, DOT_DEPTH, period_ns,
             lead_min(), lead_max());
    case (test_name)
      "arith":       run_back_to_back("arith.hex", DEFAULT_LEAD, 1);
      "bcast":       run_bcast();
      "lead_min":    run_back_to_back("random.hex", lead_min(), 1);
      "lead_max":    run_back_to_back("random.hex", lead_max(), 1);
      "after_reset": run_after_reset();
      "core_reset":  run_core_reset();
      "ring":        run_ring();
      "config_reset": run_config_reset();
      "ring_first_flit": run_ring_first_flit();
      "gaps":        run_gaps();
      "pause":       run_pause();
      "workload":    run_workload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (products_done > 0)
      $display("FIGURE drain_cycles %0d", max_drain);
    $display("%0d products checked, %0d of them under config1 alone, %0d edges", products_done, products_config1,
             edge_count);
    finish_run();
  end

endmodule

module csi_engine_tb;

  // SIZES
  localparam int USERS = 64;
  localparam int BANKS = 8;
  localparam int SUBBANDS = 13;
  localparam int GOOD_REPORTS = 128;
  localparam int MAX_REPORTS = 256;
  localparam int MAX_REPORT_WORDS = 4096;
  localparam int MAX_QUERIES = 8192;
  localparam int WEIGHTS_PER_LAYER = 416;
  localparam int WEIGHTS_PER_REPORT = 832;
  localparam int WEIGHT_WORDS = GOOD_REPORTS * WEIGHTS_PER_REPORT;
  localparam int RESULT_DEPTH = 512;
  localparam int LATENCY_BOUND = 30;
  localparam int FAILURE_LIMIT = 8;
  localparam int NEVER = 32'h7fff_ffff;

  // A report completes at the end of the write pipeline, COMPLETION_EDGES edges after its last word is taken, or
  // one more for rank 2, with one more behind the word ahead and one for each cycle that a write waits for a query
  // read. Random traffic leaves those waits uncounted, so there a query taken within COMPLETION_WINDOW cycles of
  // the last word may still see the state before the report, and the order of the results is checked exactly.
  localparam int COMPLETION_EDGES = 4;
  localparam int COMPLETION_WINDOW = 100;

  // Words of an interrupted rebuild that were already in flight when the update was seen may still leave.
  localparam int REBUILD_STOP_CYCLES = 16;

  // TIMING
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real CHECK_DELAY_NS = 0.05;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real EDGE_GUARD_NS = 0.03;
  localparam int AHB_TIMEOUT = 400;

  // USER STATE MASKS
  localparam logic [2:0] HAS_V0 = 3'b001;
  localparam logic [2:0] HAS_V1 = 3'b010;
  localparam logic [2:0] HAS_STALE = 3'b100;

  // REGISTER MAP
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_VALID_LO = 12'h010;
  localparam logic [11:0] REG_VALID_HI = 12'h014;
  localparam logic [11:0] REG_UPDATING_LO = 12'h018;
  localparam logic [11:0] REG_UPDATING_HI = 12'h01C;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h03C;

  // COUNTERS, IN REGISTER ORDER
  localparam int COUNT_REPORTS_DONE = 0;
  localparam int COUNT_REPORTS_BAD = 1;
  localparam int COUNT_WORDS_DISCARDED = 2;
  localparam int COUNT_QUERIES = 3;
  localparam int COUNT_RESULTS = 4;
  localparam int COUNT_RESULTS_STALE = 5;
  localparam int COUNT_WEIGHTS = 6;
  localparam int COUNTERS = 7;

  // REPORT KINDS AND OUTCOMES
  localparam int KIND_EARLY_LAST = 2;
  localparam int KIND_EARLY_FIRST = 3;
  localparam int KIND_MISSING_LAST = 7;
  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_TRUNCATED = 1;
  localparam int OUTCOME_MALFORMED = 2;
  localparam int STRAY_WORD = -1;
  localparam int HEADER_ONLY = -2;                // less the user: that user's header carrying report_last

  // AHB RESPONSES
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG = 3;

  // QUERY CHOICE
  localparam int PICK_ALL = 0;
  localparam int PICK_USER = 1;
  localparam int PICK_BANK = 2;
  localparam int PICK_SET = 3;
  localparam int PICK_SEQUENCE = 4;
  localparam int PICK_LIST = 5;

  // READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic report_valid;
  logic report_first;
  logic report_last;
  logic [63:0] report_data;
  logic report_ready;
  logic query_valid;
  logic [31:0] query_data;
  logic query_ready;
  logic result_valid;
  logic [31:0] result_data;
  logic result_ready;
  logic weight_valid;
  logic [47:0] weight_data;
  logic weight_ready;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Interconnect: the slave's own ready during its data phase, else that of another slave on the bus
  logic bus_data_phase;
  logic other_slave_wait;
  bit fabric_outside_reset;                       // master and fabric not reset with the slave

  assign hready = bus_data_phase ? hreadyout : !other_slave_wait;

  csi_engine dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .report_valid (report_valid),
    .report_first (report_first),
    .report_last  (report_last),
    .report_data  (report_data),
    .report_ready (report_ready),
    .query_valid  (query_valid),
    .query_data   (query_data),
    .query_ready  (query_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .weight_valid (weight_valid),
    .weight_data  (weight_data),
    .weight_ready (weight_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN CONTROL
  int core_cycle;
  int hclk_cycle;
  string test_name;
  int seed;
  int failures = 0;
  int checks = 0;
  bit finishing = 0;
  real core_period_ns;
  real hclk_offset_ns;
  real core_edge_ns;
  real hclk_edge_ns;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT) $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
  endfunction

  initial begin
    #1;
    wait (failures >= FAILURE_LIMIT);
    finishing = 1;
    $display("BENCH FAIL %0d failures, run stopped", failures);
    $finish;
  end

  function automatic void check(bit condition, string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  // VECTORS
  logic [67:0] report_word_table [MAX_REPORT_WORDS];
  logic [31:0] report_index_table [4 * MAX_REPORTS];
  logic [31:0] query_table [5 * MAX_QUERIES];
  logic [47:0] weight_table [WEIGHT_WORDS];
  int report_count;
  int query_count;
  int report_start [MAX_REPORTS];
  int report_length [MAX_REPORTS];
  int report_user [MAX_REPORTS];
  int report_kind [MAX_REPORTS];
  bit report_rank2 [MAX_REPORTS];
  int by_user [USERS][$];
  int user_count;                                 // loop bound kept in a variable so that the loops stay loops
  int by_bank [BANKS][$];

  task automatic load_vectors();
    int word_count;
    int weight_count;
    logic [31:0] word;
    foreach (report_word_table[i]) report_word_table[i] = '1;
    foreach (report_index_table[i]) report_index_table[i] = '1;
    foreach (query_table[i]) query_table[i] = '1;
    foreach (weight_table[i]) weight_table[i] = '1;
    $readmemh("tests/cases/report_words.memh", report_word_table);
    $readmemh("tests/cases/report_index.memh", report_index_table);
    $readmemh("tests/cases/queries.memh", query_table);
    $readmemh("tests/cases/weights.memh", weight_table);

    word_count = 0;
    while (word_count < MAX_REPORT_WORDS && report_word_table[word_count] != '1) word_count = word_count + 1;
    report_count = 0;
    while (report_count < MAX_REPORTS && report_index_table[4 * report_count + 1] != '1) report_count = report_count + 1;
    query_count = 0;
    while (query_count < MAX_QUERIES && query_table[5 * query_count] != '1) query_count = query_count + 1;
    weight_count = 0;
    foreach (weight_table[i]) if (weight_table[i] != '1) weight_count = weight_count + 1;
    $display("vectors: %0d reports in %0d words, %0d queries, %0d weight words", report_count, word_count,
             query_count, weight_count);
    check(report_count > GOOD_REPORTS && query_count >= 256 && weight_count == WEIGHT_WORDS && user_count == USERS,
          "vector files in tests/cases are missing or short");

    for (int id = 0; id < report_count; id++) begin
      report_start[id] = int'(report_index_table[4 * id]);
      report_length[id] = int'(report_index_table[4 * id + 1]);
      report_user[id] = int'(report_index_table[4 * id + 2]);
      report_kind[id] = int'(report_index_table[4 * id + 3]);
      if (report_start[id] + report_length[id] > word_count || report_length[id] < 1) begin
        fail($sformatf("report %0d lies outside the word file", id));
        report_length[id] = 1;
        report_start[id] = 0;
      end
      report_rank2[id] = report_word_table[report_start[id]][8];
      if (id < GOOD_REPORTS) begin
        check(report_user[id] == id / 2 && report_word_table[report_start[id]][5:0] == 6'(id / 2)
              && report_kind[id] == int'(report_rank2[id]) && report_word_table[report_start[id]][65],
              $sformatf("good report %0d does not match its index entry", id));
      end else begin
        check(report_kind[id] >= 2 && report_kind[id] <= 8, $sformatf("bad report %0d has kind %0d", id, report_kind[id]));
      end
    end

    for (int index = 0; index < query_count; index++) begin
      word = query_table[5 * index];
      by_user[word[5:0]].push_back(index);
      if (word[12:7] != word[5:0]) by_user[word[12:7]].push_back(index);
      by_bank[word[5:3]].push_back(index);
      if (word[12:10] != word[5:3]) by_bank[word[12:10]].push_back(index);
    end
    for (int user = 0; user < user_count; user++) begin
      if (by_user[user].size() == 0) fail($sformatf("no query names user %0d", user));
    end
  endtask

  // CLOCKS

  always @(posedge core_clk) core_edge_ns = $realtime;

  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    hclk_edge_ns = $realtime;
  end

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  endtask

  // Distance from a time to the nearest rising edge of either clock
  function automatic real edge_distance(real time_ns);
    real core_step;
    real phase;
    real distance;
    core_step = 2.0 * (real'(int'(core_period_ns * 500.0)) / 1000.0);
    phase = time_ns - core_edge_ns;
    phase = phase - core_step * $floor(phase / core_step);
    distance = (phase < core_step - phase) ? phase : core_step - phase;
    phase = time_ns - hclk_edge_ns;
    phase = phase - HCLK_PERIOD_NS * $floor(phase / HCLK_PERIOD_NS);
    if (phase < distance) distance = phase;
    if (HCLK_PERIOD_NS - phase < distance) distance = HCLK_PERIOD_NS - phase;
    return distance;
  endfunction

  // Delay that lands at least EDGE_GUARD_NS away from any rising edge
  function automatic real safe_delay(real delay_ns);
    real adjusted;
    adjusted = delay_ns;
    while (edge_distance($realtime + adjusted) < EDGE_GUARD_NS) adjusted = adjusted + 2.0 * EDGE_GUARD_NS;
    return adjusted;
  endfunction

  // DRIVER STATE USED BY THE MONITOR
  int report_job_id;
  int report_job_position;
  int query_index;

  // CORE PORT SAMPLES
  // Outputs are sampled on the falling edge, where they hold the value that the next rising edge sees.
  logic sample_query_ready;
  logic sample_report_ready;
  logic sample_result_valid;
  logic [31:0] sample_result_data;
  logic sample_weight_valid;
  logic [47:0] sample_weight_data;

  always @(negedge core_clk) begin
    sample_query_ready = query_ready;
    sample_report_ready = report_ready;
    sample_result_valid = result_valid;
    sample_result_data = result_data;
    sample_weight_valid = weight_valid;
    sample_weight_data = weight_data;
  end

  // USER MODEL
  logic [2:0] current_mask [USERS];
  logic [2:0] extra_mask [USERS];
  int extra_until [USERS];
  bit update_active [USERS];
  int update_header_cycle [USERS];
  int done_cycle [USERS];
  bit rebuild_due [USERS];
  int due_version [USERS];
  int last_complete_version [USERS];
  logic [2:0] prior_mask [USERS];
  int prior_until [USERS];
  int stale_in_window [USERS];
  int report_end_count [USERS];
  int report_end_cycle [USERS];

  // Results on a user follow its updates in order: the state before the header, then stale, then the new report.
  // Phase 0, 1 and 2 of an update, and the highest phase seen so far in each update.
  int update_count [USERS];
  logic [2:0] before_mask [USERS];
  int phase_update [USERS];
  int phase_seen [USERS];

  function automatic logic [2:0] user_mask(int user);
    logic [2:0] mask;
    mask = current_mask[user];
    if (core_cycle <= extra_until[user]) mask = mask | extra_mask[user];
    return mask;
  endfunction

  function automatic bit user_in_window(int user);
    return update_active[user] || core_cycle <= extra_until[user];
  endfunction

  function automatic bit user_valid(int user);
    return (user_mask(user) & (HAS_V0 | HAS_V1)) != 0 && !user_in_window(user);
  endfunction

  function automatic int user_version(int user);
    if (user_in_window(user) || current_mask[user] == HAS_STALE) return -1;
    return (current_mask[user] == HAS_V1) ? 1 : 0;
  endfunction

  function automatic int next_version(int user);
    return (user_version(user) < 0) ? 0 : 1 - user_version(user);
  endfunction

  // BENCH COUNTS
  int unsigned bench_count [COUNTERS];
  int unsigned count_history [COUNTERS][32];
  logic [3:0] expected_error;
  int results_checked;
  int weights_checked;
  int status_seen [4];
  int latency_min;
  int latency_max;
  int reports_completed;
  int reports_failed;
  int rebuilds_completed;
  int rebuilds_interrupted;
  int queries_dropped;
  int interval_samples;
  int interval_min;
  int interval_max;
  int close_queries;
  int report_stall_cycles;
  int report_words_taken;
  int last_report_fire_cycle;
  int update_order_checks;
  int result_stall_cycles;
  int query_full_cycles;
  int outstanding_peak;

  // CORE MONITOR STATE
  bit core_live;
  int closed_from;
  int closed_until;
  int flush_cycle;
  int ready_deadline;
  bit query_ready_seen;
  bit report_ready_seen;
  int pair_interval;
  bit measure_interval;
  bit query_gap_seen;
  int last_query_cycle;
  int synth_disabled_since;
  bit query_fire;
  bit report_fire;
  bit result_fire;
  bit weight_fire;

  typedef struct packed {
    logic [31:0] word;
    logic [15:0] index;
    logic [2:0] mask_a;
    logic [2:0] mask_b;
    logic [1:0] window;
    logic [2:0] before_a;
    logic [2:0] after_a;
    logic [2:0] before_b;
    logic [2:0] after_b;
    logic [15:0] update_a;
    logic [15:0] update_b;
    logic [31:0] cycle;
  } query_entry_t;

  query_entry_t scoreboard [$];
  logic [31:0] last_result;

  // unpacker model
  bit unpack_open;
  int unpack_user;
  int unpack_length;
  int unpack_position;
  int unpack_id;

  // weight stream
  bit stream_open;
  int stream_user;
  int stream_next;
  logic [1:0] stream_candidates;
  int stream_start_cycle;
  bit stream_interrupted;
  int stream_interrupt_cycle;
  int stream_late_words;
  int port_word_since;
  bit weight_on_port;
  bit weight_fire_before;

  function automatic logic [31:0] stale_word(logic [7:0] tag);
    return {tag, 2'd1, 22'd0};
  endfunction

  function automatic string mask_text(logic [2:0] mask);
    return $sformatf("%s%s%s", mask[0] ? "v0 " : "", mask[1] ? "v1 " : "", mask[2] ? "stale" : "");
  endfunction

  function automatic int report_words_of(int id);
    return (id < GOOD_REPORTS && report_rank2[id]) ? WEIGHTS_PER_REPORT : WEIGHTS_PER_LAYER;
  endfunction

  // Reset of every model of core state, at the first edge after the handshake registers went into reset
  function automatic void core_flush();
    queries_dropped = queries_dropped + scoreboard.size();
    scoreboard.delete();
    for (int user = 0; user < user_count; user++) begin
      current_mask[user] = HAS_STALE;
      extra_mask[user] = 0;
      extra_until[user] = -1;
      update_active[user] = 0;
      rebuild_due[user] = 0;
      done_cycle[user] = -1;
      prior_mask[user] = 0;
      prior_until[user] = -1;
      before_mask[user] = 0;
      phase_update[user] = -1;
    end
    unpack_open = 0;
    stream_open = 0;
    weight_on_port = 0;
    weight_fire_before = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      bench_count[counter] = 0;
      for (int slot = 0; slot < 32; slot++) count_history[counter][slot] = 0;
    end
    expected_error = 0;
    last_query_cycle = -1;
    synth_disabled_since = NEVER;
    core_live = 1;
  endfunction

  // REPORT WORDS
  function automatic void report_start_event(logic [63:0] data, int id);
    int user;
    user = int'(data[5:0]);
    unpack_open = 1;
    unpack_user = user;
    unpack_length = data[8] ? 16 : 15;
    unpack_position = 0;
    unpack_id = id;
    prior_mask[user] = user_mask(user) & (HAS_V0 | HAS_V1);
    prior_until[user] = core_cycle;
    before_mask[user] = user_mask(user);
    update_count[user] = update_count[user] + 1;
    current_mask[user] = user_mask(user) | HAS_STALE;
    update_active[user] = 1;
    update_header_cycle[user] = core_cycle;
    rebuild_due[user] = 0;
    if (stream_open && stream_user == user && !stream_interrupted) begin
      stream_interrupted = 1;
      stream_interrupt_cycle = core_cycle;
      rebuilds_interrupted = rebuilds_interrupted + 1;
    end
  endfunction

  function automatic void report_end_event(int framing);
    int outcome;
    int user;
    int kind;
    int version;
    user = unpack_user;
    kind = (unpack_id >= 0) ? report_kind[unpack_id] : -1;
    outcome = framing;
    if (kind == 4 || kind == 5 || kind == 6 || kind == 8) outcome = OUTCOME_MALFORMED;
    if (unpack_id >= 0 && unpack_id < GOOD_REPORTS) begin
      check(outcome == OUTCOME_DONE, $sformatf("bench sent good report %0d out of frame", unpack_id));
    end
    if (unpack_id >= GOOD_REPORTS) begin
      check(outcome == (kind <= KIND_EARLY_FIRST ? OUTCOME_TRUNCATED : OUTCOME_MALFORMED),
            $sformatf("bad report %0d ends unlike its kind %0d", unpack_id, kind));
    end
    report_end_count[user] = report_end_count[user] + 1;
    report_end_cycle[user] = core_cycle;
    extra_mask[user] = user_mask(user);
    extra_until[user] = core_cycle + COMPLETION_WINDOW;
    if (outcome == OUTCOME_DONE && unpack_id >= 0 && unpack_id < GOOD_REPORTS) begin
      version = unpack_id % 2;
      current_mask[user] = version ? HAS_V1 : HAS_V0;
      done_cycle[user] = core_cycle;
      rebuild_due[user] = 1;
      due_version[user] = version;
      bench_count[COUNT_REPORTS_DONE] = bench_count[COUNT_REPORTS_DONE] + 1;
      reports_completed = reports_completed + 1;
    end else begin
      current_mask[user] = HAS_STALE;
      rebuild_due[user] = 0;
      bench_count[COUNT_REPORTS_BAD] = bench_count[COUNT_REPORTS_BAD] + 1;
      expected_error = expected_error | ((outcome == OUTCOME_TRUNCATED) ? 4'b0001 : 4'b0010);
      reports_failed = reports_failed + 1;
    end
    update_active[user] = 0;
    unpack_open = 0;
  endfunction

  // Framing follows the reference model's unpacker
  function automatic void report_word_event(logic first, logic last, logic [63:0] data, int id);
    if (first) begin
      if (unpack_open) report_end_event(OUTCOME_TRUNCATED);
      report_start_event(data, id);
      if (last) report_end_event(OUTCOME_TRUNCATED);
      return;
    end
    if (!unpack_open) begin
      bench_count[COUNT_WORDS_DISCARDED] = bench_count[COUNT_WORDS_DISCARDED] + 1;
      expected_error = expected_error | 4'b0100;
      return;
    end
    unpack_position = unpack_position + 1;
    if (unpack_position == unpack_length - 1) begin
      report_end_event(last ? OUTCOME_DONE : OUTCOME_MALFORMED);
    end else if (last) begin
      report_end_event(OUTCOME_TRUNCATED);
    end
  endfunction

  // QUERIES AND RESULTS
  function automatic void query_event(logic [31:0] word, int index);
    query_entry_t entry;
    int user_a;
    int user_b;
    user_a = int'(word[5:0]);
    user_b = int'(word[12:7]);
    if (last_query_cycle >= 0 && pair_interval > 0) begin
      checks = checks + 1;
      if (core_cycle - last_query_cycle < pair_interval) begin
        close_queries = close_queries + 1;
        if (close_queries == 1) begin
          fail($sformatf("queries taken %0d cycles apart, below the pair interval of %0d", core_cycle - last_query_cycle,
                         pair_interval));
        end
      end
      if (measure_interval && !query_gap_seen) begin
        interval_samples = interval_samples + 1;
        if (core_cycle - last_query_cycle < interval_min) interval_min = core_cycle - last_query_cycle;
        if (core_cycle - last_query_cycle > interval_max) interval_max = core_cycle - last_query_cycle;
      end
    end
    entry.word = word;
    entry.index = (index >= 0) ? 16'(index) : 16'hFFFF;
    entry.mask_a = user_mask(user_a);
    entry.mask_b = user_mask(user_b);
    entry.window = {user_in_window(user_b), user_in_window(user_a)};
    entry.before_a = user_in_window(user_a) ? before_mask[user_a] : 3'b000;
    entry.after_a = (user_in_window(user_a) && !update_active[user_a]) ? current_mask[user_a] : 3'b000;
    entry.before_b = user_in_window(user_b) ? before_mask[user_b] : 3'b000;
    entry.after_b = (user_in_window(user_b) && !update_active[user_b]) ? current_mask[user_b] : 3'b000;
    entry.update_a = 16'(update_count[user_a]);
    entry.update_b = 16'(update_count[user_b]);
    entry.cycle = core_cycle;
    scoreboard.push_back(entry);
    bench_count[COUNT_QUERIES] = bench_count[COUNT_QUERIES] + 1;
    if (word[17:14] >= 4'(SUBBANDS)) expected_error = expected_error | 4'b1000;
    last_query_cycle = core_cycle;
    query_gap_seen = 0;
  endfunction

  // Phase of a version (v0, v1, stale) within an update, -1 where the phase cannot be told
  function automatic int version_phase(int version, logic [2:0] earlier, logic [2:0] later);
    if (earlier[version] && later[version]) return -1;
    if (earlier[version]) return 0;
    if (later[version]) return 2;
    if (version == 2) return 1;
    return -1;
  endfunction

  // Bit p of a phase set is phase p, bit 3 a phase that cannot be told
  function automatic logic [3:0] phase_bit(int phase);
    return (phase < 0) ? 4'b1000 : 4'(1 << phase);
  endfunction

  function automatic bit result_allowed(query_entry_t entry, logic [31:0] result, output string allowed,
                                        output logic [3:0] phases_a, output logic [3:0] phases_b);
    logic [7:0] tag;
    logic [31:0] candidate;
    bit found;
    tag = entry.word[31:24];
    allowed = "";
    found = 0;
    phases_a = 0;
    phases_b = 0;
    if (entry.word[17:14] >= 4'(SUBBANDS)) begin
      candidate = {tag, 2'd3, 22'd0};
      allowed = $sformatf("%08h", candidate);
      return result == candidate;
    end
    for (int version_a = 0; version_a < 3; version_a++) begin
      for (int version_b = 0; version_b < 3; version_b++) begin
        if (entry.mask_a[version_a] && entry.mask_b[version_b]
            && (entry.word[5:0] != entry.word[12:7] || version_a == version_b)) begin
          if (version_a == 2 || version_b == 2 || entry.index == 16'hFFFF) begin
            candidate = stale_word(tag);
          end else begin
            candidate = {tag, query_table[5 * int'(entry.index) + 1 + 2 * version_a + version_b][23:0]};
          end
          allowed = {allowed, $sformatf(" %08h", candidate)};
          if (result == candidate) begin
            found = 1;
            phases_a = phases_a | phase_bit(version_phase(version_a, entry.before_a, entry.after_a));
            phases_b = phases_b | phase_bit(version_phase(version_b, entry.before_b, entry.after_b));
          end
        end
      end
    end
    return found;
  endfunction

  // A result whose phase is known may not fall behind an earlier result of the same update
  function automatic void note_phase(int user, int update, logic [3:0] phases, logic [31:0] result);
    int phase;
    if (!$onehot(phases) || phases[3]) return;
    phase = $clog2(int'(phases));
    checks = checks + 1;
    update_order_checks = update_order_checks + 1;
    if (phase_update[user] == update && phase < phase_seen[user]) begin
      fail($sformatf("result %08h shows %s of user %0d after a result that showed %s", result,
                     (phase == 0) ? "the state before its update" : "a stale state", user,
                     (phase_seen[user] == 2) ? "the new report" : "a stale state"));
    end
    if (phase_update[user] != update) begin
      phase_update[user] = update;
      phase_seen[user] = phase;
    end else if (phase > phase_seen[user]) begin
      phase_seen[user] = phase;
    end
  endfunction

  function automatic void result_event(logic [31:0] result);
    query_entry_t entry;
    string allowed;
    bit matched;
    int latency;
    logic [3:0] phases_a;
    logic [3:0] phases_b;
    if (scoreboard.size() == 0) begin
      fail($sformatf("result %08h sent with no query outstanding", result));
      return;
    end
    entry = scoreboard.pop_front();
    last_result = result;
    latency = core_cycle - int'(entry.cycle);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    results_checked = results_checked + 1;
    checks = checks + 1;
    if (result[31:24] != entry.word[31:24]) begin
      fail($sformatf("result %08h carries tag %02h where query %08h (tag %02h) is next: lost, duplicated or reordered",
                     result, result[31:24], entry.word, entry.word[31:24]));
    end else begin
      matched = result_allowed(entry, result, allowed, phases_a, phases_b);
      if (!matched) begin
        fail($sformatf("result %08h for query %08h (user %0d %s, user %0d %s), allowed:%s", result, entry.word,
                       entry.word[5:0], mask_text(entry.mask_a), entry.word[12:7], mask_text(entry.mask_b), allowed));
      end else if (entry.word[17:14] < 4'(SUBBANDS)) begin
        if (entry.window[0]) note_phase(int'(entry.word[5:0]), int'(entry.update_a), phases_a, result);
        if (entry.window[1] && entry.word[12:7] != entry.word[5:0]) begin
          note_phase(int'(entry.word[12:7]), int'(entry.update_b), phases_b, result);
        end
      end
    end
    status_seen[result[23:22]] = status_seen[result[23:22]] + 1;
    bench_count[COUNT_RESULTS] = bench_count[COUNT_RESULTS] + 1;
    if (result[23:22] != 0) bench_count[COUNT_RESULTS_STALE] = bench_count[COUNT_RESULTS_STALE] + 1;
    if (result[23:22] == 1 && entry.window[0]) stale_in_window[entry.word[5:0]]++;
    if (result[23:22] == 1 && entry.window[1] && entry.word[12:7] != entry.word[5:0]) stale_in_window[entry.word[12:7]]++;
  endfunction

  // WEIGHTS
  function automatic void rebuild_complete(int user, int version);
    rebuilds_completed = rebuilds_completed + 1;
    last_complete_version[user] = version;
    if (rebuild_due[user] && due_version[user] == version && stream_start_cycle >= done_cycle[user]) begin
      rebuild_due[user] = 0;
    end
  endfunction

  function automatic void weight_event(logic [47:0] word);
    int user;
    int index;
    int id;
    logic [1:0] matched;
    bit longer;
    user = int'(word[47:42]);
    index = int'(word[41]) * WEIGHTS_PER_LAYER + int'(word[40:37]) * 32 + int'(word[36:32]);
    bench_count[COUNT_WEIGHTS] = bench_count[COUNT_WEIGHTS] + 1;
    weights_checked = weights_checked + 1;
    if (word[40:37] >= 4'(SUBBANDS)) begin
      fail($sformatf("weight word %012h names subband %0d", word, word[40:37]));
      stream_open = 0;
      return;
    end
    if (index == 0) begin
      if (stream_open && !stream_interrupted) begin
        fail($sformatf("rebuild of user %0d stopped after %0d words with no update of the user, next word %012h",
                       stream_user, stream_next, word));
      end
      // The first word may have waited on the port while an update of the user began
      stream_candidates = user_mask(user) & (HAS_V0 | HAS_V1);
      if (prior_until[user] + REBUILD_STOP_CYCLES >= port_word_since) stream_candidates = stream_candidates | prior_mask[user][1:0];
      if (stream_candidates == 0) fail($sformatf("rebuild of user %0d, which holds no valid report", user));
      if (update_active[user] && port_word_since > update_header_cycle[user] + REBUILD_STOP_CYCLES) begin
        fail($sformatf("rebuild of user %0d started while its report is being written", user));
      end
      if (synth_disabled_since != NEVER && port_word_since > synth_disabled_since + 40) begin
        fail($sformatf("rebuild of user %0d started with synth_enable clear", user));
      end
      stream_open = 1;
      stream_user = user;
      stream_next = 0;
      stream_start_cycle = port_word_since;
      stream_interrupted = prior_until[user] + REBUILD_STOP_CYCLES >= port_word_since;
      stream_interrupt_cycle = prior_until[user];
      if (stream_interrupted) rebuilds_interrupted = rebuilds_interrupted + 1;
      stream_late_words = 0;
    end else if (!stream_open || stream_user != user || index != stream_next) begin
      fail($sformatf("weight word %012h (user %0d, layer %0d, subband %0d, port %0d) out of order, expected %s",
                     word, user, word[41], word[40:37], word[36:32],
                     stream_open ? $sformatf("user %0d word %0d", stream_user, stream_next) : "the first word of a rebuild"));
      stream_open = 0;
      return;
    end
    if (stream_interrupted && core_cycle > stream_interrupt_cycle + REBUILD_STOP_CYCLES) begin
      stream_late_words = stream_late_words + 1;
      if (stream_late_words > 1) fail($sformatf("rebuild of user %0d goes on after an update of the user began", user));
    end
    matched = 0;
    for (int version = 0; version < 2; version++) begin
      id = 2 * user + version;
      if (stream_candidates[version] && index < report_words_of(id)
          && weight_table[id * WEIGHTS_PER_REPORT + index] == word) begin
        matched[version] = 1;
      end
    end
    checks = checks + 1;
    if (matched == 0) begin
      fail($sformatf("weight word %012h (user %0d, layer %0d, subband %0d, port %0d), expected %012h (v0) or %012h (v1), candidates %s",
                     word, user, word[41], word[40:37], word[36:32],
                     weight_table[(2 * user) * WEIGHTS_PER_REPORT + index],
                     weight_table[(2 * user + 1) * WEIGHTS_PER_REPORT + index], mask_text({1'b0, stream_candidates})));
      matched = stream_candidates;
    end
    stream_candidates = matched;
    stream_next = index + 1;
    longer = 0;
    for (int version = 0; version < 2; version++) begin
      if (stream_candidates[version]) begin
        if (stream_next == report_words_of(2 * user + version)) begin
          rebuild_complete(user, version);
          stream_candidates[version] = 0;
        end else begin
          longer = 1;
        end
      end
    end
    if (!longer) stream_open = 0;
  endfunction

  // CORE MONITOR
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    query_fire = query_valid && sample_query_ready;
    report_fire = report_valid && sample_report_ready;
    result_fire = sample_result_valid && result_ready;
    weight_fire = sample_weight_valid && weight_ready;
    if (core_cycle == flush_cycle) core_flush();
    if (core_live && !finishing) monitor_core();
  end

  function automatic void monitor_core();
    int slot;
    if (core_cycle >= closed_from && core_cycle <= closed_until) begin
      check(!query_fire, "query taken while the core is in reset");
      check(!report_fire, "report word taken while the core is in reset");
      check(!result_fire, "result sent while the core is in reset");
      check(!weight_fire, "weight word sent while the core is in reset");
      return;
    end
    if (core_cycle > closed_until && core_cycle <= ready_deadline) begin
      if (sample_query_ready) query_ready_seen = 1;
      if (sample_report_ready) report_ready_seen = 1;
      if (core_cycle == ready_deadline) begin
        check(query_ready_seen, "query_ready is not high in the first cycle after the core leaves reset");
        check(report_ready_seen, "report_ready is not high in the first cycle after the core leaves reset");
      end
    end
    if (report_valid && !sample_report_ready) report_stall_cycles = report_stall_cycles + 1;
    if (sample_result_valid && !result_ready) result_stall_cycles = result_stall_cycles + 1;
    if (scoreboard.size() >= RESULT_DEPTH) begin
      check(!sample_query_ready, "query_ready is high with 512 results outstanding");
      if (query_valid) query_full_cycles = query_full_cycles + 1;
    end
    if (!query_valid) query_gap_seen = 1;
    // A query taken at the edge of a header sees the state before it, and one taken with the last word of a
    // report cannot see its completion, so the query goes first.
    if (query_fire) query_event(query_data, query_index);
    if (report_fire) begin
      report_words_taken = report_words_taken + 1;
      last_report_fire_cycle = core_cycle;
      report_word_event(report_first, report_last, report_data, report_job_id);
    end
    if (result_fire) result_event(sample_result_data);
    if (sample_weight_valid && (!weight_on_port || weight_fire_before)) port_word_since = core_cycle;
    weight_on_port = sample_weight_valid;
    weight_fire_before = weight_fire;
    if (weight_fire) weight_event(sample_weight_data);
    if (scoreboard.size() > outstanding_peak) outstanding_peak = scoreboard.size();
    check(scoreboard.size() <= RESULT_DEPTH, "more than 512 results outstanding");
    slot = core_cycle % 32;
    for (int counter = 0; counter < COUNTERS; counter++) count_history[counter][slot] = bench_count[counter];
  endfunction

  // QUERY DRIVER
  bit query_run;
  bit query_single;
  int query_pick;
  int query_target;
  int query_set [$];
  int query_list [$];
  int query_sequence_next;
  int query_sequence_end;
  int query_gap_max;
  int query_gap_percent;
  int query_bad_subband_percent;
  int query_gap;
  logic [7:0] query_tag;

  function automatic int pick_query();
    int user;
    case (query_pick)
      PICK_USER: return by_user[query_target][random_below(by_user[query_target].size())];
      PICK_BANK: return by_bank[query_target][random_below(by_bank[query_target].size())];
      PICK_SET: begin
        user = query_set[random_below(query_set.size())];
        return by_user[user][random_below(by_user[user].size())];
      end
      PICK_LIST: return query_list[random_below(query_list.size())];
      PICK_SEQUENCE: begin
        user = query_sequence_next;
        query_sequence_next = (query_sequence_next + 1 >= query_sequence_end) ? 0 : query_sequence_next + 1;
        return user;
      end
      default: return random_below(query_count);
    endcase
  endfunction

  task automatic present_query();
    int index;
    logic [31:0] word;
    index = pick_query();
    word = query_table[5 * index];
    if (random_percent(query_bad_subband_percent)) begin
      word[17:14] = 4'(random_range(13, 15));
      index = -1;
    end
    word[31:24] = query_tag;
    query_tag = query_tag + 1;
    query_index = index;
    query_data = word;
    query_valid = 1;
    query_gap = (query_gap_max > 0 && random_percent(query_gap_percent)) ? random_range(1, query_gap_max) : 0;
  endtask

  task automatic query_driver();
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (query_valid && query_fire) query_valid = 0;
      if (!query_valid) begin
        if (query_gap > 0) begin
          query_gap = query_gap - 1;
        end else if (query_run || query_single) begin
          present_query();
          query_single = 0;
        end
      end
    end
  endtask

  // REPORT DRIVER
  int report_jobs [$];
  bit report_job_active;
  int report_job_length;
  int report_gap_max;
  int report_gap_percent;
  int report_gap;

  function automatic bit report_busy();
    return report_job_active || report_jobs.size() > 0 || report_valid;
  endfunction

  task automatic report_driver();
    logic [67:0] word;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (report_valid && report_fire) begin
        report_valid = 0;
        report_job_position = report_job_position + 1;
        if (report_job_position >= report_job_length) report_job_active = 0;
      end
      if (!report_valid) begin
        if (report_gap > 0) begin
          report_gap = report_gap - 1;
        end else begin
          if (!report_job_active && report_jobs.size() > 0) begin
            report_job_id = report_jobs.pop_front();
            report_job_position = 0;
            report_job_length = (report_job_id >= 0) ? report_length[report_job_id] : 1;
            report_job_active = 1;
          end
          if (report_job_active) begin
            if (report_job_id >= 0) begin
              word = report_word_table[report_start[report_job_id] + report_job_position];
            end else if (report_job_id <= HEADER_ONLY) begin
              word = {2'b00, 1'b1, 1'b1, 4'hA, 54'd0, 6'(HEADER_ONLY - report_job_id)};
            end else begin
              word = {2'b00, 1'b0, random_percent(20), random32(), random32()};
            end
            report_first = word[65];
            report_last = word[64];
            report_data = word[63:0];
            report_valid = 1;
            report_gap = (report_gap_max > 0 && random_percent(report_gap_percent)) ? random_range(1, report_gap_max) : 0;
          end
        end
      end
    end
  endtask

  // READY DRIVERS
  int result_ready_mode;
  int result_ready_percent;
  int result_ready_high_max;
  int result_ready_low_max;
  int result_ready_hold;
  int weight_ready_mode;
  int weight_ready_percent;
  int weight_ready_high_max;
  int weight_ready_low_max;
  int weight_ready_hold;

  task automatic result_ready_driver();
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      case (result_ready_mode)
        READY_HIGH: result_ready = 1;
        READY_LOW: result_ready = 0;
        READY_RANDOM: result_ready = random_percent(result_ready_percent);
        default: begin
          if (result_ready_hold > 0) begin
            result_ready_hold = result_ready_hold - 1;
          end else begin
            result_ready = !result_ready;
            result_ready_hold = random_range(0, result_ready ? result_ready_high_max : result_ready_low_max);
          end
        end
      endcase
    end
  endtask

  task automatic weight_ready_driver();
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      case (weight_ready_mode)
        READY_HIGH: weight_ready = 1;
        READY_LOW: weight_ready = 0;
        READY_RANDOM: weight_ready = random_percent(weight_ready_percent);
        default: begin
          if (weight_ready_hold > 0) begin
            weight_ready_hold = weight_ready_hold - 1;
          end else begin
            weight_ready = !weight_ready;
            weight_ready_hold = random_range(0, weight_ready ? weight_ready_high_max : weight_ready_low_max);
          end
        end
      endcase
    end
  endtask

  // AHB MASTER
  logic bus_ready_sample;
  logic bus_resp_sample;
  logic [31:0] bus_rdata_sample;
  int ahb_address_edge;
  int ahb_waits;
  int ahb_core_waits_max;

  always @(negedge hclk) begin
    bus_ready_sample = hready;
    bus_resp_sample = hresp;
    bus_rdata_sample = hrdata;
  end

  always @(posedge hclk) begin
    if (!hresetn && !fabric_outside_reset) begin
      bus_data_phase <= 0;
    end else if (bus_ready_sample) begin
      bus_data_phase <= hsel && htrans[1];
    end
  end

  task automatic hclk_step();
    @(posedge hclk);
    #(CHECK_DELAY_NS);
  endtask

  function automatic void bus_idle();
    hsel = 0;
    htrans = 2'b00;
    haddr = 0;
    hwrite = 0;
    hsize = 3'b010;
  endfunction

  function automatic string response_text(int response);
    case (response)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "an hclk reset";
      default: return "no response";
    endcase
  endfunction

  // One AHB-Lite transfer. Without immediate, the address phase is driven after the next hclk edge.
  task automatic ahb_perform(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                             input logic [2:0] size, input bit immediate,
                             output logic [31:0] rdata, output int response);
    int guard;
    bit previous_error;
    rdata = 0;
    response = AHB_HUNG;
    ahb_waits = 0;
    if (!immediate) begin
      hclk_step();
      #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    end
    if (!hresetn) begin
      response = AHB_ABORTED;
      return;
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;

    // address phase
    guard = 0;
    forever begin
      hclk_step();
      if (!hresetn) begin
        bus_idle();
        response = AHB_ABORTED;
        return;
      end
      if (bus_ready_sample) break;
      guard = guard + 1;
      if (guard > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase to %03h never taken", address));
        bus_idle();
        return;
      end
    end
    ahb_address_edge = hclk_cycle;
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    bus_idle();
    hwdata = wdata;

    // data phase
    previous_error = 0;
    guard = 0;
    forever begin
      hclk_step();
      if (!hresetn) begin
        response = AHB_ABORTED;
        return;
      end
      if (bus_ready_sample) break;
      check(!previous_error, $sformatf("ERROR response to %03h holds hreadyout low in its second cycle", address));
      previous_error = bus_resp_sample;
      ahb_waits = ahb_waits + 1;
      guard = guard + 1;
      if (guard > AHB_TIMEOUT) begin
        fail($sformatf("AHB access to %03h hangs", address));
        return;
      end
    end
    rdata = bus_rdata_sample;
    if (bus_resp_sample) begin
      check(previous_error, $sformatf("ERROR response to %03h lacks its first cycle", address));
      response = AHB_ERROR;
    end else begin
      check(!previous_error, $sformatf("hresp to %03h rises for one cycle without an ERROR response", address));
      response = AHB_OKAY;
    end
    if (address >= REG_CONTROL && address < 12'h040 && ahb_waits > ahb_core_waits_max) ahb_core_waits_max = ahb_waits;
  endtask

  // A single master process performs every transfer, so its code exists once
  int ahb_requests;
  int ahb_served;
  logic [11:0] ahb_request_address;
  bit ahb_request_write;
  logic [31:0] ahb_request_wdata;
  logic [2:0] ahb_request_size;
  bit ahb_request_immediate;
  bit ahb_request_okay;                           // the transfer must end with OKAY
  bit ahb_request_compare;                        // and read the expected value
  logic [31:0] ahb_request_expected;
  logic [31:0] ahb_request_mask;
  logic [31:0] ahb_reply_data;
  int ahb_reply_response;

  task automatic ahb_master();
    forever begin
      wait (ahb_served != ahb_requests);
      ahb_perform(ahb_request_address, ahb_request_write, ahb_request_wdata, ahb_request_size, ahb_request_immediate,
                  ahb_reply_data, ahb_reply_response);
      if (ahb_request_okay) begin
        checks = checks + 1;
        if (ahb_reply_response != AHB_OKAY) begin
          fail($sformatf("%s of %03h ends with %s", ahb_request_write ? "write" : "read", ahb_request_address,
                         response_text(ahb_reply_response)));
        end else if (ahb_request_compare && (ahb_reply_data & ahb_request_mask) != (ahb_request_expected & ahb_request_mask)) begin
          fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", ahb_request_address, ahb_reply_data,
                         ahb_request_expected, ahb_request_mask));
        end
      end
      ahb_served = ahb_requests;
    end
  endtask

  task automatic ahb_call(input logic [11:0] address, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                          input bit immediate, input bit okay, input bit compare, input logic [31:0] expected,
                          input logic [31:0] mask);
    ahb_request_address = address;
    ahb_request_write = write;
    ahb_request_wdata = wdata;
    ahb_request_size = size;
    ahb_request_immediate = immediate;
    ahb_request_okay = okay;
    ahb_request_compare = compare;
    ahb_request_expected = expected;
    ahb_request_mask = mask;
    ahb_requests = ahb_requests + 1;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, input bit immediate,
                              output logic [31:0] rdata, output int response);
    ahb_call(address, write, wdata, size, immediate, 0, 0, 0, 0);
    rdata = ahb_reply_data;
    response = ahb_reply_response;
  endtask

  // Address phase taken exactly at the given hclk edge
  task automatic ahb_at_edge(input int target_edge, input logic [11:0] address, input bit write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int response);
    if (hclk_cycle >= target_edge - 1) fail($sformatf("bench is late for an access at hclk edge %0d", target_edge));
    while (hclk_cycle < target_edge - 1) hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    ahb_transfer(address, write, wdata, 3'b010, 1, rdata, response);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_call(address, 0, 0, 3'b010, 0, 1, 0, 0, 0);
    data = ahb_reply_data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_call(address, 1, data, 3'b010, 0, 1, 0, 0, 0);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    ahb_call(address, 0, 0, 3'b010, 0, 1, 1, expected, mask);
  endtask

  // Write then read with the read's address phase in the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int guard;
    hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    hsize = 3'b010;
    guard = 0;
    do begin
      hclk_step();
      guard = guard + 1;
    end while (!bus_ready_sample && guard < AHB_TIMEOUT);
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    hwdata = wdata;
    hwrite = 0;
    guard = 0;
    do begin
      hclk_step();
      guard = guard + 1;
    end while (!bus_ready_sample && guard < AHB_TIMEOUT);
    check(!bus_resp_sample, "pipelined write ends with ERROR");
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    bus_idle();
    guard = 0;
    do begin
      hclk_step();
      guard = guard + 1;
    end while (!bus_ready_sample && guard < AHB_TIMEOUT);
    check(guard < AHB_TIMEOUT && !bus_resp_sample, "pipelined read hangs or ends with ERROR");
    rdata = bus_rdata_sample;
  endtask

  // PIPELINED TRANSFERS
  // Each address phase is driven in the data phase of the transfer before it. A transfer to another slave holds
  // hready low for its wait states while the next address phase waits on the bus, and during such waits the
  // master may drive IDLE with any address and size before it turns to NONSEQ.
  typedef struct {
    bit own;
    logic [11:0] address;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    int other_waits;
    int idle_cycles;
    int response;
    bit compare;
    logic [31:0] expected;
  } bus_item_t;

  bus_item_t bus_items [$];

  function automatic void bus_own(logic [11:0] address, bit write, logic [31:0] wdata, logic [2:0] size, int response,
                                  logic [31:0] expected = 0, int idle_cycles = 0);
    bus_item_t item;
    item.own = 1;
    item.address = address;
    item.write = write;
    item.wdata = wdata;
    item.size = size;
    item.other_waits = 0;
    item.idle_cycles = idle_cycles;
    item.response = response;
    item.compare = !write && response == AHB_OKAY;
    item.expected = expected;
    bus_items.push_back(item);
  endfunction

  function automatic void bus_other(int waits);
    bus_item_t item;
    item.own = 0;
    item.address = 12'(random32());
    item.write = random32() % 2 == 1;
    item.wdata = 0;
    item.size = 3'b010;
    item.other_waits = waits;
    item.idle_cycles = 0;
    item.response = AHB_OKAY;
    item.compare = 0;
    item.expected = 0;
    bus_items.push_back(item);
  endfunction

  function automatic void bus_item_done(int index, bit error_first, int waits);
    bus_item_t item;
    int response;
    string name;
    item = bus_items[index];
    name = $sformatf("pipelined %s %0d of %03h with hsize %0d", item.write ? string'("write") : string'("read"), index,
                     item.address, item.size);
    response = bus_resp_sample ? AHB_ERROR : AHB_OKAY;
    if (bus_resp_sample) begin
      check(error_first, $sformatf("ERROR response to %s lacks its first cycle", name));
    end else begin
      check(!error_first, $sformatf("hresp to %s rises for one cycle without an ERROR response", name));
    end
    check(response == item.response, $sformatf("%s ends with %s after %0d wait states, expected %s", name,
                                               response_text(response), waits, response_text(item.response)));
    if (response == AHB_OKAY && item.compare) begin
      check(bus_rdata_sample == item.expected, $sformatf("%s reads %08h, expected %08h", name, bus_rdata_sample,
                                                         item.expected));
    end
  endfunction

  // Without immediate, the first address phase is driven after the next hclk edge
  task automatic ahb_sequence(input bit immediate);
    int next;
    int address_item;
    int data_item;
    int idle_left;
    int waits_left;
    int data_waits;
    int guard;
    bit address_real;
    bit error_first;
    logic [31:0] junk;
    next = 0;
    address_item = -1;
    data_item = -1;
    idle_left = 0;
    waits_left = 0;
    data_waits = 0;
    error_first = 0;
    guard = 0;
    if (!immediate) begin
      hclk_step();
      #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    end
    forever begin
      // drive
      if (address_item < 0 && next < bus_items.size()) begin
        address_item = next;
        next = next + 1;
        idle_left = bus_items[address_item].idle_cycles;
      end
      address_real = 0;
      if (address_item >= 0 && idle_left > 0) begin
        junk = random32();
        hsel = 1;
        htrans = 2'b00;
        haddr = junk[11:0];
        hwrite = junk[12];
        hsize = junk[15:13];
        idle_left = idle_left - 1;
      end else if (address_item >= 0) begin
        hsel = bus_items[address_item].own;
        htrans = 2'b10;
        haddr = bus_items[address_item].address;
        hwrite = bus_items[address_item].write;
        hsize = bus_items[address_item].size;
        address_real = 1;
      end else begin
        bus_idle();
      end
      other_slave_wait = data_item >= 0 && !bus_items[data_item].own && waits_left > 0;
      if (other_slave_wait) waits_left = waits_left - 1;
      if (data_item >= 0 && bus_items[data_item].own) hwdata = bus_items[data_item].wdata;
      if (address_item < 0 && data_item < 0) break;

      // edge
      hclk_step();
      guard = guard + 1;
      if (guard > AHB_TIMEOUT) begin
        fail("pipelined AHB transfers hang");
        break;
      end
      if (bus_ready_sample) begin
        if (data_item >= 0 && bus_items[data_item].own) bus_item_done(data_item, error_first, data_waits);
        error_first = 0;
        data_waits = 0;
        data_item = -1;
        if (address_real) begin
          data_item = address_item;
          address_item = -1;
          waits_left = bus_items[data_item].other_waits;
        end
      end else if (data_item >= 0 && bus_items[data_item].own) begin
        check(!error_first,
              $sformatf("ERROR response to pipelined transfer %0d holds hreadyout low in its second cycle", data_item));
        error_first = bus_resp_sample;
        data_waits = data_waits + 1;
      end
      #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    end
    bus_idle();
    other_slave_wait = 0;
    bus_items.delete();
  endtask

  // RESETS
  real minimum_reset_ns;
  int core_reset_release_hclk;
  int hclk_reset_release_hclk;
  int core_resets;
  int hclk_resets;

  function automatic void assert_core_reset();
    core_rst_n = 0;
    closed_from = core_cycle + 4;
    flush_cycle = core_cycle + 4;
    closed_until = NEVER;
    ready_deadline = NEVER;
    core_resets = core_resets + 1;
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1;
    core_reset_release_hclk = hclk_cycle;
    closed_until = core_cycle + 4;
    ready_deadline = core_cycle + 5;
    query_ready_seen = 0;
    report_ready_seen = 0;
  endfunction

  function automatic void assert_hclk_reset();
    hresetn = 0;
    bus_idle();
    hclk_resets = hclk_resets + 1;
  endfunction

  function automatic void release_hclk_reset();
    hresetn = 1;
    hclk_reset_release_hclk = hclk_cycle;
  endfunction

  // Both pulses start at a time clear of every clock edge
  task automatic core_reset_pulse(input real length_ns);
    #(safe_delay(0.0));
    assert_core_reset();
    #(safe_delay(length_ns));
    release_core_reset();
  endtask

  task automatic hclk_reset_pulse(input real length_ns);
    #(safe_delay(0.0));
    assert_hclk_reset();
    #(safe_delay(length_ns));
    release_hclk_reset();
  endtask

  // TEST HELPERS
  task automatic core_step();
    @(posedge core_clk);
    #(CHECK_DELAY_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) core_step();
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) hclk_step();
  endtask

  task automatic send_report(input int id);
    report_jobs.push_back(id);
  endtask

  task automatic send_good(input int user, input int version);
    report_jobs.push_back(2 * user + version);
  endtask

  task automatic send_header_only(input int user);
    report_jobs.push_back(HEADER_ONLY - user);
  endtask

  task automatic send_stray(input int count);
    repeat (count) report_jobs.push_back(STRAY_WORD);
  endtask

  // Waits for the stream to be sent and the last report to settle
  task automatic wait_reports(input int timeout = 40000);
    int waited;
    waited = 0;
    while (report_busy()) begin
      core_step();
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("report stream stalls with %0d reports queued", report_jobs.size()));
        report_jobs.delete();
        return;
      end
    end
    wait_cycles(COMPLETION_WINDOW + 4);
  endtask

  task automatic stop_queries();
    int waited;
    query_run = 0;
    waited = 0;
    while (query_valid || query_single) begin
      core_step();
      waited = waited + 1;
      if (waited > 4000) begin
        fail("query never taken");
        return;
      end
    end
  endtask

  task automatic drain_results(input bit keep_ready = 0);
    int waited;
    stop_queries();
    if (!keep_ready) result_ready_mode = READY_HIGH;
    waited = 0;
    while (scoreboard.size() > 0) begin
      core_step();
      waited = waited + 1;
      if (waited > 40 * RESULT_DEPTH + 2000) begin
        fail($sformatf("%0d queries never answered", scoreboard.size()));
        scoreboard.delete();
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic quiesce(input bit stop_weights);
    drain_results();
    wait_reports();
    if (stop_weights) begin
      weight_ready_mode = READY_LOW;
      wait_cycles(4);
    end
  endtask

  task automatic wait_rebuilds(input int timeout);
    int waited;
    int pending;
    waited = 0;
    forever begin
      pending = 0;
      for (int user = 0; user < user_count; user++) if (rebuild_due[user]) pending = pending + 1;
      if (pending == 0) return;
      core_step();
      waited = waited + 1;
      if (waited > timeout) begin
        for (int user = 0; user < user_count; user++) begin
          if (rebuild_due[user]) fail($sformatf("user %0d (version %0d) not rebuilt after its report", user, due_version[user]));
        end
        return;
      end
    end
  endtask

  logic [31:0] capability_value;

  task automatic read_capability();
    logic [31:0] data;
    int response;
    int lanes;
    ahb_transfer(REG_CAPABILITY, 0, 0, 3'b010, 0, data, response);
    check(response == AHB_OKAY && ahb_waits == 0,
          $sformatf("CAPABILITY read ends with %s after %0d wait states", response_text(response), ahb_waits));
    lanes = int'(data[3:0]);
    check(lanes >= 2 && lanes <= 4 && data == {8'd1, 4'd0, 4'd13, 8'd64, 4'd0, data[3:0]},
          $sformatf("CAPABILITY reads %08h", data));
    capability_value = data;
    if (lanes < 2 || lanes > 4) lanes = 3;
    pair_interval = (32 + lanes - 1) / lanes;
    if (test_name == "workload") $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic check_counters(input bit with_weights);
    logic [31:0] value;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      ahb_read(REG_COUNTERS + 12'(4 * counter), value);
      if (counter != COUNT_WEIGHTS || with_weights) begin
        check(value == bench_count[counter],
              $sformatf("counter %03h reads %0d, the bench counted %0d", REG_COUNTERS + 12'(4 * counter), value,
                        bench_count[counter]));
      end
    end
  endtask

  // Read during traffic: the value lies between the counts a few cycles before the access and after it
  task automatic check_counters_bounded();
    logic [31:0] value;
    int unsigned low;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      low = count_history[counter][(core_cycle - 8) % 32];
      ahb_read(REG_COUNTERS + 12'(4 * counter), value);
      check(value >= low && value <= bench_count[counter],
            $sformatf("counter %03h reads %0d during traffic, outside %0d..%0d", REG_COUNTERS + 12'(4 * counter),
                      value, low, bench_count[counter]));
    end
  endtask

  task automatic check_user_registers();
    logic [63:0] valid;
    for (int user = 0; user < user_count; user++) valid[user] = current_mask[user] != HAS_STALE;
    expect_register(REG_VALID_LO, valid[31:0], '1);
    expect_register(REG_VALID_HI, valid[63:32], '1);
    expect_register(REG_UPDATING_LO, 0, '1);
    expect_register(REG_UPDATING_HI, 0, '1);
  endtask

  task automatic check_error_register();
    expect_register(REG_ERROR, {28'd0, expected_error}, '1);
  endtask

  task automatic clear_errors();
    ahb_write(REG_ERROR, 32'hF);
    expected_error = 0;
    expect_register(REG_ERROR, 0, '1);
  endtask

  task automatic check_reset_registers();
    expect_register(REG_CONTROL, 32'h7, '1);
    expect_register(REG_STATUS, 32'h4, '1);
    expect_register(REG_ERROR, 0, '1);
    expect_register(REG_VALID_LO, 0, '1);
    expect_register(REG_VALID_HI, 0, '1);
    expect_register(REG_UPDATING_LO, 0, '1);
    expect_register(REG_UPDATING_HI, 0, '1);
    for (int counter = 0; counter < COUNTERS; counter++) expect_register(REG_COUNTERS + 12'(4 * counter), 0, '1);
    expect_register(REG_COUNTER_CLEAR, 0, '1);
  endtask

  task automatic traffic_defaults();
    query_run = 0;
    query_pick = PICK_ALL;
    query_gap_max = 0;
    query_gap_percent = 0;
    query_bad_subband_percent = 0;
    report_gap_max = 0;
    report_gap_percent = 0;
    result_ready_mode = READY_HIGH;
    weight_ready_mode = READY_HIGH;
  endtask

  // background updates of a set of users
  bit background_run;
  int background_users [$];
  int background_min_gap;
  int background_max_gap;

  task automatic background_reports();
    int user;
    int version;
    forever begin
      core_step();
      if (background_run && background_users.size() > 0 && !report_busy()) begin
        wait_cycles(random_range(background_min_gap, background_max_gap));
        if (background_run && !report_busy()) begin
          user = background_users[random_below(background_users.size())];
          version = user_version(user);
          send_good(user, (version < 0) ? random_below(2) : 1 - version);
        end
      end
    end
  endtask

  task automatic load_random_users(input int count, ref int users [$]);
    int user;
    users.delete();
    while (users.size() < count) begin
      user = random_below(USERS);
      if (!(user inside {users})) begin
        users.push_back(user);
        send_good(user, random_below(2));
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 0;
    hresetn = 0;
    assert_core_reset();
    assert_hclk_reset();
    #(safe_delay(2.0 * minimum_reset_ns));
    release_core_reset();
    #(safe_delay(random_fraction() * 4.0));
    release_hclk_reset();
    wait_hclk(4);
    wait_cycles(8);
    read_capability();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int version [USERS];
    int user;
    real busy_start_ns;
    query_pick = PICK_ALL;
    query_run = 1;
    busy_start_ns = $realtime;
    for (user = 0; user < user_count; user++) begin
      send_good(user, 0);
      version[user] = 0;
    end
    wait_reports();
    check(reports_completed == USERS, "not every user loaded");

    // steady state with background updates
    interval_samples = 0;
    interval_min = NEVER;
    interval_max = 0;
    measure_interval = 1;
    for (int update = 0; update < 60; update++) begin
      wait_cycles(random_range(40, 140));
      user = random_below(USERS);
      version[user] = 1 - version[user];
      send_good(user, version[user]);
    end
    wait_reports();
    measure_interval = 0;
    $display("FIGURE workload_start_ns %0d", int'(busy_start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("query intervals at saturation: %0d samples, %0d..%0d cycles", interval_samples, interval_min, interval_max);
    check(interval_samples >= 300, "too few saturated query intervals measured");
    check(interval_min == interval_max && interval_max == pair_interval,
          $sformatf("query interval at saturation is %0d..%0d cycles, expected %0d", interval_min, interval_max,
                    pair_interval));
    $display("FIGURE pair_interval_cycles %0d", interval_max);

    check_counters_bounded();
    drain_results();
    check_counters(0);
    check_user_registers();
    check(results_checked >= 500 && status_seen[0] >= 300 && weights_checked >= 1000,
          "workload checked too few results or weights");
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int users [$];
    int waited;
    for (int user = 0; user < 4; user++) send_good(user, 0);
    load_random_users(16, users);
    for (int user = 0; user < 4; user++) if (!(user inside {users})) users.push_back(user);
    wait_reports();
    query_set = users;
    query_bad_subband_percent = 4;
    latency_min = NEVER;
    latency_max = 0;
    for (int query = 0; query < 240; query++) begin
      query_pick = (query % 3 == 2) ? PICK_ALL : PICK_SET;
      query_single = 1;
      waited = 0;
      do begin
        core_step();
        waited = waited + 1;
      end while ((query_single || query_valid || scoreboard.size() > 0) && waited < 200);
      check(waited < 200, "single query not answered within 200 cycles");
      wait_cycles(random_range(0, 4));
    end
    $display("query latency %0d..%0d cycles over %0d queries", latency_min, latency_max, results_checked);
    $display("FIGURE query_latency_cycles %0d", latency_max);
    check(latency_max <= LATENCY_BOUND, $sformatf("query latency %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));
    check(latency_min == latency_max, $sformatf("query latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (latency_max != 16 + pair_interval) $display("note: latency differs from the planned %0d cycles", 16 + pair_interval);
    check(results_checked == 240 && status_seen[0] >= 40 && status_seen[1] >= 1 && status_seen[3] >= 1,
          "latency run did not cover valid, stale and out-of-range results");
  endtask

  // TEST: BACKPRESSURE
  task automatic wait_full(input int timeout);
    int waited;
    waited = 0;
    while (scoreboard.size() < RESULT_DEPTH && waited < timeout) begin
      core_step();
      waited = waited + 1;
    end
    check(scoreboard.size() == RESULT_DEPTH, $sformatf("result buffer never filled, %0d outstanding", scoreboard.size()));
  endtask

  task automatic test_backpressure();
    int users [$];
    int full_before;
    logic [31:0] status;
    load_random_users(24, users);
    wait_reports();
    query_set = users;
    query_pick = PICK_SET;
    background_users = users;
    background_min_gap = 20;
    background_max_gap = 300;
    background_run = 1;
    report_gap_max = 3;
    report_gap_percent = 30;
    weight_ready_mode = READY_BURSTY;
    weight_ready_high_max = 60;
    weight_ready_low_max = 400;

    // fill with back-to-back queries
    result_ready_mode = READY_LOW;
    query_run = 1;
    wait_full(RESULT_DEPTH * pair_interval + 2000);
    full_before = query_full_cycles;
    wait_cycles(300);
    check(query_full_cycles - full_before >= 290, "query_valid not held against a full result buffer");
    ahb_read(REG_STATUS, status);
    check(status[25:16] == 10'(RESULT_DEPTH) && !status[2],
          $sformatf("STATUS reads %08h with 512 results outstanding", status));

    // random stalls
    result_ready_mode = READY_BURSTY;
    result_ready_high_max = 200;
    result_ready_low_max = 300;
    query_gap_max = 12;
    query_gap_percent = 40;
    query_bad_subband_percent = 3;
    wait_cycles(6000);

    // second fill, then a random drain
    result_ready_mode = READY_LOW;
    query_gap_max = 0;
    wait_full(RESULT_DEPTH * pair_interval + 2000);
    wait_cycles(50);
    result_ready_mode = READY_RANDOM;
    result_ready_percent = 30;
    drain_results(1);
    background_run = 0;
    quiesce(1);
    check_counters(1);
    check_user_registers();
    $display("result stalls %0d cycles, full-buffer cycles %0d, peak outstanding %0d", result_stall_cycles,
             query_full_cycles, outstanding_peak);
    check(results_checked >= 1200 && result_stall_cycles >= 5000 && weights_checked >= 200,
          $sformatf("backpressure run checked too little: %0d results, %0d stall cycles, %0d weights", results_checked,
                    result_stall_cycles, weights_checked));
  endtask

  // TEST: UPDATES
  task automatic test_updates();
    int bank_users [$];
    int target;
    int version;
    int bad_id;
    int interrupt_user;
    int interrupted_before;
    int waited;
    int stop_after [4];
    for (int user = 8; user < 16; user++) begin
      bank_users.push_back(user);
      send_good(user, 0);
    end
    for (int user = 0; user < 4; user++) send_good(user, 0);
    wait_reports();

    // a query on the user at every slot of its update, the update started at every phase of the query rhythm
    foreach (bank_users[position]) begin
      if (position % 3 != 1) continue;
      target = bank_users[position];
      query_pick = PICK_USER;
      query_target = target;
      query_run = 1;
      for (int phase = 0; phase <= pair_interval + 1; phase++) begin
        waited = 0;
        do begin
          core_step();
          waited = waited + 1;
        end while (!query_fire && waited < 100);
        wait_cycles(phase);
        stale_in_window[target] = 0;
        report_gap_max = (phase % 2) ? 2 : 0;
        report_gap_percent = 30;
        version = user_version(target);
        send_good(target, next_version(target));
        wait_reports();
        wait_cycles(40);
        check(stale_in_window[target] >= 1, $sformatf("no stale result during the update of user %0d", target));
      end
    end

    // ingest writes against queries on the same bank
    query_pick = PICK_BANK;
    query_target = 1;
    query_gap_max = 0;
    report_gap_max = 0;
    for (int update = 0; update < 48; update++) begin
      target = bank_users[random_below(bank_users.size())];
      version = user_version(target);
      send_good(target, (version < 0) ? random_below(2) : 1 - version);
      if (update % 8 == 7) wait_reports();
    end
    wait_reports();
    $display("report_ready low against a waiting word: %0d cycles", report_stall_cycles);

    // rebuilds interrupted by an update of the same user
    query_pick = PICK_USER;
    query_gap_max = 6;
    query_gap_percent = 50;
    wait_rebuilds(12 * 4 * WEIGHTS_PER_REPORT + 4000);
    stop_after = '{1, 37, 210, 90};
    for (int round = 0; round < 4; round++) begin
      interrupt_user = bank_users[(2 * round + 1) % bank_users.size()];
      bad_id = -1;
      if (round == 3) begin
        for (int id = GOOD_REPORTS; id < report_count; id++) begin
          if (bad_id < 0 && report_kind[id] != KIND_EARLY_FIRST && report_user[id] inside {bank_users}) bad_id = id;
        end
        if (bad_id >= 0) interrupt_user = report_user[bad_id];
      end
      query_target = interrupt_user;
      query_run = 1;
      weight_ready_mode = (round == 1) ? READY_RANDOM : READY_HIGH;
      weight_ready_percent = 50;
      version = user_version(interrupt_user);
      send_good(interrupt_user, (version < 0) ? 0 : 1 - version);
      waited = 0;
      while (!(stream_open && stream_user == interrupt_user && stream_next >= stop_after[round]) && waited < 20000) begin
        core_step();
        waited = waited + 1;
      end
      check(waited < 20000, $sformatf("rebuild of user %0d never reached word %0d", interrupt_user, stop_after[round]));
      if (round == 2) begin
        weight_ready_mode = READY_LOW;
        wait_cycles(12);
      end
      interrupted_before = rebuilds_interrupted;
      if (bad_id >= 0) begin
        send_report(bad_id);
      end else begin
        version = user_version(interrupt_user);
        send_good(interrupt_user, (version < 0) ? 0 : 1 - version);
      end
      wait_cycles(40);
      weight_ready_mode = READY_HIGH;
      wait_reports();
      check(rebuilds_interrupted > interrupted_before,
            $sformatf("update of user %0d did not meet its running rebuild", interrupt_user));
      wait_rebuilds(2 * 4 * WEIGHTS_PER_REPORT + 2000);
      if (bad_id < 0) begin
        check(last_complete_version[interrupt_user] == user_version(interrupt_user),
              $sformatf("last complete rebuild of user %0d is not its current version", interrupt_user));
      end else begin
        check(user_version(interrupt_user) < 0, $sformatf("user %0d valid after bad report %0d", interrupt_user, bad_id));
        send_good(interrupt_user, 0);
        wait_reports();
        wait_rebuilds(4 * WEIGHTS_PER_REPORT + 2000);
      end
    end
    quiesce(1);
    check_counters(1);
    check_user_registers();
    expect_register(REG_STATUS, 32'h4, 32'hFFFF_FFFE);
    check(reports_completed >= 60 && rebuilds_completed >= 12 && results_checked >= 500, "updates run checked too little");
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int user;
    int follower;
    int strays;
    logic [31:0] data;
    for (user = 0; user < 4; user++) send_good(user, 0);
    send_good(63, 0);
    wait_reports();

    // extreme users, the first queries of the file in order
    query_pick = PICK_SEQUENCE;
    query_sequence_next = 0;
    query_sequence_end = 216;
    query_run = 1;
    while (bench_count[COUNT_QUERIES] < 216) core_step();
    drain_results();
    check(status_seen[3] >= 27 && status_seen[0] >= 100, "extreme queries did not run");
    clear_errors();

    // every bad report, on a valid user, then a good one
    query_pick = PICK_USER;
    query_gap_max = 4;
    query_gap_percent = 50;
    for (int id = GOOD_REPORTS; id < report_count; id++) begin
      user = report_user[id];
      if (!user_valid(user)) begin
        send_good(user, random_below(2));
        wait_reports();
      end
      query_target = user;
      query_run = 1;
      $display("bad report %0d, user %0d, kind %0d, at core cycle %0d", id, user, report_kind[id], core_cycle);
      send_report(id);
      if (report_kind[id] == KIND_EARLY_FIRST) begin
        while (report_busy()) core_step();
        wait_cycles(30);
        ahb_read(user < 32 ? REG_UPDATING_LO : REG_UPDATING_HI, data);
        check(data[user % 32], $sformatf("user %0d not updating inside an open report", user));
        ahb_read(REG_STATUS, data);
        check(data[1], "STATUS does not show the unpacker inside a report");
        follower = (user + 1 + random_below(USERS - 1)) % USERS;
        send_good(follower, random_below(2));
      end
      strays = (id % 3 == 0) ? random_range(1, 3) : 0;
      send_stray(strays);
      wait_reports();
      drain_results();
      check(user_version(user) < 0, "bench model keeps a user valid after a bad report");
      check_error_register();
      check_counters(0);
      expect_register(user < 32 ? REG_VALID_LO : REG_VALID_HI,
                      32'(current_mask[user] != HAS_STALE) << (user % 32), 32'd1 << (user % 32));
      ahb_write(REG_ERROR, {28'd0, expected_error});
      expected_error = 0;
      check_error_register();
      send_good(user, random_below(2));
      query_run = 1;
      wait_reports();
    end

    // subband out of range
    drain_results();
    query_pick = PICK_ALL;
    query_bad_subband_percent = 50;
    query_run = 1;
    wait_cycles(40 * pair_interval);
    drain_results();
    check_error_register();
    check(expected_error[3], "no query with a subband out of range was sent");
    clear_errors();

    quiesce(1);
    check_counters(1);
    check_user_registers();
    check(reports_failed == report_count - GOOD_REPORTS && status_seen[2] >= 10 && status_seen[3] >= 40,
          "errors run did not cover every bad report, status 2 and status 3");
  endtask

  // TEST: CORE RESET
  int scenario_hits [8];

  function automatic bit scenario_reached(int scenario);
    case (scenario)
      0: return query_valid && !sample_query_ready;
      1: return query_fire;
      2: return sample_result_valid && !result_ready;
      3: return result_fire;
      4: return sample_weight_valid && !weight_ready;
      5: return weight_fire;
      6: return report_fire && report_job_position > 0;
      default: return report_fire && report_job_position == 0;
    endcase
  endfunction

  task automatic mixed_traffic(ref int users [$]);
    load_random_users(6, users);
    query_set = users;
    query_pick = PICK_SET;
    query_gap_max = random_below(2) ? 0 : 8;
    query_gap_percent = 50;
    report_gap_max = 2;
    report_gap_percent = 30;
    result_ready_mode = READY_BURSTY;
    result_ready_high_max = 20;
    result_ready_low_max = 40;
    weight_ready_mode = READY_BURSTY;
    weight_ready_high_max = 80;
    weight_ready_low_max = 80;
    background_users = users;
    background_min_gap = 0;
    background_max_gap = 40;
    background_run = 1;
    query_run = 1;
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] data;
    int response;
    while (core_rst_n == 0) hclk_step();
    ahb_at_edge(core_reset_release_hclk + 3, REG_CONTROL, 0, 0, data, response);
    check(response == AHB_OKAY && data == 32'h7,
          $sformatf("first CONTROL read after a core reset ends with %s, %08h", response_text(response), data));
  endtask

  task automatic test_core_reset();
    int users [$];
    int scenario;
    int waited;
    int results_before;
    int valid_before;
    int user_a;
    int user_b;
    logic [31:0] first_query;
    real length_ns;
    for (int round = 0; round < 16; round++) begin
      scenario = round % 8;
      mixed_traffic(users);
      if (scenario == 1) query_gap_max = 0;
      wait_cycles(random_range(150, 500));
      waited = 0;
      while (!scenario_reached(scenario) && waited < 4000) begin
        core_step();
        waited = waited + 1;
      end
      if (waited < 4000) scenario_hits[scenario] = scenario_hits[scenario] + 1;
      #(random_fraction() * (core_period_ns - 0.25));
      length_ns = (round % 3 == 2) ? minimum_reset_ns * (1.0 + 2.0 * random_fraction()) : minimum_reset_ns;
      core_reset_pulse(length_ns);
      first_access_after_core_reset();
      wait_cycles(random_range(50, 300));
    end
    background_run = 0;
    quiesce(1);

    // a reset in each cycle of one query's way through the lanes, then the first queries after it, exactly
    query_gap_max = 0;
    result_ready_mode = READY_HIGH;
    weight_ready_mode = READY_HIGH;
    for (int offset = 0; offset < pair_interval + 16; offset++) begin
      // a pair of users with queries between them that give a power with the reports loaded after the reset
      query_list.delete();
      for (int base = 37 * offset; query_list.size() == 0 && base < 37 * offset + query_count; base++) begin
        first_query = query_table[5 * (base % query_count)];
        users = '{int'(first_query[5:0]), int'(first_query[12:7])};
        for (int index = 0; index < query_count; index++) begin
          user_a = int'(query_table[5 * index][5:0]);
          user_b = int'(query_table[5 * index][12:7]);
          if (user_a inside {users} && user_b inside {users} && query_table[5 * index][17:14] < 4'(SUBBANDS)
              && query_table[5 * index + 1 + 2 * ((offset + int'(user_a == users[1]) + 1) % 2)
                             + (offset + int'(user_b == users[1]) + 1) % 2][23:22] == 2'd0) begin
            query_list.push_back(index);
          end
        end
      end
      check(query_list.size() > 0, "no pair of users with queries that give a power");
      foreach (users[index]) send_good(users[index], (offset + index) % 2);
      wait_reports();
      query_pick = PICK_LIST;
      query_single = 1;
      waited = 0;
      while (!query_fire && waited < 100) begin
        core_step();
        waited = waited + 1;
      end
      check(waited < 100, "query before a lane-phase reset not taken");
      wait_cycles(offset);
      core_reset_pulse(minimum_reset_ns);
      first_access_after_core_reset();
      results_before = results_checked;
      valid_before = status_seen[0];
      foreach (users[index]) send_good(users[index], (offset + index + 1) % 2);
      wait_reports();
      query_run = 1;
      wait_cycles(6 * pair_interval);
      drain_results();
      check(results_checked >= results_before + 5 && status_seen[0] > valid_before,
            "too few exact results after a lane-phase reset");
    end
    quiesce(1);
    check_counters(1);
    check_user_registers();
    check_error_register();
    for (int scenario_index = 0; scenario_index < 8; scenario_index++) begin
      check(scenario_hits[scenario_index] >= 1, $sformatf("core reset never asserted in transfer phase %0d", scenario_index));
    end
    $display("core resets %0d, queries dropped in flight %0d, words discarded after resets %0d", core_resets,
             queries_dropped, bench_count[COUNT_WORDS_DISCARDED]);
    check(core_resets == 17 + pair_interval + 16 && results_checked >= 300 && weights_checked >= 100,
          "core reset run checked too little");
  endtask

  // WRITES CUT BY AN HCLK RESET
  // An hclk reset changes no core register, and a write that the core has already taken may be performed only with
  // the data that the master drove for it (interface notes, Registers and Access timing).
  localparam logic [11:0] REG_UNMAPPED = 12'h100;
  localparam int FALL_WINDOWS = 3;
  localparam int FALL_POINTS = 7;

  // A write whose address phase is taken at the edge that ends a core access ahead of it, so that it waits in the
  // slave on that access's acknowledge. With cut, hresetn falls fall_ns after the write's data edge (before it where
  // negative), and from then the master drives IDLE and reset_wdata, as AHB-Lite allows a master in reset.
  task automatic write_behind_access(input logic [11:0] lead_address, input logic [11:0] address,
                                     input logic [31:0] wdata, input bit cut, input real fall_ns,
                                     input logic [31:0] reset_wdata);
    int guard;
    hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);

    // lead access
    hsel = 1;
    htrans = 2'b10;
    haddr = lead_address;
    hwrite = 0;
    hsize = 3'b010;
    guard = 0;
    do begin
      hclk_step();
      guard = guard + 1;
    end while (!bus_ready_sample && guard < AHB_TIMEOUT);

    // write address phase
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    haddr = address;
    hwrite = 1;
    guard = 0;
    do begin
      hclk_step();
      guard = guard + 1;
    end while (!bus_ready_sample && guard < AHB_TIMEOUT);
    check(guard < AHB_TIMEOUT && !bus_resp_sample,
          $sformatf("read of %03h ahead of a write hangs or ends with ERROR", lead_address));
    if (lead_address == REG_UNMAPPED) begin
      check(bus_rdata_sample == 0, $sformatf("unmapped offset %03h reads %08h", lead_address, bus_rdata_sample));
    end

    // write data phase
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    bus_idle();
    hwdata = wdata;
    if (cut) begin
      if (fall_ns < 0.0) begin
        #(HCLK_PERIOD_NS + fall_ns - DRIVE_DELAY_NS);
      end else begin
        hclk_step();
        #(fall_ns - CHECK_DELAY_NS);
      end
      assert_hclk_reset();
      hwdata = reset_wdata;
      #(safe_delay(minimum_reset_ns));
      release_hclk_reset();
    end else begin
      guard = 0;
      do begin
        hclk_step();
        guard = guard + 1;
      end while (!bus_ready_sample && guard < AHB_TIMEOUT);
      check(guard < AHB_TIMEOUT && !bus_resp_sample,
            $sformatf("write of %08h to %03h behind a read of %03h hangs or ends with ERROR", wdata, address,
                      lead_address));
    end
  endtask

  // Idle ports with query_enable and ingest_enable set: query_ready rises, report_ready stays high
  task automatic expect_ports_enabled(input string name);
    bit query_ready_high;
    bit report_ready_low;
    query_ready_high = 0;
    report_ready_low = 0;
    repeat (8) begin
      core_step();
      if (sample_query_ready) query_ready_high = 1;
      if (!sample_report_ready) report_ready_low = 1;
    end
    check(query_ready_high && !report_ready_low,
          $sformatf("query_ready %s and report_ready %s at idle ports after %s",
                    query_ready_high ? string'("rises") : string'("stays low"),
                    report_ready_low ? string'("is low") : string'("stays high"), name));
  endtask

  // Fall windows: the lead access of each, and the fall times from the write's data edge
  function automatic logic [11:0] window_lead(int window);
    return (window == 1) ? REG_STATUS : REG_UNMAPPED;
  endfunction

  function automatic real window_fall(int window, int point);
    case (window)
      0: return 0.05 + 0.9 * point / (FALL_POINTS - 1);
      1: return 0.1 + 2.3 * point / (FALL_POINTS - 1);
      default: return -2.4 + 2.3 * point / (FALL_POINTS - 1);
    endcase
  endfunction

  function automatic string fall_text(real fall_ns);
    return $sformatf("%0.2f ns %s", (fall_ns < 0.0) ? -fall_ns : fall_ns,
                     (fall_ns < 0.0) ? string'("before") : string'("after"));
  endfunction

  // From a quiet bench with weight_ready low, so that every counter holds still
  task automatic cut_write_trials(input int reload_user);
    logic [11:0] lead;
    logic [31:0] data;
    int resets_before;
    real fall_ns;
    string name;
    resets_before = hclk_resets;
    check(bench_count[COUNT_REPORTS_DONE] != 0, "no report completed ahead of the counter clears");

    // writes not cut take effect with their data
    for (int window = 0; window < 2; window++) begin
      lead = window_lead(window);
      write_behind_access(lead, REG_CONTROL, 32'h3, 0, 0.0, 32'h0);
      expect_register(REG_CONTROL, 32'h3, '1);
      write_behind_access(lead, REG_CONTROL, 32'h7, 0, 0.0, 32'h0);
      expect_register(REG_CONTROL, 32'h7, '1);
      expect_ports_enabled($sformatf("a write of 7 to CONTROL behind a read of %03h", lead));
    end

    // CONTROL write of 7 cut, 0 on hwdata in reset
    for (int window = 0; window < FALL_WINDOWS; window++) begin
      for (int point = 0; point < FALL_POINTS; point++) begin
        lead = window_lead(window);
        fall_ns = window_fall(window, point);
        name = $sformatf("an hclk reset %s the data edge of a write of 7 to CONTROL behind a read of %03h",
                         fall_text(fall_ns), lead);
        write_behind_access(lead, REG_CONTROL, 32'h7, 1, fall_ns, 32'h0);
        ahb_read(REG_CONTROL, data);
        check(data == 32'h7, $sformatf("CONTROL reads %08h after %s", data, name));
        expect_ports_enabled(name);
        if (data != 32'h7) ahb_write(REG_CONTROL, 32'h7);
      end
    end

    // COUNTER_CLEAR write of 0 cut, all ones on hwdata in reset
    for (int window = 0; window < FALL_WINDOWS; window++) begin
      for (int point = 0; point < FALL_POINTS; point++) begin
        lead = window_lead(window);
        fall_ns = window_fall(window, point);
        name = $sformatf("an hclk reset %s the data edge of a write of 0 to COUNTER_CLEAR behind a read of %03h",
                         fall_text(fall_ns), lead);
        write_behind_access(lead, REG_COUNTER_CLEAR, 32'h0, 1, fall_ns, 32'hFFFF_FFFF);
        ahb_read(REG_COUNTERS + 12'(4 * COUNT_REPORTS_DONE), data);
        check(data == bench_count[COUNT_REPORTS_DONE],
              $sformatf("REPORTS_DONE reads %0d after %s, expected %0d", data, name, bench_count[COUNT_REPORTS_DONE]));

        // The counters are taken as they read, and REPORTS_DONE is made nonzero again for the next trial
        if (data != bench_count[COUNT_REPORTS_DONE]) begin
          for (int counter = 0; counter < COUNTERS; counter++) begin
            ahb_read(REG_COUNTERS + 12'(4 * counter), data);
            bench_count[counter] = data;
          end
          send_good(reload_user, next_version(reload_user));
          wait_reports();
        end
      end
    end
    check_counters(1);

    // a clear not cut
    write_behind_access(REG_UNMAPPED, REG_COUNTER_CLEAR, 32'd1 << COUNT_REPORTS_DONE, 0, 0.0, 32'hFFFF_FFFF);
    bench_count[COUNT_REPORTS_DONE] = 0;
    check_counters(1);

    quiesce(1);
    check_counters(1);
    check_error_register();
    check_user_registers();
    expect_register(REG_CONTROL, 32'h7, '1);
    check(hclk_resets == resets_before + 2 * FALL_WINDOWS * FALL_POINTS, "cut write trials checked too little");
  endtask

  // TRANSFERS MADE DURING AN HCLK RESET
  localparam int HELD_RESET_CYCLES = 16;
  localparam int HELD_WAITS_MAX = 3;
  int held_waits_min;
  int held_waits_max;

  // The master drives a transfer while hresetn is low. It stands for a master and fabric that are not reset with
  // the slave, or for a slave that powers up holding a transfer with hready tied to hreadyout. The slave holds it
  // over at most two reset cycles, so the data phase ends in reset after at most three wait states (the two held
  // cycles and the edge that leaves them), and the transfer is never served.
  task automatic held_transfer_trial(input int address_edge, input bit write);
    int fall_edge;
    int waits;
    bit ended;
    bit ended_in_reset;
    logic [31:0] data;
    string name;
    name = $sformatf("%s CONTROL sampled at hclk edge %0d of an hclk reset",
                     write ? string'("a write of 3 to") : string'("a read of"), address_edge);
    hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    fabric_outside_reset = 1;
    assert_hclk_reset();
    fall_edge = hclk_cycle;
    while (hclk_cycle < fall_edge + address_edge - 1) hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);

    // address phase
    hsel = 1;
    htrans = 2'b10;
    haddr = REG_CONTROL;
    hwrite = write;
    hsize = 3'b010;
    hclk_step();
    #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
    bus_idle();
    hwdata = 32'h3;

    // data phase, hresetn released after HELD_RESET_CYCLES edges
    waits = 0;
    ended = 0;
    ended_in_reset = 0;
    while (!ended && waits < HELD_RESET_CYCLES + AHB_TIMEOUT) begin
      hclk_step();
      if (bus_ready_sample) begin
        ended = 1;
        ended_in_reset = !hresetn;
      end else begin
        waits = waits + 1;
      end
      if (!hresetn && hclk_cycle >= fall_edge + HELD_RESET_CYCLES) begin
        #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
        release_hclk_reset();
      end
    end
    if (waits < held_waits_min) held_waits_min = waits;
    if (waits > held_waits_max) held_waits_max = waits;
    check(ended, $sformatf("%s hangs after %0d wait states", name, waits));
    check(!ended || (ended_in_reset && waits <= HELD_WAITS_MAX),
          $sformatf("%s ends after %0d wait states with hresetn %s, expected at most %0d with hresetn low", name, waits,
                    ended_in_reset ? string'("low") : string'("high"), HELD_WAITS_MAX));
    while (!hresetn) begin
      hclk_step();
      if (hclk_cycle >= fall_edge + HELD_RESET_CYCLES) begin
        #(DRIVE_DELAY_NS - CHECK_DELAY_NS);
        release_hclk_reset();
      end
    end
    fabric_outside_reset = 0;

    // dropped: CONTROL keeps its value
    ahb_read(REG_CONTROL, data);
    check(data == 32'h7, $sformatf("CONTROL reads %08h after %s", data, name));
    if (data != 32'h7) ahb_write(REG_CONTROL, 32'h7);
  endtask

  // TEST: HCLK RESET
  task automatic test_hclk_reset();
    int users [$];
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] counts [COUNTERS];
    int response;
    bit write;
    real length_ns;
    mixed_traffic(users);
    control = 32'h7;
    for (int round = 0; round < 14; round++) begin
      write = (round % 2) == 0;
      value = (control == 32'h7) ? 32'h3 : 32'h7;
      length_ns = (round % 4 == 3) ? minimum_reset_ns * 2.0 : minimum_reset_ns;
      fork
        begin
          ahb_transfer(REG_CONTROL, write, value, 3'b010, 0, data, response);
        end
        begin
          wait_hclk(1 + round);
          #(random_fraction() * 2.0);
          hclk_reset_pulse(length_ns);
        end
      join
      if (response == AHB_OKAY && write) control = value;

      // first access in the first hclk cycle after hresetn rises
      value = (control == 32'h7) ? 32'h3 : 32'h7;
      ahb_transfer(REG_CONTROL, 1, value, 3'b010, round % 2, data, response);
      check(response == AHB_OKAY, $sformatf("first write after an hclk reset ends with %s", response_text(response)));
      control = value;
      expect_register(REG_CONTROL, control, '1);
      expect_register(REG_CAPABILITY, {8'd1, 4'd0, 4'd13, 8'd64, 8'd0}, 32'hFFFF_FFF0);
      wait_cycles(random_range(20, 200));
    end
    ahb_write(REG_CONTROL, 32'h7);

    // transfers sampled while the slave is still held by its reset, sizes mixed, the next address phase
    // waiting on the bus
    for (int variant = 0; variant < 6; variant++) begin
      hclk_step();
      hclk_reset_pulse(minimum_reset_ns);
      case (variant)
        0: bus_own(REG_CONTROL, 0, 0, 3'b000, AHB_ERROR);
        1: begin
          bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h7);
          bus_own(REG_CONTROL, 0, 0, 3'b001, AHB_ERROR);
        end
        2: begin
          bus_own(REG_CONTROL, 1, 32'h0, 3'b011, AHB_ERROR);
          bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h7);
        end
        3: begin
          bus_own(REG_CAPABILITY, 0, 0, 3'b010, AHB_OKAY, capability_value);
          bus_own(REG_CAPABILITY, 0, 0, 3'b101, AHB_ERROR);
          bus_own(REG_CONTROL, 1, 32'h7, 3'b010, AHB_OKAY);
        end
        4: begin
          bus_own(REG_CAPABILITY, 0, 0, 3'b110, AHB_ERROR);
          bus_own(REG_CAPABILITY, 0, 0, 3'b010, AHB_OKAY, capability_value);
        end
        default: begin
          bus_own(REG_CONTROL + 12'h1, 1, 32'h0, 3'b010, AHB_ERROR);
          bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h7);
        end
      endcase
      ahb_sequence(1);
      wait_cycles(random_range(20, 100));
    end

    // transfers made with hresetn low, each dropped within the reset
    held_waits_min = NEVER;
    held_waits_max = 0;
    for (int address_edge = 3; address_edge <= HELD_RESET_CYCLES - 4; address_edge++) begin
      held_transfer_trial(address_edge, 1);
      held_transfer_trial(address_edge, 0);
    end
    $display("transfers made in an hclk reset: %0d, data phases ended after %0d..%0d wait states",
             2 * (HELD_RESET_CYCLES - 6), held_waits_min, held_waits_max);

    // an hclk reset alone changes no core register
    background_run = 0;
    quiesce(1);
    for (int counter = 0; counter < COUNTERS; counter++) ahb_read(REG_COUNTERS + 12'(4 * counter), counts[counter]);
    ahb_write(REG_CONTROL, 32'h3);
    wait_hclk(3);
    hclk_reset_pulse(minimum_reset_ns);
    ahb_transfer(REG_CONTROL, 0, 0, 3'b010, 1, data, response);
    check(response == AHB_OKAY && data == 32'h3, $sformatf("CONTROL reads %08h after an hclk reset", data));
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expect_register(REG_COUNTERS + 12'(4 * counter), counts[counter], '1);
    end
    check_counters(1);
    check_user_registers();
    ahb_write(REG_CONTROL, 32'h7);
    check(hclk_resets == 22 + 2 * (HELD_RESET_CYCLES - 6) && results_checked >= 200,
          "hclk reset run checked too little");

    cut_write_trials(users[0]);
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    int users [$];
    int response;
    int variant;
    int separation;
    logic [31:0] data;
    bit write;
    check_reset_registers();
    for (int round = 0; round < 12; round++) begin
      mixed_traffic(users);
      wait_cycles(random_range(100, 400));
      variant = round % 3;
      separation = 1 + (round / 3);
      write = round % 2;
      fork
        begin
          ahb_transfer(REG_CONTROL, write, 32'h3, 3'b010, 0, data, response);
        end
        begin
          wait_hclk(1 + round);
          #(safe_delay(random_fraction() * 2.0));
          assert_core_reset();
          assert_hclk_reset();
          #(safe_delay(minimum_reset_ns));
          if (variant == 0) begin
            release_core_reset();
            release_hclk_reset();
          end else if (variant == 1) begin
            release_core_reset();
            wait_hclk(separation);
            #(safe_delay(random_fraction() * 2.0));
            release_hclk_reset();
          end else begin
            release_hclk_reset();
            #(DRIVE_DELAY_NS);
            ahb_transfer(REG_CAPABILITY, 0, 0, 3'b010, 1, data, response);
            check(response == AHB_OKAY, "CAPABILITY read with the core in reset fails");
            ahb_transfer(REG_CONTROL, 0, 0, 3'b010, 0, data, response);
            check(response == AHB_ERROR, $sformatf("CONTROL read with the core in reset ends with %s",
                                                   response_text(response)));
            wait_hclk(separation);
            #(safe_delay(random_fraction() * 2.0));
            release_core_reset();
          end
        end
      join
      check(response != AHB_HUNG, "AHB access hangs across both resets");
      while (hclk_cycle < core_reset_release_hclk + 2 || hclk_cycle < hclk_reset_release_hclk + 1) hclk_step();
      ahb_at_edge(hclk_cycle + 2, REG_CONTROL, 0, 0, data, response);
      check(response == AHB_OKAY && data == 32'h7,
            $sformatf("CONTROL after both resets ends with %s, %08h", response_text(response), data));
      ahb_write(REG_CONTROL, 32'h3);
      expect_register(REG_CONTROL, 32'h3, '1);
      ahb_write(REG_CONTROL, 32'h7);
      check_counters_bounded();
    end
    background_run = 0;
    quiesce(1);
    check_counters(1);
    check_user_registers();
    check(core_resets == 13 && hclk_resets == 13 && results_checked >= 200, "both resets run checked too little");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    int response;
    int users [$];
    int queries_before;
    int words_before;
    int waited;
    int unsigned clear_low;
    int unsigned clear_high;
    int bad_size_count;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [10];

    // reset values and the map
    check_reset_registers();
    read_only = '{REG_CAPABILITY, REG_STATUS, REG_VALID_LO, REG_VALID_HI, REG_UPDATING_LO, REG_UPDATING_HI,
                  REG_COUNTERS, REG_COUNTERS + 12'h00C, REG_COUNTERS + 12'h010, REG_COUNTERS + 12'h018};
    foreach (read_only[index]) ahb_write(read_only[index], 32'hFFFF_FFFF);
    check_reset_registers();
    read_capability();
    unmapped = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 0, '1);
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 0, '1);
    end
    for (int value = 0; value < 8; value++) begin
      ahb_write(REG_CONTROL, 32'(value));
      expect_register(REG_CONTROL, 32'(value), '1);
    end
    ahb_write_read(REG_CONTROL, 32'h5, data);
    check(data == 32'h5, $sformatf("pipelined read of CONTROL gives %08h", data));
    ahb_write(REG_CONTROL, 32'h7);

    // sizes and alignment
    bad_size_count = 0;
    for (int address_index = 0; address_index < 3; address_index++) begin
      for (int size = 0; size < 8; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (size == 2 && offset == 0) continue;
          if (size != 2 && offset != 0 && size != 0) continue;
          ahb_transfer(12'(address_index * 4 + offset), (size + offset) % 2, 32'h0, 3'(size), 0, data, response);
          check(response == AHB_ERROR, $sformatf("access to %03h with hsize %0d ends with %s",
                                                 address_index * 4 + offset, size, response_text(response)));
          bad_size_count = bad_size_count + 1;
        end
      end
    end
    expect_register(REG_CONTROL, 32'h7, '1);

    // sizes in pipelined transfers, back to back
    bus_own(REG_CONTROL, 1, 32'h0, 3'b001, AHB_ERROR);
    bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h7);
    bus_own(REG_CONTROL, 1, 32'h5, 3'b010, AHB_OKAY);
    bus_own(REG_CONTROL, 0, 0, 3'b000, AHB_ERROR);
    bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h5);
    bus_own(REG_CAPABILITY, 0, 0, 3'b011, AHB_ERROR);
    bus_own(REG_CAPABILITY, 0, 0, 3'b010, AHB_OKAY, capability_value);
    bus_own(REG_CONTROL, 1, 32'h0, 3'b100, AHB_ERROR);
    bus_own(REG_CAPABILITY, 1, 32'h0, 3'b010, AHB_OKAY);
    bus_own(REG_CONTROL + 12'h2, 0, 0, 3'b010, AHB_ERROR);
    bus_own(REG_CONTROL, 1, 32'h7, 3'b010, AHB_OKAY);
    bus_own(REG_CAPABILITY, 0, 0, 3'b111, AHB_ERROR);
    bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, 32'h7);
    ahb_sequence(0);

    // address phases held with hready low by another slave, with IDLE and other sizes on the bus before them
    for (int round = 0; round < 8; round++) begin
      bus_other(1 + round % 4);
      bus_own(REG_CONTROL, 0, 0, 3'(round % 2 ? 3'b010 : 3'b001), round % 2 ? AHB_OKAY : AHB_ERROR, 32'h7,
              round % 3);
      bus_own(REG_CAPABILITY, 0, 0, 3'(round % 2 ? 3'b000 : 3'b010), round % 2 ? AHB_ERROR : AHB_OKAY,
              capability_value);
      bus_other(round % 3);
      bus_own(REG_CONTROL, 1, 32'h6, 3'(round % 2 ? 3'b011 : 3'b010), round % 2 ? AHB_ERROR : AHB_OKAY, 0,
              round % 2);
      bus_own(REG_CONTROL, 0, 0, 3'b010, AHB_OKAY, round % 2 ? 32'h7 : 32'h6);
      bus_other(2);
      bus_own(REG_CONTROL, 1, 32'h7, 3'b010, AHB_OKAY, 0, 2);
      ahb_sequence(round % 2);
      bad_size_count = bad_size_count + 3;
    end
    expect_register(REG_CONTROL, 32'h7, '1);

    // enables
    load_random_users(6, users);
    wait_reports();
    query_set = users;
    query_pick = PICK_SET;
    ahb_write(REG_CONTROL, 32'h6);
    queries_before = bench_count[COUNT_QUERIES];
    query_run = 1;
    wait_cycles(200);
    check(bench_count[COUNT_QUERIES] == queries_before, "queries taken with query_enable clear");
    ahb_write(REG_CONTROL, 32'h7);
    wait_cycles(20);
    check(bench_count[COUNT_QUERIES] > queries_before, "queries not taken after query_enable is set");
    ahb_write(REG_CONTROL, 32'h5);
    words_before = report_words_taken;
    send_good(users[0], next_version(users[0]));
    wait_cycles(200);
    check(report_words_taken == words_before && report_valid, "report word taken with ingest_enable clear");
    ahb_write(REG_CONTROL, 32'h7);
    wait_reports();

    // synth_enable clear lets the running rebuild finish and starts no other
    wait_rebuilds(8 * 4 * WEIGHTS_PER_REPORT);
    foreach (users[index]) send_good(users[index], next_version(users[index]));
    waited = 0;
    while (!stream_open && waited < 4000) begin
      core_step();
      waited = waited + 1;
    end
    wait_cycles(100);
    ahb_write(REG_CONTROL, 32'h3);
    synth_disabled_since = core_cycle;
    waited = 0;
    while (stream_open && waited < 4 * WEIGHTS_PER_REPORT + 100) begin
      core_step();
      waited = waited + 1;
    end
    check(!stream_open, "running rebuild did not finish with synth_enable clear");
    wait_cycles(40);
    expect_register(REG_STATUS, 32'h0, 32'h1);
    wait_cycles(3000);
    ahb_write(REG_CONTROL, 32'h7);
    synth_disabled_since = NEVER;
    wait_rebuilds(8 * 4 * WEIGHTS_PER_REPORT);

    // STATUS fields
    drain_results();
    result_ready_mode = READY_LOW;
    queries_before = bench_count[COUNT_QUERIES];
    query_run = 1;
    while (bench_count[COUNT_QUERIES] < queries_before + 20) core_step();
    stop_queries();
    wait_cycles(60);
    expect_register(REG_STATUS, 32'h0014_0000, 32'h03FF_0004);
    drain_results();
    expect_register(REG_STATUS, 32'h0000_0004, 32'h03FF_0006);
    for (int id = GOOD_REPORTS; id < report_count; id++) begin
      if (report_kind[id] == KIND_EARLY_FIRST) begin
        send_report(id);
        while (report_busy()) core_step();
        wait_cycles(20);
        expect_register(REG_STATUS, 32'h2, 32'h2);
        expect_register(report_user[id] < 32 ? REG_UPDATING_LO : REG_UPDATING_HI, 32'd1 << (report_user[id] % 32), '1);
        send_good(report_user[id], 0);
        wait_reports();
        expect_register(REG_STATUS, 32'h0, 32'h2);
        break;
      end
    end
    weight_ready_mode = READY_LOW;
    send_good(users[1], next_version(users[1]));
    wait_reports();
    wait_cycles(60);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    weight_ready_mode = READY_HIGH;

    // counters at full rate
    query_pick = PICK_ALL;
    query_run = 1;
    for (int update = 0; update < 30; update++) begin
      send_good(random_below(USERS), random_below(2));
      if (update % 10 == 4) send_stray(2);
    end
    for (int id = GOOD_REPORTS; id < report_count; id++) begin
      if (report_kind[id] == KIND_MISSING_LAST && report_length[id] > 16) send_report(id);
    end
    wait_cycles(300);
    check_counters_bounded();
    wait_reports();
    quiesce(1);
    check_counters(1);
    check_error_register();
    check_user_registers();

    // counter clear
    ahb_write(REG_COUNTER_CLEAR, 32'h7F);
    for (int counter = 0; counter < COUNTERS; counter++) bench_count[counter] = 0;
    check_counters(1);
    weight_ready_mode = READY_HIGH;
    query_run = 1;
    for (int update = 0; update < 6; update++) send_good(random_below(USERS), random_below(2));
    send_stray(1);
    wait_cycles(600);
    quiesce(1);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      ahb_write(REG_COUNTER_CLEAR, 32'd1 << counter);
      bench_count[counter] = 0;
      check_counters(1);
    end
    weight_ready_mode = READY_HIGH;
    query_run = 1;
    wait_cycles(200);
    clear_low = count_history[COUNT_QUERIES][(core_cycle - 8) % 32];
    ahb_write(REG_COUNTER_CLEAR, 32'd1 << COUNT_QUERIES);
    clear_high = bench_count[COUNT_QUERIES];
    wait_cycles(200);
    quiesce(1);
    ahb_read(REG_COUNTERS + 12'(4 * COUNT_QUERIES), data);
    check(data >= bench_count[COUNT_QUERIES] - clear_high && data <= bench_count[COUNT_QUERIES] - clear_low,
          $sformatf("QUERIES reads %0d after a clear during traffic, outside %0d..%0d", data,
                    bench_count[COUNT_QUERIES] - clear_high, bench_count[COUNT_QUERIES] - clear_low));
    bench_count[COUNT_QUERIES] = data;

    // error bits, write one to clear
    clear_errors();
    for (int id = GOOD_REPORTS; id < report_count; id++) begin
      if (report_kind[id] == KIND_EARLY_LAST || report_kind[id] == 5) send_report(id);
    end
    send_stray(1);
    query_bad_subband_percent = 100;
    query_single = 1;
    wait_reports();
    drain_results();
    query_bad_subband_percent = 0;
    check(expected_error == 4'hF, "bench did not raise every error bit");
    check_error_register();
    ahb_write(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'hE, '1);
    ahb_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'hE, '1);
    ahb_write(REG_ERROR, 32'h6);
    expect_register(REG_ERROR, 32'h8, '1);
    ahb_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0, '1);
    expected_error = 0;

    // an hclk reset keeps every core register, a core reset clears them
    for (int user = 0; user < 8; user++) send_good(user, 1);
    send_stray(1);
    wait_reports();
    ahb_write(REG_CONTROL, 32'h3);
    quiesce(1);
    hclk_step();
    hclk_reset_pulse(minimum_reset_ns);
    wait_hclk(1);
    expect_register(REG_CONTROL, 32'h3, '1);
    check_counters(1);
    check_error_register();
    check_user_registers();
    core_step();
    core_reset_pulse(minimum_reset_ns);
    first_access_after_core_reset();
    check_reset_registers();
    check_counters(1);

    // test_mode bypasses the reset synchronizers: reset acts at the next edge and ends at once
    weight_ready_mode = READY_HIGH;
    core_step();
    #(DRIVE_DELAY_NS);
    test_mode = 1;
    send_good(5, 1);
    wait_reports();
    core_step();
    #(safe_delay(0.3));
    core_rst_n = 0;
    core_resets = core_resets + 1;
    closed_from = core_cycle + 2;
    flush_cycle = core_cycle + 2;
    closed_until = NEVER;
    ready_deadline = NEVER;
    wait_cycles(3);
    #(safe_delay(0.3));
    core_rst_n = 1;
    core_reset_release_hclk = hclk_cycle;
    closed_until = core_cycle + 1;
    ready_deadline = core_cycle + 3;
    query_ready_seen = 0;
    report_ready_seen = 0;
    wait_hclk(3);
    check_reset_registers();
    send_good(5, 0);
    wait_reports();
    query_pick = PICK_USER;
    query_target = 5;
    query_run = 1;
    wait_cycles(20 * pair_interval);
    quiesce(1);
    hclk_step();
    #(safe_delay(0.3));
    assert_hclk_reset();
    wait_hclk(2);
    #(safe_delay(0.3));
    release_hclk_reset();
    ahb_transfer(REG_CONTROL, 1, 32'h3, 3'b010, 1, data, response);
    check(response == AHB_OKAY, "first write after an hclk reset in test_mode fails");
    expect_register(REG_CONTROL, 32'h3, '1);
    ahb_write(REG_CONTROL, 32'h7);
    check_counters(1);
    check_user_registers();
    core_step();
    #(DRIVE_DELAY_NS);
    test_mode = 0;
    check(bad_size_count >= 20 && results_checked >= 200, "register run checked too little");
  endtask

  // TEST: REPORT EDGES
  bit end_sweep_distances [32];

  // Cycles that the unpacker spends on a report: a header or wideband word in one cycle, a subband word in one
  // cycle for rank 1 and two for rank 2
  function automatic int report_cycles(int id);
    return report_rank2[id] ? 3 + 2 * SUBBANDS : 2 + SUBBANDS;
  endfunction

  function automatic int report_of_rank(int user, bit rank2);
    for (int version = 0; version < 2; version++) begin
      if (report_rank2[2 * user + version] == rank2) return 2 * user + version;
    end
    return 2 * user + int'(rank2);
  endfunction

  // With no query in flight no write waits, so the port takes a stream of reports of different users at the
  // unpacker's rate, and a stream of rank-1 reports with report_ready high throughout
  task automatic report_rate(input int ids [$]);
    int cycles;
    int words_before;
    int stalls_before;
    int first_cycle;
    int waited;
    bit rank1_only;
    cycles = 0;
    rank1_only = 1;
    foreach (ids[index]) begin
      cycles = cycles + report_cycles(ids[index]);
      if (report_rank2[ids[index]]) rank1_only = 0;
    end
    check(scoreboard.size() == 0 && !query_valid && !report_busy(), "bench not idle before a report rate test");
    words_before = report_words_taken;
    stalls_before = report_stall_cycles;
    foreach (ids[index]) send_report(ids[index]);
    waited = 0;
    while (report_words_taken == words_before && waited < 100) begin
      core_step();
      waited = waited + 1;
    end
    first_cycle = last_report_fire_cycle;
    waited = 0;
    while (report_busy() && waited < 4 * cycles) begin
      core_step();
      waited = waited + 1;
    end
    check(waited < 4 * cycles, "report stream stalls with no query in flight");
    $display("%0d reports of %0d unpacker cycles taken in %0d cycles, report_ready low against a word %0d cycles",
             ids.size(), cycles, last_report_fire_cycle - first_cycle + 1, report_stall_cycles - stalls_before);
    check(last_report_fire_cycle - first_cycle + 1 <= cycles,
          $sformatf("%0d reports of %0d unpacker cycles take %0d cycles at the report port with no query in flight",
                    ids.size(), cycles, last_report_fire_cycle - first_cycle + 1));
    if (rank1_only) begin
      check(report_stall_cycles == stalls_before,
            $sformatf("report_ready low against a waiting word for %0d cycles in a stream of rank-1 reports",
                      report_stall_cycles - stalls_before));
    end
    wait_reports();
  endtask

  // A query on the user taken at a chosen cycle around the last word of its report, with a report of the follower
  // (-1 for none) right behind it. query_ready may rise only every other cycle, so the report starts in either
  // phase of it. Returns the query's cycle counted from the last word, the rank of the report and the result.
  task automatic query_at_report_end(input int user, input int follower, input int offset, input bit phase,
                                     output int distance, output bit rank2, output logic [31:0] result);
    int id;
    int index;
    int ends_before;
    int waited;
    int accept_cycle;
    int other;
    logic [31:0] word;
    logic [31:0] old_result;
    logic [31:0] new_result;
    drain_results();
    wait_reports();
    id = 2 * user + next_version(user);
    rank2 = report_rank2[id];

    // a query of the user with a settled valid partner whose result differs between the two reports
    index = -1;
    foreach (by_user[user][position]) begin
      word = query_table[5 * by_user[user][position]];
      other = int'(word[12:7]);
      if (index < 0 && int'(word[5:0]) == user && other != user && other != follower && word[17:14] < 4'(SUBBANDS)
          && user_version(other) >= 0 && user_version(user) >= 0) begin
        old_result = query_table[5 * by_user[user][position] + 1 + 2 * user_version(user) + user_version(other)];
        new_result = query_table[5 * by_user[user][position] + 1 + 2 * (id % 2) + user_version(other)];
        if (old_result[23:22] == 2'd0 && new_result[23:22] == 2'd0 && old_result[23:0] != new_result[23:0]) begin
          index = by_user[user][position];
        end
      end
    end
    check(index >= 0, $sformatf("no query of user %0d tells its two reports apart", user));
    if (index < 0) index = by_user[user][0];

    ends_before = report_end_count[user];
    waited = 0;
    while (!query_ready && waited < 40) begin
      core_step();
      waited = waited + 1;
    end
    if (phase) core_step();
    send_report(id);
    if (follower >= 0) send_good(follower, next_version(follower));
    waited = 0;
    while (!(report_valid && report_job_id == id && report_job_position >= report_length[id] - 4)
           && waited < 200) begin
      core_step();
      waited = waited + 1;
    end
    repeat (3 + offset) core_step();
    #(DRIVE_DELAY_NS);
    word = query_table[5 * index];
    word[31:24] = query_tag;
    query_tag = query_tag + 1;
    query_index = index;
    query_data = word;
    query_valid = 1;
    waited = 0;
    while ((query_valid || report_end_count[user] == ends_before) && waited < 200) begin
      core_step();
      waited = waited + 1;
    end
    check(waited < 200, $sformatf("query or report of user %0d not taken", user));
    accept_cycle = last_query_cycle;
    distance = accept_cycle - report_end_cycle[user];
    drain_results();
    result = last_result;
  endtask

  // Queries from before the last word to well after it: stale before the completion, the new report after it,
  // with a single change for each rank. A report of the same user right behind makes the user stale again, so
  // there the scoreboard alone judges the results.
  task automatic report_end_sweep(input int user, input int follower);
    int distance;
    int first_new [2];
    int last_stale [2];
    bit rank_seen [2];
    bit rank2;
    logic [31:0] result;
    first_new = '{NEVER, NEVER};
    last_stale = '{-NEVER, -NEVER};
    rank_seen = '{0, 0};
    for (int trial = 0; trial < 60; trial++) begin
      query_at_report_end(user, follower, trial / 4 - 3, trial % 4 >= 2, distance, rank2, result);
      rank_seen[rank2] = 1;
      if (result[23:22] == 2'd1) begin
        if (distance > last_stale[rank2]) last_stale[rank2] = distance;
      end else if (distance < first_new[rank2]) begin
        first_new[rank2] = distance;
      end
      if (distance >= -8 && distance < 24) end_sweep_distances[distance + 8] = 1;
    end
    for (int rank = 0; rank < 2; rank++) begin
      if (rank_seen[rank] && follower != user) begin
        $display("user %0d, rank %0d, follower %0d: stale up to %0d, new from %0d cycles after the last word",
                 user, rank + 1, follower, last_stale[rank], first_new[rank]);
        check(first_new[rank] > 0 && first_new[rank] != NEVER,
              $sformatf("rank-%0d report of user %0d never seen complete", rank + 1, user));
        check(last_stale[rank] < first_new[rank],
              $sformatf("user %0d: a query %0d cycles after the last word of a rank-%0d report is stale, one %0d is not",
                        user, last_stale[rank], rank + 1, first_new[rank]));

        // one query in flight, so at most one write waits for a read
        check(last_stale[rank] < COMPLETION_EDGES + rank + 2,
              $sformatf("user %0d: a query %0d cycles after the last word of a rank-%0d report is stale, beyond %0d",
                        user, last_stale[rank], rank + 1, COMPLETION_EDGES + rank + 1));
      end
    end
  endtask

  task automatic test_report_edges();
    int ids [$];
    int target;
    int partner;
    for (int user = 0; user < user_count; user++) send_good(user, random_below(2));
    wait_reports();

    // report rate with no query in flight
    ids.delete();
    for (int user = 0; user < USERS && ids.size() < 10; user++) begin
      if (!report_rank2[report_of_rank(user, 0)]) ids.push_back(report_of_rank(user, 0));
    end
    report_rate(ids);
    ids.delete();
    for (int user = 16; user < 24; user++) ids.push_back(report_of_rank(user, 1));
    report_rate(ids);
    ids.delete();
    for (int user = 8; user < 16; user++) ids.push_back(report_of_rank(user, 0));
    report_rate(ids);
    ids.delete();
    for (int user = 0; user < USERS; user = user + 9) ids.push_back(report_of_rank(user, user % 2 == 1));
    report_rate(ids);
    ids.delete();
    for (int user = 40; user < 48; user++) ids.push_back(report_of_rank(user, user % 3 == 0));
    report_rate(ids);

    // queries in each cycle around the completion, alone, with a report of a different user of the same bank
    // right behind, and with a report of the same user right behind
    report_end_sweep(27, -1);
    report_end_sweep(33, 37);
    report_end_sweep(44, 44);
    for (int distance = -2; distance <= 10; distance++) begin
      check(end_sweep_distances[distance + 8],
            $sformatf("no query %0d cycles after the last word of a report", distance));
    end

    // back-to-back reports of the same user or of two users of one bank, queries on both throughout
    query_pick = PICK_SET;
    query_gap_max = 0;
    weight_ready_mode = READY_RANDOM;
    weight_ready_percent = 70;
    for (int round = 0; round < 48; round++) begin
      target = 32 + random_below(8);
      partner = (round % 3 == 0) ? target : 32 + (target + 1 + random_below(7)) % 8;
      query_set = '{target, partner};
      query_run = 1;
      send_report(report_of_rank(target, round % 2 == 1));
      send_report(report_of_rank(partner, round % 4 >= 2));
      if (round % 3 == 2) send_good(target, next_version(target));
      while (report_busy()) core_step();
      wait_cycles(random_range(0, 40));
    end
    drain_results();
    wait_reports();
    quiesce(1);
    check_counters(1);
    check_error_register();
    check_user_registers();
    check(results_checked >= 400 && reports_completed >= 250, "report edges run checked too little");
  endtask

  // REPEATED REPORTS OF ONE USER
  localparam int REPEAT_USER = 15;
  localparam int REPEAT_QUIET_CYCLES = 5000;

  // Report second_id of the user right behind report first_id, its header presented gap edges after the first
  // report's last word is taken. Each completed report gets exactly one rebuild that reads it (specification,
  // Eigenvector synthesizer), so one rebuild, of the second report, leaves east and no other follows.
  task automatic repeat_trial(input int first_id, input int second_id, input int gap);
    logic [47:0] words [$];
    logic [47:0] expected_word;
    int expected;
    int headers;
    int last_word_cycle;
    int header_cycle;
    int end_cycle;
    int waited;
    int starts;
    bit gap_set;
    string name;
    name = $sformatf("report %0d (rank %0d) then report %0d (rank %0d) of user %0d, gap %0d", first_id,
                     report_rank2[first_id] + 1, second_id, report_rank2[second_id] + 1, REPEAT_USER, gap);
    expected = report_words_of(second_id);
    weight_ready_mode = READY_HIGH;
    report_gap_max = 0;
    send_report(first_id);
    send_report(second_id);
    headers = 0;
    gap_set = 0;
    last_word_cycle = -1;
    header_cycle = -1;
    end_cycle = NEVER - REPEAT_QUIET_CYCLES;
    waited = 0;
    while (core_cycle < end_cycle + REPEAT_QUIET_CYCLES && waited < 3 * 4 * WEIGHTS_PER_REPORT + REPEAT_QUIET_CYCLES) begin
      core_step();
      waited = waited + 1;

      // the driver presents the next word gap edges after this one is taken
      if (!gap_set && report_valid && report_jobs.size() == 1 && report_job_position == report_length[first_id] - 1) begin
        report_gap = gap;
        gap_set = 1;
      end
      if (report_fire && report_first) begin
        headers = headers + 1;
        if (headers == 2) header_cycle = core_cycle;
      end
      if (report_fire && report_last && headers == 1) last_word_cycle = core_cycle;

      if (weight_fire) begin
        words.push_back(sample_weight_data);
        if (words.size() == expected) end_cycle = core_cycle;
      end
    end
    check(gap_set && header_cycle > last_word_cycle && last_word_cycle >= 0,
          $sformatf("%s: reports not sent as planned", name));

    // one rebuild, the second report's words in order
    starts = 0;
    foreach (words[index]) if (words[index][41:32] == 10'd0) starts = starts + 1;
    $display("%s: header taken %0d edges after the last word, %0d weight words in %0d rebuilds", name,
             header_cycle - last_word_cycle, words.size(), starts);
    check(words.size() == expected && starts == 1,
          $sformatf("%s: %0d weight words in %0d rebuilds, expected one rebuild of %0d words", name, words.size(),
                    starts, expected));
    foreach (words[index]) begin
      expected_word = (index < expected) ? weight_table[second_id * WEIGHTS_PER_REPORT + index] : 48'd0;
      if (words[index] != expected_word) begin
        fail($sformatf("%s: weight word %0d is %012h (user %0d, layer %0d, subband %0d, port %0d), expected %s", name,
                       index, words[index], words[index][47:42], words[index][41], words[index][40:37],
                       words[index][36:32], (index < expected) ? $sformatf("%012h", expected_word) : string'("none")));
        break;
      end
    end
    check_counters(1);
  endtask

  task automatic repeat_report_trials();
    int rank1_id;
    int rank2_id;
    int trials;
    int resets_before;
    int weights_before;
    rank1_id = report_of_rank(REPEAT_USER, 0);
    rank2_id = report_of_rank(REPEAT_USER, 1);
    check(!report_rank2[rank1_id] && report_rank2[rank2_id], $sformatf("user %0d lacks a report of each rank", REPEAT_USER));
    trials = 0;
    resets_before = core_resets;
    weights_before = weights_checked;
    for (int first_rank = 0; first_rank < 2; first_rank++) begin
      for (int gap = 0; gap < 4; gap++) begin
        // clean start: no user valid, no rebuild pending
        core_step();
        core_reset_pulse(minimum_reset_ns);
        first_access_after_core_reset();
        repeat_trial(first_rank ? rank2_id : rank1_id, rank1_id, gap);
        trials = trials + 1;
      end
    end
    check_error_register();
    check(trials == 8 && core_resets == resets_before + 8 && weights_checked >= weights_before + 8 * WEIGHTS_PER_LAYER,
          "repeat report trials checked too little");
  endtask

  // TEST: REBUILD ORDER
  int rebuild_starts_checked;

  // The first word of a rebuild is held on the weight port by weight_ready low, so its user can be read there
  task automatic expect_rebuild_start(input int expected);
    int waited;
    waited = 0;
    while (!weight_valid && waited < 4000) begin
      core_step();
      waited = waited + 1;
    end
    check(waited < 4000, $sformatf("no rebuild starts where user %0d is next", expected));
    if (waited < 4000) begin
      check(weight_data[41:32] == 10'd0 && int'(weight_data[47:42]) == expected,
            $sformatf("weight word %012h (user %0d) starts a rebuild where the round-robin order gives user %0d",
                      weight_data, weight_data[47:42], expected));
      rebuild_starts_checked = rebuild_starts_checked + 1;
    end
  endtask

  // A one-word report of the user stops its rebuild and leaves it invalid, so it is not started again
  task automatic stop_rebuild(input int user);
    int waited;
    send_header_only(user);
    while (report_busy()) core_step();
    wait_cycles(REBUILD_STOP_CYCLES);
    weight_ready_mode = READY_HIGH;
    waited = 0;
    while (!weight_fire && waited < 100) begin
      core_step();
      waited = waited + 1;
    end
    weight_ready_mode = READY_LOW;
    check(waited < 100, $sformatf("held weight word of user %0d not taken", user));
  endtask

  // The first user is started alone, then every other user of the list becomes pending while it waits on the
  // port, and the rest follow in round-robin order after it
  task automatic rebuild_tour(input int first_user, input int users [$]);
    int order [$];
    int previous;
    weight_ready_mode = READY_LOW;
    send_good(first_user, 0);
    expect_rebuild_start(first_user);
    foreach (users[index]) if (users[index] != first_user) send_good(users[index], index % 2);
    wait_reports();
    for (int user = first_user + 1; user < USERS; user++) if (user inside {users}) order.push_back(user);
    for (int user = 0; user < first_user; user++) if (user inside {users}) order.push_back(user);
    previous = first_user;
    foreach (order[index]) begin
      stop_rebuild(previous);
      expect_rebuild_start(order[index]);
      previous = order[index];
    end
    stop_rebuild(previous);
    check(!weight_valid, "a rebuild starts with no user pending");
  endtask

  task automatic test_rebuild_order();
    int all_users [$];
    int users [$];
    for (int user = 0; user < USERS; user++) all_users.push_back(user);

    // every user pending: user 0 follows 63, and the order crosses each quarter of the range from either side
    rebuild_tour(63, all_users);
    rebuild_tour(15, all_users);
    rebuild_tour(16, all_users);
    rebuild_tour(47, all_users);
    rebuild_tour(48, all_users);

    // a few users pending, spread across the range
    users = '{0, 1, 15, 17, 31, 32, 33, 47, 49, 62, 63};
    rebuild_tour(16, users);
    users = '{14, 30, 46, 48, 50};
    rebuild_tour(31, users);
    users = '{0, 31, 32, 63};
    rebuild_tour(62, users);

    // a rebuild runs to its end
    weight_ready_mode = READY_HIGH;
    send_good(40, 1);
    wait_reports();
    wait_rebuilds(4 * WEIGHTS_PER_REPORT + 2000);
    quiesce(1);
    check_counters(1);
    check_error_register();
    check_user_registers();
    check(rebuild_starts_checked >= 5 * USERS && rebuilds_completed >= 1, "rebuild order run checked too little");

    repeat_report_trials();
  endtask

  // TEST: AHB ACCESS AROUND A CORE RESET
  task automatic test_ahb_core_reset();
    logic [31:0] data;
    logic [31:0] control;
    int response;
    int base;
    int access_edge;
    int errors_seen;
    bit write;
    query_pick = PICK_ALL;
    query_gap_max = 20;
    query_gap_percent = 100;
    query_run = 1;
    errors_seen = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        for (int direction = 0; direction < 2; direction++) begin
          write = direction;
          ahb_write(REG_CONTROL, 32'h3);
          wait_hclk(2);
          base = hclk_cycle;
          if (sweep == 0) begin
            // assertion at hclk edge base + 10, access at base + 10 + offset
            fork
              ahb_at_edge(base + 10 + offset, REG_CONTROL, write, 32'h5, data, response);
              begin
                while (hclk_cycle < base + 10) hclk_step();
                #(random_fraction() * 2.2);
                core_reset_pulse(30 * HCLK_PERIOD_NS);
              end
            join
            if (offset >= 3) check(response == AHB_ERROR, $sformatf("access %0d hclk cycles into a core reset ends with %s",
                                                                   offset, response_text(response)));
            check(response == AHB_OKAY || response == AHB_ERROR, "access around core reset assertion hangs");
            if (response == AHB_OKAY && !write) check(data == 32'h3 || data == 32'h7,
                                                      $sformatf("CONTROL reads %08h around a core reset", data));
            control = 32'h7;
          end else begin
            // release at hclk edge base + 20, access at base + 20 + offset
            fork
              ahb_at_edge(base + 20 + offset, REG_CONTROL, write, 32'h5, data, response);
              begin
                #(safe_delay(0.0));
                assert_core_reset();
                while (hclk_cycle < base + 20) hclk_step();
                #(safe_delay(random_fraction() * 2.2));
                release_core_reset();
              end
            join
            access_edge = ahb_address_edge - core_reset_release_hclk;
            if (access_edge <= 0) check(response == AHB_ERROR, $sformatf("access %0d hclk cycles before the core leaves reset ends with %s",
                                                                 -access_edge, response_text(response)));
            if (access_edge >= 3) check(response == AHB_OKAY, $sformatf("access %0d hclk cycles after the core leaves reset ends with %s",
                                                                access_edge, response_text(response)));
            if (response == AHB_OKAY && !write) check(data == 32'h7, $sformatf("CONTROL reads %08h after a core reset", data));
            control = (response == AHB_OKAY && write) ? 32'h5 : 32'h7;
          end
          if (response == AHB_ERROR) errors_seen = errors_seen + 1;
          while (core_rst_n == 0) hclk_step();
          if (hclk_cycle < core_reset_release_hclk + 2) begin
            ahb_at_edge(core_reset_release_hclk + 3, REG_CONTROL, 0, 0, data, response);
            check(response == AHB_OKAY && data == control,
                  $sformatf("first CONTROL read after a core reset ends with %s, %08h, expected %08h", response_text(response), data, control));
          end else begin
            expect_register(REG_CONTROL, control, '1);
          end
        end
      end
    end
    ahb_write(REG_CONTROL, 32'h7);
    drain_results();
    check(errors_seen >= 30 && core_resets == 69, $sformatf("core reset sweep saw %0d ERROR responses", errors_seen));
  endtask

  // RUN
  int watchdog_ns;

  task automatic watchdog();
    #(1.0 * watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  task automatic finish_run();
    $display("checks %0d, results %0d (status %0d/%0d/%0d/%0d), weights %0d, reports %0d good %0d bad, rebuilds %0d complete %0d interrupted, core resets %0d, hclk resets %0d, longest core register wait %0d hclk",
             checks, results_checked, status_seen[0], status_seen[1], status_seen[2], status_seen[3], weights_checked,
             reports_completed, reports_failed, rebuilds_completed, rebuilds_interrupted, core_resets, hclk_resets,
             ahb_core_waits_max);
    if (close_queries > 0) $display("queries taken closer than the pair interval: %0d", close_queries);
    $display("results ordered against an update of their user: %0d", update_order_checks);
    $display("FIGURE cycles %0d", core_cycle);
    finishing = 1;
    if (failures == 0 && checks >= 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, %0d checks", failures, checks);
    end
    $finish;
  endtask

  initial begin
    core_clk = 0;
    hclk = 0;
    core_rst_n = 0;
    hresetn = 0;
    report_valid = 0;
    report_first = 0;
    report_last = 0;
    report_data = 0;
    query_valid = 0;
    query_data = 0;
    result_ready = 0;
    weight_ready = 0;
    hwdata = 0;
    bus_idle();
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    core_edge_ns = 0.0;
    hclk_edge_ns = 0.0;
    failures = 0;
    checks = 0;
    finishing = 0;
    core_live = 0;
    closed_from = NEVER;
    closed_until = NEVER;
    flush_cycle = NEVER;
    ready_deadline = NEVER;
    pair_interval = 0;
    measure_interval = 0;
    query_gap_seen = 1;
    last_query_cycle = -1;
    synth_disabled_since = NEVER;
    query_fire = 0;
    report_fire = 0;
    result_fire = 0;
    weight_fire = 0;
    unpack_open = 0;
    stream_open = 0;
    port_word_since = 0;
    weight_on_port = 0;
    weight_fire_before = 0;
    expected_error = 0;
    results_checked = 0;
    weights_checked = 0;
    status_seen = '{0, 0, 0, 0};
    latency_min = NEVER;
    latency_max = 0;
    reports_completed = 0;
    reports_failed = 0;
    rebuilds_completed = 0;
    rebuilds_interrupted = 0;
    queries_dropped = 0;
    interval_samples = 0;
    interval_min = NEVER;
    interval_max = 0;
    close_queries = 0;
    report_stall_cycles = 0;
    report_words_taken = 0;
    update_order_checks = 0;
    last_report_fire_cycle = 0;
    result_stall_cycles = 0;
    query_full_cycles = 0;
    outstanding_peak = 0;
    query_single = 0;
    query_set.delete();
    query_sequence_next = 0;
    query_sequence_end = 1;
    query_target = 0;
    query_gap = 0;
    query_index = 0;
    query_tag = 0;
    report_jobs.delete();
    report_job_active = 0;
    report_job_id = 0;
    report_job_position = 0;
    report_job_length = 0;
    report_gap = 0;
    result_ready_hold = 0;
    result_ready_percent = 50;
    result_ready_high_max = 1;
    result_ready_low_max = 1;
    weight_ready_hold = 0;
    weight_ready_percent = 50;
    weight_ready_high_max = 1;
    weight_ready_low_max = 1;
    background_run = 0;
    background_users.delete();
    background_min_gap = 0;
    background_max_gap = 1;
    core_resets = 0;
    hclk_resets = 0;
    ahb_address_edge = 0;
    ahb_requests = 0;
    ahb_served = 0;
    ahb_waits = 0;
    ahb_core_waits_max = 0;
    bus_ready_sample = 0;
    bus_data_phase = 0;
    other_slave_wait = 0;
    fabric_outside_reset = 0;
    bus_resp_sample = 0;
    bus_rdata_sample = 0;
    sample_query_ready = 0;
    sample_report_ready = 0;
    sample_result_valid = 0;
    sample_result_data = 0;
    sample_weight_valid = 0;
    sample_weight_data = 0;
    foreach (scenario_hits[index]) scenario_hits[index] = 0;
    rebuild_starts_checked = 0;
    foreach (end_sweep_distances[index]) end_sweep_distances[index] = 0;
    for (int counter = 0; counter < COUNTERS; counter++) bench_count[counter] = 0;
    user_count = USERS;
    for (int user = 0; user < user_count; user++) begin
      current_mask[user] = HAS_STALE;
      extra_mask[user] = 0;
      extra_until[user] = -1;
      update_active[user] = 0;
      update_header_cycle[user] = 0;
      done_cycle[user] = -1;
      rebuild_due[user] = 0;
      due_version[user] = 0;
      last_complete_version[user] = -1;
      prior_mask[user] = 0;
      prior_until[user] = -1;
      stale_in_window[user] = 0;
      update_count[user] = 0;
      report_end_count[user] = 0;
      report_end_cycle[user] = 0;
      before_mask[user] = 0;
      phase_update[user] = -1;
      phase_seen[user] = 0;
    end
    traffic_defaults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.888888;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    foreach (test_name[index]) random_state = (random_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0) random_state = 1;
    hclk_offset_ns = 0.05 + random_fraction() * 2.4;
    core_edge_ns = -real'(int'(core_period_ns * 500.0)) / 1000.0;
    hclk_edge_ns = hclk_offset_ns + HCLK_PERIOD_NS / 2.0 - HCLK_PERIOD_NS;
    minimum_reset_ns = 12.0 * 2.0 * (real'(int'(core_period_ns * 500.0)) / 1000.0);
    if (minimum_reset_ns < 4.0 * HCLK_PERIOD_NS) minimum_reset_ns = 4.0 * HCLK_PERIOD_NS;
    case (test_name)
      "workload": watchdog_ns = 60000;
      "latency": watchdog_ns = 30000;
      "backpressure": watchdog_ns = 60000;
      "updates": watchdog_ns = 120000;
      "errors": watchdog_ns = 100000;
      "core_reset": watchdog_ns = 60000;
      "hclk_reset": watchdog_ns = 60000;
      "both_resets": watchdog_ns = 40000;
      "registers": watchdog_ns = 100000;
      "ahb_core_reset": watchdog_ns = 60000;
      "rebuild_order": watchdog_ns = 160000;
      "report_edges": watchdog_ns = 100000;
      default: watchdog_ns = 1000;
    endcase
    $display("test %s, seed %0d, core_clk %0.6f ns, hclk offset %0.3f ns, minimum reset %0.3f ns", test_name, seed,
             core_period_ns, hclk_offset_ns, minimum_reset_ns);
    load_vectors();

    fork
      run_core_clock();
      run_hclk();
      query_driver();
      report_driver();
      result_ready_driver();
      weight_ready_driver();
      background_reports();
      ahb_master();
      watchdog();
    join_none

    if (test_name == "both_resets") begin
      // both resets from the first instant, exactly the minimum length, both released together
      assert_core_reset();
      assert_hclk_reset();
      #(safe_delay(minimum_reset_ns));
      release_core_reset();
      release_hclk_reset();
      wait_hclk(4);
      wait_cycles(8);
      read_capability();
    end else begin
      start_up();
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "updates": test_updates();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "hclk_reset": test_hclk_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "ahb_core_reset": test_ahb_core_reset();
      "rebuild_order": test_rebuild_order();
      "report_edges": test_report_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

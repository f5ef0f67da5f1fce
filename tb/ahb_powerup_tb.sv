`timescale 1ns/1ps

module ahb_powerup_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 0.888888;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RESET_MIN_NS = 12.0 * CORE_PERIOD_NS;    // longer than 4 hclk cycles
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real EDGE_GUARD_NS = 0.03;

  // BOUNDS
  // The reset chain has acted by the fourth edge of its clock, so that the
  // checks of each domain start there. A data phase may wait at most
  // STALL_LIMIT edges, which covers a transfer held through the release of
  // the slave's reset (three wait states) and then served as a core access
  // (seven wait states at most, for a write).
  localparam int RESET_ACTED_EDGES = 4;
  localparam int STALL_LIMIT = 16;
  localparam int CORE_SETTLE_HCLK = 4;         // core-in-reset flag clears within three hclk cycles
  localparam int ERROR_MARGIN_HCLK = 10;       // a core access seen this long before core_rst_n rises gets ERROR
  localparam int PORT_LAG_CYCLES = 6;
  localparam int PORT_SETTLE_CYCLES = 20;
  localparam int QUERY_INTERVAL = (32 + csi_pkg::LANES - 1) / csi_pkg::LANES;   // query_ready rises at least this often when idle
  localparam int TAIL_CYCLES = 24;
  localparam int MAX_SLOTS = 64;
  localparam int TRACE_DEPTH = 1024;
  localparam int FAILURE_LIMIT = 6;

  // REGISTER MAP
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_VALID_LO = 12'h010;
  localparam logic [11:0] REG_QUERIES = 12'h02C;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h03C;
  localparam logic [11:0] REG_UNMAPPED = 12'h104;
  localparam logic [31:0] CAPABILITY = {8'd1, 4'd0, 4'd13, 8'd64, 4'd0, 4'(csi_pkg::LANES)};
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;    // result buffer empty, nothing else
  localparam logic [2:0] CONTROL_RESET = 3'b111;

  // RESET ORDERS
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_HCLK_FIRST = 1;
  localparam int ORDER_CORE_FIRST = 2;
  localparam int ORDER_LONG = 3;

  // EXPECTED RESPONSES
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic report_valid = 1'b0;
  logic report_first = 1'b0;
  logic report_last = 1'b0;
  logic [63:0] report_data = '0;
  wire report_ready;
  logic query_valid = 1'b0;
  logic [31:0] query_data = '0;
  wire query_ready;
  wire result_valid;
  wire [31:0] result_data;
  logic result_ready = 1'b1;
  wire weight_valid;
  wire [47:0] weight_data;
  logic weight_ready = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Single-slave hookup: the bus ready is the slave's own.
  assign hready = hreadyout;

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
  int seed = 0;
  int failures = 0;
  string first_failure = "";
  int last_failure_edge = 0;
  int hclk_edge = 0;
  int core_edge = 0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    last_failure_edge = hclk_edge;
    if (failures <= FAILURE_LIMIT) begin
      $display("AHB POWERUP FAIL seed %0d %s (hclk edge %0d, %0.3f ns)", seed, message, hclk_edge, $realtime);
    end
  endfunction

  // RANDOM NUMBERS
  // Drawn from the seed alone, so that a run repeats with its seed.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 32'd100000) / 100000.0;
  endfunction

  // SCENARIO
  int order = ORDER_TOGETHER;
  real hclk_offset_ns = 0.0;
  real core_offset_ns = 0.0;
  real hclk_release_ns = 0.0;
  real core_release_ns = 0.0;
  bit first_at_release = 1'b0;

  // A release time is moved off any clock edge, so that no edge sees it
  // change in its own time step.
  function automatic real off_edges(real time_ns);
    real phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      phase = time_ns - hclk_offset_ns;
      phase = phase - HCLK_PERIOD_NS * $floor(phase / HCLK_PERIOD_NS);
      if (phase > EDGE_GUARD_NS && HCLK_PERIOD_NS / 2.0 - phase > EDGE_GUARD_NS || phase > HCLK_PERIOD_NS / 2.0 + EDGE_GUARD_NS && HCLK_PERIOD_NS - phase > EDGE_GUARD_NS) begin
        phase = time_ns - core_offset_ns;
        phase = phase - core_period_ns * $floor(phase / core_period_ns);
        if (phase > EDGE_GUARD_NS && core_period_ns / 2.0 - phase > EDGE_GUARD_NS || phase > core_period_ns / 2.0 + EDGE_GUARD_NS && core_period_ns - phase > EDGE_GUARD_NS) begin
          return time_ns;
        end
      end
      time_ns = time_ns + 2.0 * EDGE_GUARD_NS;
    end
    return time_ns;
  endfunction

  // The core clock runs on the simulator's 1 ps grid.
  real core_period_ns = 2.0 * real'(int'(CORE_PERIOD_NS * 500.0)) / 1000.0;

  function automatic string order_text(int value);
    case (value)
      ORDER_TOGETHER: return "together";
      ORDER_HCLK_FIRST: return "hresetn first";
      ORDER_CORE_FIRST: return "core_rst_n first";
      default: return "long";
    endcase
  endfunction

  task automatic choose_scenario();
    int draw;
    random_state = random_state ^ {32'(seed), 32'(seed) * 32'h85EB_CA6B};
    repeat (4) void'(random32());
    hclk_offset_ns = random_real(0.0, HCLK_PERIOD_NS);
    core_offset_ns = random_real(0.0, core_period_ns);
    draw = random_range(0, 9);
    order = draw < 4 ? ORDER_TOGETHER : draw < 6 ? ORDER_HCLK_FIRST : draw < 8 ? ORDER_CORE_FIRST : ORDER_LONG;
    case (order)
      ORDER_TOGETHER: begin
        hclk_release_ns = RESET_MIN_NS;
        core_release_ns = RESET_MIN_NS;
      end
      ORDER_HCLK_FIRST: begin
        hclk_release_ns = RESET_MIN_NS;
        core_release_ns = RESET_MIN_NS + random_real(0.5, 40.0) * HCLK_PERIOD_NS;
      end
      ORDER_CORE_FIRST: begin
        core_release_ns = RESET_MIN_NS;
        hclk_release_ns = RESET_MIN_NS + random_real(0.5, 40.0) * HCLK_PERIOD_NS;
      end
      default: begin
        hclk_release_ns = RESET_MIN_NS + random_real(0.0, 40.0) * HCLK_PERIOD_NS;
        core_release_ns = RESET_MIN_NS + random_real(0.0, 40.0) * HCLK_PERIOD_NS;
      end
    endcase
    hclk_release_ns = off_edges(hclk_release_ns);
    if (order == ORDER_TOGETHER) begin
      core_release_ns = hclk_release_ns;
    end else begin
      core_release_ns = off_edges(core_release_ns);
    end
    first_at_release = random_range(0, 1) == 1;
  endtask

  // CLOCKS
  task automatic run_hclk();
    #(hclk_offset_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_core_clk();
    #(core_offset_ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  endtask

  // RESETS
  // Both are low from power-up.
  real core_rose_ns = -1.0;

  task automatic run_resets();
    fork
      begin
        #(hclk_release_ns);
        hresetn = 1'b1;
      end
      begin
        #(core_release_ns);
        core_rst_n = 1'b1;
        core_rose_ns = $realtime;
      end
    join
  endtask

  // MASTER SEQUENCE
  // A slot is one address phase: a transfer, an idle cycle, or idle cycles
  // until the core has left reset.
  typedef enum int {SLOT_IDLE, SLOT_TRANSFER, SLOT_WAIT_CORE} slot_kind_t;

  slot_kind_t slot_kind [MAX_SLOTS];
  logic [11:0] slot_address [MAX_SLOTS];
  bit slot_write [MAX_SLOTS];
  logic [2:0] slot_size [MAX_SLOTS];
  logic [31:0] slot_wdata [MAX_SLOTS];
  int slot_count = 0;
  int transfer_count = 0;

  function automatic void add_slot(slot_kind_t kind, logic [11:0] address, bit write, logic [31:0] wdata,
                                   logic [2:0] size = 3'b010);
    slot_kind[slot_count] = kind;
    slot_address[slot_count] = address;
    slot_write[slot_count] = write;
    slot_wdata[slot_count] = wdata;
    slot_size[slot_count] = size;
    slot_count++;
    if (kind == SLOT_TRANSFER) transfer_count++;
  endfunction

  function automatic void add_idle(int cycles);
    for (int i = 0; i < cycles; i++) add_slot(SLOT_IDLE, '0, 1'b0, '0);
  endfunction

  function automatic void add_read(logic [11:0] address, logic [2:0] size = 3'b010);
    add_slot(SLOT_TRANSFER, address, 1'b0, '0, size);
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] wdata);
    add_slot(SLOT_TRANSFER, address, 1'b1, wdata);
  endfunction

  task automatic build_sequence();
    logic [31:0] control;
    int first;

    if (!first_at_release) add_idle(random_range(1, 8));

    // First transfer, possibly held through the slave's reset release
    first = random_range(0, 3);
    case (first)
      0, 1: add_read(REG_CAPABILITY);
      2: add_read(REG_CONTROL);
      default: add_write(REG_CONTROL, (random32() & 32'hFFFF_FFF8) | 32'h5);
    endcase
    add_idle(random_range(2, 8));
    add_read(REG_CAPABILITY);
    add_read(REG_STATUS);
    add_write(REG_CONTROL, {29'd0, 3'b010});

    // Core registers, once the core is out of reset
    add_slot(SLOT_WAIT_CORE, '0, 1'b0, '0);
    add_idle(random_range(0, 4));
    control = (random32() & 32'hFFFF_FFF8) | 32'(random_range(0, 6));
    add_write(REG_CONTROL, control);
    add_read(REG_CONTROL);
    add_read(REG_CAPABILITY);
    add_read(REG_STATUS);
    add_idle(random_range(0, 2));
    add_write(REG_ERROR, 32'h0000_000F);
    add_read(REG_ERROR);
    add_read(REG_QUERIES);
    add_write(REG_COUNTER_CLEAR, 32'h0000_007F);
    add_read(REG_VALID_LO);
    add_read(REG_CONTROL | 12'h002);
    add_read(REG_CAPABILITY, 3'b000);
    add_read(REG_UNMAPPED);
    add_write(REG_CAPABILITY, random32());
    add_read(REG_CAPABILITY);
    add_write(REG_CONTROL, {29'd0, CONTROL_RESET});
    add_read(REG_CONTROL);
  endtask

  // MASTER
  // hready is sampled at the falling edge, away from the edges that move it.
  logic ready_sample = 1'b1;
  logic resp_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  logic request_sample = 1'b0;
  logic ack_sample = 1'b0;
  bit master_done = 1'b0;
  int master_slot = 0;
  int master_active_edge = 0;

  always @(negedge hclk) begin
    ready_sample = hready;
    resp_sample = hresp;
    rdata_sample = hrdata;
    request_sample = dut.reg_req;
    ack_sample = dut.reg_ack;
  end

  function automatic bit core_settled();
    return core_rst_n && $realtime - core_rose_ns >= CORE_SETTLE_HCLK * HCLK_PERIOD_NS;
  endfunction

  // Master outputs while no transfer is driven: IDLE, the other fields left
  // at random values, and write data random outside a write data phase.
  task automatic drive_idle();
    hsel = random32() % 4 == 0;
    htrans = 2'b00;
    haddr = 12'(random32());
    hwrite = random32() % 2 == 1;
    hsize = 3'b010;
  endtask

  task automatic drive_slot(int index);
    if (slot_kind[index] == SLOT_TRANSFER) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = slot_address[index];
      hwrite = slot_write[index];
      hsize = slot_size[index];
    end else begin
      drive_idle();
    end
  endtask

  task automatic master();
    drive_idle();
    hwdata = random32();
    wait (hresetn);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    master_slot = 0;
    drive_slot(0);
    while (master_slot < slot_count) begin
      @(posedge hclk);
      if (ready_sample && !(slot_kind[master_slot] == SLOT_WAIT_CORE && !core_settled())) begin
        #(DRIVE_DELAY_NS);
        hwdata = (slot_kind[master_slot] == SLOT_TRANSFER && slot_write[master_slot]) ? slot_wdata[master_slot] : random32();
        master_slot++;
        if (master_slot < slot_count) begin
          drive_slot(master_slot);
        end else begin
          drive_idle();
        end
      end
    end
    master_done = 1'b1;
  endtask

  // TRACE
  typedef struct packed {
    logic core_rst_n;
    logic hresetn;
    logic hsel;
    logic [1:0] htrans;
    logic hwrite;
    logic [2:0] hsize;
    logic [11:0] haddr;
    logic [31:0] hwdata;
    logic hreadyout;
    logic hresp;
    logic [31:0] hrdata;
    logic reg_req;
    logic reg_ack;
  } trace_entry_t;

  real trace_time [TRACE_DEPTH];
  trace_entry_t trace_entry [TRACE_DEPTH];

  task automatic record_edge();
    trace_time[hclk_edge % TRACE_DEPTH] = $realtime;
    trace_entry[hclk_edge % TRACE_DEPTH] = '{core_rst_n, hresetn, hsel, htrans, hwrite, hsize, haddr, hwdata,
                                             ready_sample, resp_sample, rdata_sample, request_sample, ack_sample};
  endtask

  task automatic print_trace(int last);
    trace_entry_t entry;
    $display("trace seed %0d: hclk edge, ns, core_rst_n hresetn | hsel htrans hwrite hsize haddr hwdata | hreadyout hresp hrdata | reg_req reg_ack",
             seed);
    for (int edge_number = (last - TRACE_DEPTH + 1 < 1 ? 1 : last - TRACE_DEPTH + 1); edge_number <= last; edge_number++) begin
      entry = trace_entry[edge_number % TRACE_DEPTH];
      $display("trace %4d %9.3f  %b %b | %b %b %b %b %03h %08h | %b %b %08h | %b %b", edge_number,
               trace_time[edge_number % TRACE_DEPTH], entry.core_rst_n, entry.hresetn, entry.hsel, entry.htrans,
               entry.hwrite, entry.hsize, entry.haddr, entry.hwdata, entry.hreadyout, entry.hresp, entry.hrdata,
               entry.reg_req, entry.reg_ack);
    end
  endtask

  // BUS MONITOR
  // Follows the bus at every rising edge of hclk, from the values sampled at
  // the falling edge before it. At most one data phase is outstanding.
  bit phase_valid = 1'b0;
  int phase_number = 0;
  logic [11:0] phase_address = '0;
  bit phase_write = 1'b0;
  logic [2:0] phase_size = '0;
  logic [31:0] phase_wdata = '0;
  bit phase_core = 1'b0;
  int phase_expect = EXPECT_OKAY;
  logic [31:0] phase_rdata = '0;
  bit phase_rdata_known = 1'b0;
  int phase_waits = 0;
  bit phase_error_first = 1'b0;
  bit phase_requested = 1'b0;
  int phase_accesses = 0;
  int phantom_waits = 0;
  int reset_stall = 0;
  int completed = 0;
  int errors_seen = 0;
  int waits_max = 0;
  bit request_previous = 1'b0;

  // Register model, changed only by a core access that the master made
  logic [2:0] control_model = CONTROL_RESET;
  int control_changed_core_edge = 0;

  function automatic bit word_access(logic [11:0] address, logic [2:0] size);
    return size == 3'b010 && address[1:0] == 2'b00;
  endfunction

  function automatic int core_expectation();
    real now;
    now = $realtime;
    if (core_rst_n && now - core_rose_ns >= CORE_SETTLE_HCLK * HCLK_PERIOD_NS) return EXPECT_OKAY;
    if (!core_rst_n && core_release_ns - now >= ERROR_MARGIN_HCLK * HCLK_PERIOD_NS) return EXPECT_ERROR;
    return EXPECT_EITHER;
  endfunction

  function automatic string direction_text(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_text(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string transfer_text();
    return $sformatf("%s of %03h (size %0d, transfer %0d)", direction_text(phase_write), phase_address,
                     phase_size, phase_number);
  endfunction

  task automatic complete_phase();
    completed++;
    if (phase_waits > waits_max) waits_max = phase_waits;
    if (resp_sample) begin
      errors_seen++;
      if (!phase_error_first) fail($sformatf("ERROR response to %s lacks its first cycle", transfer_text()));
      if (phase_expect == EXPECT_OKAY) fail($sformatf("%s ends with ERROR, expected OKAY", transfer_text()));
      if (phase_requested || phase_accesses != 0) begin
        fail($sformatf("%s ends with ERROR after a core request (%0d core accesses)", transfer_text(), phase_accesses));
      end
    end else begin
      if (phase_error_first) fail($sformatf("hresp high for one cycle in %s, which ends with OKAY", transfer_text()));
      if (phase_expect == EXPECT_ERROR) fail($sformatf("%s ends with OKAY, expected ERROR", transfer_text()));
      if (phase_core && phase_accesses != 1) begin
        fail($sformatf("%s ends with OKAY after %0d core accesses, expected one", transfer_text(), phase_accesses));
      end else if (!phase_write && phase_rdata_known && rdata_sample !== phase_rdata) begin
        fail($sformatf("%s returns %08h, expected %08h", transfer_text(), rdata_sample, phase_rdata));
      end
    end
    phase_valid = 1'b0;
  endtask

  always @(posedge hclk) begin
    hclk_edge++;
    record_edge();

    if (hresetn && master_active_edge == 0) master_active_edge = hclk_edge;

    // Master in reset: the bus must not stay stalled
    if (!hresetn) begin
      if (hclk_edge >= RESET_ACTED_EDGES && !ready_sample) begin
        reset_stall++;
        if (reset_stall == STALL_LIMIT + 1) fail($sformatf("bus stalled in reset: hreadyout low for %0d edges with hresetn low", reset_stall));
      end else begin
        reset_stall = 0;
      end
    end

    // Data phase
    else if (phase_valid) begin
      if (phase_waits == 0) phase_wdata = hwdata;
      if (ready_sample) begin
        complete_phase();
      end else begin
        phase_error_first = resp_sample;
        phase_waits++;
        if (phase_waits == STALL_LIMIT + 1) fail($sformatf("bus stalled: %s waits over %0d edges", transfer_text(), STALL_LIMIT));
      end
    end else if (!ready_sample) begin
      // Nothing outstanding since the master left reset, so a wait state, an
      // ERROR or a completion belongs to a transfer that it never made.
      phantom_waits++;
      if (phantom_waits == 1) begin
        fail($sformatf("phantom data phase: hreadyout low, hresp %b with no transfer outstanding (master out of reset since edge %0d)",
                       resp_sample, master_active_edge));
      end else if (phantom_waits == STALL_LIMIT + 1) begin
        fail($sformatf("bus stalled: hreadyout low for %0d edges with no transfer outstanding", phantom_waits));
      end
    end else begin
      if (resp_sample || phantom_waits != 0) begin
        fail($sformatf("phantom data phase completed with %s after %0d wait states, with no transfer outstanding",
                       response_text(resp_sample), phantom_waits));
      end
      phantom_waits = 0;
    end

    // Address phase
    if (hresetn && ready_sample && hsel && htrans[1]) begin
      phase_valid = 1'b1;
      phase_number++;
      phase_address = haddr;
      phase_write = hwrite;
      phase_size = hsize;
      phase_waits = 0;
      phase_error_first = 1'b0;
      phase_requested = 1'b0;
      phase_accesses = 0;
      phase_core = word_access(haddr, hsize) && haddr != REG_CAPABILITY;
      phase_rdata_known = 1'b0;
      if (!word_access(haddr, hsize)) begin
        phase_expect = EXPECT_ERROR;
      end else if (haddr == REG_CAPABILITY) begin
        phase_expect = EXPECT_OKAY;
        phase_rdata = CAPABILITY;
        phase_rdata_known = 1'b1;
      end else begin
        phase_expect = core_expectation();
      end
    end

    // Request to the core
    if (hclk_edge >= RESET_ACTED_EDGES && request_sample && !request_previous) begin
      if (!(hresetn && phase_valid)) begin
        fail("phantom request: reg_req rises with no transfer outstanding");
      end else if (!phase_core) begin
        fail($sformatf("phantom request: reg_req rises during the %s, which is not a core register access", transfer_text()));
      end else if (phase_requested) begin
        fail($sformatf("request repeated: reg_req rises again during the %s", transfer_text()));
      end
      phase_requested = 1'b1;
    end
    request_previous = request_sample;
  end

  // CORE REGISTER MONITOR
  // The core register file is probed only for its accesses and for the
  // enable that no port shows. Accesses before the core reset has acted are
  // counted, since the reset then clears whatever they did.
  logic access_sample = 1'b0;
  logic [11:2] access_address = '0;
  logic access_write = 1'b0;
  logic [31:0] access_wdata = '0;
  logic synth_enable_sample = 1'b1;
  logic query_ready_sample = 1'b0;
  logic report_ready_sample = 1'b0;
  logic result_valid_sample = 1'b0;
  logic weight_valid_sample = 1'b0;
  int early_accesses = 0;
  int query_ready_edge = 0;
  int core_accesses = 0;

  always @(negedge core_clk) begin
    access_sample = dut.u_core_regs.access;
    access_address = dut.reg_addr;
    access_write = dut.reg_write;
    access_wdata = dut.reg_wdata;
    synth_enable_sample = dut.u_core_regs.synth_enable;
    query_ready_sample = query_ready;
    report_ready_sample = report_ready;
    result_valid_sample = result_valid;
    weight_valid_sample = weight_valid;
  end

  function automatic logic [31:0] core_read_value(logic [11:2] address);
    if (address[11:6] != 0) return '0;
    case ({address[5:2], 2'b00})
      6'h04: return {29'd0, control_model};
      6'h08: return STATUS_IDLE;
      default: return '0;
    endcase
  endfunction

  function automatic bit core_settled_cycles(int cycles);
    return core_rst_n && $realtime - core_rose_ns >= cycles * core_period_ns;
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    if (query_ready_sample === 1'b1 || !control_model[0]) query_ready_edge = core_edge;
    if (access_sample) begin
      if (core_edge < RESET_ACTED_EDGES + 1) begin
        early_accesses++;
        $display("note: core %s of %03h (data %08h) at core edge %0d, before the core reset acted", direction_text(access_write),
                 {access_address, 2'b00}, access_wdata, core_edge);
      end else if (!(phase_valid && phase_core)) begin
        fail($sformatf("phantom core access: %s of %03h (data %08h) with no core transfer outstanding",
                       direction_text(access_write), {access_address, 2'b00}, access_wdata));
      end else if (phase_accesses != 0) begin
        fail($sformatf("core access repeated: %s served %0d times", transfer_text(), phase_accesses + 1));
        phase_accesses++;
      end else if (access_address != phase_address[11:2] || access_write != phase_write || (phase_write && access_wdata !== phase_wdata)) begin
        fail($sformatf("phantom core access: %s of %03h (data %08h) while %s with data %08h is outstanding",
                       direction_text(access_write), {access_address, 2'b00}, access_wdata, transfer_text(), phase_wdata));
        phase_accesses++;
      end else begin
        core_accesses++;
        phase_accesses++;
        if (phase_write) begin
          if (phase_address == REG_CONTROL) begin
            control_model = access_wdata[2:0];
            control_changed_core_edge = core_edge;
          end
        end else begin
          phase_rdata = core_read_value(access_address);
          phase_rdata_known = 1'b1;
        end
      end
    end

    // Core register contents and the ports that show them
    if (core_settled_cycles(PORT_SETTLE_CYCLES) && core_edge - control_changed_core_edge > PORT_LAG_CYCLES) begin
      if (synth_enable_sample !== control_model[2]) begin
        fail($sformatf("phantom register change: synth_enable is %b, the master's writes give %b", synth_enable_sample, control_model[2]));
        control_model[2] = synth_enable_sample;
      end
      if (query_ready_sample === 1'b1 && !control_model[0]) begin
        fail("phantom register change: query_ready is high, but the master's writes clear query_enable");
        control_model[0] = 1'b1;
      end
      if (control_model[0] && core_edge - query_ready_edge > 2 * QUERY_INTERVAL + PORT_LAG_CYCLES) begin
        fail($sformatf("phantom register change: query_ready low for %0d cycles, but the master's writes set query_enable",
                       core_edge - query_ready_edge));
        control_model[0] = 1'b0;
      end
      if (report_ready_sample !== control_model[1]) begin
        fail($sformatf("phantom register change: report_ready is %b, ingest_enable from the master's writes is %b", report_ready_sample, control_model[1]));
        control_model[1] = report_ready_sample;
      end
    end
    if (core_settled_cycles(1) && (result_valid_sample !== 1'b0 || weight_valid_sample !== 1'b0)) begin
      fail($sformatf("core output without input: result_valid %b, weight_valid %b", result_valid_sample, weight_valid_sample));
    end
  end

  // SEQUENCE
  int tail = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("AHB POWERUP FAIL no +seed=N given");
      $fatal(1);
    end
    choose_scenario();
    build_sequence();
    fork
      run_hclk();
      run_core_clk();
      run_resets();
      master();
    join_none

    wait (master_done);
    while (tail < TAIL_CYCLES || phase_valid) begin
      @(posedge hclk);
      tail++;
      if (tail > TAIL_CYCLES + STALL_LIMIT + 2) break;
    end
    @(negedge hclk);

    if (completed != transfer_count) begin
      fail($sformatf("%0d transfers completed on the bus, the master made %0d", completed, transfer_count));
    end
    if (phase_valid) fail($sformatf("%s never completed", transfer_text()));
    finish_run();
  end

  task automatic finish_run();
    string scenario;
    string first_text;
    first_text = "after idle cycles";
    if (first_at_release) first_text = "at release";
    scenario = $sformatf("%s, hresetn %0.3f ns, core_rst_n %0.3f ns, first transfer %s", order_text(order),
                         hclk_release_ns, core_release_ns, first_text);
    if (failures != 0) begin
      print_trace(last_failure_edge + 4 < hclk_edge ? last_failure_edge + 4 : hclk_edge);
      $display("AHB POWERUP FAIL seed %0d: %s; %0d failures (%s)", seed, first_failure, failures, scenario);
      $fatal(1);
    end
    if ($test$plusargs("trace")) print_trace(hclk_edge);
    $display("AHB POWERUP PASS seed %0d: %0d transfers, %0d ERROR, %0d core accesses, %0d before the core reset acted, most waits %0d (%s)",
             seed, completed, errors_seen, core_accesses, early_accesses, waits_max, scenario);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(RESET_MIN_NS + 100.0 * HCLK_PERIOD_NS + 600.0 * HCLK_PERIOD_NS);
    fail($sformatf("watchdog: master at slot %0d of %0d", master_slot, slot_count));
    finish_run();
  end

endmodule

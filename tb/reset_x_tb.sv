`timescale 1ns/1ps

module reset_x_tb;

  // TIMING
  // Each reset is held for its minimum length from the specification, the
  // longer of 12 core_clk cycles and 4 hclk cycles.
  localparam real CORE_PERIOD_NS = 0.888888;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real RESET_START_NS = 5.3;
  localparam real RESET_NS = (12.0 * CORE_PERIOD_NS > 4.0 * HCLK_PERIOD_NS) ? 12.0 * CORE_PERIOD_NS : 4.0 * HCLK_PERIOD_NS;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int IDLE_CYCLES = 600;
  localparam int AFTER_CYCLES = 200;
  localparam int RESULT_TIMEOUT = 40;
  localparam int AHB_TIMEOUT = 20;
  localparam int REPORT_LIMIT = 8;

  localparam logic [31:0] QUERY = {8'h5A, 6'd0, 4'd0, 1'b0, 6'd9, 1'b0, 6'd3};
  localparam logic [11:0] REG_STATUS = 12'h008;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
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
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // CLOCKS
  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;
  end

  // CONTROL OUTPUTS
  // Every one-bit handshake and status output of the port table. scan_out
  // is left out: in the function mode it is the last flop of a chain,
  // which holds data and has no reset.
  bit checking = 1'b0;
  int failures = 0;
  int core_checks = 0;
  int hclk_checks = 0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("RESET X FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Outputs are sampled at the falling edge, away from the edges that move them.
  always @(negedge core_clk) begin
    if (checking) begin
      check_known("report_ready", report_ready);
      check_known("query_ready", query_ready);
      check_known("result_valid", result_valid);
      check_known("weight_valid", weight_valid);
      core_checks++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
      hclk_checks++;
    end
  end

  // IDLE QUERY
  // One query on users that hold no report, answered as stale.
  task automatic send_query;
    int waited;

    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    query_data = QUERY;
    query_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (query_ready !== 1'b1 && waited < RESULT_TIMEOUT);
    #(DRIVE_DELAY_NS);
    query_valid = 1'b0;
    query_data = '0;
    if (waited >= RESULT_TIMEOUT) begin
      failures++;
      $display("RESET X FAIL query not taken in %0d cycles", RESULT_TIMEOUT);
      return;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (result_valid !== 1'b1 && waited < RESULT_TIMEOUT);
    if (result_valid !== 1'b1) begin
      failures++;
      $display("RESET X FAIL no result within %0d cycles of the query", RESULT_TIMEOUT);
    end else if (result_data[31:22] !== {QUERY[31:24], 2'd1}) begin
      failures++;
      $display("RESET X FAIL result %h, expected tag %h with status stale", result_data, QUERY[31:24]);
    end else begin
      $display("idle query answered in %0d cycles: result %h", waited, result_data);
    end
  endtask

  // One read of STATUS, a core register, through the clock-crossing handshake.
  task automatic read_status;
    int waited;

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = REG_STATUS;
    hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      failures++;
      $display("RESET X FAIL STATUS read ended with hreadyout %b, hresp %b after %0d cycles", hreadyout, hresp, waited);
    end else begin
      $display("STATUS read in %0d hclk cycles: %h", waited, hrdata);
    end
  endtask

  // SEQUENCE
  initial begin
    $display("resets held %0.3f ns: %0.1f core_clk and %0.1f hclk cycles",
             RESET_NS, RESET_NS / CORE_PERIOD_NS, RESET_NS / HCLK_PERIOD_NS);
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    fork
      send_query();
      read_status();
    join
    repeat (AFTER_CYCLES) @(posedge core_clk);

    $display("%0d core_clk and %0d hclk cycles checked", core_checks, hclk_checks);
    if (failures != 0 || core_checks < IDLE_CYCLES) begin
      $display("RESET X FAIL %0d unknown outputs or failed steps", failures);
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((IDLE_CYCLES + AFTER_CYCLES + 4 * RESULT_TIMEOUT) * CORE_PERIOD_NS + 4 * AHB_TIMEOUT * HCLK_PERIOD_NS + 100.0);
    $display("RESET X FAIL watchdog");
    $fatal(1);
  end

endmodule

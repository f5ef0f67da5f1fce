`timescale 1ns/1ps

module scan_shift_tb;

  // Written from the chain file by scripts/scan_chain_bench.tcl
  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int SHIFTS = MAX_LENGTH + PATTERN_BITS;
  localparam real PERIOD_NS = 10.0;
  localparam real HCLK_OFFSET_NS = 2.5;
  localparam int REPORT_LIMIT = 4;
  localparam int HCLK_CHAIN = CHAINS - 1;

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
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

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

  // SHIFT CLOCKS
  // hclk runs at the same rate but a quarter period later, so that no
  // chain relies on an edge of the other clock.
  initial begin
    forever #(PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) hclk = !hclk;
  end

  // PATTERN
  bit pattern [CHAINS][SHIFTS + 1];
  int seed = 7;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index <= SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = ($random(seed) >> 16) & 1;
      end
    end
  end

  // After s shift edges the flop at position j (from 1) of a chain holds bit
  // s - j of its pattern, inverted once per stage.
  function automatic logic expected_bit(input int chain, input int shifts, input int position);
    return pattern[chain][shifts - position] ^ position[0];
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // period away from the shifting edge.
  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int length;
    logic observed;
    logic wanted;

    initial begin
      length = chain_length(chain);
      errors[chain] = 0;
      checked[chain] = 0;
      for (int shifts = 0; shifts <= SHIFTS; shifts++) begin
        if (chain == HCLK_CHAIN) begin
          @(negedge hclk);
        end else begin
          @(negedge core_clk);
        end
        if (shifts >= length) begin
          observed = scan_out[chain];
          wanted = expected_bit(chain, shifts, length);
          checked[chain]++;
          if (observed !== wanted) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("SCAN FAIL chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d of the pattern through %0d stages)",
                       chain, observed, shifts, wanted, shifts - length, length);
            end
          end
        end
        if (shifts < SHIFTS) begin
          scan_in[chain] = pattern[chain][shifts];
        end
      end
      done[chain] = 1'b1;
    end
  end

  // FLOPS ALONG EACH CHAIN
  // At the end every flop must hold its own bit of the pattern. The first
  // wrong flop of a chain shows where the chain breaks.
  int first_wrong [CHAINS];
  int flops_wrong [CHAINS];

  task automatic check_flop(input int chain, input int position, input logic value, input string name);
    if (value !== expected_bit(chain, SHIFTS, position)) begin
      flops_wrong[chain]++;
      if (first_wrong[chain] == 0) begin
        first_wrong[chain] = position;
        $display("SCAN FAIL chain %0d: flop %0d of %0d (%s) holds %b, expected %b",
                 chain, position, chain_length(chain), name, value, expected_bit(chain, SHIFTS, position));
      end
    end
  endtask

  // VERDICT
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = 0;
      flops_wrong[chain] = 0;
    end
    check_chain_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %s, %0d bits checked at scan_out, %0d wrong, %0d flops wrong",
               chain, chain_length(chain), chain_length(chain) % 2 ? "inverting" : "not inverting",
               checked[chain], errors[chain], flops_wrong[chain]);
      if (errors[chain] != 0 || flops_wrong[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains, %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((SHIFTS + 10) * PERIOD_NS + HCLK_OFFSET_NS);
    $display("SCAN FAIL watchdog after %0d shift periods", SHIFTS + 10);
    $fatal(1);
  end

endmodule

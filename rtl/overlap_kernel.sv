// Beam-overlap kernel that issues LANES beam pairs a cycle to the correlator lanes.
module overlap_kernel
  import csi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   bundle_valid,
  input  logic [7:0]             bundle_tag,
  input  logic [1:0]             bundle_status,
  input  logic [19:0]            bundle_beams_a,
  input  logic [19:0]            bundle_beams_b,
  input  logic [7:0][15:0]       coef_a,
  input  logic [7:0][15:0]       coef_b,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0][15:0] lane_coef_a,     // {imaginary, real}
  output logic [LANES-1:0][15:0] lane_overlap,
  output logic [LANES-1:0][15:0] lane_coef_b,
  output logic                   issue_last,
  output logic [7:0]             issue_tag,
  output logic [1:0]             issue_status
);

  localparam logic [5:0] LAST_BASE = 6'(LANES * (ISSUE_CYCLES - 1));

  logic                   capture_clk;
  logic                   issue_clk;
  logic                   issue_enable;

  logic [19:0]            beams_a;
  logic [19:0]            beams_b;
  logic [7:0]             tag;
  logic [1:0]             status;

  logic                   step_active;
  logic [5:0]             step_base;

  logic                   select_active;
  logic [5:0]             select_base;
  logic [19:0]            select_beams_a;
  logic [19:0]            select_beams_b;
  logic                   select_compute;
  logic                   select_last;

  logic [LANES-1:0]       lookup_valid;
  logic [LANES-1:0]       lookup_first;
  logic                   lookup_last;
  logic [5:0]             lookup_base;
  logic [LANES-1:0][15:0] lookup_dim1;
  logic [LANES-1:0][15:0] lookup_dim2;

  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       product_first;
  logic                   product_last;
  logic [LANES-1:0][15:0] product_rr;       // dim1.re dim2.re
  logic [LANES-1:0][15:0] product_ii;
  logic [LANES-1:0][15:0] product_ri;
  logic [LANES-1:0][15:0] product_ir;
  logic [LANES-1:0][15:0] product_coef_a;
  logic [LANES-1:0][15:0] product_coef_b;

  // g(d) = round(127 / 4 * sum over n = 0..3 of exp(j 2 pi n d / 16)), {imaginary, real}
  function automatic logic [15:0] dimension_overlap(input logic [3:0] difference);
    case (difference)
      4'd0:    return {8'sd0, 8'sd127};
      4'd1:    return {8'sd64, 8'sd96};
      4'd2:    return {8'sd77, 8'sd32};
      4'd3:    return {8'sd40, -8'sd8};
      4'd5:    return {-8'sd5, 8'sd26};
      4'd6:    return {8'sd13, 8'sd32};
      4'd7:    return {8'sd19, 8'sd13};
      4'd9:    return {-8'sd19, 8'sd13};
      4'd10:   return {-8'sd13, 8'sd32};
      4'd11:   return {8'sd5, 8'sd26};
      4'd13:   return {-8'sd40, -8'sd8};
      4'd14:   return {-8'sd77, 8'sd32};
      4'd15:   return {-8'sd64, 8'sd96};
      default: return 16'd0;
    endcase
  endfunction

  // Grid indices of beam b as {m2, m1}, with m1 = {n1, q1} and m2 = {n2, q2}
  function automatic logic [7:0] beam_grid(input logic [19:0] beams, input logic [1:0] beam);
    logic [3:0] index;
    index = beams[4 * beam + 4 +: 4];
    return {index[3:2], beams[3:2], index[1:0], beams[1:0]};
  endfunction

  // CLOCK GATES
  assign issue_enable = rst
                      | bundle_valid
                      | step_active
                      | (|lookup_valid)
                      | lookup_last
                      | (|product_valid)
                      | product_last
                      | (|lane_valid)
                      | issue_last;

  clock_gate u_clock_gate_capture (
    .clk         (clk),
    .enable      (bundle_valid),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  clock_gate u_clock_gate_issue (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (test_enable),
    .gclk        (issue_clk)
  );

  // BUNDLE CAPTURE
  always_ff @(posedge capture_clk) begin
    beams_a <= bundle_beams_a;
    beams_b <= bundle_beams_b;
    tag <= bundle_tag;
    status <= bundle_status;
  end

  // STEP SEQUENCE
  // Step 0 is looked up from the bundle itself and the later steps from the
  // captured copy, so the per-dimension tables are read in the bundle cycle.
  // A bundle comes at most once every ISSUE_CYCLES cycles, so it never meets
  // a running sequence.
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_base <= 6'd0;
    end else if (bundle_valid) begin
      step_active <= 1'b1;
      step_base <= 6'(LANES);
    end else if (step_active & (step_base == LAST_BASE)) begin
      step_active <= 1'b0;
      step_base <= 6'd0;
    end else if (step_active) begin
      step_base <= step_base + 6'(LANES);
    end
  end

  assign select_active = bundle_valid | step_active;
  assign select_base = bundle_valid ? 6'd0 : step_base;
  assign select_beams_a = bundle_valid ? bundle_beams_a : beams_a;
  assign select_beams_b = bundle_valid ? bundle_beams_b : beams_b;
  assign select_compute = bundle_valid ? (bundle_status == 2'd0) : (status == 2'd0);
  assign select_last = step_active & ~bundle_valid & (step_base == LAST_BASE);

  // Tag and status wait here for the lane combiner, which takes them with issue_last.
  always_ff @(posedge issue_clk) begin
    if (select_last) begin
      issue_tag <= tag;
      issue_status <= status;
    end
  end

  // PER-DIMENSION LOOKUP
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      lookup_valid <= '0;
      lookup_first <= '0;
      lookup_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lookup_valid[lane] <= select_active & select_compute & (select_base + 6'(lane) < 6'd32);
        lookup_first[lane] <= select_active & select_compute & (select_base == 6'd0);
      end
      lookup_last <= select_last;
    end
  end

  always_ff @(posedge issue_clk) begin
    lookup_base <= select_base;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] pair;
      logic [7:0] grid_a;
      logic [7:0] grid_b;
      pair = 4'(select_base + 6'(lane));
      grid_a = beam_grid(select_beams_a, pair[3:2]);
      grid_b = beam_grid(select_beams_b, pair[1:0]);
      lookup_dim1[lane] <= dimension_overlap(grid_b[3:0] - grid_a[3:0]);
      lookup_dim2[lane] <= dimension_overlap(grid_b[7:4] - grid_a[7:4]);
    end
  end

  // OVERLAP PRODUCTS
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
      product_first <= lookup_first;
      product_last <= lookup_last;
    end
  end

  // The coefficients are read here, within ISSUE_CYCLES cycles of the bundle,
  // because the next bundle replaces them.
  always_ff @(posedge issue_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0]        pair;
      logic [15:0]       dim1;
      logic [15:0]       dim2;
      logic signed [7:0] dim1_re;
      logic signed [7:0] dim1_im;
      logic signed [7:0] dim2_re;
      logic signed [7:0] dim2_im;
      pair = 5'(lookup_base + 6'(lane));
      dim1 = lookup_dim1[lane];
      dim2 = lookup_dim2[lane];
      dim1_re = signed'(dim1[7:0]);
      dim1_im = signed'(dim1[15:8]);
      dim2_re = signed'(dim2[7:0]);
      dim2_im = signed'(dim2[15:8]);
      product_rr[lane] <= 16'(dim1_re * dim2_re);
      product_ii[lane] <= 16'(dim1_im * dim2_im);
      product_ri[lane] <= 16'(dim1_re * dim2_im);
      product_ir[lane] <= 16'(dim1_im * dim2_re);
      product_coef_a[lane] <= coef_a[{pair[4], pair[3:2]}];
      product_coef_b[lane] <= coef_b[{pair[4], pair[1:0]}];
    end
  end

  // OVERLAP ROUNDING AND ISSUE
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_first <= '0;
      issue_last <= 1'b0;
    end else begin
      lane_valid <= product_valid;
      lane_first <= product_first;
      issue_last <= product_last;
    end
  end

  always_ff @(posedge issue_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      // verilator lint_off UNUSEDSIGNAL
      logic signed [16:0] rounded_re;
      logic signed [16:0] rounded_im;
      // verilator lint_on UNUSEDSIGNAL
      rounded_re = signed'(product_rr[lane]) - signed'(product_ii[lane]) + 17'sd64;
      rounded_im = signed'(product_ri[lane]) + signed'(product_ir[lane]) + 17'sd64;
      // (P + 64) >>> 7 stays within 8 bits for every pair of table entries.
      lane_overlap[lane] <= {rounded_im[14:7], rounded_re[14:7]};
      lane_coef_a[lane] <= product_coef_a[lane];
      lane_coef_b[lane] <= product_coef_b[lane];
    end
  end

endmodule

// Correlator lane that accumulates conj(a) G b over its share of the beam pairs.
module correlator_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               term_valid,
  input  logic               term_first,
  input  logic [15:0]        coef_a,        // {imaginary, real}
  input  logic [15:0]        overlap,
  input  logic [15:0]        coef_b,
  output logic signed [30:0] sum_re,
  output logic signed [30:0] sum_im
);

  logic               pipe_clk;
  logic               sum_clk;

  logic               overlap_valid;
  logic               overlap_first;
  logic signed [15:0] overlap_rr;       // a.re G.re
  logic signed [15:0] overlap_ii;
  logic signed [15:0] overlap_ri;
  logic signed [15:0] overlap_ir;
  logic [15:0]        coef_b_overlap;

  logic               conjugate_valid;
  logic               conjugate_first;
  logic signed [16:0] conjugate_re;
  logic signed [16:0] conjugate_im;
  logic [15:0]        coef_b_conjugate;

  logic               term_ready;
  logic               term_ready_first;
  logic signed [24:0] term_rr;          // X.re b.re
  logic signed [24:0] term_ii;
  logic signed [24:0] term_ri;
  logic signed [24:0] term_ir;

  logic [30:0]        add_re_a;
  logic [30:0]        add_re_b;
  logic [30:0]        add_re_c;
  logic [30:0]        add_im_a;
  logic [30:0]        add_im_b;
  logic [30:0]        add_im_c;

  // CLOCK GATES
  clock_gate u_clock_gate_lane (
    .clk         (clk),
    .enable      (rst | term_valid | overlap_valid | conjugate_valid | term_ready),
    .test_enable (test_enable),
    .gclk        (pipe_clk)
  );

  clock_gate u_clock_gate_sum (
    .clk         (clk),
    .enable      (term_ready),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      overlap_valid <= 1'b0;
      overlap_first <= 1'b0;
      conjugate_valid <= 1'b0;
      conjugate_first <= 1'b0;
      term_ready <= 1'b0;
      term_ready_first <= 1'b0;
    end else begin
      overlap_valid <= term_valid;
      overlap_first <= term_first;
      conjugate_valid <= overlap_valid;
      conjugate_first <= overlap_first;
      term_ready <= conjugate_valid;
      term_ready_first <= conjugate_first;
    end
  end

  // A TIMES G, PRODUCTS
  always_ff @(posedge pipe_clk) begin
    logic signed [7:0] a_re;
    logic signed [7:0] a_im;
    logic signed [7:0] g_re;
    logic signed [7:0] g_im;
    a_re = signed'(coef_a[7:0]);
    a_im = signed'(coef_a[15:8]);
    g_re = signed'(overlap[7:0]);
    g_im = signed'(overlap[15:8]);
    overlap_rr <= a_re * g_re;
    overlap_ii <= a_im * g_im;
    overlap_ri <= a_re * g_im;
    overlap_ir <= a_im * g_re;
    coef_b_overlap <= coef_b;
  end

  // CONJ(A) TIMES G
  always_ff @(posedge pipe_clk) begin
    conjugate_re <= overlap_rr + overlap_ii;
    conjugate_im <= overlap_ri - overlap_ir;
    coef_b_conjugate <= coef_b_overlap;
  end

  // TIMES B, PRODUCTS
  always_ff @(posedge pipe_clk) begin
    logic signed [7:0] b_re;
    logic signed [7:0] b_im;
    b_re = signed'(coef_b_conjugate[7:0]);
    b_im = signed'(coef_b_conjugate[15:8]);
    term_rr <= conjugate_re * b_re;
    term_ii <= conjugate_im * b_im;
    term_ri <= conjugate_re * b_im;
    term_ir <= conjugate_im * b_re;
  end

  // RUNNING SUM
  // Loaded with the first term of a query, so no clear cycle is needed. The
  // two products of each part enter through a carry-save stage, so the cycle
  // holds a single 31-bit carry chain. Subtraction adds the inverted product
  // and a carry-in in bit 0.
  assign add_re_a = term_ready_first ? 31'd0 : sum_re;
  assign add_re_b = 31'(term_rr);
  assign add_re_c = ~31'(term_ii);
  assign add_im_a = term_ready_first ? 31'd0 : sum_im;
  assign add_im_b = 31'(term_ri);
  assign add_im_c = 31'(term_ir);

  always_ff @(posedge sum_clk) begin
    logic [30:0] save_re;
    logic [29:0] carry_re;
    logic [30:0] save_im;
    logic [29:0] carry_im;
    save_re = add_re_a ^ add_re_b ^ add_re_c;
    carry_re = (add_re_a[29:0] & add_re_b[29:0]) | (add_re_a[29:0] & add_re_c[29:0]) | (add_re_b[29:0] & add_re_c[29:0]);
    save_im = add_im_a ^ add_im_b ^ add_im_c;
    carry_im = (add_im_a[29:0] & add_im_b[29:0]) | (add_im_a[29:0] & add_im_c[29:0]) | (add_im_b[29:0] & add_im_c[29:0]);
    sum_re <= signed'(save_re + {carry_re, 1'b1});
    sum_im <= signed'(save_im + {carry_im, 1'b0});
  end

endmodule

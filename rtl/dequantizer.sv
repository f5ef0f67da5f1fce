// Dequantizer that turns the coefficient codes of both users into 8-bit I/Q.
module dequantizer (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             bundle_valid,
  input  logic [1:0]       bundle_status,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      bundle_word_a,   // bit 7 of each byte is not used
  input  logic [63:0]      bundle_word_b,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0][15:0] coef_a,          // coefficient k as {imaginary, real}
  output logic [7:0][15:0] coef_b
);

  logic capture;
  logic coef_clk;

  function automatic logic [15:0] dequantize(input logic [6:0] code);
    logic [2:0]  wideband;
    logic        subband;
    logic [2:0]  phase;
    logic [15:0] levels;
    logic [7:0]  axis;
    logic [7:0]  diagonal;
    logic [15:0] value;

    wideband = code[6:4];
    subband = code[3];
    phase = code[2:0];

    // {round(127 A_w A_s / sqrt(2)), round(127 A_w A_s)}, halves away from zero
    case ({wideband, subband})
      4'b001_0: levels = {8'd8, 8'd11};
      4'b001_1: levels = {8'd11, 8'd16};
      4'b010_0: levels = {8'd11, 8'd16};
      4'b010_1: levels = {8'd16, 8'd22};
      4'b011_0: levels = {8'd16, 8'd22};
      4'b011_1: levels = {8'd22, 8'd32};
      4'b100_0: levels = {8'd22, 8'd32};
      4'b100_1: levels = {8'd32, 8'd45};
      4'b101_0: levels = {8'd32, 8'd45};
      4'b101_1: levels = {8'd45, 8'd64};
      4'b110_0: levels = {8'd45, 8'd64};
      4'b110_1: levels = {8'd64, 8'd90};
      4'b111_0: levels = {8'd64, 8'd90};
      4'b111_1: levels = {8'd90, 8'd127};
      default:  levels = 16'd0;
    endcase
    diagonal = levels[15:8];
    axis = levels[7:0];

    // phase pi c / 4, {imaginary, real}
    case (phase)
      3'd0:    value = {8'd0, axis};
      3'd1:    value = {diagonal, diagonal};
      3'd2:    value = {axis, 8'd0};
      3'd3:    value = {diagonal, -diagonal};
      3'd4:    value = {8'd0, -axis};
      3'd5:    value = {-diagonal, -diagonal};
      3'd6:    value = {-axis, 8'd0};
      default: value = {-diagonal, diagonal};
    endcase
    return value;
  endfunction

  // A stale bundle carries words that no query may use, so it is not captured.
  assign capture = bundle_valid & (bundle_status == 2'd0);

  clock_gate u_clock_gate_coef (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (coef_clk)
  );

  // COEFFICIENTS
  // They hold until the next bundle, because the issue reads them for N cycles.
  always_ff @(posedge coef_clk) begin
    for (int k = 0; k < 8; k++) begin
      coef_a[k] <= dequantize(bundle_word_a[8 * k +: 7]);
      coef_b[k] <= dequantize(bundle_word_b[8 * k +: 7]);
    end
  end

endmodule

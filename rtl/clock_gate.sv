// Latch-based clock gate around the kit's integrated clock gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The cell's latch is open while clk is low, so enable must settle before
  // the rising edge that it lets through. test_enable forces the clock on.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

// Reset synchronizer that asserts and releases on clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_port,
  output logic rst_logic
);

  logic rst_stage1;
  logic rst_stage2;
  logic rst_stage3;

  // SYNCHRONIZER CHAIN
  // The raw reset is sampled as data, because the scan flops have no
  // asynchronous reset pin.
  always_ff @(posedge clk) begin
    rst_stage1 <= !rst_n_async;
    rst_stage2 <= rst_stage1;
    rst_stage3 <= rst_stage2;
  end

  // OUTPUTS
  // Port handshake registers enter reset one cycle before the logic behind
  // them, and both leave reset at the same edge.
  assign rst_port = test_mode ? !rst_n_async : (rst_stage2 | rst_stage3);
  assign rst_logic = test_mode ? !rst_n_async : rst_stage3;

endmodule

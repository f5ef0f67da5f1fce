// Result register and skid-buffer read state, selected by result_ready alone.
module result_port (
  input  logic        clk,
  input  logic        result_ready,

  // NEXT STATES, PREPARED
  input  logic        valid_when_ready,
  input  logic        valid_when_held,
  input  logic [31:0] data_when_ready,
  input  logic [31:0] data_when_held,
  input  logic [1:0]  read_index_when_ready,
  input  logic [1:0]  read_index_when_held,
  input  logic [2:0]  count_when_ready,
  input  logic [2:0]  count_when_held,

  // REGISTERS
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [1:0]  skid_read_index,
  output logic [2:0]  skid_count
);

  // result_ready arrives 580 ps into the cycle. Kept as a module of its own,
  // so that synthesis leaves it on the select of one 2:1 stage.
  always_ff @(posedge clk) begin
    result_valid <= result_ready ? valid_when_ready : valid_when_held;
    result_data <= result_ready ? data_when_ready : data_when_held;
    skid_read_index <= result_ready ? read_index_when_ready : read_index_when_held;
    skid_count <= result_ready ? count_when_ready : count_when_held;
  end

endmodule

// Query capture at the north pins, decode and table read requests.
module query_front_end
  import csi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_port,
  input  logic             rst,

  // NORTH QUERY PORT
  input  logic             query_valid,
  input  logic [31:0]      query_data,
  output logic             query_ready,

  // CONTROL AND USER STATE
  input  logic             query_enable,
  input  logic [USERS-1:0] user_valid,
  input  logic [USERS-1:0] user_updating,
  input  logic [USERS-1:0] user_rank2,

  // TABLE READ REQUEST
  output logic             query_read,
  output logic [5:0]       query_user_a,
  output logic             query_layer_a,
  output logic [5:0]       query_user_b,
  output logic             query_layer_b,
  output logic [3:0]       query_subband,

  // TABLE READ DATA
  input  logic [63:0]      word_a,
  input  logic [63:0]      word_b,
  input  logic [19:0]      beams_a,
  input  logic [19:0]      beams_b,

  // BUNDLE
  output logic             bundle_valid,
  output logic [7:0]       bundle_tag,
  output logic [1:0]       bundle_status,
  output logic [63:0]      bundle_word_a,
  output logic [63:0]      bundle_word_b,
  output logic [19:0]      bundle_beams_a,
  output logic [19:0]      bundle_beams_b,

  // RESULT ACCOUNTING
  input  logic             result_taken,
  output logic [9:0]       outstanding,

  // EVENTS
  output logic             ev_query,
  output logic             err_bad_subband
);

  localparam int ALIGN_STAGES = 5;
  localparam logic [1:0] STATUS_VALID = 2'd0;
  localparam logic [1:0] STATUS_STALE = 2'd1;
  localparam logic [1:0] STATUS_NO_LAYER = 2'd2;
  localparam logic [1:0] STATUS_BAD_SUBBAND = 2'd3;

  // PIN REGISTERS
  // The pins feed these flops with no gate in front, because the input delay
  // leaves no time for one. Whether a transfer took place is decided after
  // the flop from the ready value that was driven at the capture edge.
  logic        pin_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] pin_data;                // bits 23:18 of a query are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pin_taken;
  logic        decode_fire;

  always_ff @(posedge clk) begin
    pin_valid <= query_valid;
    pin_data <= query_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= query_ready;
    end
  end

  // The ready rule below spaces transfers by ISSUE_CYCLES, so every query is
  // decoded in the cycle after its capture and the pin register never holds.
  assign decode_fire = pin_valid & pin_taken;

  // ISSUE SPACING
  logic [3:0] issue_wait;
  logic [3:0] issue_wait_next;

  always_comb begin
    if (decode_fire) begin
      issue_wait_next = 4'(ISSUE_CYCLES - 1);
    end else if (issue_wait != 4'd0) begin
      issue_wait_next = issue_wait - 4'd1;
    end else begin
      issue_wait_next = issue_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_wait <= 4'd0;
    end else begin
      issue_wait <= issue_wait_next;
    end
  end

  // DECODE
  logic [5:0] decode_user_a;
  logic       decode_layer_a;
  logic [5:0] decode_user_b;
  logic       decode_layer_b;
  logic [3:0] decode_subband;
  logic       bad_subband;
  logic       user_stale;
  logic       layer_missing;
  logic [1:0] decode_status;

  assign decode_user_a = pin_data[5:0];
  assign decode_layer_a = pin_data[6];
  assign decode_user_b = pin_data[12:7];
  assign decode_layer_b = pin_data[13];
  assign decode_subband = pin_data[17:14];

  assign bad_subband = (decode_subband >= 4'(SUBBANDS));
  assign user_stale = !user_valid[decode_user_a]
                    | user_updating[decode_user_a]
                    | !user_valid[decode_user_b]
                    | user_updating[decode_user_b];
  assign layer_missing = (decode_layer_a & !user_rank2[decode_user_a])
                       | (decode_layer_b & !user_rank2[decode_user_b]);

  always_comb begin
    if (bad_subband) begin
      decode_status = STATUS_BAD_SUBBAND;
    end else if (user_stale) begin
      decode_status = STATUS_STALE;
    end else if (layer_missing) begin
      decode_status = STATUS_NO_LAYER;
    end else begin
      decode_status = STATUS_VALID;
    end
  end

  // TABLE READ REQUEST
  // A query with a nonzero status leaves the tables to the writer.
  assign query_read = decode_fire & (decode_status == STATUS_VALID);
  assign query_user_a = decode_user_a;
  assign query_layer_a = decode_layer_a;
  assign query_user_b = decode_user_b;
  assign query_layer_b = decode_layer_b;
  assign query_subband = decode_subband;

  // ALIGNMENT WITH THE TABLE OUTPUTS
  logic       align_valid [ALIGN_STAGES];
  logic [7:0] align_tag [ALIGN_STAGES];
  logic [1:0] align_status [ALIGN_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < ALIGN_STAGES; stage++) begin
        align_valid[stage] <= 1'b0;
      end
    end else begin
      align_valid[0] <= decode_fire;
      for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
        align_valid[stage] <= align_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    align_tag[0] <= pin_data[31:24];
    align_status[0] <= decode_status;
    for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
      align_tag[stage] <= align_tag[stage - 1];
      align_status[stage] <= align_status[stage - 1];
    end
  end

  // BUNDLE
  assign bundle_valid = align_valid[ALIGN_STAGES - 1];
  assign bundle_tag = align_tag[ALIGN_STAGES - 1];
  assign bundle_status = align_status[ALIGN_STAGES - 1];
  assign bundle_word_a = word_a;
  assign bundle_word_b = word_b;
  assign bundle_beams_a = beams_a;
  assign bundle_beams_b = beams_b;

  // OUTSTANDING RESULTS
  // A query counts from its acceptance until its result is taken at the
  // result port. Both events are seen one cycle late.
  logic [9:0] outstanding_next;
  logic       room_for_query;

  assign outstanding_next = outstanding + 10'(decode_fire) - 10'(result_taken);
  assign room_for_query = (outstanding_next < 10'(RESULT_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 10'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // QUERY READY
  // query_valid is not seen before the flop, so a cycle with ready high is
  // taken as a transfer. Ready therefore stays low in the next cycle, and
  // rises again only for a transfer that can be decoded in the cycle after
  // it, which is ISSUE_CYCLES after the last decode.
  logic ready_next;

  assign ready_next = query_enable
                    & room_for_query
                    & !query_ready
                    & (issue_wait_next <= 4'd1);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= ready_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_query <= 1'b0;
      err_bad_subband <= 1'b0;
    end else begin
      ev_query <= decode_fire;
      err_bad_subband <= decode_fire & bad_subband;
    end
  end

endmodule

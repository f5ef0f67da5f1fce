// Report unpacker that frames and checks Type II report words and streams the table writes.
module report_unpacker
  import csi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_port,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             ingest_enable,

  // WEST PORT
  input  logic             report_valid,
  input  logic             report_first,
  input  logic             report_last,
  input  logic [63:0]      report_data,
  output logic             report_ready,

  // WRITE STREAM
  output logic             write_valid,
  output logic             write_beam,
  output logic [5:0]       write_user,
  output logic             write_layer,
  output logic [3:0]       write_subband,
  output logic [63:0]      write_data,
  output logic             write_last,
  input  logic             store_write_ready,
  input  logic             beam_write_ready,
  input  logic             write_done,

  // USER STATE AND EVENTS
  output logic [USERS-1:0] user_valid,
  output logic [USERS-1:0] user_updating,
  output logic [USERS-1:0] user_rank2,
  output logic [5:0]       completing_user,
  output logic             update_start,
  output logic [5:0]       update_start_user,
  output logic             ev_report_done,
  output logic             ev_report_bad,
  output logic             ev_word_discarded,
  output logic             err_truncated,
  output logic             err_malformed,
  output logic             unpacker_busy
);

  localparam logic [3:0] REPORT_TYPE = 4'hA;
  localparam logic [3:0] LAST_SUBBAND = 4'(SUBBANDS - 1);
  localparam logic [7:0] STRONGEST_CODE = {1'b0, 3'd7, 1'b1, 3'd0};

  typedef enum logic [1:0] {
    IDLE,
    WIDEBAND0,
    WIDEBAND1,
    SUBBAND
  } parse_state_t;

  typedef struct packed {
    logic        beam;
    logic [5:0]  user;
    logic        layer;
    logic [3:0]  subband;
    logic [63:0] data;
    logic        last;
  } write_item_t;

  logic         gated_clk;
  logic         clock_enable;
  logic [1:0]   input_count;
  logic [1:0]   input_count_next;
  logic         input_write_pointer;
  logic         input_read_pointer;
  logic [65:0]  input_entry0;
  logic [65:0]  input_entry1;
  logic         input_push;
  logic         input_pop;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [63:0]  head_data;
  parse_state_t state;
  parse_state_t state_next;
  logic         second_layer;
  logic [3:0]   subband;
  logic [5:0]   report_user;
  logic         report_rank2;
  logic [19:0]  beams;
  logic [23:0]  amplitude0;
  logic [2:0]   strongest0;
  logic [23:0]  amplitude1;
  logic [2:0]   strongest1;
  logic         pending_valid;
  logic [5:0]   pending_user;
  logic         report_done;
  write_item_t  emit_item;
  write_item_t  output_item;
  write_item_t  skid_item;
  logic         skid_valid;
  logic         output_ready;
  logic         output_pop;
  logic         emit;
  logic         header_take;
  logic         marked;
  logic         header_event;
  logic [5:0]   header_user;
  logic         header_event_open;
  logic         header_event_rank2;
  logic         abandon;
  logic         truncated;
  logic         malformed;
  logic         discard;

  // CLOCK GATE
  // The clock runs while a word is taken or held, a write waits, a
  // completion returns, an event pulse has to end, or report_ready has to
  // follow ingest_enable, and through reset.
  assign clock_enable = rst_port
                      | input_push
                      | (input_count != 2'd0)
                      | write_valid
                      | write_done
                      | header_event
                      | update_start
                      | report_done
                      | ev_report_bad
                      | ev_word_discarded
                      | (report_ready != ingest_enable);

  clock_gate u_clock_gate_unpacker (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // INPUT BUFFER
  assign input_push = report_valid & report_ready;
  assign input_count_next = input_count + 2'(input_push) - 2'(input_pop);

  always_ff @(posedge gated_clk) begin
    if (rst_port) begin
      report_ready <= 1'b0;
    end else begin
      report_ready <= ingest_enable & (input_count_next != 2'd2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_count <= 2'd0;
      input_write_pointer <= 1'b0;
      input_read_pointer <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_write_pointer <= input_write_pointer ^ input_push;
      input_read_pointer <= input_read_pointer ^ input_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_push & !input_write_pointer) begin
      input_entry0 <= {report_first, report_last, report_data};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_push & input_write_pointer) begin
      input_entry1 <= {report_first, report_last, report_data};
    end
  end

  assign head_valid = input_count != 2'd0;
  assign {head_first, head_last, head_data} = input_read_pointer ? input_entry1 : input_entry0;

  // WORD CHECKS
  logic header_bad;
  logic beams_repeat;
  logic wideband0_bad;
  logic wideband1_bad;
  logic layer1_nonzero;

  assign header_bad = (head_data[63:60] != REPORT_TYPE) | (|head_data[59:9]) | (|head_data[7:6]);

  always_comb begin
    beams_repeat = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if ((second > first) && (head_data[4 * first + 4 +: 4] == head_data[4 * second + 4 +: 4])) begin
          beams_repeat = 1'b1;
        end
      end
    end
  end

  assign wideband0_bad = (|head_data[63:47]) | beams_repeat;
  assign wideband1_bad = |head_data[63:27];
  assign layer1_nonzero = |head_data[63:32];

  // STORE WORD
  logic [31:0] layer_codes;
  logic [23:0] layer_amplitude;
  logic [2:0]  layer_strongest;
  logic [63:0] store_word;

  assign layer_codes = second_layer ? head_data[63:32] : head_data[31:0];
  assign layer_amplitude = second_layer ? amplitude1 : amplitude0;
  assign layer_strongest = second_layer ? strongest1 : strongest0;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (layer_strongest == 3'(k)) begin
        store_word[8 * k +: 8] = STRONGEST_CODE;
      end else begin
        store_word[8 * k +: 8] = {1'b0, layer_amplitude[3 * k +: 3], layer_codes[4 * k +: 4]};
      end
    end
  end

  // PARSER
  // Every word of a report is written as it arrives. A bad field only marks
  // the report, which runs on to report_last, to the word before the next
  // header, or to its last subband word, and then raises one error event.
  logic in_report;
  logic header_wait;
  logic field_bad;
  logic marked_next;
  logic final_word;
  logic final_write;
  logic complete;

  assign in_report = state != IDLE;
  assign header_wait = pending_valid & (pending_user == head_data[5:0]);
  assign final_word = (state == SUBBAND) & (subband == LAST_SUBBAND);
  assign final_write = final_word & (second_layer | !report_rank2);
  assign complete = final_write & head_last & !marked_next;

  always_comb begin
    case (state)
      WIDEBAND0: field_bad = wideband0_bad;
      WIDEBAND1: field_bad = wideband1_bad;
      SUBBAND:   field_bad = !report_rank2 & layer1_nonzero;
      default:   field_bad = 1'b0;
    endcase
  end

  assign marked_next = marked | field_bad;

  always_comb begin
    input_pop = 1'b0;
    emit = 1'b0;
    emit_item.beam = state != SUBBAND;
    emit_item.user = report_user;
    emit_item.layer = second_layer;
    emit_item.subband = subband;
    emit_item.data = store_word;
    emit_item.last = complete;
    header_take = 1'b0;
    abandon = 1'b0;
    truncated = 1'b0;
    malformed = 1'b0;
    discard = 1'b0;
    state_next = state;

    case (state)
      WIDEBAND0: begin
        emit_item.layer = 1'b0;
        emit_item.data = {17'b0, head_data[46:0]};
      end
      WIDEBAND1: begin
        emit_item.layer = 1'b1;
        emit_item.data = {17'b0, head_data[26:0], beams};
      end
      default: begin
      end
    endcase

    if (head_valid) begin
      if (head_first & in_report) begin
        // The early header only ends the current report in this cycle and
        // is taken as a header in the next, so that a cycle never raises
        // two error events.
        abandon = 1'b1;
        truncated = !marked;
        malformed = marked;
        state_next = IDLE;
      end else if (head_first) begin
        // A header of a user whose completion is still on its way waits
        if (!header_wait) begin
          input_pop = 1'b1;
          header_take = 1'b1;
          state_next = WIDEBAND0;
          if (head_last) begin
            truncated = !header_bad;
            malformed = header_bad;
            state_next = IDLE;
          end
        end
      end else if (!in_report) begin
        input_pop = 1'b1;
        discard = 1'b1;
      end else if (output_ready & !(final_write & pending_valid)) begin
        // A rank-2 subband word is taken in two cycles, layer 0 then layer 1
        emit = 1'b1;
        input_pop = (state != SUBBAND) | !report_rank2 | second_layer;
        if (input_pop) begin
          if (final_word) begin
            // A missing report_last ends the report as malformed
            abandon = !complete;
            malformed = !complete;
            state_next = IDLE;
          end else if (head_last) begin
            abandon = 1'b1;
            truncated = !marked_next;
            malformed = marked_next;
            state_next = IDLE;
          end else if (state == WIDEBAND0 & report_rank2) begin
            state_next = WIDEBAND1;
          end else begin
            state_next = SUBBAND;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      pending_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (write_done) begin
        pending_valid <= 1'b0;
      end
      if (emit & emit_item.last) begin
        pending_valid <= 1'b1;
      end
    end
  end

  // REPORT CONTEXT
  always_ff @(posedge gated_clk) begin
    if (header_take) begin
      report_user <= head_data[5:0];
      report_rank2 <= head_data[8];
      marked <= header_bad;
      subband <= 4'd0;
      second_layer <= 1'b0;
    end else if (emit) begin
      marked <= marked_next;
      if (!emit_item.beam) begin
        second_layer <= report_rank2 & !second_layer;
        if (input_pop) begin
          subband <= subband + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit & emit_item.beam & !emit_item.layer) begin
      beams <= head_data[19:0];
      strongest0 <= head_data[22:20];
      amplitude0 <= head_data[46:23];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit & emit_item.beam & emit_item.layer) begin
      strongest1 <= head_data[2:0];
      amplitude1 <= head_data[26:3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit & emit_item.last) begin
      pending_user <= report_user;
    end
  end

  // WRITE OUTPUT STAGE
  assign output_ready = !skid_valid;
  assign output_pop = write_valid & store_write_ready & beam_write_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!write_valid | output_pop) begin
      write_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!write_valid | output_pop) begin
      if (skid_valid) begin
        output_item <= skid_item;
      end else if (emit) begin
        output_item <= emit_item;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit & write_valid & !output_pop) begin
      skid_item <= emit_item;
    end
  end

  assign write_beam = output_item.beam;
  assign write_user = output_item.user;
  assign write_layer = output_item.layer;
  assign write_subband = output_item.subband;
  assign write_data = output_item.data;
  assign write_last = output_item.last;

  // USER STATE
  // A header changes the state of its user one cycle after it is taken,
  // which is still before the first write of the report can leave the
  // unpacker. valid is set only on the completion returned by the report
  // store for the last write.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      header_event <= 1'b0;
    end else begin
      header_event <= header_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_take) begin
      header_user <= head_data[5:0];
      header_event_open <= !head_last;
      header_event_rank2 <= head_data[8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      user_valid <= '0;
      user_updating <= '0;
      user_rank2 <= '0;
    end else begin
      if (write_done) begin
        user_valid[pending_user] <= 1'b1;
        user_updating[pending_user] <= 1'b0;
      end
      if (header_event) begin
        user_valid[header_user] <= 1'b0;
        user_updating[header_user] <= header_event_open;
        user_rank2[header_user] <= header_event_rank2;
      end
      if (abandon) begin
        user_updating[report_user] <= 1'b0;
      end
    end
  end

  // EVENTS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_start <= 1'b0;
      report_done <= 1'b0;
      ev_report_bad <= 1'b0;
      err_truncated <= 1'b0;
      err_malformed <= 1'b0;
      ev_word_discarded <= 1'b0;
    end else begin
      update_start <= header_event;
      report_done <= write_done;
      ev_report_bad <= truncated | malformed;
      err_truncated <= truncated;
      err_malformed <= malformed;
      ev_word_discarded <= discard;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_event) begin
      update_start_user <= header_user;
    end
  end

  assign ev_report_done = report_done;
  // The user whose report completes when write_done is high.
  assign completing_user = pending_user;
  assign unpacker_busy = (state != IDLE) | pending_valid;

endmodule

// Core-side control, status, error and counter registers behind the register handshake.
module core_regs (
  input  logic        clk,
  input  logic        rst,

  // REGISTER HANDSHAKE
  input  logic        reg_req,
  input  logic [11:2] reg_addr,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,        // no register uses bits 31:7
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // EVENTS
  input  logic        ev_report_done,
  input  logic        ev_report_bad,
  input  logic        ev_word_discarded,
  input  logic        ev_query,
  input  logic        ev_result,
  input  logic        ev_result_stale,
  input  logic        ev_weight,

  // ERRORS
  input  logic        err_truncated,
  input  logic        err_malformed,
  input  logic        err_discarded,
  input  logic        err_bad_subband,

  // STATUS
  input  logic        synth_busy,
  input  logic        unpacker_busy,
  input  logic        result_empty,
  input  logic [9:0]  outstanding,
  input  logic [63:0] user_valid,
  input  logic [63:0] user_updating,

  // CONTROL
  output logic        query_enable,
  output logic        ingest_enable,
  output logic        synth_enable
);

  localparam int COUNTERS = 7;

  // Word index of each register, reg_addr[5:2]
  localparam logic [3:0] INDEX_CONTROL = 4'h1;
  localparam logic [3:0] INDEX_STATUS = 4'h2;
  localparam logic [3:0] INDEX_ERROR = 4'h3;
  localparam logic [3:0] INDEX_VALID_LO = 4'h4;
  localparam logic [3:0] INDEX_VALID_HI = 4'h5;
  localparam logic [3:0] INDEX_UPDATING_LO = 4'h6;
  localparam logic [3:0] INDEX_UPDATING_HI = 4'h7;
  localparam logic [3:0] INDEX_COUNTER_FIRST = 4'h8;
  localparam logic [3:0] INDEX_COUNTER_CLEAR = 4'hF;

  logic                      request_seen;
  logic                      request_previous;
  logic                      access;
  logic                      mapped;
  logic [3:0]                index;
  logic                      write_control;
  logic                      write_error;
  logic                      write_clear;

  logic [3:0]                error_flags;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][31:0] counter;

  logic [31:0]               read_value;

  // REQUEST SYNCHRONIZER
  // Left out of the core reset so that it follows the request during the
  // reset, and a request already high when the reset ends is not taken for
  // a rising edge.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (reg_req),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_seen;
    end
  end

  assign access = request_seen && !request_previous && !rst;

  // ADDRESS DECODE
  assign mapped = (reg_addr[11:6] == 6'd0);
  assign index = reg_addr[5:2];
  assign write_control = access && reg_write && mapped && index == INDEX_CONTROL;
  assign write_error = access && reg_write && mapped && index == INDEX_ERROR;
  assign write_clear = access && reg_write && mapped && index == INDEX_COUNTER_CLEAR;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      query_enable <= 1'b1;
      ingest_enable <= 1'b1;
      synth_enable <= 1'b1;
    end else if (write_control) begin
      query_enable <= reg_wdata[0];
      ingest_enable <= reg_wdata[1];
      synth_enable <= reg_wdata[2];
    end
  end

  // ERROR FLAGS
  // A flag raised in the cycle of its clearing write stays set, so that no
  // error goes unseen.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags[0] <= err_truncated || (error_flags[0] && !(write_error && reg_wdata[0]));
      error_flags[1] <= err_malformed || (error_flags[1] && !(write_error && reg_wdata[1]));
      error_flags[2] <= err_discarded || (error_flags[2] && !(write_error && reg_wdata[2]));
      error_flags[3] <= err_bad_subband || (error_flags[3] && !(write_error && reg_wdata[3]));
    end
  end

  // COUNTERS
  assign counter_event = {ev_weight, ev_result_stale, ev_result, ev_query,
                          ev_word_discarded, ev_report_bad, ev_report_done};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || (write_clear && reg_wdata[i])) begin
        counter[i] <= '0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // READ DATA
  // Held from the request edge until the next access, through a core reset
  // as well, so that the slave never returns data cleared under it.
  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (index)
        INDEX_CONTROL: read_value = {29'd0, synth_enable, ingest_enable, query_enable};
        INDEX_STATUS: read_value = {6'd0, outstanding, 13'd0, result_empty, unpacker_busy, synth_busy};
        INDEX_ERROR: read_value = {28'd0, error_flags};
        INDEX_VALID_LO: read_value = user_valid[31:0];
        INDEX_VALID_HI: read_value = user_valid[63:32];
        INDEX_UPDATING_LO: read_value = user_updating[31:0];
        INDEX_UPDATING_HI: read_value = user_updating[63:32];
        INDEX_COUNTER_CLEAR: read_value = '0;
        default: begin
          if (index >= INDEX_COUNTER_FIRST) begin
            read_value = counter[index - INDEX_COUNTER_FIRST];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule

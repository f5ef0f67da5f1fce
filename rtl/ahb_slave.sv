// AHB-Lite register slave with the capability register and the request handshake to the core.
module ahb_slave
  import csi_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        core_rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,           // bit 0 tells SEQ from NONSEQ, not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // CORE HANDSHAKE
  output logic        reg_req,
  output logic [11:2] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_REQUEST,
    STATE_WAIT_ACK,
    STATE_HELD
  } state_t;

  localparam logic [31:0] CAPABILITY = {VERSION, 4'd0, 4'(SUBBANDS), 8'(USERS), 4'd0, 4'(LANES)};

  // Kept binary: equivalence checking pairs the state register with the RTL
  // only if synthesis does not recode it.
  (* fsm_encoding = "none" *)
  state_t state;

  logic        core_in_reset;
  logic        ack_seen;

  logic        address_valid;
  logic        address_ready;
  logic        capture_valid;
  logic [11:0] capture_addr;
  logic        capture_write;
  logic [2:0]  capture_size;
  logic [1:0]  held_cycles;             // reset cycles a held transfer has waited

  logic        dispatch;
  logic        source_valid;
  logic [11:0] source_addr;
  logic        source_write;
  logic [2:0]  source_size;
  logic        source_unsupported;
  logic        source_capability;

  logic [31:0] write_data;              // hwdata of the first data-phase edge
  logic [1:0]  write_data_age;          // edges since then, up to 2
  logic        write_data_ready;
  logic        request_start;
  logic        request_end;

  // CORE-IN-RESET FLAG
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_rst_sync_core_flag (
    .clk         (hclk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_port    (core_in_reset),
    .rst_logic   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ACKNOWLEDGE SYNCHRONIZER
  // Left out of the hclk reset so that a request never starts on a stale
  // acknowledge after the slave leaves reset.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (reg_ack),
    .q   (ack_seen)
  );

  // ADDRESS PHASE CAPTURE
  // No reset, so that an address phase sampled in the last reset cycles is
  // kept. It also holds while the slave stalls, because a fabric that enters
  // reset ahead of the slave can raise hready in the middle of a data phase.
  assign address_valid = hsel & htrans[1];
  assign address_ready = hready & hreadyout;

  always_ff @(posedge hclk) begin
    if (address_ready) begin
      capture_valid <= address_valid;
      capture_addr <= haddr;
      capture_write <= hwrite;
      capture_size <= hsize;
    end
  end

  // DISPATCH
  // A new address phase is decoded from the bus, a transfer held over the
  // reset from the capture register.
  assign dispatch = (state == STATE_HELD) ||
                    (hready && (state == STATE_IDLE || state == STATE_ERROR_SECOND));

  assign source_valid = (state == STATE_HELD) ? capture_valid : address_valid;
  assign source_addr = (state == STATE_HELD) ? capture_addr : haddr;
  assign source_write = (state == STATE_HELD) ? capture_write : hwrite;
  assign source_size = (state == STATE_HELD) ? capture_size : hsize;

  assign source_unsupported = (source_size != 3'b010) || (source_addr[1:0] != 2'b00);
  assign source_capability = (source_addr[11:2] == 10'd0);

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (rst_port) begin
      hresp <= 1'b0;
      // A held transfer waits at most the two release cycles of the
      // synchronizer. With hready tied to hreadyout, a held state left by
      // power-up would otherwise stall the bus through the whole reset and
      // be served after it.
      if (address_ready && address_valid) begin
        state <= STATE_HELD;
        hreadyout <= 1'b0;
        held_cycles <= 2'd0;
      end else if (state == STATE_HELD && !hready && held_cycles < 2'd2) begin
        state <= STATE_HELD;
        hreadyout <= 1'b0;
        held_cycles <= held_cycles + 2'd1;
      end else begin
        state <= STATE_IDLE;
        hreadyout <= 1'b1;
      end
    end else if (dispatch) begin
      if (!source_valid) begin
        state <= STATE_IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end else if (source_unsupported) begin
        state <= STATE_ERROR_FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (source_capability) begin
        state <= STATE_IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end else begin
        state <= STATE_REQUEST;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end
    end else begin
      case (state)
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        // No request starts while the core is in reset or its last
        // acknowledge is still high.
        STATE_REQUEST: begin
          if (core_in_reset) begin
            state <= STATE_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_seen && write_data_ready) begin
            state <= STATE_WAIT_ACK;
          end
        end
        STATE_WAIT_ACK: begin
          if (ack_seen) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
          end else if (core_in_reset) begin
            state <= STATE_ERROR_FIRST;
            hresp <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!rst_port && dispatch && source_valid && !source_unsupported && source_capability && !source_write) begin
      hrdata <= CAPABILITY;
    end else if (request_end && ack_seen && !reg_write) begin
      hrdata <= reg_rdata;
    end
  end

  // WRITE DATA
  // hwdata is taken at the first edge of the data phase, and a write starts
  // its request no earlier than the second edge after it. By then rst_port
  // shows whether hresetn was low at the edge that took the data or at the
  // edge before it, so a write whose master was already in reset meets the
  // slave's reset and is never requested. A read starts at once, because no
  // core register changes on a read.
  always_ff @(posedge hclk) begin
    if (state != STATE_REQUEST) begin
      write_data_age <= 2'd0;
    end else if (write_data_age != 2'd2) begin
      write_data_age <= write_data_age + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == STATE_REQUEST && write_data_age == 2'd0) begin
      write_data <= hwdata;
    end
  end

  assign write_data_ready = !capture_write || write_data_age == 2'd2;

  // REQUEST
  // Address, direction and write data are loaded only as the request rises
  // and stay unchanged until the next request.
  assign request_start = !rst_port && state == STATE_REQUEST && !core_in_reset && !ack_seen && write_data_ready;
  assign request_end = !rst_port && state == STATE_WAIT_ACK && (ack_seen || core_in_reset);

  always_ff @(posedge hclk) begin
    if (rst) begin
      reg_req <= 1'b0;
    end else if (request_start) begin
      reg_req <= 1'b1;
    end else if (request_end) begin
      reg_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (request_start) begin
      reg_addr <= capture_addr[11:2];
      reg_write <= capture_write;
      reg_wdata <= write_data;
    end
  end

endmodule

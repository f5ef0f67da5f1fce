module ahb_state_proof (
  input logic        hclk,
  input logic        rst_port,
  input logic        rst,
  input logic        test_mode,
  input logic        core_rst_n,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  // RTL
  logic [31:0] rtl_hrdata;
  logic        rtl_hreadyout;
  logic        rtl_hresp;
  logic        rtl_reg_req;
  logic [11:2] rtl_reg_addr;
  logic        rtl_reg_write;
  logic [31:0] rtl_reg_wdata;
  logic [2:0]  rtl_state;
  logic [11:0] rtl_capture_addr;
  logic [2:0]  rtl_capture_size;
  logic        rtl_capture_valid;
  logic        rtl_capture_write;
  logic        rtl_ack_stage1;
  logic        rtl_ack_stage2;
  logic        rtl_flag_stage1;
  logic        rtl_flag_stage2;
  logic        rtl_flag_stage3;

  ahb_slave_rtl u_rtl (
    .hclk                (hclk),
    .rst_port            (rst_port),
    .rst                 (rst),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (rtl_hrdata),
    .hreadyout           (rtl_hreadyout),
    .hresp               (rtl_hresp),
    .reg_req             (rtl_reg_req),
    .reg_addr            (rtl_reg_addr),
    .reg_write           (rtl_reg_write),
    .reg_wdata           (rtl_reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .probe_state         (rtl_state),
    .probe_capture_addr  (rtl_capture_addr),
    .probe_capture_size  (rtl_capture_size),
    .probe_capture_valid (rtl_capture_valid),
    .probe_capture_write (rtl_capture_write),
    .probe_ack_stage1    (rtl_ack_stage1),
    .probe_ack_stage2    (rtl_ack_stage2),
    .probe_flag_stage1   (rtl_flag_stage1),
    .probe_flag_stage2   (rtl_flag_stage2),
    .probe_flag_stage3   (rtl_flag_stage3)
  );

  // NETLIST
  logic [31:0] netlist_hrdata;
  logic        netlist_hreadyout;
  logic        netlist_hresp;
  logic        netlist_reg_req;
  logic [11:2] netlist_reg_addr;
  logic        netlist_reg_write;
  logic [31:0] netlist_reg_wdata;
  logic [5:0]  netlist_state_n;
  logic [11:0] netlist_capture_addr_n;
  logic [2:0]  netlist_capture_size_n;
  logic        netlist_capture_valid_n;
  logic        netlist_capture_write_n;
  logic        netlist_ack_stage1_n;
  logic        netlist_ack_stage2_n;
  logic        netlist_flag_stage1_n;
  logic        netlist_flag_stage2_n;
  logic        netlist_flag_stage3_n;

  ahb_slave_netlist u_netlist (
    .hclk                  (hclk),
    .rst_port              (rst_port),
    .rst                   (rst),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hrdata                (netlist_hrdata),
    .hreadyout             (netlist_hreadyout),
    .hresp                 (netlist_hresp),
    .reg_req               (netlist_reg_req),
    .reg_addr              (netlist_reg_addr),
    .reg_write             (netlist_reg_write),
    .reg_wdata             (netlist_reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .probe_state_n         (netlist_state_n),
    .probe_capture_addr_n  (netlist_capture_addr_n),
    .probe_capture_size_n  (netlist_capture_size_n),
    .probe_capture_valid_n (netlist_capture_valid_n),
    .probe_capture_write_n (netlist_capture_write_n),
    .probe_ack_stage1_n    (netlist_ack_stage1_n),
    .probe_ack_stage2_n    (netlist_ack_stage2_n),
    .probe_flag_stage1_n   (netlist_flag_stage1_n),
    .probe_flag_stage2_n   (netlist_flag_stage2_n),
    .probe_flag_stage3_n   (netlist_flag_stage3_n)
  );

  // REGISTERS OTHER THAN THE STATE
  logic [5:0] netlist_state;
  logic       registers_equal;

  assign netlist_state = ~netlist_state_n;

  assign registers_equal = rtl_hrdata == netlist_hrdata &&
                           rtl_hreadyout == netlist_hreadyout &&
                           rtl_hresp == netlist_hresp &&
                           rtl_reg_req == netlist_reg_req &&
                           rtl_reg_addr == netlist_reg_addr &&
                           rtl_reg_write == netlist_reg_write &&
                           rtl_reg_wdata == netlist_reg_wdata &&
                           rtl_capture_addr == ~netlist_capture_addr_n &&
                           rtl_capture_size == ~netlist_capture_size_n &&
                           rtl_capture_valid == !netlist_capture_valid_n &&
                           rtl_capture_write == !netlist_capture_write_n &&
                           rtl_ack_stage1 == !netlist_ack_stage1_n &&
                           rtl_ack_stage2 == !netlist_ack_stage2_n &&
                           rtl_flag_stage1 == !netlist_flag_stage1_n &&
                           rtl_flag_stage2 == !netlist_flag_stage2_n &&
                           rtl_flag_stage3 == !netlist_flag_stage3_n;

  // STATE CODE
  // Synthesis recoded the binary state as one-hot in this order. A netlist
  // with another code fails the proof, and the table must then be redone.
  function automatic logic [5:0] one_hot(input logic [2:0] state);
    case (state)
      3'd0: one_hot = 6'b000001;  // STATE_IDLE
      3'd4: one_hot = 6'b000010;  // STATE_WAIT_ACK
`ifdef WRONG_MAP
      // Error codes swapped, which must fail
      3'd1: one_hot = 6'b000100;
      3'd2: one_hot = 6'b001000;
`else
      3'd2: one_hot = 6'b000100;  // STATE_ERROR_SECOND
      3'd1: one_hot = 6'b001000;  // STATE_ERROR_FIRST
`endif
      3'd5: one_hot = 6'b010000;  // STATE_HELD
      3'd3: one_hot = 6'b100000;  // STATE_REQUEST
      default: one_hot = 6'b000000;
    endcase
  endfunction

  // FIRST CYCLE AND AFTER
  logic started = 1'b0;

  always_ff @(posedge hclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (registers_equal);
`ifdef RESET
      // The reset keeps a transfer that is stalled in STATE_HELD, so the
      // next state depends on the old one unless hready is high. The
      // RESET_CHOICE task covers a low hready.
      assume (rst_port);
      assume (hready);
`elsif RESET_CHOICE
      assume (rst_port);
      assume (rtl_state == (netlist_state[4] ? 3'd5 : 3'd0));
`else
      assume (rtl_state <= 3'd5);
      assume (one_hot(rtl_state) == netlist_state);
`endif
    end else begin
      registers_match: assert (registers_equal);
      state_code_match: assert (one_hot(rtl_state) == netlist_state);
    end
  end

endmodule

// Eigenvector synthesizer that rebuilds each updated user's port weights and streams them east.
module eigen_synthesizer
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [63:0] user_valid,
  input  logic [63:0] user_updating,
  input  logic [63:0] user_rank2,
  input  logic        report_complete,
  input  logic [5:0]  report_complete_user,
  input  logic        update_start,
  input  logic [5:0]  update_start_user,
  input  logic        synth_enable,
  output logic        syn_store_req,
  output logic [5:0]  syn_store_user,
  output logic        syn_store_layer,
  output logic [3:0]  syn_store_subband,
  input  logic        syn_store_gnt,
  input  logic        syn_store_rvalid,
  input  logic [63:0] syn_store_rdata,
  output logic        syn_beam_req,
  output logic [6:0]  syn_beam_addr,
  input  logic        syn_beam_gnt,
  input  logic        syn_beam_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] syn_beam_rdata,   // beams in [19:0]
  // verilator lint_on UNUSEDSIGNAL
  output logic        weight_valid,
  output logic [47:0] weight_data,
  input  logic        weight_ready,
  output logic        ev_weight,
  output logic        synth_busy
);

  localparam logic [3:0] LAST_SUBBAND = 4'(SUBBANDS - 1);

  logic               control_clk;
  logic               mac_clk;
  logic               accumulator_clk;
  logic               word_clk;
  logic               next_clk;
  logic               weight_clk;

  logic [63:0]        pending;
  logic [5:0]         last_started;
  logic [63:0]        eligible;
  logic [63:0]        chosen;
  logic [5:0]         chosen_user;
  logic               candidate_valid;
  logic [5:0]         candidate_user;
  logic               start;

  logic               rebuilding;
  logic [5:0]         rebuild_user;
  logic               rebuild_rank2;
  logic               stop;

  logic               beam_wait;
  logic [19:0]        beams;
  logic               beams_valid;

  logic               store_wait;
  logic               fetch_request;
  logic               fetch_layer;
  logic [3:0]         fetch_subband;
  logic               fetch_done;
  logic [63:0]        next_word;
  logic               next_valid;
  logic [63:0]        word;
  logic               word_valid;
  logic               take_next;

  logic [6:0]         step;             // {port, beam}
  logic               issue;
  logic               consume;
  logic               stall;
  logic               mac_enable;

  logic               lookup_valid;
  logic               lookup_first;
  logic               lookup_last;
  logic [15:0]        lookup_coef;      // {imaginary, real}
  logic [15:0]        lookup_rotation;
  logic [3:0]         phase_index;      // of the current step

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [15:0] product_rr;       // c.re h.re
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ri;
  logic signed [15:0] product_ir;

  logic [17:0]        add_re_a;
  logic [17:0]        add_re_b;
  logic [17:0]        add_re_c;
  logic [17:0]        add_im_a;
  logic [17:0]        add_im_b;
  logic [17:0]        add_im_c;

  logic signed [17:0] accumulator_re;
  logic signed [17:0] accumulator_im;
  logic               accumulator_done;
  logic               move;

  logic               out_layer;
  logic [3:0]         out_subband;
  logic [4:0]         out_port;
  logic               final_weight;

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

  // h(k) = round(127 cos(2 pi k / 16)), round(127 sin(2 pi k / 16)), {imaginary, real}
  function automatic logic [15:0] phase_rotation(input logic [3:0] index);
    case (index)
      4'd0:    return {8'sd0, 8'sd127};
      4'd1:    return {8'sd49, 8'sd117};
      4'd2:    return {8'sd90, 8'sd90};
      4'd3:    return {8'sd117, 8'sd49};
      4'd4:    return {8'sd127, 8'sd0};
      4'd5:    return {8'sd117, -8'sd49};
      4'd6:    return {8'sd90, -8'sd90};
      4'd7:    return {8'sd49, -8'sd117};
      4'd8:    return {8'sd0, -8'sd127};
      4'd9:    return {-8'sd49, -8'sd117};
      4'd10:   return {-8'sd90, -8'sd90};
      4'd11:   return {-8'sd117, -8'sd49};
      4'd12:   return {-8'sd127, 8'sd0};
      4'd13:   return {-8'sd117, 8'sd49};
      4'd14:   return {-8'sd90, 8'sd90};
      default: return {-8'sd49, 8'sd117};
    endcase
  endfunction

  // CLOCK GATES
  assign synth_busy = rebuilding
                    | syn_beam_req
                    | beam_wait
                    | syn_store_req
                    | store_wait
                    | weight_valid;

  clock_gate u_clock_gate_control (
    .clk         (clk),
    .enable      (rst_port | rst | synth_busy | ev_weight | report_complete | (|eligible)),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  // The MAC pipeline and the accumulator freeze while a finished weight waits for the port.
  assign stall = accumulator_done & weight_valid;
  assign mac_enable = rst
                    | stop
                    | (~stall & (issue | lookup_valid | product_valid));

  clock_gate u_clock_gate_mac (
    .clk         (clk),
    .enable      (mac_enable),
    .test_enable (test_enable),
    .gclk        (mac_clk)
  );

  clock_gate u_clock_gate_accumulator (
    .clk         (clk),
    .enable      (product_valid & ~stall),
    .test_enable (test_enable),
    .gclk        (accumulator_clk)
  );

  clock_gate u_clock_gate_word (
    .clk         (clk),
    .enable      (take_next),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  clock_gate u_clock_gate_next (
    .clk         (clk),
    .enable      (syn_store_rvalid),
    .test_enable (test_enable),
    .gclk        (next_clk)
  );

  clock_gate u_clock_gate_weight (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gclk        (weight_clk)
  );

  // ROUND-ROBIN START
  assign eligible = pending & user_valid & ~user_updating;

  always_comb begin
    logic [63:0] upper;
    logic [63:0] candidates;
    logic [63:0] below;
    for (int user = 0; user < 64; user++) begin
      upper[user] = eligible[user] & (6'(user) > last_started);
    end
    candidates = (|upper) ? upper : eligible;

    // Prefix OR in six steps. below[i] is set when a candidate lies under i.
    below = candidates << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    below = below | (below << 32);
    chosen = candidates & ~below;

    chosen_user = 6'd0;
    for (int user = 0; user < 64; user++) begin
      chosen_user = chosen_user | (chosen[user] ? 6'(user) : 6'd0);
    end
  end

  // The pick is registered and checked again when it is used, because the
  // whole search does not fit in the start cycle. A user that stopped being
  // eligible in between is not started, and the next pick follows.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_user <= 6'd0;
    end else begin
      candidate_valid <= |eligible;
      candidate_user <= chosen_user;
    end
  end

  assign start = ~synth_busy & synth_enable & candidate_valid & eligible[candidate_user];

  // A completion sets the pending flag at the edge that sets the user's valid
  // flag, so a start, which needs both, never meets the completion it reads.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~(start ? (64'd1 << candidate_user) : 64'd0))
               | (report_complete ? (64'd1 << report_complete_user) : 64'd0);
    end
  end

  // REBUILD STATE
  assign rebuild_rank2 = user_rank2[rebuild_user];
  assign stop = rebuilding
              & ((update_start & (update_start_user == rebuild_user)) | user_updating[rebuild_user]);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      rebuilding <= 1'b0;
      rebuild_user <= 6'd0;
      last_started <= 6'd63;
    end else if (start) begin
      rebuilding <= 1'b1;
      rebuild_user <= candidate_user;
      last_started <= candidate_user;
    end else if (stop | (move & final_weight)) begin
      rebuilding <= 1'b0;
    end
  end

  // BEAM-INDEX READ
  // Both layer words of a user carry the same beams, so layer 0 is read once
  // per rebuild. A request is held until its grant even after a stop, and
  // busy covers the read until its data returns, so no old data reaches a
  // later rebuild.
  assign syn_beam_addr = {rebuild_user, 1'b0};

  always_ff @(posedge control_clk) begin
    if (rst) begin
      syn_beam_req <= 1'b0;
      beam_wait <= 1'b0;
      beams_valid <= 1'b0;
    end else begin
      syn_beam_req <= start | (syn_beam_req & ~syn_beam_gnt);
      beam_wait <= (syn_beam_req & syn_beam_gnt) | (beam_wait & ~syn_beam_rvalid);
      if (start | stop) begin
        beams_valid <= 1'b0;
      end else if (syn_beam_rvalid & rebuilding) begin
        beams_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (syn_beam_rvalid) begin
      beams <= syn_beam_rdata[19:0];
    end
  end

  // REPORT-STORE PREFETCH
  assign syn_store_user = rebuild_user;
  assign syn_store_layer = fetch_layer;
  assign syn_store_subband = fetch_subband;

  assign fetch_request = rebuilding
                       & ~stop
                       & ~fetch_done
                       & ~syn_store_req
                       & ~store_wait
                       & ~next_valid;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      syn_store_req <= 1'b0;
      store_wait <= 1'b0;
    end else begin
      syn_store_req <= fetch_request | (syn_store_req & ~syn_store_gnt);
      store_wait <= (syn_store_req & syn_store_gnt) | (store_wait & ~syn_store_rvalid);
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst | start) begin
      fetch_layer <= 1'b0;
      fetch_subband <= 4'd0;
      fetch_done <= 1'b0;
    end else if (syn_store_req & syn_store_gnt) begin
      if (fetch_subband == LAST_SUBBAND) begin
        fetch_subband <= 4'd0;
        fetch_layer <= 1'b1;
        fetch_done <= (fetch_layer == rebuild_rank2);
      end else begin
        fetch_subband <= fetch_subband + 4'd1;
      end
    end
  end

  // Only one read is outstanding, and only while next_word is empty.
  always_ff @(posedge next_clk) begin
    next_word <= syn_store_rdata;
  end

  assign consume = issue & (step == 7'd127);
  assign take_next = next_valid & (~word_valid | consume);

  always_ff @(posedge control_clk) begin
    if (rst | stop) begin
      next_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (syn_store_rvalid & rebuilding) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
      if (take_next) begin
        word_valid <= 1'b1;
      end else if (consume) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word <= next_word;
  end

  // MAC STEP: COEFFICIENT AND PHASE
  assign issue = rebuilding & ~stop & beams_valid & word_valid & ~stall;

  always_ff @(posedge mac_clk) begin
    if (rst | stop) begin
      step <= 7'd0;
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (issue) begin
        step <= step + 7'd1;
      end
      lookup_valid <= issue;
      product_valid <= lookup_valid;
    end
  end

  // The step counts port {p, i1, i2} and beam b. The phase index is
  // i1 m1 + i2 m2 modulo 16.
  function automatic logic [3:0] phase_of(input logic [6:0] at_step, input logic [19:0] beam_word);
    logic [1:0] beam;
    logic [1:0] index1;
    logic [1:0] index2;
    logic [3:0] beam_index;
    logic [3:0] grid1;
    logic [3:0] grid2;
    beam = at_step[1:0];
    index1 = at_step[5:4];
    index2 = at_step[3:2];
    beam_index = beam_word[4 * beam + 4 +: 4];
    grid1 = {beam_index[1:0], beam_word[1:0]};
    grid2 = {beam_index[3:2], beam_word[3:2]};
    return 4'(index1 * grid1) + 4'(index2 * grid2);
  endfunction

  // The phase index of a step is formed in the cycle that moves to it, so
  // that its table lookup has a cycle of its own. Step 0 has index 0 whatever
  // the beams, and the beams change only while the step is 0.
  always_ff @(posedge mac_clk) begin
    if (rst | stop) begin
      phase_index <= 4'd0;
    end else if (issue) begin
      phase_index <= phase_of(step + 7'd1, beams);
    end
  end

  always_ff @(posedge mac_clk) begin
    lookup_first <= (step[1:0] == 2'd0);
    lookup_last <= (step[1:0] == 2'd3);
    lookup_coef <= dequantize(word[8 * {step[6], step[1:0]} +: 7]);
    lookup_rotation <= phase_rotation(phase_index);
  end

  // MAC STEP: PRODUCTS
  always_ff @(posedge mac_clk) begin
    logic signed [7:0] coef_re;
    logic signed [7:0] coef_im;
    logic signed [7:0] rotation_re;
    logic signed [7:0] rotation_im;
    coef_re = signed'(lookup_coef[7:0]);
    coef_im = signed'(lookup_coef[15:8]);
    rotation_re = signed'(lookup_rotation[7:0]);
    rotation_im = signed'(lookup_rotation[15:8]);
    product_first <= lookup_first;
    product_last <= lookup_last;
    product_rr <= coef_re * rotation_re;
    product_ii <= coef_im * rotation_im;
    product_ri <= coef_re * rotation_im;
    product_ir <= coef_im * rotation_re;
  end

  // MAC STEP: ACCUMULATE
  // Both products of a part enter through a carry-save stage, and a
  // subtraction adds the inverted product and a carry-in in bit 0.
  assign add_re_a = product_first ? 18'd0 : accumulator_re;
  assign add_re_b = 18'(product_rr);
  assign add_re_c = ~18'(product_ii);
  assign add_im_a = product_first ? 18'd0 : accumulator_im;
  assign add_im_b = 18'(product_ri);
  assign add_im_c = 18'(product_ir);

  always_ff @(posedge accumulator_clk) begin
    logic [17:0] save_re;
    logic [16:0] carry_re;
    logic [17:0] save_im;
    logic [16:0] carry_im;
    save_re = add_re_a ^ add_re_b ^ add_re_c;
    carry_re = (add_re_a[16:0] & add_re_b[16:0]) | (add_re_a[16:0] & add_re_c[16:0]) | (add_re_b[16:0] & add_re_c[16:0]);
    save_im = add_im_a ^ add_im_b ^ add_im_c;
    carry_im = (add_im_a[16:0] & add_im_b[16:0]) | (add_im_a[16:0] & add_im_c[16:0]) | (add_im_b[16:0] & add_im_c[16:0]);
    accumulator_re <= signed'(save_re + {carry_re, 1'b1});
    accumulator_im <= signed'(save_im + {carry_im, 1'b0});
  end

  assign move = accumulator_done & ~weight_valid & ~stop;

  always_ff @(posedge control_clk) begin
    if (rst | stop) begin
      accumulator_done <= 1'b0;
    end else if (product_valid & product_last & ~stall) begin
      accumulator_done <= 1'b1;
    end else if (move) begin
      accumulator_done <= 1'b0;
    end
  end

  // WEIGHT POSITION
  assign final_weight = (out_port == 5'd31) & (out_subband == LAST_SUBBAND) & (out_layer == rebuild_rank2);

  always_ff @(posedge control_clk) begin
    if (rst | start) begin
      out_layer <= 1'b0;
      out_subband <= 4'd0;
      out_port <= 5'd0;
    end else if (move) begin
      out_port <= out_port + 5'd1;
      if (out_port == 5'd31) begin
        if (out_subband == LAST_SUBBAND) begin
          out_subband <= 4'd0;
          out_layer <= 1'b1;
        end else begin
          out_subband <= out_subband + 4'd1;
        end
      end
    end
  end

  // WEIGHT PORT
  always_ff @(posedge control_clk) begin
    if (rst_port) begin
      weight_valid <= 1'b0;
    end else if (move) begin
      weight_valid <= 1'b1;
    end else if (weight_ready) begin
      weight_valid <= 1'b0;
    end
  end

  always_ff @(posedge weight_clk) begin
    weight_data <= {rebuild_user,
                    out_layer,
                    out_subband,
                    out_port,
                    accumulator_im[17:2],
                    accumulator_re[17:2]};
  end

  // Registered, so the pin feeds only the port register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ev_weight <= 1'b0;
    end else begin
      ev_weight <= weight_valid & weight_ready;
    end
  end

endmodule

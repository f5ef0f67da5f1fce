// Lane combiner that adds the lane sums, squares the magnitude and formats the result word.
module lane_combiner
  import csi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [LANES-1:0][30:0] lane_sum_re,
  input  logic [LANES-1:0][30:0] lane_sum_im,
  input  logic                   issue_last,
  input  logic [7:0]             issue_tag,
  input  logic [1:0]             issue_status,
  output logic                   res_valid,
  output logic [31:0]            res_word
);

  logic               combiner_clk;
  logic               combiner_enable;

  logic [3:0]         lane_delay;       // issue_last through the four lane stages
  logic [7:0]         tag;
  logic [1:0]         status;

  logic               total_valid;
  logic [30:0]        total_re;
  logic [30:0]        total_im;

  logic               product_valid;
  logic [1:0][59:0]   square_row;       // byte squares of each part, side by side
  logic [1:0][45:0]   cross_odd_row;    // u0 u1, u1 u2, u2 u3
  logic [1:0][29:0]   cross_even_row;   // u0 u2, u1 u3
  logic [1:0][13:0]   cross_outer;      // u0 u3
  logic [1:0][30:0]   correction_row;   // 2 |x| - 1 for a negative part, else 0

  logic               rows_valid;
  logic [60:0]        power_save;
  logic [60:0]        power_carry;

  logic               power_valid;
  logic [60:0]        power;

  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]         leading_zeros;
  logic [63:0]        power_normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic               power_small;
  logic [15:0]        mantissa;
  logic [5:0]         exponent;

  // Carry-save adder, returns {carry, save}; the carry is already shifted up
  function automatic logic [1:0][60:0] carry_save(input logic [60:0] a, input logic [60:0] b, input logic [60:0] c);
    logic [59:0] carry;
    carry = (a[59:0] & b[59:0]) | (a[59:0] & c[59:0]) | (b[59:0] & c[59:0]);
    return {{carry, 1'b0}, a ^ b ^ c};
  endfunction

  // Tree count of leading zeros in a 64-bit word
  function automatic logic [6:0] count_leading_zeros(input logic [63:0] value);
    logic [31:0]      any1;
    logic [31:0]      count1;
    logic [15:0]      any2;
    logic [15:0][1:0] count2;
    logic [7:0]       any3;
    logic [7:0][2:0]  count3;
    logic [3:0]       any4;
    logic [3:0][3:0]  count4;
    logic [1:0]       any5;
    logic [1:0][4:0]  count5;
    logic [5:0]       count6;

    for (int group = 0; group < 32; group++) begin
      any1[group] = value[2 * group + 1] | value[2 * group];
      count1[group] = ~value[2 * group + 1];
    end
    for (int group = 0; group < 16; group++) begin
      any2[group] = any1[2 * group + 1] | any1[2 * group];
      count2[group] = any1[2 * group + 1] ? {1'b0, count1[2 * group + 1]} : {1'b1, count1[2 * group]};
    end
    for (int group = 0; group < 8; group++) begin
      any3[group] = any2[2 * group + 1] | any2[2 * group];
      count3[group] = any2[2 * group + 1] ? {1'b0, count2[2 * group + 1]} : {1'b1, count2[2 * group]};
    end
    for (int group = 0; group < 4; group++) begin
      any4[group] = any3[2 * group + 1] | any3[2 * group];
      count4[group] = any3[2 * group + 1] ? {1'b0, count3[2 * group + 1]} : {1'b1, count3[2 * group]};
    end
    for (int group = 0; group < 2; group++) begin
      any5[group] = any4[2 * group + 1] | any4[2 * group];
      count5[group] = any4[2 * group + 1] ? {1'b0, count4[2 * group + 1]} : {1'b1, count4[2 * group]};
    end
    count6 = any5[1] ? {1'b0, count5[1]} : {1'b1, count5[0]};
    return (any5[1] | any5[0]) ? {1'b0, count6} : 7'd64;
  endfunction

  // CLOCK GATE
  // Every data stage loads on each gated edge. Each value is used one cycle
  // after it is loaded, so only the tag and status need a hold.
  assign combiner_enable = rst
                         | issue_last
                         | (|lane_delay)
                         | total_valid
                         | product_valid
                         | rows_valid
                         | power_valid
                         | res_valid;

  clock_gate u_clock_gate_combiner (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (test_enable),
    .gclk        (combiner_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge combiner_clk) begin
    if (rst) begin
      lane_delay <= 4'd0;
      total_valid <= 1'b0;
      product_valid <= 1'b0;
      rows_valid <= 1'b0;
      power_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      lane_delay <= {lane_delay[2:0], issue_last};
      total_valid <= lane_delay[3];
      product_valid <= total_valid;
      rows_valid <= product_valid;
      power_valid <= rows_valid;
      res_valid <= power_valid;
    end
  end

  // The next query's issue_last comes at least ISSUE_CYCLES cycles later.
  // That is 8 or more, which covers the eight cycles to the result word.
  always_ff @(posedge combiner_clk) begin
    if (issue_last) begin
      tag <= issue_tag;
      status <= issue_status;
    end
  end

  // LANE SUM
  // Carry-save over the lanes, then one 31-bit carry chain
  always_ff @(posedge combiner_clk) begin
    logic [30:0] save_re;
    logic [30:0] carry_re;
    logic [30:0] save_im;
    logic [30:0] carry_im;
    logic [30:0] next_re;
    logic [30:0] next_im;
    save_re = lane_sum_re[0];
    carry_re = lane_sum_re[1];
    save_im = lane_sum_im[0];
    carry_im = lane_sum_im[1];
    for (int lane = 2; lane < LANES; lane++) begin
      next_re = save_re ^ carry_re ^ lane_sum_re[lane];
      carry_re = ((save_re & carry_re) | (save_re & lane_sum_re[lane]) | (carry_re & lane_sum_re[lane])) << 1;
      save_re = next_re;
      next_im = save_im ^ carry_im ^ lane_sum_im[lane];
      carry_im = ((save_im & carry_im) | (save_im & lane_sum_im[lane]) | (carry_im & lane_sum_im[lane])) << 1;
      save_im = next_im;
    end
    total_re <= save_re + carry_re;
    total_im <= save_im + carry_im;
  end

  // MAGNITUDE SQUARE, BYTE PRODUCTS
  // A part x with sign s is squared as |x|^2 = u^2 + s (2 u + 1), where
  // u = x xor s is below 2^30. u is cut into bytes u3..u0, so every product
  // is an unsigned 8x8 multiply.
  always_ff @(posedge combiner_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic [30:0] value;
      logic        sign;
      logic [29:0] magnitude;
      logic [7:0]  u0;
      logic [7:0]  u1;
      logic [7:0]  u2;
      logic [5:0]  u3;
      value = (part == 0) ? total_re : total_im;
      sign = value[30];
      magnitude = value[29:0] ^ {30{sign}};
      u0 = magnitude[7:0];
      u1 = magnitude[15:8];
      u2 = magnitude[23:16];
      u3 = magnitude[29:24];
      square_row[part] <= {12'(u3 * u3), 16'(u2 * u2), 16'(u1 * u1), 16'(u0 * u0)};
      cross_odd_row[part] <= {14'(u2 * u3), 16'(u1 * u2), 16'(u0 * u1)};
      cross_even_row[part] <= {14'(u1 * u3), 16'(u0 * u2)};
      cross_outer[part] <= 14'(u0 * u3);
      correction_row[part] <= sign ? {magnitude, 1'b1} : 31'd0;
    end
  end

  // MAGNITUDE SQUARE, CARRY-SAVE ROWS
  // A cross product u_i u_j counts twice at byte i + j, so its row is placed
  // at bit 8 (i + j) + 1.
  always_ff @(posedge combiner_clk) begin
    logic [9:0][60:0] row;
    logic [1:0][60:0] level1_a;
    logic [1:0][60:0] level1_b;
    logic [1:0][60:0] level1_c;
    logic [1:0][60:0] level2_a;
    logic [1:0][60:0] level2_b;
    logic [1:0][60:0] level3;
    logic [1:0][60:0] level4;
    logic [1:0][60:0] level5;
    for (int part = 0; part < 2; part++) begin
      row[5 * part] = 61'(square_row[part]);
      row[5 * part + 1] = 61'(cross_odd_row[part]) << 9;
      row[5 * part + 2] = 61'(cross_even_row[part]) << 17;
      row[5 * part + 3] = 61'(cross_outer[part]) << 25;
      row[5 * part + 4] = 61'(correction_row[part]);
    end
    level1_a = carry_save(row[0], row[1], row[2]);
    level1_b = carry_save(row[3], row[4], row[5]);
    level1_c = carry_save(row[6], row[7], row[8]);
    level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
    level3 = carry_save(level2_a[0], level2_a[1], level2_b[0]);
    level4 = carry_save(level3[0], level3[1], level2_b[1]);
    level5 = carry_save(level4[0], level4[1], row[9]);
    power_save <= level5[0];
    power_carry <= level5[1];
  end

  // MAGNITUDE SQUARE, CARRY CHAIN
  always_ff @(posedge combiner_clk) begin
    power <= power_save + power_carry;
  end

  // RESULT FORMAT
  // Shifting left by the leading-zero count puts bit floor(log2 M) at bit 63,
  // so bits 63..48 are M >> (floor(log2 M) - 15).
  assign leading_zeros = count_leading_zeros({3'b000, power});
  assign power_normalized = {3'b000, power} << leading_zeros[5:0];
  assign power_small = ~|power[60:16];
  assign mantissa = power_small ? power[15:0] : power_normalized[63:48];
  assign exponent = power_small ? 6'd0 : 6'd48 - leading_zeros[5:0];

  always_ff @(posedge combiner_clk) begin
    res_word[31:24] <= tag;
    res_word[23:22] <= status;
    res_word[21:16] <= (status == 2'd0) ? exponent : 6'd0;
    res_word[15:0] <= (status == 2'd0) ? mantissa : 16'd0;
  end

endmodule

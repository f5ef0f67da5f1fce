// Report store of two copies of eight banks, with its write queue and channel read pipeline.
module report_store (
  input  logic        clk,
  input  logic        rst,

  // QUERY PORT
  input  logic        query_read,
  input  logic [5:0]  query_user_a,
  input  logic        query_layer_a,
  input  logic [5:0]  query_user_b,
  input  logic        query_layer_b,
  input  logic [3:0]  query_subband,
  output logic [63:0] word_a,
  output logic [63:0] word_b,

  // WRITE PORT
  input  logic        write_valid,
  input  logic        write_beam,
  input  logic [5:0]  write_user,
  input  logic        write_layer,
  input  logic [3:0]  write_subband,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic        write_ready,
  output logic        write_done,

  // SYNTHESIZER PORT
  input  logic        syn_store_req,
  input  logic [5:0]  syn_store_user,
  input  logic        syn_store_layer,
  input  logic [3:0]  syn_store_subband,
  output logic        syn_store_gnt,
  output logic        syn_store_rvalid,
  output logic [63:0] syn_store_rdata
);

  // WRITE QUEUE
  // The beam table holds an identical copy of this queue's control. Both
  // tables take and retire every write of the stream in the same cycle, so
  // the stream stays in order across the two tables.
  logic        head_valid;
  logic        head_beam;
  logic [2:0]  head_bank;
  logic [7:0]  head_address;
  logic [63:0] head_data;
  logic        head_last;
  logic        skid_valid;
  logic        skid_beam;
  logic [2:0]  skid_bank;
  logic [7:0]  skid_address;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        push;
  logic        head_blocked;
  logic        pop;
  logic        store_write;

  assign write_ready = !skid_valid;
  assign push = write_valid & write_ready;

  // A query read takes both beam-table macros and one bank in each copy
  assign head_blocked = query_read
                      & (head_beam | (query_user_a[5:3] == head_bank) | (query_user_b[5:3] == head_bank));
  assign pop = head_valid & !head_blocked;
  assign store_write = pop & !head_beam;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!head_valid | pop) begin
      head_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid | pop) begin
      if (skid_valid) begin
        head_beam <= skid_beam;
        head_bank <= skid_bank;
        head_address <= skid_address;
        head_data <= skid_data;
        head_last <= skid_last;
      end else if (push) begin
        head_beam <= write_beam;
        head_bank <= write_user[5:3];
        head_address <= {write_user[2:0], write_layer, write_subband};
        head_data <= write_data;
        head_last <= write_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push & head_valid & !pop) begin
      skid_beam <= write_beam;
      skid_bank <= write_user[5:3];
      skid_address <= {write_user[2:0], write_layer, write_subband};
      skid_data <= write_data;
      skid_last <= write_last;
    end
  end

  // COMPLETION
  // Raised as the last write of a report enters the macro input flops. The
  // macros take it at the next edge, the same edge at which the unpacker
  // sets valid, so a query decoded after valid rises reads the new report.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_done <= 1'b0;
    end else begin
      write_done <= store_write & head_last;
    end
  end

  // SYNTHESIZER GRANT
  // The synthesizer shares the copy-1 read path with user B, so it waits in
  // every query cycle, and while the head write takes the bank it asks for.
  assign syn_store_gnt = syn_store_req
                       & !query_read
                       & !(head_valid & !head_beam & (head_bank == syn_store_user[5:3]));

  logic [4:0] synth_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      synth_stage <= '0;
    end else begin
      synth_stage <= {synth_stage[3:0], syn_store_gnt};
    end
  end

  assign syn_store_rvalid = synth_stage[4];

  // BANKS
  logic [7:0]  bank_loaded0;
  logic [7:0]  bank_loaded1;
  logic [63:0] bank_data0 [8];
  logic [63:0] bank_data1 [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        hit0;
    logic        hit1;
    logic        hit_synth;
    logic        head_here;
    logic        write_here;
    logic        write;
    logic [63:0] wdata;
    logic        enable0;
    logic [7:0]  address0;
    logic [63:0] rdata0;
    logic        reading0;
    logic        loaded0;
    logic [63:0] data0;
    logic        enable1;
    logic [7:0]  address1;
    logic [63:0] rdata1;
    logic        reading1;
    logic        loaded1;
    logic [63:0] data1;

    assign hit0 = query_read & (query_user_a[5:3] == 3'(bank));
    assign hit1 = query_read & (query_user_b[5:3] == 3'(bank));
    assign hit_synth = syn_store_gnt & (syn_store_user[5:3] == 3'(bank));
    assign head_here = head_valid & !head_beam & (head_bank == 3'(bank));
    assign write_here = store_write & (head_bank == 3'(bank));

    // MACRO INPUT FLOPS
    // Both copies of the bank take every write in the same cycle and face
    // each other across the channel, so they share the write enable and
    // write data flops.
    always_ff @(posedge clk) begin
      if (rst) begin
        write <= 1'b0;
        enable0 <= 1'b0;
        enable1 <= 1'b0;
      end else begin
        write <= write_here;
        enable0 <= hit0 | write_here;
        enable1 <= hit1 | hit_synth | write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (hit0) begin
        address0 <= {query_user_a[2:0], query_layer_a, query_subband};
      end else if (write_here) begin
        address0 <= head_address;
      end
    end

    always_ff @(posedge clk) begin
      if (hit1) begin
        address1 <= {query_user_b[2:0], query_layer_b, query_subband};
      end else if (write_here) begin
        address1 <= head_address;
      end else if (hit_synth) begin
        address1 <= {syn_store_user[2:0], syn_store_layer, syn_store_subband};
      end
    end

    // The write data follow the head whenever it is bound for this bank,
    // which keeps the late query compare off the 64-bit load enables.
    always_ff @(posedge clk) begin
      if (head_here) begin
        wdata <= head_data;
      end
    end

    sram_256x64 u_copy0 (
      .clk   (clk),
      .ce    (enable0),
      .we    (write),
      .addr  (address0),
      .wdata (wdata),
      .rdata (rdata0)
    );

    sram_256x64 u_copy1 (
      .clk   (clk),
      .ce    (enable1),
      .we    (write),
      .addr  (address1),
      .wdata (wdata),
      .rdata (rdata1)
    );

    // READ DATA AT THE MACRO PINS
    always_ff @(posedge clk) begin
      if (rst) begin
        reading0 <= 1'b0;
        loaded0 <= 1'b0;
        reading1 <= 1'b0;
        loaded1 <= 1'b0;
      end else begin
        reading0 <= enable0 & !write;
        loaded0 <= reading0;
        reading1 <= enable1 & !write;
        loaded1 <= reading1;
      end
    end

    // The flag chain marks fresh data, so the data flops load in every cycle
    always_ff @(posedge clk) begin
      data0 <= rdata0;
      data1 <= rdata1;
    end

    assign bank_loaded0[bank] = loaded0;
    assign bank_loaded1[bank] = loaded1;
    assign bank_data0[bank] = data0;
    assign bank_data1[bank] = data1;
  end

  // CHANNEL BANK SELECT
  logic [3:0]  channel_loaded0;
  logic [3:0]  channel_loaded1;
  logic [63:0] channel_data0 [4];
  logic [63:0] channel_data1 [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic        loaded0;
    logic        loaded1;
    logic [63:0] data0;
    logic [63:0] data1;

    always_ff @(posedge clk) begin
      if (rst) begin
        loaded0 <= 1'b0;
        loaded1 <= 1'b0;
      end else begin
        loaded0 <= bank_loaded0[2 * channel] | bank_loaded0[2 * channel + 1];
        loaded1 <= bank_loaded1[2 * channel] | bank_loaded1[2 * channel + 1];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_loaded0[2 * channel + 1]) begin
        data0 <= bank_data0[2 * channel + 1];
      end else begin
        data0 <= bank_data0[2 * channel];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_loaded1[2 * channel + 1]) begin
        data1 <= bank_data1[2 * channel + 1];
      end else begin
        data1 <= bank_data1[2 * channel];
      end
    end

    assign channel_loaded0[channel] = loaded0;
    assign channel_loaded1[channel] = loaded1;
    assign channel_data0[channel] = data0;
    assign channel_data1[channel] = data1;
  end

  // NORTH BAND SELECT
  // At most one channel of each copy holds fresh data in any cycle
  logic [63:0] north0;
  logic [63:0] north1;

  always_comb begin
    north0 = '0;
    north1 = '0;
    for (int channel = 0; channel < 4; channel++) begin
      north0 = north0 | (channel_data0[channel] & {64{channel_loaded0[channel]}});
      north1 = north1 | (channel_data1[channel] & {64{channel_loaded1[channel]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|channel_loaded0) begin
      word_a <= north0;
    end
  end

  always_ff @(posedge clk) begin
    if (|channel_loaded1) begin
      word_b <= north1;
    end
  end

  assign syn_store_rdata = word_b;

endmodule

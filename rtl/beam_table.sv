// Beam-index table of two single-port copies, with its write queue and read pipeline.
module beam_table (
  input  logic        clk,
  input  logic        rst,

  // QUERY PORT
  input  logic        query_read,
  input  logic [5:0]  query_user_a,
  input  logic        query_layer_a,
  input  logic [5:0]  query_user_b,
  input  logic        query_layer_b,
  output logic [63:0] beams_a,
  output logic [63:0] beams_b,

  // WRITE PORT
  input  logic        write_valid,
  input  logic        write_beam,
  input  logic [5:0]  write_user,
  input  logic        write_layer,
  input  logic [46:0] write_data,
  output logic        write_ready,

  // SYNTHESIZER PORT
  input  logic        syn_beam_req,
  input  logic [6:0]  syn_beam_addr,
  output logic        syn_beam_gnt,
  output logic        syn_beam_rvalid,
  output logic [63:0] syn_beam_rdata
);

  // WRITE QUEUE
  // The control is an identical copy of the report store's queue, so both
  // tables take and retire every write of the stream in the same cycle.
  // Store writes pass through here only as control.
  logic        head_valid;
  logic        head_beam;
  logic [2:0]  head_bank;
  logic [6:0]  head_address;
  logic [46:0] head_data;
  logic        skid_valid;
  logic        skid_beam;
  logic [2:0]  skid_bank;
  logic [6:0]  skid_address;
  logic [46:0] skid_data;
  logic        push;
  logic        head_blocked;
  logic        pop;
  logic        beam_write;

  assign write_ready = !skid_valid;
  assign push = write_valid & write_ready;

  // A query read takes both beam-table macros and one bank in each copy of the store
  assign head_blocked = query_read
                      & (head_beam | (query_user_a[5:3] == head_bank) | (query_user_b[5:3] == head_bank));
  assign pop = head_valid & !head_blocked;
  assign beam_write = pop & head_beam;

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
      end else if (push) begin
        head_beam <= write_beam;
        head_bank <= write_user[5:3];
        head_address <= {write_user, write_layer};
        head_data <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push & head_valid & !pop) begin
      skid_beam <= write_beam;
      skid_bank <= write_user[5:3];
      skid_address <= {write_user, write_layer};
      skid_data <= write_data;
    end
  end

  // SYNTHESIZER GRANT
  // The synthesizer shares the copy-1 read path with user B
  assign syn_beam_gnt = syn_beam_req & !query_read & !(head_valid & head_beam);

  logic [4:0] synth_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      synth_stage <= '0;
    end else begin
      synth_stage <= {synth_stage[3:0], syn_beam_gnt};
    end
  end

  assign syn_beam_rvalid = synth_stage[4];

  // MACRO INPUT FLOPS
  // Both copies take every write in the same cycle, so they share the write
  // enable and write data flops.
  logic        write;
  logic [46:0] wdata;
  logic        enable0;
  logic [6:0]  address0;
  logic        enable1;
  logic [6:0]  address1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
      enable0 <= 1'b0;
      enable1 <= 1'b0;
    end else begin
      write <= beam_write;
      enable0 <= query_read | beam_write;
      enable1 <= query_read | beam_write | syn_beam_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (query_read) begin
      address0 <= {query_user_a, query_layer_a};
    end else if (beam_write) begin
      address0 <= head_address;
    end
  end

  always_ff @(posedge clk) begin
    if (query_read) begin
      address1 <= {query_user_b, query_layer_b};
    end else if (beam_write) begin
      address1 <= head_address;
    end else if (syn_beam_gnt) begin
      address1 <= syn_beam_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid & head_beam) begin
      wdata <= head_data;
    end
  end

  // MACROS
  // Bits 63:47 of a stored word are zero
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  sram_128x64 u_copy0 (
    .clk   (clk),
    .ce    (enable0),
    .we    (write),
    .addr  (address0),
    .wdata ({17'b0, wdata}),
    .rdata (rdata0)
  );

  sram_128x64 u_copy1 (
    .clk   (clk),
    .ce    (enable1),
    .we    (write),
    .addr  (address1),
    .wdata ({17'b0, wdata}),
    .rdata (rdata1)
  );

  // READ PIPELINE
  // Read data are registered at the macro pins, then delayed twice to line
  // up with the report store's channel and north-band stages. The flag
  // chain marks fresh data, so only the last stage needs a load enable.
  logic        reading0;
  logic        loaded0;
  logic        relayed0;
  logic [63:0] data0;
  logic [63:0] relay0;
  logic        reading1;
  logic        loaded1;
  logic        relayed1;
  logic [63:0] data1;
  logic [63:0] relay1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading0 <= 1'b0;
      loaded0 <= 1'b0;
      relayed0 <= 1'b0;
      reading1 <= 1'b0;
      loaded1 <= 1'b0;
      relayed1 <= 1'b0;
    end else begin
      reading0 <= enable0 & !write;
      loaded0 <= reading0;
      relayed0 <= loaded0;
      reading1 <= enable1 & !write;
      loaded1 <= reading1;
      relayed1 <= loaded1;
    end
  end

  always_ff @(posedge clk) begin
    data0 <= rdata0;
    relay0 <= data0;
    if (relayed0) begin
      beams_a <= relay0;
    end
  end

  always_ff @(posedge clk) begin
    data1 <= rdata1;
    relay1 <= data1;
    if (relayed1) begin
      beams_b <= relay1;
    end
  end

  assign syn_beam_rdata = beams_b;

endmodule

// In-order result queue and the result register at the north pins.
module result_buffer (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  // RESULTS FROM THE COMBINER
  input  logic        res_valid,
  input  logic [31:0] res_word,

  // NORTH RESULT PORT
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,

  // EVENTS AND STATUS
  output logic        ev_result,
  output logic        ev_result_stale,
  output logic        result_empty
);

  localparam int SKID_DEPTH = 4;
  localparam int FIFO_POINTER_BITS = 9;  // 512 entries over two 256-word macros

  // STATE
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;
  logic [FIFO_POINTER_BITS:0]   fifo_count;
  logic                         read_stage1;
  logic                         read_stage2;
  logic                         read_stage3;
  logic                         read_bank1;
  logic                         read_bank2;
  logic                         read_bank3;
  logic [31:0]                  skid_entry [SKID_DEPTH];
  logic [1:0]                   skid_write_index;
  logic [1:0]                   skid_read_index;
  logic [2:0]                   skid_count;

  // OCCUPANCY
  // Words held counts the skid buffer and every read still on its way to
  // it. A read is issued only while fewer than five are held, and the fifth
  // word waits in its macro's read register until the skid buffer has room,
  // so the skid buffer never overflows and a word can leave every cycle.
  logic [2:0] words_held;
  logic       buffer_idle;
  logic       skid_nonempty;

  assign words_held = skid_count
                    + 3'(read_stage1)
                    + 3'(read_stage2)
                    + 3'(read_stage3);
  assign skid_nonempty = (skid_count != 3'd0);
  assign buffer_idle = (fifo_count == '0) & (words_held == 3'd0);

  // WRITE AND READ REQUESTS
  // The direct path is taken only when nothing older is held anywhere, so a
  // direct result can never overtake a queued one.
  logic direct;
  logic fifo_write;
  logic fifo_read;
  logic write_bank;
  logic read_bank;

  assign direct = res_valid & buffer_idle & !result_valid;
  assign fifo_write = res_valid & !direct;
  assign write_bank = write_pointer[0];
  assign read_bank = read_pointer[0];

  // A write and a read on one macro: the write is performed, the read waits.
  assign fifo_read = (fifo_count != '0)
                   & (words_held <= 3'(SKID_DEPTH))
                   & !(fifo_write & (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + FIFO_POINTER_BITS'(fifo_write);
      read_pointer <= read_pointer + FIFO_POINTER_BITS'(fifo_read);
      fifo_count <= fifo_count + (FIFO_POINTER_BITS + 1)'(fifo_write)
                               - (FIFO_POINTER_BITS + 1)'(fifo_read);
    end
  end

  // MACRO INPUT REGISTERS
  logic        bank_ce [2];
  logic        bank_we [2];
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] bank_read_register [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= (fifo_write & (write_bank == 1'(bank)))
                       | (fifo_read & (read_bank == 1'(bank)));
        bank_we[bank] <= fifo_write & (write_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fifo_write && (write_bank == 1'(bank))) begin
        bank_addr[bank] <= write_pointer[FIFO_POINTER_BITS-1:1];
        bank_wdata[bank] <= res_word;
      end else if (fifo_read && (read_bank == 1'(bank))) begin
        bank_addr[bank] <= read_pointer[FIFO_POINTER_BITS-1:1];
      end
    end
  end

  // MACROS
  sram_256x32 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // READ PIPELINE
  // Stage 1 is the macro access, stage 2 the read register next to the
  // macro, stage 3 the bank select into the skid buffer.
  logic skid_push;

  assign skid_push = read_stage3 & (skid_count < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      read_stage1 <= fifo_read;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2 | (read_stage3 & !skid_push);
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_bank;
    read_bank2 <= read_bank1;
    if (read_stage2) begin
      read_bank3 <= read_bank2;
    end
  end

  // A macro's read register loads only after a read of that macro, so a word
  // waiting in stage 3 stays put.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_stage2 && (read_bank2 == 1'(bank))) begin
        bank_read_register[bank] <= bank_rdata[bank];
      end
    end
  end

  // SKID BUFFER
  logic        pop_when_ready;
  logic        pop_when_held;
  logic [31:0] skid_head;
  logic [1:0]  read_index_when_ready;
  logic [1:0]  read_index_when_held;
  logic [2:0]  count_when_ready;
  logic [2:0]  count_when_held;

  assign skid_head = skid_entry[skid_read_index];
  assign pop_when_ready = skid_nonempty;
  assign pop_when_held = skid_nonempty & !result_valid;

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write_index] <= read_bank3 ? bank_read_register[1] : bank_read_register[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_index <= 2'd0;
    end else begin
      skid_write_index <= skid_write_index + 2'(skid_push);
    end
  end

  assign read_index_when_ready = rst ? 2'd0 : skid_read_index + 2'(pop_when_ready);
  assign read_index_when_held = rst ? 2'd0 : skid_read_index + 2'(pop_when_held);
  assign count_when_ready = rst ? 3'd0 : skid_count + 3'(skid_push) - 3'(pop_when_ready);
  assign count_when_held = rst ? 3'd0 : skid_count + 3'(skid_push) - 3'(pop_when_held);

  // RESULT REGISTER
  // result_ready selects between two prepared next states, so it passes
  // through one level of logic before these flops and the skid read state.
  logic        candidate_valid;
  logic [31:0] candidate_data;
  logic        valid_when_ready;
  logic        valid_when_held;
  logic [31:0] data_when_held;

  assign candidate_valid = skid_nonempty | direct;
  assign candidate_data = skid_nonempty ? skid_head : res_word;
  assign valid_when_ready = candidate_valid & !rst_port;
  assign valid_when_held = (result_valid | candidate_valid) & !rst_port;
  assign data_when_held = result_valid ? result_data : candidate_data;

  result_port u_result_port (
    .clk                   (clk),
    .result_ready          (result_ready),
    .valid_when_ready      (valid_when_ready),
    .valid_when_held       (valid_when_held),
    .data_when_ready       (candidate_data),
    .data_when_held        (data_when_held),
    .read_index_when_ready (read_index_when_ready),
    .read_index_when_held  (read_index_when_held),
    .count_when_ready      (count_when_ready),
    .count_when_held       (count_when_held),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .skid_read_index       (skid_read_index),
    .skid_count            (skid_count)
  );

  // EVENTS
  // The transfer is counted one cycle late from a copy of result_ready, to
  // keep the pin's load to the flops above.
  logic ready_sampled;
  logic valid_sampled;
  logic stale_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_sampled <= 1'b0;
    end else begin
      valid_sampled <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_sampled <= result_ready;
    stale_sampled <= (result_data[23:22] != 2'd0);
  end

  assign ev_result = ready_sampled & valid_sampled;
  assign ev_result_stale = ev_result & stale_sampled;
  assign result_empty = buffer_idle & !result_valid;

endmodule

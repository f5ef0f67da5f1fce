// Type II CSI reconstructor and pairing correlator, top level.
module csi_engine
  import csi_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // REPORT INGEST, WEST
  input  logic        report_valid,
  input  logic        report_first,
  input  logic        report_last,
  input  logic [63:0] report_data,
  output logic        report_ready,

  // QUERY AND RESULT, NORTH
  input  logic        query_valid,
  input  logic [31:0] query_data,
  output logic        query_ready,
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,

  // PORT WEIGHTS, EAST
  output logic        weight_valid,
  output logic [47:0] weight_data,
  input  logic        weight_ready,

  // AHB-LITE, SOUTH
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // read only by the chains stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched into the placed design, which drives these.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_port;
  logic core_rst;
  logic hclk_rst_port;
  logic hclk_rst;

  reset_sync u_rst_sync_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_port    (core_rst_port),
    .rst_logic   (core_rst)
  );

  reset_sync u_rst_sync_hclk (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .test_mode   (test_mode),
    .rst_port    (hclk_rst_port),
    .rst_logic   (hclk_rst)
  );

  // CONTROL
  logic query_enable;
  logic ingest_enable;
  logic synth_enable;

  // USER STATE
  logic [USERS-1:0] user_valid;
  logic [USERS-1:0] user_updating;
  logic [USERS-1:0] user_rank2;
  logic [5:0]       completing_user;
  logic             update_start;
  logic [5:0]       update_start_user;

  // EVENTS AND STATUS
  logic       ev_report_done;
  logic       ev_report_bad;
  logic       ev_word_discarded;
  logic       ev_query;
  logic       ev_result;
  logic       ev_result_stale;
  logic       ev_weight;
  logic       err_truncated;
  logic       err_malformed;
  logic       err_bad_subband;
  logic       unpacker_busy;
  logic       synth_busy;
  logic       result_empty;
  logic [9:0] outstanding;

  // REPORT UNPACKER
  logic        write_valid;
  logic        write_beam;
  logic [5:0]  write_user;
  logic        write_layer;
  logic [3:0]  write_subband;
  logic [63:0] write_data;
  logic        write_last;
  logic        store_write_ready;
  logic        beam_write_ready;
  logic        write_done;

  report_unpacker u_report_unpacker (
    .clk               (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .ingest_enable     (ingest_enable),
    .report_valid      (report_valid),
    .report_first      (report_first),
    .report_last       (report_last),
    .report_data       (report_data),
    .report_ready      (report_ready),
    .write_valid       (write_valid),
    .write_beam        (write_beam),
    .write_user        (write_user),
    .write_layer       (write_layer),
    .write_subband     (write_subband),
    .write_data        (write_data),
    .write_last        (write_last),
    .store_write_ready (store_write_ready),
    .beam_write_ready  (beam_write_ready),
    .write_done        (write_done),
    .user_valid        (user_valid),
    .user_updating     (user_updating),
    .user_rank2        (user_rank2),
    .completing_user   (completing_user),
    .update_start      (update_start),
    .update_start_user (update_start_user),
    .ev_report_done    (ev_report_done),
    .ev_report_bad     (ev_report_bad),
    .ev_word_discarded (ev_word_discarded),
    .err_truncated     (err_truncated),
    .err_malformed     (err_malformed),
    .unpacker_busy     (unpacker_busy)
  );

  // TABLES
  logic        query_read;
  logic [5:0]  query_user_a;
  logic        query_layer_a;
  logic [5:0]  query_user_b;
  logic        query_layer_b;
  logic [3:0]  query_subband;
  logic [63:0] word_a;
  logic [63:0] word_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] beams_a;                 // the query path uses the beam indices in bits 19:0
  logic [63:0] beams_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        syn_store_req;
  logic [5:0]  syn_store_user;
  logic        syn_store_layer;
  logic [3:0]  syn_store_subband;
  logic        syn_store_gnt;
  logic        syn_store_rvalid;
  logic [63:0] syn_store_rdata;
  logic        syn_beam_req;
  logic [6:0]  syn_beam_addr;
  logic        syn_beam_gnt;
  logic        syn_beam_rvalid;
  logic [63:0] syn_beam_rdata;

  report_store u_report_store (
    .clk               (core_clk),
    .rst               (core_rst),
    .query_read        (query_read),
    .query_user_a      (query_user_a),
    .query_layer_a     (query_layer_a),
    .query_user_b      (query_user_b),
    .query_layer_b     (query_layer_b),
    .query_subband     (query_subband),
    .word_a            (word_a),
    .word_b            (word_b),
    .write_valid       (write_valid),
    .write_beam        (write_beam),
    .write_user        (write_user),
    .write_layer       (write_layer),
    .write_subband     (write_subband),
    .write_data        (write_data),
    .write_last        (write_last),
    .write_ready       (store_write_ready),
    .write_done        (write_done),
    .syn_store_req     (syn_store_req),
    .syn_store_user    (syn_store_user),
    .syn_store_layer   (syn_store_layer),
    .syn_store_subband (syn_store_subband),
    .syn_store_gnt     (syn_store_gnt),
    .syn_store_rvalid  (syn_store_rvalid),
    .syn_store_rdata   (syn_store_rdata)
  );

  beam_table u_beam_table (
    .clk             (core_clk),
    .rst             (core_rst),
    .query_read      (query_read),
    .query_user_a    (query_user_a),
    .query_layer_a   (query_layer_a),
    .query_user_b    (query_user_b),
    .query_layer_b   (query_layer_b),
    .beams_a         (beams_a),
    .beams_b         (beams_b),
    .write_valid     (write_valid),
    .write_beam      (write_beam),
    .write_user      (write_user),
    .write_layer     (write_layer),
    .write_data      (write_data[46:0]),
    .write_ready     (beam_write_ready),
    .syn_beam_req    (syn_beam_req),
    .syn_beam_addr   (syn_beam_addr),
    .syn_beam_gnt    (syn_beam_gnt),
    .syn_beam_rvalid (syn_beam_rvalid),
    .syn_beam_rdata  (syn_beam_rdata)
  );

  // QUERY FRONT END
  logic        bundle_valid;
  logic [7:0]  bundle_tag;
  logic [1:0]  bundle_status;
  logic [63:0] bundle_word_a;
  logic [63:0] bundle_word_b;
  logic [19:0] bundle_beams_a;
  logic [19:0] bundle_beams_b;

  query_front_end u_query_front_end (
    .clk             (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .query_valid     (query_valid),
    .query_data      (query_data),
    .query_ready     (query_ready),
    .query_enable    (query_enable),
    .user_valid      (user_valid),
    .user_updating   (user_updating),
    .user_rank2      (user_rank2),
    .query_read      (query_read),
    .query_user_a    (query_user_a),
    .query_layer_a   (query_layer_a),
    .query_user_b    (query_user_b),
    .query_layer_b   (query_layer_b),
    .query_subband   (query_subband),
    .word_a          (word_a),
    .word_b          (word_b),
    .beams_a         (beams_a[19:0]),
    .beams_b         (beams_b[19:0]),
    .bundle_valid    (bundle_valid),
    .bundle_tag      (bundle_tag),
    .bundle_status   (bundle_status),
    .bundle_word_a   (bundle_word_a),
    .bundle_word_b   (bundle_word_b),
    .bundle_beams_a  (bundle_beams_a),
    .bundle_beams_b  (bundle_beams_b),
    .result_taken    (ev_result),
    .outstanding     (outstanding),
    .ev_query        (ev_query),
    .err_bad_subband (err_bad_subband)
  );

  // DATAPATH
  logic [7:0][15:0]       coef_a;
  logic [7:0][15:0]       coef_b;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][15:0] lane_coef_a;
  logic [LANES-1:0][15:0] lane_overlap;
  logic [LANES-1:0][15:0] lane_coef_b;
  logic                   issue_last;
  logic [7:0]             issue_tag;
  logic [1:0]             issue_status;
  logic [LANES-1:0][30:0] lane_sum_re;
  logic [LANES-1:0][30:0] lane_sum_im;
  logic                   res_valid;
  logic [31:0]            res_word;

  dequantizer u_dequantizer (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .bundle_valid  (bundle_valid),
    .bundle_status (bundle_status),
    .bundle_word_a (bundle_word_a),
    .bundle_word_b (bundle_word_b),
    .coef_a        (coef_a),
    .coef_b        (coef_b)
  );

  overlap_kernel u_overlap_kernel (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .bundle_valid   (bundle_valid),
    .bundle_tag     (bundle_tag),
    .bundle_status  (bundle_status),
    .bundle_beams_a (bundle_beams_a),
    .bundle_beams_b (bundle_beams_b),
    .coef_a         (coef_a),
    .coef_b         (coef_b),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_coef_a    (lane_coef_a),
    .lane_overlap   (lane_overlap),
    .lane_coef_b    (lane_coef_b),
    .issue_last     (issue_last),
    .issue_tag      (issue_tag),
    .issue_status   (issue_status)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    correlator_lane u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_enable (scan_en),
      .term_valid  (lane_valid[i]),
      .term_first  (lane_first[i]),
      .coef_a      (lane_coef_a[i]),
      .overlap     (lane_overlap[i]),
      .coef_b      (lane_coef_b[i]),
      .sum_re      (lane_sum_re[i]),
      .sum_im      (lane_sum_im[i])
    );
  end

  lane_combiner u_lane_combiner (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .lane_sum_re  (lane_sum_re),
    .lane_sum_im  (lane_sum_im),
    .issue_last   (issue_last),
    .issue_tag    (issue_tag),
    .issue_status (issue_status),
    .res_valid    (res_valid),
    .res_word     (res_word)
  );

  // RESULT BUFFER
  result_buffer u_result_buffer (
    .clk             (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .res_valid       (res_valid),
    .res_word        (res_word),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_ready    (result_ready),
    .ev_result       (ev_result),
    .ev_result_stale (ev_result_stale),
    .result_empty    (result_empty)
  );

  // EIGENVECTOR SYNTHESIZER
  eigen_synthesizer u_eigen_synthesizer (
    .clk               (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .user_valid        (user_valid),
    .user_updating     (user_updating),
    .user_rank2        (user_rank2),
    .report_complete      (write_done),
    .report_complete_user (completing_user),
    .update_start      (update_start),
    .update_start_user (update_start_user),
    .synth_enable      (synth_enable),
    .syn_store_req     (syn_store_req),
    .syn_store_user    (syn_store_user),
    .syn_store_layer   (syn_store_layer),
    .syn_store_subband (syn_store_subband),
    .syn_store_gnt     (syn_store_gnt),
    .syn_store_rvalid  (syn_store_rvalid),
    .syn_store_rdata   (syn_store_rdata),
    .syn_beam_req      (syn_beam_req),
    .syn_beam_addr     (syn_beam_addr),
    .syn_beam_gnt      (syn_beam_gnt),
    .syn_beam_rvalid   (syn_beam_rvalid),
    .syn_beam_rdata    (syn_beam_rdata),
    .weight_valid      (weight_valid),
    .weight_data       (weight_data),
    .weight_ready      (weight_ready),
    .ev_weight         (ev_weight),
    .synth_busy        (synth_busy)
  );

  // REGISTERS
  logic        reg_req;
  logic [11:2] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .rst_port   (hclk_rst_port),
    .rst        (hclk_rst),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .reg_req    (reg_req),
    .reg_addr   (reg_addr),
    .reg_write  (reg_write),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  core_regs u_core_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .reg_req           (reg_req),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ev_report_done    (ev_report_done),
    .ev_report_bad     (ev_report_bad),
    .ev_word_discarded (ev_word_discarded),
    .ev_query          (ev_query),
    .ev_result         (ev_result),
    .ev_result_stale   (ev_result_stale),
    .ev_weight         (ev_weight),
    .err_truncated     (err_truncated),
    .err_malformed     (err_malformed),
    .err_discarded     (ev_word_discarded),
    .err_bad_subband   (err_bad_subband),
    .synth_busy        (synth_busy),
    .unpacker_busy     (unpacker_busy),
    .result_empty      (result_empty),
    .outstanding       (outstanding),
    .user_valid        (user_valid),
    .user_updating     (user_updating),
    .query_enable      (query_enable),
    .ingest_enable     (ingest_enable),
    .synth_enable      (synth_enable)
  );

endmodule

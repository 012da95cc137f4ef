// DOWNY-VQM top: VOQ credit accounting and request manager of one ingress pipeline
module downy_vqm #(
  parameter int NUM_BANKS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [10:0] enq_voq,
  input  logic [13:0] enq_len,
  input  logic        enq_cfg,
  input  logic [2:0]  enq_op,
  input  logic [63:0] enq_data,

  input  logic        deq_valid,
  output logic        deq_ready,
  input  logic [10:0] deq_voq,
  input  logic [13:0] deq_len,

  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [10:0] grant_voq,
  input  logic [15:0] grant_credits,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [10:0] req_voq,

  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [1:0]  stat_kind,
  output logic [10:0] stat_voq,
  output logic        stat_on,
  output logic [63:0] stat_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int WORDS = 2048 / NUM_BANKS;
  localparam int INDEX_BITS = $clog2(WORDS);
  localparam int GROUP_BANKS = NUM_BANKS / 2;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets and domain handshakes
  logic core_rst;
  logic core_run;
  logic core_fifo_rst;
  logic fab_flush;
  logic fab_rst;
  logic fab_run;
  logic fab_fifo_rst;
  logic core_init_done;

  vqm_reset u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .core_init_done (core_init_done),
    .core_rst       (core_rst),
    .core_run       (core_run),
    .core_fifo_rst  (core_fifo_rst),
    .fab_flush      (fab_flush),
    .fab_rst        (fab_rst),
    .fab_run        (fab_run),
    .fab_fifo_rst   (fab_fifo_rst)
  );

  // Fabric-domain ports
  logic        grant_wr_valid;
  logic        grant_wr_ready;
  logic [26:0] grant_wr_data;
  logic        req_rd_valid;
  logic        req_rd_ready;
  logic [10:0] req_rd_data;

  vqm_fabric u_fabric (
    .clk            (fab_clk),
    .rst            (fab_rst),
    .run            (fab_run),
    .scan_en        (scan_en),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_voq      (grant_voq),
    .grant_credits  (grant_credits),
    .grant_wr_valid (grant_wr_valid),
    .grant_wr_ready (grant_wr_ready),
    .grant_wr_data  (grant_wr_data),
    .req_rd_valid   (req_rd_valid),
    .req_rd_ready   (req_rd_ready),
    .req_rd_data    (req_rd_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_voq        (req_voq)
  );

  // Grant crossing, fabric to core
  logic        grant_rd_valid;
  logic        grant_rd_ready;
  logic [26:0] grant_rd_data;

  vqm_async_fifo #(
    .WIDTH (27),
    .DEPTH (8)
  ) u_grant_fifo (
    .wr_clk   (fab_clk),
    .wr_rst   (fab_fifo_rst),
    .wr_valid (grant_wr_valid),
    .wr_ready (grant_wr_ready),
    .wr_data  (grant_wr_data),
    .rd_clk   (core_clk),
    .rd_rst   (core_fifo_rst),
    .rd_valid (grant_rd_valid),
    .rd_ready (grant_rd_ready),
    .rd_data  (grant_rd_data)
  );

  // Request crossing, core to fabric
  logic        req_wr_valid;
  logic        req_wr_ready;
  logic [10:0] req_wr_data;

  vqm_async_fifo #(
    .WIDTH (11),
    .DEPTH (8)
  ) u_req_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_fifo_rst),
    .wr_valid (req_wr_valid),
    .wr_ready (req_wr_ready),
    .wr_data  (req_wr_data),
    .rd_clk   (fab_clk),
    .rd_rst   (fab_fifo_rst),
    .rd_valid (req_rd_valid),
    .rd_ready (req_rd_ready),
    .rd_data  (req_rd_data)
  );

  // Event crossbar
  logic [NUM_BANKS-1:0] bank_enq_valid;
  logic [10:0]          bank_enq_voq;
  logic [13:0]          bank_enq_len;
  logic                 bank_enq_cfg;
  logic [NUM_BANKS-1:0] bank_enq_pop;
  logic [NUM_BANKS-1:0] bank_deq_valid;
  logic [10:0]          bank_deq_voq;
  logic [13:0]          bank_deq_len;
  logic [NUM_BANKS-1:0] bank_deq_pop;
  logic [NUM_BANKS-1:0] bank_grant_valid;
  logic [10:0]          bank_grant_voq;
  logic [15:0]          bank_grant_credits;
  logic                 bank_grant_stale;
  logic [NUM_BANKS-1:0] bank_grant_pop;
  logic                 cfg_start;
  logic [2:0]           cfg_start_op;
  logic [10:0]          cfg_start_addr;
  logic [63:0]          cfg_start_data;
  logic                 cfg_busy;

  vqm_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk              (core_clk),
    .rst              (core_rst),
    .run              (core_run),
    .fab_flush        (fab_flush),
    .scan_en          (scan_en),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_voq          (enq_voq),
    .enq_len          (enq_len),
    .enq_cfg          (enq_cfg),
    .enq_op           (enq_op),
    .enq_data         (enq_data),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_voq          (deq_voq),
    .deq_len          (deq_len),
    .grant_valid      (grant_rd_valid),
    .grant_ready      (grant_rd_ready),
    .grant_voq        (grant_rd_data[26:16]),
    .grant_credits    (grant_rd_data[15:0]),
    .bank_enq_valid   (bank_enq_valid),
    .bank_enq_voq     (bank_enq_voq),
    .bank_enq_len     (bank_enq_len),
    .bank_enq_cfg     (bank_enq_cfg),
    .bank_enq_pop     (bank_enq_pop),
    .bank_deq_valid   (bank_deq_valid),
    .bank_deq_voq     (bank_deq_voq),
    .bank_deq_len     (bank_deq_len),
    .bank_deq_pop     (bank_deq_pop),
    .bank_grant_valid (bank_grant_valid),
    .bank_grant_voq   (bank_grant_voq),
    .bank_grant_credits (bank_grant_credits),
    .bank_grant_stale (bank_grant_stale),
    .bank_grant_pop   (bank_grant_pop),
    .cfg_start        (cfg_start),
    .cfg_start_op     (cfg_start_op),
    .cfg_start_addr   (cfg_start_addr),
    .cfg_start_data   (cfg_start_data),
    .cfg_busy         (cfg_busy)
  );

  // Configuration sequencer
  logic [2:0]           cfg_op;
  logic [63:0]          cfg_data;
  logic [10:0]          cfg_addr;
  logic                 prof_wr_en;
  logic [2:0]           prof_wr_profile;
  logic [1:0]           prof_wr_level;
  logic [23:0]          prof_wr_value;
  logic [2:0]           prof_rd_profile;
  logic [1:0]           prof_rd_level;
  logic [23:0]          prof_rd_value;
  logic                 sweep_start;
  logic [NUM_BANKS-1:0] sweep_busy;
  logic                 cfg_reply_valid;
  logic [1:0]           cfg_reply_kind;
  logic [63:0]          cfg_reply_data;
  logic                 reply_sent;

  vqm_config #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .start           (cfg_start),
    .start_op        (cfg_start_op),
    .start_addr      (cfg_start_addr),
    .start_data      (cfg_start_data),
    .busy            (cfg_busy),
    .cfg_op          (cfg_op),
    .cfg_data        (cfg_data),
    .cfg_addr        (cfg_addr),
    .prof_wr_en      (prof_wr_en),
    .prof_wr_profile (prof_wr_profile),
    .prof_wr_level   (prof_wr_level),
    .prof_wr_value   (prof_wr_value),
    .prof_rd_profile (prof_rd_profile),
    .prof_rd_level   (prof_rd_level),
    .prof_rd_value   (prof_rd_value),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .reply_valid     (cfg_reply_valid),
    .reply_kind      (cfg_reply_kind),
    .reply_data      (cfg_reply_data),
    .reply_sent      (reply_sent)
  );

  // Profile copies, one beside each bank group
  logic [NUM_BANKS-1:0][2:0]  profile_sel;
  logic [NUM_BANKS-1:0][23:0] off_level;
  logic [NUM_BANKS-1:0][23:0] on_level;
  logic [NUM_BANKS-1:0][23:0] request_level;
  logic [23:0]                group_l_rd_value;

  vqm_profiles #(
    .PORTS (GROUP_BANKS)
  ) u_profiles_u (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_en         (prof_wr_en),
    .wr_profile    (prof_wr_profile),
    .wr_level      (prof_wr_level),
    .wr_value      (prof_wr_value),
    .sel           (profile_sel[GROUP_BANKS-1:0]),
    .off_level     (off_level[GROUP_BANKS-1:0]),
    .on_level      (on_level[GROUP_BANKS-1:0]),
    .request_level (request_level[GROUP_BANKS-1:0]),
    .rd_profile    (prof_rd_profile),
    .rd_level      (prof_rd_level),
    .rd_value      (prof_rd_value)
  );

  vqm_profiles #(
    .PORTS (GROUP_BANKS)
  ) u_profiles_l (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_en         (prof_wr_en),
    .wr_profile    (prof_wr_profile),
    .wr_level      (prof_wr_level),
    .wr_value      (prof_wr_value),
    .sel           (profile_sel[NUM_BANKS-1:GROUP_BANKS]),
    .off_level     (off_level[NUM_BANKS-1:GROUP_BANKS]),
    .on_level      (on_level[NUM_BANKS-1:GROUP_BANKS]),
    .request_level (request_level[NUM_BANKS-1:GROUP_BANKS]),
    .rd_profile    (prof_rd_profile),
    .rd_level      (prof_rd_level),
    .rd_value      (group_l_rd_value)
  );

  // Banks
  logic [NUM_BANKS-1:0]                 rec_valid;
  logic [NUM_BANKS-1:0][1:0]            rec_kind;
  logic [NUM_BANKS-1:0][10:0]           rec_voq;
  logic [NUM_BANKS-1:0]                 rec_on;
  logic [NUM_BANKS-1:0]                 rec_pop;
  logic [NUM_BANKS-1:0]                 bank_reply_valid;
  logic [NUM_BANKS-1:0][56:0]           bank_reply_data;
  logic [NUM_BANKS-1:0]                 elig_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] elig_index;
  logic [NUM_BANKS-1:0]                 elig_value;
  logic [NUM_BANKS-1:0]                 pend_clr_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] pend_clr_index;
  logic [NUM_BANKS-1:0]                 bank_init_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    vqm_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (b)
    ) u_bank (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .fab_flush      (fab_flush),
      .enq_valid      (bank_enq_valid[b]),
      .enq_voq        (bank_enq_voq),
      .enq_len        (bank_enq_len),
      .enq_cfg        (bank_enq_cfg),
      .enq_pop        (bank_enq_pop[b]),
      .deq_valid      (bank_deq_valid[b]),
      .deq_voq        (bank_deq_voq),
      .deq_len        (bank_deq_len),
      .deq_pop        (bank_deq_pop[b]),
      .grant_valid    (bank_grant_valid[b]),
      .grant_voq      (bank_grant_voq),
      .grant_credits  (bank_grant_credits),
      .grant_stale    (bank_grant_stale),
      .grant_pop      (bank_grant_pop[b]),
      .cfg_op         (cfg_op),
      .cfg_data       (cfg_data),
      .sweep_start    (sweep_start),
      .sweep_busy     (sweep_busy[b]),
      .profile_sel    (profile_sel[b]),
      .off_level      (off_level[b]),
      .on_level       (on_level[b]),
      .request_level  (request_level[b]),
      .rec_valid      (rec_valid[b]),
      .rec_kind       (rec_kind[b]),
      .rec_voq        (rec_voq[b]),
      .rec_on         (rec_on[b]),
      .rec_pop        (rec_pop[b]),
      .reply_valid    (bank_reply_valid[b]),
      .reply_data     (bank_reply_data[b]),
      .elig_valid     (elig_valid[b]),
      .elig_index     (elig_index[b]),
      .elig_value     (elig_value[b]),
      .pend_clr_valid (pend_clr_valid[b]),
      .pend_clr_index (pend_clr_index[b]),
      .init_done      (bank_init_done[b])
    );
  end

  assign core_init_done = &bank_init_done;

  // Request manager
  vqm_request #(
    .NUM_BANKS (NUM_BANKS)
  ) u_request (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .fab_flush      (fab_flush),
    .elig_valid     (elig_valid),
    .elig_index     (elig_index),
    .elig_value     (elig_value),
    .pend_clr_valid (pend_clr_valid),
    .pend_clr_index (pend_clr_index),
    .req_valid      (req_wr_valid),
    .req_ready      (req_wr_ready),
    .req_voq        (req_wr_data)
  );

  // Status merge
  vqm_status #(
    .NUM_BANKS (NUM_BANKS)
  ) u_status (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_voq          (rec_voq),
    .rec_on           (rec_on),
    .rec_pop          (rec_pop),
    .bank_reply_valid (bank_reply_valid),
    .bank_reply_data  (bank_reply_data),
    .cfg_reply_valid  (cfg_reply_valid),
    .cfg_reply_kind   (cfg_reply_kind),
    .cfg_reply_data   (cfg_reply_data),
    .cfg_addr         (cfg_addr),
    .reply_sent       (reply_sent),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_kind        (stat_kind),
    .stat_voq         (stat_voq),
    .stat_on          (stat_on),
    .stat_data        (stat_data)
  );

endmodule

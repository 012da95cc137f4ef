// Bank pipeline of the VOQ word store
//
// The bank keeps its share of the VOQ words in 128x64 macros and turns the heads
// of its enqueue, dequeue and grant queues into at most one read-modify-write per
// cycle. An op is picked and merged in A, read in R, corrected in D, added in C,
// where its profile's levels are also fetched, and compared and encoded in W, and
// the macro writes it one edge after W. An op that follows an unwritten op on its
// VOQ takes that op's word as it will be written, from C, W or a word picked in D
// from the history register and the macro, so nothing stalls after A, and an op
// starts only while the status FIFO can hold a record for every op in flight.
module vqm_bank
  import vqm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0,
  localparam int INDEX_BITS = $clog2(2048 / NUM_BANKS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  fab_flush,

  input  logic                  enq_valid,
  input  logic [10:0]           enq_voq,
  input  logic [13:0]           enq_len,
  input  logic                  enq_cfg,
  output logic                  enq_pop,

  input  logic                  deq_valid,
  input  logic [10:0]           deq_voq,
  input  logic [13:0]           deq_len,
  output logic                  deq_pop,

  input  logic                  grant_valid,
  input  logic [10:0]           grant_voq,
  input  logic [15:0]           grant_credits,
  input  logic                  grant_stale,
  output logic                  grant_pop,

  input  logic [2:0]            cfg_op,
  input  logic [63:0]           cfg_data,
  input  logic                  sweep_start,
  output logic                  sweep_busy,

  output logic [2:0]            profile_sel,
  input  logic [23:0]           off_level,
  input  logic [23:0]           on_level,
  input  logic [23:0]           request_level,

  output logic                  rec_valid,
  output logic [1:0]            rec_kind,
  output logic [10:0]           rec_voq,
  output logic                  rec_on,
  input  logic                  rec_pop,

  output logic                  reply_valid,
  output logic [56:0]           reply_data,

  output logic                  elig_valid,
  output logic [INDEX_BITS-1:0] elig_index,
  output logic                  elig_value,
  output logic                  pend_clr_valid,
  output logic [INDEX_BITS-1:0] pend_clr_index,

  output logic                  init_done
);

  localparam int WORDS = 2048 / NUM_BANKS;
  localparam int MACROS = WORDS / 128;
  localparam int MACRO_BITS = $clog2(MACROS);
  localparam int QUEUE_DEPTH = 4;
  localparam int REC_DEPTH = 8;
  localparam int QUIET_CYCLES = 5;
  // A busy bank gives the sweep one issue slot in SWEEP_SHARE, which keeps a
  // sweep within 4,096 cycles. That is one slot in 16 with 8 banks and one in 8
  // with 4 banks, whose banks hold twice the words.
  localparam int SWEEP_SHARE = 4096 / WORDS;

  localparam logic [56:0] UNCORRECTABLE_WORD = 57'(1) << ECC_UNCORRECTABLE_BIT;
  localparam logic [56:0] XOFF_WORD = 57'(1) << XOFF_BIT;
  localparam logic [23:0] DEPTH_MAX = 24'hFF_FFFF;
  localparam logic [23:0] BALANCE_MAX = 24'h7F_FFFF;
  localparam logic [23:0] BALANCE_MIN = 24'h80_0000;

  // Word index of each arriving event
  logic [INDEX_BITS-1:0] enq_index;
  logic [INDEX_BITS-1:0] deq_index;
  logic [INDEX_BITS-1:0] grant_index;

  assign enq_index = INDEX_BITS'(voq_index(enq_voq, NUM_BANKS));
  assign deq_index = INDEX_BITS'(voq_index(deq_voq, NUM_BANKS));
  assign grant_index = INDEX_BITS'(voq_index(grant_voq, NUM_BANKS));

  // Issue decisions, defined with the arbiter
  logic                   issue;
  logic                   enq_take;
  logic                   deq_take;
  logic                   grant_take;
  logic [QUEUE_DEPTH-1:0] enq_pop_slots;

  // Enqueue queue
  logic [QUEUE_DEPTH-1:0]                 enq_occupied;
  logic [1:0]                             enq_write_ptr;
  logic [1:0]                             enq_read_ptr;
  logic [QUEUE_DEPTH-1:0]                 enq_write_slots;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] enq_slot_index;
  logic [QUEUE_DEPTH-1:0][13:0]           enq_slot_len;
  logic [QUEUE_DEPTH-1:0]                 enq_slot_cfg;

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_enq_slot
    logic                  slot_clk;
    logic [INDEX_BITS-1:0] index;
    logic [13:0]           len;
    logic                  cfg;

    assign enq_write_slots[s] = enq_valid && (enq_write_ptr == 2'(s));
    assign enq_pop_slots[s] = enq_take && (enq_read_ptr == 2'(s));

    vqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enq_write_slots[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index <= enq_index;
      len <= enq_len;
      cfg <= enq_cfg;
    end

    assign enq_slot_index[s] = index;
    assign enq_slot_len[s] = len;
    assign enq_slot_cfg[s] = cfg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_occupied <= '0;
      enq_write_ptr <= '0;
      enq_read_ptr <= '0;
    end
    else begin
      enq_occupied <= (enq_occupied & ~enq_pop_slots) | enq_write_slots;
      enq_write_ptr <= enq_write_ptr + 2'(enq_valid);
      enq_read_ptr <= enq_read_ptr + 2'(enq_take);
    end
  end

  // Dequeue queue
  //
  // Each entry keeps a mask of the enqueue slots that held its VOQ when it was
  // written. It waits until those slots have issued, so a dequeue never overtakes
  // its own enqueue, and later enqueues never hold it.
  logic [QUEUE_DEPTH-1:0]                  deq_occupied;
  logic [1:0]                              deq_write_ptr;
  logic [1:0]                              deq_read_ptr;
  logic [QUEUE_DEPTH-1:0]                  deq_write_slots;
  logic [QUEUE_DEPTH-1:0]                  deq_pop_slots;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0]  deq_slot_index;
  logic [QUEUE_DEPTH-1:0][13:0]            deq_slot_len;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] deq_slot_mask;
  logic [QUEUE_DEPTH-1:0]                  deq_new_mask;

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_deq_new_mask
    logic held;
    logic arriving;

    assign held = enq_occupied[s] && !enq_pop_slots[s] && !enq_slot_cfg[s] && (enq_slot_index[s] == deq_index);
    assign arriving = enq_write_slots[s] && !enq_cfg && (enq_index == deq_index);
    assign deq_new_mask[s] = held || arriving;
  end

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_deq_slot
    logic                  slot_clk;
    logic [INDEX_BITS-1:0] index;
    logic [13:0]           len;

    assign deq_write_slots[s] = deq_valid && (deq_write_ptr == 2'(s));
    assign deq_pop_slots[s] = deq_take && (deq_read_ptr == 2'(s));

    vqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (deq_write_slots[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index <= deq_index;
      len <= deq_len;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        deq_slot_mask[s] <= '0;
      end
      else if (deq_write_slots[s]) begin
        deq_slot_mask[s] <= deq_new_mask;
      end
      else begin
        deq_slot_mask[s] <= deq_slot_mask[s] & ~enq_pop_slots;
      end
    end

    assign deq_slot_index[s] = index;
    assign deq_slot_len[s] = len;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_occupied <= '0;
      deq_write_ptr <= '0;
      deq_read_ptr <= '0;
    end
    else begin
      deq_occupied <= (deq_occupied & ~deq_pop_slots) | deq_write_slots;
      deq_write_ptr <= deq_write_ptr + 2'(deq_valid);
      deq_read_ptr <= deq_read_ptr + 2'(deq_take);
    end
  end

  // Grant queue
  logic [QUEUE_DEPTH-1:0]                 grant_occupied;
  logic [1:0]                             grant_write_ptr;
  logic [1:0]                             grant_read_ptr;
  logic [QUEUE_DEPTH-1:0]                 grant_write_slots;
  logic [QUEUE_DEPTH-1:0]                 grant_pop_slots;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] grant_slot_index;
  logic [QUEUE_DEPTH-1:0][15:0]           grant_slot_credits;
  logic [QUEUE_DEPTH-1:0]                 grant_slot_stale;

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_grant_slot
    logic                  slot_clk;
    logic [INDEX_BITS-1:0] index;
    logic [15:0]           credits;

    assign grant_write_slots[s] = grant_valid && (grant_write_ptr == 2'(s));
    assign grant_pop_slots[s] = grant_take && (grant_read_ptr == 2'(s));

    vqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_write_slots[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index <= grant_index;
      credits <= grant_credits;
    end

    // A fabric flush marks every waiting grant stale
    always_ff @(posedge clk) begin
      if (rst) begin
        grant_slot_stale[s] <= 1'b0;
      end
      else if (grant_write_slots[s]) begin
        grant_slot_stale[s] <= grant_stale || fab_flush;
      end
      else begin
        grant_slot_stale[s] <= grant_slot_stale[s] || fab_flush;
      end
    end

    assign grant_slot_index[s] = index;
    assign grant_slot_credits[s] = credits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_occupied <= '0;
      grant_write_ptr <= '0;
      grant_read_ptr <= '0;
    end
    else begin
      grant_occupied <= (grant_occupied & ~grant_pop_slots) | grant_write_slots;
      grant_write_ptr <= grant_write_ptr + 2'(grant_valid);
      grant_read_ptr <= grant_read_ptr + 2'(grant_take);
    end
  end

  // Initialization, issue credit, raw-write pause and sweep state
  logic                  init_busy;
  logic [6:0]            init_count;
  logic [3:0]            credits;
  logic                  credit_release;
  logic [2:0]            quiet_count;
  logic                  sweep_pending;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [3:0]            sweep_starve;
  logic                  sweep_take;
  logic                  event_take;
  logic                  sweep_last;

  // Pipeline valids, defined with their stages
  logic a_valid;
  logic r_valid;
  logic d_valid;
  logic c_valid;
  logic w_valid;
  logic h1_valid;
  logic c_sweep_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_count <= '0;
      init_done <= 1'b0;
    end
    else if (init_busy) begin
      init_count <= init_count + 7'd1;
      if (init_count == 7'd127) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // One credit per free record slot. An op takes one at issue and gives it back
  // after W if it made no record, or when the status unit pops its record.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(REC_DEPTH);
    end
    else begin
      credits <= credits - 4'(issue) + 4'(credit_release) + 4'(rec_pop);
    end
  end

  assign credit_release = w_valid && !rec_valid;

  assign sweep_last = sweep_index == INDEX_BITS'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_index <= '0;
      sweep_starve <= '0;
    end
    else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_pending <= 1'b1;
      sweep_index <= '0;
      sweep_starve <= '0;
    end
    else begin
      if (c_valid && c_sweep_last) begin
        sweep_busy <= 1'b0;
      end
      if (sweep_take) begin
        sweep_index <= sweep_index + INDEX_BITS'(1);
        sweep_starve <= '0;
        if (sweep_last) begin
          sweep_pending <= 1'b0;
        end
      end
      else if (event_take && sweep_pending) begin
        sweep_starve <= sweep_starve + 4'd1;
      end
    end
  end

  // A: round robin over the queue heads and merge on one VOQ
  logic                  enq_head_valid;
  logic [INDEX_BITS-1:0] enq_head_index;
  logic [13:0]           enq_head_len;
  logic                  enq_head_cfg;
  logic                  deq_head_valid;
  logic [INDEX_BITS-1:0] deq_head_index;
  logic [13:0]           deq_head_len;
  logic [3:0]            deq_head_mask;
  logic                  grant_head_valid;
  logic [INDEX_BITS-1:0] grant_head_index;
  logic [15:0]           grant_head_credits;
  logic                  grant_head_stale;

  assign enq_head_valid = enq_occupied[enq_read_ptr];
  assign enq_head_index = enq_slot_index[enq_read_ptr];
  assign enq_head_len = enq_slot_len[enq_read_ptr];
  assign enq_head_cfg = enq_slot_cfg[enq_read_ptr];
  assign deq_head_valid = deq_occupied[deq_read_ptr];
  assign deq_head_index = deq_slot_index[deq_read_ptr];
  assign deq_head_len = deq_slot_len[deq_read_ptr];
  assign deq_head_mask = deq_slot_mask[deq_read_ptr];
  assign grant_head_valid = grant_occupied[grant_read_ptr];
  assign grant_head_index = grant_slot_index[grant_read_ptr];
  assign grant_head_credits = grant_slot_credits[grant_read_ptr];
  assign grant_head_stale = grant_slot_stale[grant_read_ptr];

  logic       deq_mask_clear;
  logic       deq_mask_at_head;
  logic       enq_candidate;
  logic       deq_candidate;
  logic       grant_candidate;
  logic       event_ready;
  logic       issue_allowed;
  logic [1:0] last_lead;
  logic       lead_enq;
  logic       lead_deq;
  logic       lead_grant;
  logic       lead_cfg;
  logic       merge_lead_enq;
  logic       same_enq_deq;
  logic       same_enq_grant;
  logic       same_deq_grant;
  logic       merge_enq;
  logic       merge_deq;
  logic       merge_grant;

  assign deq_mask_clear = deq_head_mask == 4'd0;
  assign deq_mask_at_head = deq_head_mask == (4'd1 << enq_read_ptr);

  assign enq_candidate = enq_head_valid;
  assign deq_candidate = deq_head_valid && (deq_mask_clear || deq_mask_at_head);
  assign grant_candidate = grant_head_valid;
  assign event_ready = enq_candidate || deq_candidate || grant_candidate;

  // Rotating priority, starting after the source that led the last op
  always_comb begin
    lead_enq = 1'b0;
    lead_deq = 1'b0;
    lead_grant = 1'b0;
    case (last_lead)
      2'd0: begin
        lead_deq = deq_candidate;
        lead_grant = !deq_candidate && grant_candidate;
        lead_enq = !deq_candidate && !grant_candidate && enq_candidate;
      end
      2'd1: begin
        lead_grant = grant_candidate;
        lead_enq = !grant_candidate && enq_candidate;
        lead_deq = !grant_candidate && !enq_candidate && deq_candidate;
      end
      default: begin
        lead_enq = enq_candidate;
        lead_deq = !enq_candidate && deq_candidate;
        lead_grant = !enq_candidate && !deq_candidate && grant_candidate;
      end
    endcase
  end

  assign same_enq_deq = enq_head_index == deq_head_index;
  assign same_enq_grant = enq_head_index == grant_head_index;
  assign same_deq_grant = deq_head_index == grant_head_index;

  // A configuration entry issues alone
  assign lead_cfg = lead_enq && enq_head_cfg;
  assign merge_lead_enq = lead_enq && !enq_head_cfg;

  assign merge_enq = lead_enq || (enq_head_valid && !enq_head_cfg && ((lead_deq && same_enq_deq) || (lead_grant && same_enq_grant)));
  assign merge_grant = lead_grant || (grant_head_valid && ((merge_lead_enq && same_enq_grant) || (lead_deq && same_deq_grant)));
  assign merge_deq = (lead_deq || (deq_head_valid && ((merge_lead_enq && same_enq_deq) || (lead_grant && same_deq_grant)))) && (deq_mask_clear || (deq_mask_at_head && merge_enq && !enq_head_cfg));

  // Sweep ops take idle slots, and one slot in SWEEP_SHARE while events keep the bank busy
  assign issue_allowed = init_done && (quiet_count == 3'd0) && (credits != 4'd0);
  assign sweep_take = issue_allowed && sweep_pending && (!event_ready || (sweep_starve == 4'(SWEEP_SHARE - 1)));
  assign event_take = issue_allowed && event_ready && !sweep_take;
  assign issue = sweep_take || event_take;

  // A raw write is followed by five empty issue slots, so that no op can forward
  // the unchecked codeword and the next op on its VOQ reads it through ECC.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end
    else if (event_take && lead_cfg && (cfg_op == OP_VOQ_RAW_WRITE)) begin
      quiet_count <= 3'(QUIET_CYCLES);
    end
    else if (quiet_count != 3'd0) begin
      quiet_count <= quiet_count - 3'd1;
    end
  end

  assign enq_take = event_take && merge_enq;
  assign deq_take = event_take && merge_deq;
  assign grant_take = event_take && merge_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lead <= 2'd2;
    end
    else if (event_take) begin
      last_lead <= lead_enq ? 2'd0 : (lead_deq ? 2'd1 : 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_pop <= 1'b0;
      deq_pop <= 1'b0;
      grant_pop <= 1'b0;
    end
    else begin
      enq_pop <= enq_take;
      deq_pop <= deq_take;
      grant_pop <= grant_take;
    end
  end

  logic [INDEX_BITS-1:0] issue_index;

  always_comb begin
    if (sweep_take) begin
      issue_index = sweep_index;
    end
    else if (lead_enq) begin
      issue_index = enq_head_index;
    end
    else if (lead_deq) begin
      issue_index = deq_head_index;
    end
    else begin
      issue_index = grant_head_index;
    end
  end

  // A register: the op and the macro read
  logic                  a_clk;
  logic [INDEX_BITS-1:0] a_index;
  logic [13:0]           a_enq_len;
  logic [13:0]           a_deq_len;
  logic [15:0]           a_credits;
  logic                  a_has_grant;
  logic                  a_stale;
  logic                  a_cfg;
  logic                  a_cfg_write;
  logic                  a_cfg_raw;
  logic                  a_sweep_last;
  logic [MACROS-1:0]     a_read_enable;

  vqm_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_index <= issue_index;
    a_enq_len <= (enq_take && !lead_cfg) ? enq_head_len : 14'd0;
    a_deq_len <= deq_take ? deq_head_len : 14'd0;
    a_credits <= grant_take ? grant_head_credits : 16'd0;
    a_has_grant <= grant_take;
    a_stale <= grant_head_stale || fab_flush;
    a_cfg <= event_take && lead_cfg;
    a_cfg_write <= event_take && lead_cfg && (cfg_op == OP_VOQ_WRITE);
    a_cfg_raw <= event_take && lead_cfg && (cfg_op == OP_VOQ_RAW_WRITE);
    a_sweep_last <= sweep_take && sweep_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_read_enable <= '0;
    end
    else begin
      a_valid <= issue;
      for (int m = 0; m < MACROS; m++) begin
        a_read_enable[m] <= issue && (issue_index[INDEX_BITS-1:7] == MACRO_BITS'(m));
      end
    end
  end

  // Macros
  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0]       w_write_enable;
  logic [INDEX_BITS-1:0]   w_index;
  logic [63:0]             w_code;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    vqm_sram u_sram (
      .clk          (clk),
      .read_enable  (a_read_enable[m]),
      .read_addr    (a_index[6:0]),
      .read_data    (read_data[m]),
      .write_enable (w_write_enable[m]),
      .write_addr   (w_index[6:0]),
      .write_data   (w_code)
    );
  end

  // R: macro read, deltas and forwarding matches
  logic                  r_clk;
  logic [INDEX_BITS-1:0] r_index;
  logic signed [14:0]    r_depth_delta;
  logic signed [16:0]    r_balance_delta;
  logic                  r_has_grant;
  logic                  r_stale;
  logic                  r_cfg;
  logic                  r_cfg_write;
  logic                  r_cfg_raw;
  logic                  r_sweep_last;

  vqm_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_index <= a_index;
    r_depth_delta <= $signed({1'b0, a_enq_len}) - $signed({1'b0, a_deq_len});
    r_balance_delta <= $signed({1'b0, a_credits}) - $signed({3'b000, a_deq_len});
    r_has_grant <= a_has_grant;
    r_stale <= a_stale || fab_flush;
    r_cfg <= a_cfg;
    r_cfg_write <= a_cfg_write;
    r_cfg_raw <= a_cfg_raw;
    r_sweep_last <= a_sweep_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end
    else begin
      r_valid <= a_valid;
    end
  end

  // Matches against the ops that will sit in C, W, H1 and H2 when this op is in C.
  // They are compared one stage early and registered, and the youngest wins.
  logic [INDEX_BITS-1:0] d_index;
  logic [INDEX_BITS-1:0] c_index;
  logic [INDEX_BITS-1:0] h1_index;
  logic                  match_c;
  logic                  match_w;
  logic                  match_h1;
  logic                  match_h2;
  logic [4:0]            forward_select;

  assign match_c = d_valid && (d_index == r_index);
  assign match_w = c_valid && (c_index == r_index);
  assign match_h1 = w_valid && (w_index == r_index);
  assign match_h2 = h1_valid && (h1_index == r_index);

  // One-hot order: C, W, H1, H2, SRAM
  assign forward_select[0] = match_c;
  assign forward_select[1] = !match_c && match_w;
  assign forward_select[2] = !match_c && !match_w && match_h1;
  assign forward_select[3] = !match_c && !match_w && !match_h1 && match_h2;
  assign forward_select[4] = !match_c && !match_w && !match_h1 && !match_h2;

  // D: ECC check, correction and the far operand
  //
  // H1, H2 and the SRAM word are known one stage ahead of C, so the youngest of
  // them is picked here and registered as d_far_word. C then only chooses among
  // its own register, W and d_far_word.
  logic [56:0] h1_word;
  logic [63:0] sram_code;
  logic [56:0] sram_error_mask;
  logic        sram_single;
  logic        sram_double;

  assign sram_code = read_data[r_index[INDEX_BITS-1:7]];

  vqm_ecc_decode u_decode (
    .code         (sram_code),
    .error_mask   (sram_error_mask),
    .single_error (sram_single),
    .double_error (sram_double)
  );

  // H1 in C is W now, and H2 in C is H1 now
  logic [56:0] far_raw;
  logic [56:0] far_mask;
  logic [56:0] far_word;

  always_comb begin
    if (forward_select[2]) begin
      far_raw = w_code[56:0];
    end
    else if (forward_select[3]) begin
      far_raw = h1_word;
    end
    else begin
      far_raw = sram_code[56:0];
    end
  end

  // The correction is applied after the select because the error mask is the
  // last signal out of the macro read. A VOQ write keeps only the xoff bit of
  // the forwarded or corrected word.
  always_comb begin
    far_mask = forward_select[4] ? sram_error_mask : '0;
    far_word = far_raw ^ far_mask;
    if (r_cfg_write) begin
      far_word = {cfg_data[56:52], far_word[XOFF_BIT], cfg_data[50:0]};
    end
  end

  logic                  d_clk;
  logic [56:0]           d_far_word;
  logic                  d_ecc_single;
  logic                  d_ecc_double;
  logic [3:0][2:0]       d_word_select;
  logic [2:0]            d_xoff_select;
  logic signed [14:0]    d_depth_delta;
  logic signed [16:0]    d_balance_delta;
  logic                  d_has_grant;
  logic                  d_stale;
  logic                  d_cfg;
  logic                  d_cfg_raw;
  logic                  d_sweep_last;
  logic                  sram_used;
  logic [2:0]            word_select;
  logic [2:0]            xoff_select;

  // ECC is judged only when the SRAM word is the operand. A raw write uses none.
  assign sram_used = forward_select[4] && !r_cfg_raw;

  // One-hot order: C, W, far. A VOQ write takes its data from d_far_word but
  // its xoff from whichever op is youngest.
  assign xoff_select = {!forward_select[0] && !forward_select[1], forward_select[1], forward_select[0]};
  assign word_select = r_cfg_write ? 3'b100 : xoff_select;

  vqm_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gclk        (d_clk)
  );

  // The word select is kept in four copies, one per 16 bits of the C result,
  // to keep its fan-out off the forwarding loop. The copies must not be merged.
  always_ff @(posedge d_clk) begin
    d_index <= r_index;
    d_far_word <= far_word;
    d_word_select <= {4{word_select}};
    d_xoff_select <= xoff_select;
    d_ecc_single <= sram_used && sram_single;
    d_ecc_double <= sram_used && sram_double;
    d_depth_delta <= r_depth_delta;
    d_balance_delta <= r_balance_delta;
    d_has_grant <= r_has_grant;
    d_stale <= r_stale || fab_flush;
    d_cfg <= r_cfg;
    d_cfg_raw <= r_cfg_raw;
    d_sweep_last <= r_sweep_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end
    else begin
      d_valid <= r_valid;
    end
  end

  // C: the adds, operand select, clamps and the level select
  //
  // This is a one-cycle loop, from the C register through the adders and the
  // select back into the C register. Each of the three possible operands gets
  // its own pair of adders, and the select only picks a finished sum, so the
  // select registers never wait on the adders. The clamps are taken from the
  // carry out and the signs. The operand's profile selects its three levels,
  // which are registered with the sums so that W starts from flops.
  localparam int PICK_BITS = 59;
  localparam int PICK_DEPTH_CARRY = 57;
  localparam int PICK_BALANCE_SIGN = 58;

  logic [56:0]                c_word;
  logic [23:0]                depth_addend;
  logic [23:0]                balance_addend;
  logic [2:0][56:0]           source_word;
  logic [2:0][PICK_BITS-1:0]  candidate;
  logic [PICK_BITS-1:0]       picked;
  logic                       operand_xoff;
  logic                       depth_negative;
  logic                       balance_negative;
  logic                       depth_underflow;
  logic                       depth_overflow;
  logic                       balance_saturated;
  logic [23:0]                new_depth;
  logic [23:0]                new_balance;
  logic [56:0]                c_word_next;

  assign depth_addend = 24'(d_depth_delta);
  assign balance_addend = 24'(d_balance_delta);
  assign depth_negative = d_depth_delta[14];
  assign balance_negative = d_balance_delta[16];

  assign source_word[0] = c_word;
  assign source_word[1] = w_code[56:0];
  assign source_word[2] = d_far_word;

  // Candidate results, one per source
  for (genvar s = 0; s < 3; s++) begin : g_source
    logic [24:0] depth_sum;
    // The balance saturates on the signs, so its carry out is left unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] balance_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign depth_sum = {1'b0, source_word[s][DEPTH_LSB +: 24]} + {1'b0, depth_addend};
    assign balance_sum = {1'b0, source_word[s][BALANCE_LSB +: 24]} + {1'b0, balance_addend};

    always_comb begin
      candidate[s][56:0] = source_word[s];
      candidate[s][DEPTH_LSB +: 24] = depth_sum[23:0];
      candidate[s][BALANCE_LSB +: 24] = balance_sum[23:0];
      candidate[s][PICK_DEPTH_CARRY] = depth_sum[24];
      candidate[s][PICK_BALANCE_SIGN] = source_word[s][BALANCE_LSB + 23];
    end
  end

  // Operand select after the adders
  always_comb begin
    for (int i = 0; i < PICK_BITS; i++) begin
      picked[i] = (d_word_select[i / 16][0] && candidate[0][i]) || (d_word_select[i / 16][1] && candidate[1][i]) || (d_word_select[i / 16][2] && candidate[2][i]);
    end
    operand_xoff = (d_xoff_select[0] && c_word[XOFF_BIT]) || (d_xoff_select[1] && w_code[XOFF_BIT]) || (d_xoff_select[2] && d_far_word[XOFF_BIT]);
  end

  // A word replaced after an uncorrectable error (depth 0, xoff 0) comes out the
  // same against any levels, so the select does not wait for the replacement.
  assign profile_sel = picked[PROFILE_LSB +: 3];

  // Clamps
  //
  // The depth add is unsigned plus a sign-extended delta, so its carry out means
  // overflow for a positive delta and no underflow for a negative one. The
  // balance saturates when both signs agree and the sum's sign differs, and
  // then the delta's sign gives the direction.
  assign depth_underflow = depth_negative && !picked[PICK_DEPTH_CARRY];
  assign depth_overflow = !depth_negative && picked[PICK_DEPTH_CARRY];
  assign balance_saturated = (picked[PICK_BALANCE_SIGN] == balance_negative) && (picked[BALANCE_LSB + 23] != balance_negative);

  always_comb begin
    if (depth_underflow) begin
      new_depth = 24'd0;
    end
    else if (depth_overflow) begin
      new_depth = DEPTH_MAX;
    end
    else begin
      new_depth = picked[DEPTH_LSB +: 24];
    end

    if (!balance_saturated) begin
      new_balance = picked[BALANCE_LSB +: 24];
    end
    else if (balance_negative) begin
      new_balance = BALANCE_MIN;
    end
    else begin
      new_balance = BALANCE_MAX;
    end
  end

  // An uncorrectable word is replaced and the op's own update is dropped
  always_comb begin
    c_word_next = picked[56:0];
    c_word_next[DEPTH_LSB +: 24] = new_depth;
    c_word_next[BALANCE_LSB +: 24] = new_balance;
    c_word_next[XOFF_BIT] = operand_xoff;
    c_word_next[DEPTH_OVERFLOW_BIT] = picked[DEPTH_OVERFLOW_BIT] || depth_overflow;
    c_word_next[DEPTH_UNDERFLOW_BIT] = picked[DEPTH_UNDERFLOW_BIT] || depth_underflow;
    c_word_next[BALANCE_SATURATED_BIT] = picked[BALANCE_SATURATED_BIT] || balance_saturated;
    c_word_next[ECC_CORRECTED_BIT] = picked[ECC_CORRECTED_BIT] || d_ecc_single;
    if (d_ecc_double) begin
      c_word_next = UNCORRECTABLE_WORD;
    end
  end

  logic c_clk;
  logic c_xoff_from_w;
  logic c_has_grant;
  logic c_stale;
  logic c_cfg;
  logic c_cfg_raw;
  logic c_ecc_double;
  logic [23:0] c_off_level;
  logic [23:0] c_on_level;
  logic [23:0] c_request_level;

  vqm_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gclk        (c_clk)
  );

  // An op forwarded from the op just ahead takes its xoff from that op's W result
  always_ff @(posedge c_clk) begin
    c_word <= c_word_next;
    c_index <= d_index;
    c_xoff_from_w <= d_xoff_select[0];
    c_has_grant <= d_has_grant;
    c_stale <= d_stale || fab_flush;
    c_cfg <= d_cfg;
    c_cfg_raw <= d_cfg_raw;
    c_ecc_double <= d_ecc_double;
    c_sweep_last <= d_sweep_last;
    c_off_level <= off_level;
    c_on_level <= on_level;
    c_request_level <= request_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end
    else begin
      c_valid <= d_valid;
    end
  end

  // W: hysteresis, eligibility, encode and records
  logic        xoff_in;
  logic        xoff_new;
  logic        xoff_changed;
  logic        eligible;
  logic [56:0] base_word;
  logic [63:0] base_code;
  logic [63:0] xoff_column;
  logic [63:0] code_on;
  logic [63:0] code_off;
  logic [63:0] code_next;

  // Second one-cycle loop, from the W register xoff back into the next op's hysteresis
  assign xoff_in = c_xoff_from_w ? w_code[XOFF_BIT] : c_word[XOFF_BIT];

  vqm_threshold u_threshold (
    .depth         (c_word[DEPTH_LSB +: 24]),
    .balance       (c_word[BALANCE_LSB +: 24]),
    .xoff_in       (xoff_in),
    .off_level     (c_off_level),
    .on_level      (c_on_level),
    .request_level (c_request_level),
    .xoff_out      (xoff_new),
    .changed       (xoff_changed),
    .eligible      (eligible)
  );

  // The code is linear, so the late xoff bit is added to the check bits last
  always_comb begin
    base_word = c_word;
    base_word[XOFF_BIT] = 1'b0;
  end

  vqm_ecc_encode u_encode (
    .data (base_word),
    .code (base_code)
  );

  vqm_ecc_encode u_xoff_column (
    .data (XOFF_WORD),
    .code (xoff_column)
  );

  // Both codewords are ready before xoff, which picks one last. A raw write
  // stores the configuration data as the codeword.
  always_comb begin
    if (c_cfg_raw) begin
      code_on = cfg_data;
      code_off = cfg_data;
    end
    else begin
      code_on = base_code;
      code_off = base_code ^ xoff_column;
    end
  end

  assign code_next = xoff_new ? code_off : code_on;

  // W register, which also drives the macro write port. During initialization it
  // writes the reset words.
  logic w_clk;
  logic reply_show;

  vqm_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (c_valid || init_busy),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (init_busy) begin
      w_code <= '0;
      w_index <= INDEX_BITS'(init_count);
    end
    else begin
      w_code <= code_next;
      w_index <= c_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_write_enable <= '0;
      rec_valid <= 1'b0;
      rec_kind <= KIND_FLOW;
      rec_on <= 1'b0;
      reply_valid <= 1'b0;
      reply_show <= 1'b0;
      elig_valid <= 1'b0;
      elig_value <= 1'b0;
      pend_clr_valid <= 1'b0;
    end
    else begin
      w_valid <= c_valid;
      for (int m = 0; m < MACROS; m++) begin
        w_write_enable[m] <= init_busy || (c_valid && (c_index[INDEX_BITS-1:7] == MACRO_BITS'(m)));
      end
      rec_valid <= c_valid && !c_cfg_raw && (c_ecc_double || xoff_changed);
      rec_kind <= (c_valid && c_ecc_double) ? KIND_ECC_ERROR : KIND_FLOW;
      rec_on <= c_valid && !xoff_new;
      reply_valid <= c_valid && c_cfg;
      reply_show <= c_valid && c_cfg && !c_cfg_raw;
      elig_valid <= c_valid && !c_cfg_raw;
      elig_value <= c_valid && eligible;
      pend_clr_valid <= c_valid && c_has_grant && !c_stale && !fab_flush;
    end
  end

  logic [8:0] w_index_wide;

  assign w_index_wide = 9'(w_index);
  assign rec_voq = index_voq(w_index_wide, 3'(BANK), NUM_BANKS);
  assign reply_data = {57{reply_show}} & w_code[56:0];
  assign elig_index = w_index;
  assign pend_clr_index = w_index;

  // H1: the last word written, for ops three behind. Ops four behind take the
  // same register one cycle earlier, in D.
  logic h1_clk;

  vqm_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gclk        (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_word <= w_code[56:0];
    h1_index <= w_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
    end
    else begin
      h1_valid <= w_valid;
    end
  end

endmodule

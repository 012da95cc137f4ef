// Credit request manager. Each bank keeps an eligible and a pending bitmap,
// and a VOQ is open for a request while it is eligible and not pending. Every
// bank scans its open VOQs in index order, one 16-bit word per step, and keeps
// its next candidate in a one-entry slot that is emptied as soon as the
// candidate closes. A round robin over the full slots registers one bank as the
// pick, and in the next cycle that bank issues its candidate into the output
// register in front of the request FIFO. The pending bit of an issued VOQ is
// set one cycle after the issue, from the bank's own slot registers.
module vqm_request #(
  parameter int NUM_BANKS = 8,
  localparam int INDEX_BITS = $clog2(2048 / NUM_BANKS)
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 fab_flush,

  input  logic [NUM_BANKS-1:0]                 elig_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] elig_index,
  input  logic [NUM_BANKS-1:0]                 elig_value,
  input  logic [NUM_BANKS-1:0]                 pend_clr_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] pend_clr_index,

  output logic                                 req_valid,
  input  logic                                 req_ready,
  output logic [10:0]                          req_voq
);

  localparam int BIT_SELECT = 4;
  localparam int WORD_WIDTH = 1 << BIT_SELECT;
  localparam int WORD_SELECT = INDEX_BITS - BIT_SELECT;
  localparam int WORDS = 1 << WORD_SELECT;
  localparam int BANK_SELECT = $clog2(NUM_BANKS);

  // Pick and issue signals shared with the banks
  logic [NUM_BANKS-1:0]                 slot_full;
  logic [NUM_BANKS-1:0]                 slot_valid;
  logic [NUM_BANKS-1:0][10:0]           slot_voq;
  logic [NUM_BANKS-1:0]                 pick_q;
  logic                                 issue_go;
  logic [NUM_BANKS-1:0]                 issue_bank;
  logic [NUM_BANKS-1:0]                 issued_q;
  logic                                 issue;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    // Local reset copy
    logic reset_q;

    always_ff @(posedge clk) begin
      reset_q <= rst;
    end

    logic [WORDS-1:0][WORD_WIDTH-1:0] eligible_q;
    logic [WORDS-1:0][WORD_WIDTH-1:0] pending_q;
    logic [WORDS-1:0][WORD_WIDTH-1:0] open;
    logic [WORDS-1:0]                 summary_q;
    logic [WORD_SELECT-1:0]           word_q;
    logic [WORDS-1:0]                 word_select_q;
    logic                             slot_q;
    logic [BIT_SELECT-1:0]            slot_bit_q;
    logic [WORD_WIDTH-1:0]            slot_select_q;

    assign open = eligible_q & ~pending_q;

    // Write decode
    // Reset and flush are folded into the bit decode that the whole bank
    // shares. Each bitmap flop then needs only its own select and hold.
    logic                   wipe;
    logic [WORD_SELECT-1:0] elig_word;
    logic [WORD_SELECT-1:0] clear_word;
    logic [WORD_WIDTH-1:0]  elig_bits;
    logic                   elig_bit_value;
    logic [WORD_WIDTH-1:0]  set_bits;
    logic [WORD_WIDTH-1:0]  clear_bits;

    assign wipe = reset_q | fab_flush;
    assign elig_word = elig_index[b][INDEX_BITS-1:BIT_SELECT];
    assign clear_word = pend_clr_index[b][INDEX_BITS-1:BIT_SELECT];
    assign elig_bit_value = elig_value[b] & ~reset_q;

    for (genvar i = 0; i < WORD_WIDTH; i++) begin : g_bit_decode
      assign elig_bits[i] = reset_q | (elig_index[b][BIT_SELECT-1:0] == BIT_SELECT'(i));
      assign set_bits[i] = slot_select_q[i];
      assign clear_bits[i] = wipe | (pend_clr_index[b][BIT_SELECT-1:0] == BIT_SELECT'(i));
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic                  eligible_write;
      logic                  pending_set;
      logic                  pending_clear;
      logic                  eligible_clk;
      logic                  pending_clk;
      logic [WORD_WIDTH-1:0] eligible_word_q;
      logic [WORD_WIDTH-1:0] pending_word_q;

      assign eligible_write = reset_q | (elig_valid[b] & (elig_word == WORD_SELECT'(w)));
      assign pending_set = issued_q[b] & word_select_q[w];
      assign pending_clear = wipe | (pend_clr_valid[b] & (clear_word == WORD_SELECT'(w)));

      // Eligible bits
      vqm_clock_gate u_eligible_gate (
        .clk         (clk),
        .enable      (eligible_write),
        .test_enable (scan_en),
        .gclk        (eligible_clk)
      );

      always_ff @(posedge eligible_clk) begin
        for (int i = 0; i < WORD_WIDTH; i++) begin
          if (elig_bits[i])
            eligible_word_q[i] <= elig_bit_value;
        end
      end

      assign eligible_q[w] = eligible_word_q;

      // Pending bits
      // The set lands one edge after its issue, so a clear in the issue cycle
      // is applied first and loses, as the request is now the outstanding
      // one. A clear in the cycle after the issue wins over the late set, as
      // it would have over a set made at the issue.
      vqm_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_set | pending_clear),
        .test_enable (scan_en),
        .gclk        (pending_clk)
      );

      always_ff @(posedge pending_clk) begin
        for (int i = 0; i < WORD_WIDTH; i++) begin
          pending_word_q[i] <= ((pending_set & set_bits[i]) | pending_word_q[i]) & ~(pending_clear & clear_bits[i]);
        end
      end

      assign pending_q[w] = pending_word_q;
    end

    // Word summary, one cycle old
    always_ff @(posedge clk) begin
      for (int w = 0; w < WORDS; w++) begin
        if (reset_q)
          summary_q[w] <= 1'b0;
        else
          summary_q[w] <= (open[w] != '0);
      end
    end

    // Scan step
    // The current word is also kept one-hot, so that neither the word read
    // nor the jump needs a decoder in the path.
    logic [WORD_WIDTH-1:0]  ahead_mask_q;
    logic [WORD_WIDTH-1:0]  word_open;
    logic [WORD_WIDTH-1:0]  ahead;
    logic                   ahead_found;
    logic [BIT_SELECT-1:0]  ahead_bit;
    logic [WORD_WIDTH-1:0]  beyond_ahead;

    always_comb begin
      word_open = '0;
      for (int w = 0; w < WORDS; w++) begin
        word_open = word_open | ({WORD_WIDTH{word_select_q[w]}} & open[w]);
      end
    end

    assign ahead = word_open & ahead_mask_q;

    // First open bit ahead, and the bits beyond it
    logic [WORD_WIDTH-1:0] ahead_first;

    for (genvar i = 0; i < WORD_WIDTH; i++) begin : g_ahead
      if (i == 0) begin : g_low
        assign beyond_ahead[i] = 1'b0;
      end else begin : g_high
        assign beyond_ahead[i] = (ahead[i-1:0] != '0);
      end
      assign ahead_first[i] = ahead[i] & ~beyond_ahead[i];
    end

    assign ahead_found = (ahead != '0);

    always_comb begin
      ahead_bit = '0;
      for (int i = 0; i < WORD_WIDTH; i++) begin
        if (ahead_first[i])
          ahead_bit = ahead_bit | BIT_SELECT'(i);
      end
    end

    // Next word with an open VOQ after the current one, wrapping to itself
    // The target is registered to keep the search out of the scan step, and
    // the jump is its own step, taken after a step that found nothing ahead
    // (a held slot counts as one). The target is one cycle behind a jump, which
    // the step between two jumps covers. The words after the current one are
    // kept as a mask. A VOQ that opens ahead in the word during the last step
    // is left for the next pass.
    logic [WORDS-1:0]       after_word_q;
    logic [WORDS-1:0]       after_jump;
    logic [WORDS-1:0]       summary_after;
    logic [WORDS-1:0]       jump_candidates;
    logic [WORDS-1:0]       jump_select;
    logic [WORDS-1:0]       jump_select_q;
    logic [WORD_SELECT-1:0] jump_word;
    logic                   jump_found_q;
    logic                   exhausted_q;
    logic                   jump_now;

    for (genvar w = 0; w < WORDS; w++) begin : g_jump
      if (w == 0) begin : g_low
        assign after_jump[w] = 1'b0;
        assign jump_select[w] = jump_candidates[w];
      end else begin : g_high
        assign after_jump[w] = (jump_select_q[w-1:0] != '0);
        assign jump_select[w] = jump_candidates[w] & (jump_candidates[w-1:0] == '0);
      end
    end

    assign summary_after = summary_q & after_word_q;
    assign jump_candidates = (summary_after != '0) ? summary_after : summary_q;

    always_comb begin
      jump_word = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (jump_select_q[w])
          jump_word = jump_word | WORD_SELECT'(w);
      end
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        jump_select_q <= WORDS'(1);
        jump_found_q <= 1'b0;
      end else begin
        jump_select_q <= jump_select;
        jump_found_q <= (summary_q != '0);
      end
    end

    // Candidate slot
    // A candidate leaves the slot when its eligible bit is cleared, so a live
    // slot always holds an open VOQ and neither the pick nor the issue reads
    // the bitmaps. A clear that lands with the load is caught one cycle later
    // from registers (kill_late). The pending bit of a candidate can only be
    // set by its own issue. The scan holds its word while the slot is full.
    // After an issue the slot is empty for one cycle and neither
    // word_select_q nor slot_select_q moves, which is what the late pending
    // set relies on.
    logic                  elig_clear;
    logic [WORD_WIDTH-1:0] elig_onehot;
    logic                  kill_hold;
    logic                  kill_late;
    logic                  fresh_q;
    logic                  last_clear_q;
    logic [WORD_WIDTH-1:0] last_onehot_q;

    for (genvar i = 0; i < WORD_WIDTH; i++) begin : g_kill_decode
      assign elig_onehot[i] = (elig_index[b][BIT_SELECT-1:0] == BIT_SELECT'(i));
    end

    assign elig_clear = elig_valid[b] & ~elig_value[b] & (elig_word == word_q);
    assign kill_hold = elig_clear & ((elig_onehot & slot_select_q) != '0);
    assign kill_late = fresh_q & last_clear_q & ((last_onehot_q & slot_select_q) != '0);

    always_ff @(posedge clk) begin
      last_clear_q <= elig_clear;
      last_onehot_q <= elig_onehot;
    end

    assign jump_now = ~slot_q & exhausted_q & jump_found_q;

    assign slot_full[b] = slot_q;
    assign slot_valid[b] = slot_q & ~kill_late;
    assign slot_voq[b] = vqm_pkg::index_voq(9'({word_q, slot_bit_q}), 3'(b), NUM_BANKS);
    assign issue_bank[b] = pick_q[b] & slot_valid[b] & issue_go;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        word_q <= '0;
        word_select_q <= WORDS'(1);
        after_word_q <= ~WORDS'(1);
        ahead_mask_q <= '1;
        exhausted_q <= 1'b0;
        fresh_q <= 1'b0;
        slot_q <= 1'b0;
        slot_bit_q <= '0;
        slot_select_q <= '0;
      end else if (slot_q) begin
        if (issue_bank[b] | kill_hold | kill_late)
          slot_q <= 1'b0;
        exhausted_q <= ~ahead_found;
        fresh_q <= 1'b0;
      end else if (jump_now) begin
        word_q <= jump_word;
        word_select_q <= jump_select_q;
        after_word_q <= after_jump;
        ahead_mask_q <= '1;
        exhausted_q <= 1'b0;
      end else if (ahead_found) begin
        slot_q <= 1'b1;
        fresh_q <= 1'b1;
        slot_bit_q <= ahead_bit;
        slot_select_q <= ahead_first;
        ahead_mask_q <= beyond_ahead;
      end else begin
        ahead_mask_q <= '1;
        exhausted_q <= 1'b1;
      end
    end
  end

  // Local reset copy of the shared stages
  logic issue_reset_q;

  always_ff @(posedge clk) begin
    issue_reset_q <= rst;
  end

  // Round robin over the full slots
  // The picked bank issues in the next cycle, or holds while the output
  // register is blocked. Its slot is left out of the next round, because it
  // is then either held or empty. A slot killed in the cycle after its load
  // can still be picked, which only costs that cycle.
  logic [BANK_SELECT-1:0] pointer_q;
  logic [BANK_SELECT-1:0] winner_index;
  logic [NUM_BANKS-1:0]   winner;
  logic                   winner_valid;
  logic [NUM_BANKS-1:0]   candidates;
  logic                   pick_live;
  logic                   pick_hold;

  assign candidates = slot_full & ~pick_q;

  always_comb begin
    winner_valid = 1'b0;
    winner_index = '0;
    for (int s = NUM_BANKS - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        winner_valid = 1'b1;
        winner_index = BANK_SELECT'(s);
      end
    end
    for (int s = NUM_BANKS - 1; s >= 0; s--) begin
      if (candidates[s] && s >= int'(pointer_q)) begin
        winner_index = BANK_SELECT'(s);
      end
    end
    winner = '0;
    if (winner_valid)
      winner[winner_index] = 1'b1;
  end

  assign pick_live = ((pick_q & slot_valid) != '0);
  assign pick_hold = pick_live & ~issue_go;

  always_ff @(posedge clk) begin
    if (issue_reset_q) begin
      pick_q <= '0;
      pointer_q <= '0;
    end else if (~pick_hold) begin
      pick_q <= winner;
      if (winner_valid)
        pointer_q <= winner_index + 1'b1;
    end
  end

  // Issue into the output register
  logic [10:0] issue_voq;
  logic        output_valid_q;
  logic        output_free;

  always_comb begin
    issue_voq = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick_q[b])
        issue_voq = issue_voq | slot_voq[b];
    end
  end

  assign output_free = ~output_valid_q | req_ready;
  assign issue_go = output_free & ~fab_flush;
  assign issue = pick_live & issue_go;

  always_ff @(posedge clk) begin
    if (issue_reset_q)
      issued_q <= '0;
    else
      issued_q <= issue_bank;
  end

  // A flush drops the request held here along with every pending bit
  always_ff @(posedge clk) begin
    if (issue_reset_q | fab_flush)
      output_valid_q <= 1'b0;
    else if (output_free)
      output_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      req_voq <= issue_voq;
  end

  assign req_valid = output_valid_q & ~fab_flush;

endmodule

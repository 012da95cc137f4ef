// Record order of one bank at the status merge, with vqm_status's inputs free
// within what the banks and the configuration unit drive
module status_order_check #(
  parameter int NUM_BANKS = 8
) (
  input logic                       clk,
  input logic                       rst,
  input logic                       scan_en,
  input logic [NUM_BANKS-1:0]       rec_valid,
  input logic [NUM_BANKS-1:0][1:0]  rec_kind,
  input logic [NUM_BANKS-1:0][10:0] rec_voq,
  input logic [NUM_BANKS-1:0]       rec_on,
  input logic [NUM_BANKS-1:0]       bank_reply_valid,
  input logic                       cfg_reply_valid,
  input logic [1:0]                 cfg_reply_kind,
  input logic [10:0]                cfg_addr,
  input logic                       stat_ready,
  input logic [2:0]                 bank,
  input logic                       pick
);

  import vqm_pkg::*;

  localparam int REC_DEPTH = 8;
  localparam int COUNT_BITS = 6;

  // Design
  // Reply data takes no part in the order, so it is tied off to keep the
  // model small.
  logic [NUM_BANKS-1:0] rec_pop;
  logic                 reply_sent;
  logic                 stat_valid;
  logic [1:0]           stat_kind;
  logic [10:0]          stat_voq;
  logic                 stat_on;
  logic [63:0]          stat_data;

  vqm_status #(
    .NUM_BANKS (NUM_BANKS)
  ) u_status (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_voq          (rec_voq),
    .rec_on           (rec_on),
    .rec_pop          (rec_pop),
    .bank_reply_valid (bank_reply_valid),
    .bank_reply_data  ('0),
    .cfg_reply_valid  (cfg_reply_valid),
    .cfg_reply_kind   (cfg_reply_kind),
    .cfg_reply_data   ('0),
    .cfg_addr         (cfg_addr),
    .reply_sent       (reply_sent),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_kind        (stat_kind),
    .stat_voq         (stat_voq),
    .stat_on          (stat_on),
    .stat_data        (stat_data)
  );

  // Reset phase
  // rst is high in the first cycle only. The module's state is undefined
  // until its registered reset has acted, so counting starts one edge later.
  logic first = 1'b1;
  logic reset_q = 1'b1;
  logic active;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_q <= rst;
  end

  assign active = !rst && !reset_q;

  // Credits and reply handshake of the surroundings
  logic [NUM_BANKS-1:0][3:0] unpopped_q = '0;
  logic                      outstanding_q = 1'b0;
  logic                      reply_load;

  assign reply_load = cfg_reply_valid || (bank_reply_valid != '0);

  always_ff @(posedge clk) begin
    if (!active) begin
      unpopped_q <= '0;
      outstanding_q <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++)
        unpopped_q[b] <= unpopped_q[b] + 4'(rec_valid[b]) - 4'(rec_pop[b]);
      if (reply_load)
        outstanding_q <= 1'b1;
      else if (reply_sent)
        outstanding_q <= 1'b0;
    end
  end

  always_comb begin
    // Reset comes first and stays held for cycles (DOWNY-VQM interface,
    // Resets). A reset in operation is not covered.
    assume (rst == first);

    // Held at 0 in functional operation (DOWNY-VQM interface, Ports)
    assume (!scan_en);

    // vqm_bank clears rec_valid and reply_valid on rst and issues no op during
    // its 128 initialization cycles. vqm_config clears reply_valid_q on the
    // same registered reset as this module.
    if (!active)
      assume (rec_valid == '0 && bank_reply_valid == '0 && !cfg_reply_valid);

    for (int b = 0; b < NUM_BANKS; b++) begin
      // vqm_bank starts with REC_DEPTH credits, takes one per op at issue and
      // gets one back after W without a record or on rec_pop, so its records
      // not yet popped never exceed REC_DEPTH, the status FIFO's DEPTH.
      assume (5'(unpopped_q[b]) + 5'(rec_valid[b]) - 5'(rec_pop[b]) <= 5'(REC_DEPTH));

      // vqm_bank sets rec_kind to KIND_ECC_ERROR or KIND_FLOW.
      if (rec_valid[b])
        assume (rec_kind[b] == KIND_FLOW || rec_kind[b] == KIND_ECC_ERROR);

      // vqm_bank drives rec_voq as index_voq(w_index, BANK), a VOQ of its own bank.
      if (rec_valid[b])
        assume (voq_bank(rec_voq[b], NUM_BANKS) == 3'(b));
    end

    // vqm_config loads reply_kind_q with KIND_REPLY or KIND_REJECT only.
    if (cfg_reply_valid)
      assume (cfg_reply_kind == KIND_REPLY || cfg_reply_kind == KIND_REJECT);

    // One configuration access at a time: the crossbar starts one only while
    // vqm_config is not busy, which lasts from start to reply_sent, and the
    // access makes one reply, in its bank (reply_valid for one cycle) or in
    // vqm_config.
    if (reply_load)
      assume (!outstanding_q);
    assume (($countones({cfg_reply_valid, bank_reply_valid})) <= 1);
  end

  // Bank under check, free but constant
  logic [2:0] bank_q;

  always_ff @(posedge clk) begin
    bank_q <= bank;
  end

  always_comb begin
    assume (int'(bank) < NUM_BANKS);
    if (!first)
      assume (bank == bank_q);
  end

  logic bank_record_in;
  logic bank_reply_in;
  logic handshake;
  logic bank_record_out;
  logic reply_out;

  assign bank_record_in = rec_valid[bank];
  assign bank_reply_in = bank_reply_valid[bank];
  assign handshake = stat_valid && stat_ready;
  assign bank_record_out = handshake && (stat_kind == KIND_FLOW || stat_kind == KIND_ECC_ERROR) &&
                           (voq_bank(stat_voq, NUM_BANKS) == bank);

  // Reply order
  // At the load of the bank's reply we note how many of its records had entered
  // before that edge and how many with the one entering at it, which belongs to
  // the reply's own op. When the reply leaves, the count of the bank's records
  // that have left must lie between the two. A record that leaves while the
  // reply waits is checked against the upper bound at once, which gives the
  // same verdict many cycles sooner.
  logic [COUNT_BITS-1:0] entered_q = '0;
  logic [COUNT_BITS-1:0] left_q = '0;
  logic                  waiting_q = 1'b0;
  logic [COUNT_BITS-1:0] before_q = '0;
  logic [COUNT_BITS-1:0] spread_q = '0;

  assign reply_out = handshake && stat_kind == KIND_REPLY && waiting_q;

  always_ff @(posedge clk) begin
    if (!active) begin
      entered_q <= '0;
      left_q <= '0;
      waiting_q <= 1'b0;
    end else begin
      entered_q <= entered_q + COUNT_BITS'(bank_record_in);
      left_q <= left_q + COUNT_BITS'(bank_record_out);
      if (bank_reply_in) begin
        waiting_q <= 1'b1;
        before_q <= entered_q;
        spread_q <= COUNT_BITS'(bank_record_in);
      end else if (reply_out) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // Signed distance from the lower bound, which is negative while older
  // records are still inside
  logic signed [COUNT_BITS-1:0] passed;

  assign passed = left_q + 1'b1 - before_q;

  always_comb begin
    if (active && reply_out)
      order_reply: assert (left_q - before_q <= spread_q);
    if (active && waiting_q && bank_record_out)
      order_record: assert (passed <= $signed(spread_q));
  end

  // Lost and duplicated records
  // One record of the bank, chosen freely as it enters, must leave unchanged
  // after exactly the records that entered before it, and no record of the
  // bank may leave while none is inside.
  logic                  tracking_q = 1'b0;
  logic [COUNT_BITS-1:0] ahead_q = '0;
  logic [13:0]           tracked_q = '0;
  logic                  tracked_out;

  assign tracked_out = tracking_q && bank_record_out && ahead_q == '0;

  always_ff @(posedge clk) begin
    if (!active) begin
      tracking_q <= 1'b0;
    end else begin
      if (tracking_q && bank_record_out) begin
        if (ahead_q == '0)
          tracking_q <= 1'b0;
        else
          ahead_q <= ahead_q - 1'b1;
      end
      if (!tracking_q && pick && bank_record_in) begin
        tracking_q <= 1'b1;
        ahead_q <= entered_q - left_q - COUNT_BITS'(bank_record_out);
        tracked_q <= {rec_kind[bank], rec_voq[bank], rec_on[bank]};
      end
    end
  end

  always_comb begin
    if (active && bank_record_out)
      records: assert (entered_q != left_q && (!tracked_out || {stat_kind, stat_voq, stat_on} == tracked_q));
  end

  // Credits come back only for records that were sent
  logic [NUM_BANKS-1:0] held;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      held[b] = unpopped_q[b] != '0;
    if (active)
      credits: assert ((rec_pop & ~held) == '0);
  end

`ifdef STATUS_ORDER_INVARIANTS
  // Invariants for the induction step
  // They read the mend's own registers and fail first on a bad input, so the
  // proof tasks compile them and the refutation tasks leave them out.
  localparam int GROUP_BANKS = NUM_BANKS / 2;
  localparam int SLOTS = 12;

  function automatic logic is_record(input logic [13:0] record);
    return record[13:12] == KIND_FLOW || record[13:12] == KIND_ECC_ERROR;
  endfunction

  function automatic logic is_reply(input logic [1:0] kind);
    return kind == KIND_REPLY || kind == KIND_REJECT;
  endfunction

  // Design state
  logic [NUM_BANKS-1:0][3:0]       fifo_count;
  logic [NUM_BANKS-1:0][2:0]       fifo_write;
  logic [NUM_BANKS-1:0][2:0]       fifo_read;
  logic [NUM_BANKS-1:0]            fifo_filled;
  logic [NUM_BANKS-1:0][7:0][13:0] fifo_entry;
  logic [1:0][1:0]                 queue_count;
  logic [1:0]                      queue_room;
  logic [1:0]                      queue_write;
  logic [1:0]                      queue_read;
  logic [1:0][1:0][13:0]           queue_entry;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo_state
    assign fifo_count[b] = u_status.g_fifo[b].count_q;
    assign fifo_write[b] = u_status.g_fifo[b].write_q;
    assign fifo_read[b] = u_status.g_fifo[b].read_q;
    assign fifo_filled[b] = u_status.g_fifo[b].filled_q;
    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign fifo_entry[b][e] = u_status.g_fifo[b].g_entry[e].record_q;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_queue_state
    assign queue_count[g] = u_status.g_group[g].count_q;
    assign queue_room[g] = u_status.g_group[g].room_q;
    assign queue_write[g] = u_status.g_group[g].write_q;
    assign queue_read[g] = u_status.g_group[g].read_q;
    assign queue_entry[g] = u_status.g_group[g].entry_q;
  end

  logic        reply_valid;
  logic [1:0]  reply_kind;
  logic        ordered;
  logic [2:0]  reply_bank;
  logic [3:0]  fifo_ahead;
  logic [1:0]  queue_ahead;
  logic        reply_hold;
  logic        skid_valid;
  logic [13:0] skid_record;
  logic        skid_reply;
  logic        stat_reply;

  assign reply_valid = u_status.reply_valid_q;
  assign reply_kind = u_status.reply_kind_q;
  assign ordered = u_status.ordered_q;
  assign reply_bank = 3'(u_status.reply_bank_q);
  assign fifo_ahead = u_status.fifo_ahead_q;
  assign queue_ahead = u_status.queue_ahead_q;
  assign reply_hold = u_status.reply_hold_q;
  assign skid_valid = u_status.skid_valid_q;
  assign skid_record = u_status.skid_record_q;
  assign skid_reply = u_status.skid_reply_q;
  assign stat_reply = u_status.stat_reply_q;

  always_comb begin
    if (!first)
      reset_copy: assert (u_status.reset_q == reset_q);
  end

  // FIFOs and group queues
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo_check
    always_comb begin
      if (active) begin
        fifo_shape: assert (fifo_count[b] <= 4'd8 && fifo_filled[b] == (fifo_count[b] != '0) &&
                            fifo_write[b] == fifo_read[b] + fifo_count[b][2:0]);
        fifo_credits: assert (unpopped_q[b] == fifo_count[b] + 4'(rec_pop[b]));
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_place
      logic [13:0] record;

      assign record = fifo_entry[b][3'(fifo_read[b] + 3'(i))];

      always_comb begin
        if (active && 4'(i) < fifo_count[b])
          fifo_record: assert (is_record(record) && voq_bank(record[11:1], NUM_BANKS) == 3'(b));
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_queue_check
    always_comb begin
      if (active)
        queue_shape: assert (queue_count[g] <= 2'd2 && queue_room[g] == (queue_count[g] != 2'd2) &&
                             u_status.group_valid_q[g] == (queue_count[g] != '0) &&
                             queue_write[g] == (queue_read[g] ^ (queue_count[g] == 2'd1)));
    end

    for (genvar p = 0; p < 2; p++) begin : g_place
      logic [13:0] record;

      assign record = queue_entry[g][queue_read[g] ^ 1'(p)];

      always_comb begin
        if (active && 2'(p) < queue_count[g])
          queue_record: assert (is_record(record) && int'(voq_bank(record[11:1], NUM_BANKS)) / GROUP_BANKS == g);
      end
    end
  end

  // Output stage and the one reply
  always_comb begin
    if (active) begin
      skid_shape: assert (!skid_valid || stat_valid);
      if (stat_valid)
        stat_content: assert (stat_reply ? is_reply(stat_kind) : is_record({stat_kind, stat_voq, stat_on}));
      if (skid_valid)
        skid_content: assert (skid_reply ? is_reply(skid_record[13:12]) : is_record(skid_record));
      if (reply_valid)
        reply_content: assert (is_reply(reply_kind));
      one_reply: assert (3'(reply_valid) + 3'(stat_valid && stat_reply) + 3'(skid_valid && skid_reply) +
                         3'(reply_sent) == 3'(outstanding_q));
    end
  end

  // Reply order state of the mend
  always_comb begin
    if (active) begin
      hold_copy: assert (reply_hold == (fifo_ahead != '0 || queue_ahead != '0));
      if (!ordered)
        unordered: assert (fifo_ahead == '0 && queue_ahead == '0);
      else
        ordered_reply: assert (reply_valid && int'(reply_bank) < NUM_BANKS &&
                               fifo_ahead <= fifo_count[reply_bank] &&
                               queue_ahead <= queue_count[int'(reply_bank) / GROUP_BANKS]);
    end
  end

  // Records of the bank under check, oldest first: stat_ register, skid
  // register, group queue, FIFO
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][13:0]           slot_record;
  logic [SLOTS-1:0]                 slot_older;
  logic [3:0]                       tracked_slot;
  logic [COUNT_BITS-1:0]            present;
  logic [COUNT_BITS-1:0]            older;
  logic                             queue_newer;
  logic [1:0]                       bank_queue_count;
  logic                             bank_queue_read;
  logic [1:0][13:0]                 bank_queue_entry;

  assign bank_queue_count = queue_count[int'(bank) / GROUP_BANKS];
  assign bank_queue_read = queue_read[int'(bank) / GROUP_BANKS];
  assign bank_queue_entry = queue_entry[int'(bank) / GROUP_BANKS];

  always_comb begin
    slot_record[0] = {stat_kind, stat_voq, stat_on};
    slot_valid[0] = stat_valid && !stat_reply && is_record(slot_record[0]) &&
                    voq_bank(stat_voq, NUM_BANKS) == bank;
    slot_record[1] = skid_record;
    slot_valid[1] = skid_valid && !skid_reply && is_record(skid_record) &&
                    voq_bank(skid_record[11:1], NUM_BANKS) == bank;
    slot_older[0] = slot_valid[0];
    slot_older[1] = slot_valid[1];
    queue_newer = 1'b0;
    for (int p = 0; p < 2; p++) begin
      slot_record[2 + p] = bank_queue_entry[bank_queue_read ^ 1'(p)];
      slot_valid[2 + p] = 2'(p) < bank_queue_count && voq_bank(slot_record[2 + p][11:1], NUM_BANKS) == bank;
      slot_older[2 + p] = slot_valid[2 + p] && 2'(p) < queue_ahead;
      queue_newer = queue_newer || (slot_valid[2 + p] && !slot_older[2 + p]);
    end
    for (int i = 0; i < 8; i++) begin
      slot_record[4 + i] = fifo_entry[bank][3'(fifo_read[bank] + 3'(i))];
      slot_valid[4 + i] = 4'(i) < fifo_count[bank];
      slot_older[4 + i] = 4'(i) < fifo_ahead;
    end
    present = '0;
    older = '0;
    tracked_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && present == ahead_q)
        tracked_slot = 4'(s);
      present = present + COUNT_BITS'(slot_valid[s]);
      older = older + COUNT_BITS'(slot_older[s]);
    end
  end

  always_comb begin
    if (active) begin
      present_count: assert (entered_q - left_q == present);
      if (tracking_q)
        tracked_present: assert (ahead_q < present && slot_record[tracked_slot] == tracked_q);
      if (waiting_q) begin
        waiting_reply: assert (outstanding_q && !reply_sent &&
                               (!reply_valid || reply_kind == KIND_REPLY) &&
                               (!(stat_valid && stat_reply) || stat_kind == KIND_REPLY) &&
                               (!(skid_valid && skid_reply) || skid_record[13:12] == KIND_REPLY));
        // Reply still in its register: the records ahead of it are the
        // counted ones of the FIFO and the queue and all in the output stage.
        if (reply_valid) begin
          waiting_bank: assert (ordered && reply_bank == bank);
          waiting_older: assert (before_q - left_q == older);
          waiting_newer: assert (!queue_newer || fifo_ahead == '0);
        end else begin
          // Reply in the output stage: only a record of the bank in stat_,
          // ahead of a reply in the skid register, can still be older.
          waiting_sent: assert (before_q - left_q ==
                                COUNT_BITS'(skid_valid && skid_reply && slot_valid[0]));
        end
      end
    end
  end
`endif

endmodule

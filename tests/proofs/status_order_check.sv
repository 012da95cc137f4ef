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

endmodule

// Status merge. Each bank's flow-change and error records wait in a FIFO of
// their own, and every record that leaves a FIFO is returned to its bank as a
// credit on rec_pop. A round robin in each bank group moves one head per cycle
// into that group's queue, and a second round robin over the two group
// queues and the reply register fills the stat_ register and its skid
// register. Both arbiters read only local flops, at the cost of one cycle.
module vqm_status #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [NUM_BANKS-1:0]       rec_valid,
  input  logic [NUM_BANKS-1:0][1:0]  rec_kind,
  input  logic [NUM_BANKS-1:0][10:0] rec_voq,
  input  logic [NUM_BANKS-1:0]       rec_on,
  output logic [NUM_BANKS-1:0]       rec_pop,

  input  logic [NUM_BANKS-1:0]       bank_reply_valid,
  input  logic [NUM_BANKS-1:0][56:0] bank_reply_data,
  input  logic                       cfg_reply_valid,
  input  logic [1:0]                 cfg_reply_kind,
  input  logic [63:0]                cfg_reply_data,
  input  logic [10:0]                cfg_addr,
  output logic                       reply_sent,

  output logic                       stat_valid,
  input  logic                       stat_ready,
  output logic [1:0]                 stat_kind,
  output logic [10:0]                stat_voq,
  output logic                       stat_on,
  output logic [63:0]                stat_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int RECORD_BITS = 14;
  localparam int GROUPS = 2;
  localparam int GROUP_BANKS = NUM_BANKS / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUP_BANKS);
  localparam int SOURCES = GROUPS + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int REPLY_SOURCE = GROUPS;

  // Records and replies are split into two equal bank groups.
  if (NUM_BANKS % GROUPS != 0) begin : g_bank_count
    $error("vqm_status: NUM_BANKS must be even, not %0d", NUM_BANKS);
  end

  // Local reset copy
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Output stage can take a record
  logic               load;
  logic               skid_valid_q;
  logic               any_source;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] winner;

  assign load = ~skid_valid_q;

  // Bank record FIFOs
  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] head;
  logic [NUM_BANKS-1:0]                  head_valid;
  logic [NUM_BANKS-1:0]                  pop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo
    logic [DEPTH-1:0][RECORD_BITS-1:0] entry_q;
    logic [POINTER_BITS-1:0]           write_q;
    logic [POINTER_BITS-1:0]           read_q;
    logic [POINTER_BITS:0]             count_q;
    logic [POINTER_BITS:0]             count_next;
    logic                              filled_q;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                   gclk;
      logic [RECORD_BITS-1:0] record_q;

      vqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (rec_valid[b] & (write_q == POINTER_BITS'(e))),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        record_q <= {rec_kind[b], rec_voq[b], rec_on[b]};
      end

      assign entry_q[e] = record_q;
    end

    assign count_next = count_q + (POINTER_BITS+1)'(rec_valid[b]) - (POINTER_BITS+1)'(pop[b]);
    assign head[b] = entry_q[read_q];
    assign head_valid[b] = filled_q;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
        filled_q <= 1'b0;
      end else begin
        write_q <= write_q + POINTER_BITS'(rec_valid[b]);
        read_q <= read_q + POINTER_BITS'(pop[b]);
        count_q <= count_next;
        filled_q <= (count_next != '0);
      end
    end

  end

  // Group queues
  // Each bank group has a queue of two records. It takes a record only when
  // it had room at the last edge, so the bank round robin never waits for the
  // output round robin.
  logic [GROUPS-1:0]                  group_valid_q;
  logic [GROUPS-1:0][RECORD_BITS-1:0] group_record;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BANKS-1:0]      request;
    logic [GROUP_BANKS-1:0]      bank_winner;
    logic [GROUP_BITS-1:0]       bank_index;
    logic                        found;
    logic [GROUP_BITS-1:0]       pointer_q;
    logic [RECORD_BITS-1:0]      record_next;
    logic [1:0][RECORD_BITS-1:0] entry_q;
    logic                        write_q;
    logic                        read_q;
    logic [1:0]                  count_q;
    logic [1:0]                  count_next;
    logic                        room_q;
    logic                        group_load;
    logic                        group_take;

    assign request = head_valid[g*GROUP_BANKS +: GROUP_BANKS];

    // Round robin from the bank after the last winner
    always_comb begin
      found = 1'b0;
      bank_index = '0;
      for (int s = 0; s < GROUP_BANKS; s++) begin
        if (!found && request[s] && s >= int'(pointer_q)) begin
          found = 1'b1;
          bank_index = GROUP_BITS'(s);
        end
      end
      for (int s = 0; s < GROUP_BANKS; s++) begin
        if (!found && request[s]) begin
          found = 1'b1;
          bank_index = GROUP_BITS'(s);
        end
      end
      bank_winner = '0;
      if (found)
        bank_winner[bank_index] = 1'b1;
    end

    always_comb begin
      record_next = '0;
      for (int s = 0; s < GROUP_BANKS; s++) begin
        if (bank_winner[s])
          record_next = record_next | head[g*GROUP_BANKS + s];
      end
    end

    assign group_load = room_q & found;
    assign group_take = load & winner[g];
    assign pop[g*GROUP_BANKS +: GROUP_BANKS] = room_q ? bank_winner : '0;
    assign count_next = count_q + 2'(group_load) - 2'(group_take);

    always_ff @(posedge clk) begin
      if (reset_q) begin
        count_q <= '0;
        room_q <= 1'b1;
        group_valid_q[g] <= 1'b0;
        write_q <= 1'b0;
        read_q <= 1'b0;
        pointer_q <= '0;
      end else begin
        count_q <= count_next;
        room_q <= (count_next != 2'd2);
        group_valid_q[g] <= (count_next != '0);
        write_q <= write_q ^ group_load;
        read_q <= read_q ^ group_take;
        if (group_load)
          pointer_q <= bank_index + 1'b1;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic record_clk;

      vqm_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (group_load & (write_q == 1'(e))),
        .test_enable (scan_en),
        .gclk        (record_clk)
      );

      always_ff @(posedge record_clk) begin
        entry_q[e] <= record_next;
      end
    end

    assign group_record[g] = entry_q[read_q];
  end

  // Reply register
  logic        reply_valid_q;
  logic [1:0]  reply_kind_q;
  logic [63:0] reply_data_q;
  logic        reply_load;
  logic [63:0] bank_reply_merged;

  // Bank replies are merged within their bank group first, and the kept group
  // results meet only here. Group U's part of the tree then stays in the upper
  // leg, so one merged reply crosses to the status merge instead of one per bank.
  (* keep *) logic [GROUPS-1:0][56:0] group_reply;

  for (genvar g = 0; g < GROUPS; g++) begin : g_reply
    always_comb begin
      group_reply[g] = '0;
      for (int b = g * GROUP_BANKS; b < (g + 1) * GROUP_BANKS; b++) begin
        if (bank_reply_valid[b])
          group_reply[g] = group_reply[g] | bank_reply_data[b];
      end
    end
  end

  always_comb begin
    bank_reply_merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      bank_reply_merged = bank_reply_merged | {7'd0, group_reply[g]};
    end
  end

  assign reply_load = cfg_reply_valid | (bank_reply_valid != '0);

  logic reply_clk;

  vqm_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gclk        (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_kind_q <= cfg_reply_valid ? cfg_reply_kind : vqm_pkg::KIND_REPLY;
    reply_data_q <= cfg_reply_valid ? cfg_reply_data : bank_reply_merged;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      reply_valid_q <= 1'b0;
    else if (reply_load)
      reply_valid_q <= 1'b1;
    else if (load & winner[REPLY_SOURCE])
      reply_valid_q <= 1'b0;
  end

  // Round robin over the group queues and the reply
  logic [SOURCE_BITS-1:0] pointer_q;
  logic [SOURCE_BITS-1:0] winner_index;

  assign source_valid = {reply_valid_q, group_valid_q};

  always_comb begin
    logic found;
    found = 1'b0;
    winner_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && source_valid[s] && s >= int'(pointer_q)) begin
        found = 1'b1;
        winner_index = SOURCE_BITS'(s);
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!found && source_valid[s]) begin
        found = 1'b1;
        winner_index = SOURCE_BITS'(s);
      end
    end
    any_source = found;
    winner = '0;
    if (found)
      winner[winner_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      pointer_q <= '0;
    else if (load & any_source)
      pointer_q <= (winner_index == SOURCE_BITS'(SOURCES - 1)) ? '0 : winner_index + 1'b1;
  end

  logic [RECORD_BITS-1:0] record_next;
  logic                   fill;

  always_comb begin
    record_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (winner[g])
        record_next = record_next | group_record[g];
    end
    if (winner[REPLY_SOURCE])
      record_next = {reply_kind_q, cfg_addr, 1'b0};
  end

  assign fill = load & any_source;

  // Skid register
  // It takes the new record when stat_ holds one that is not taken at this
  // edge. A reply keeps only its flag here, because reply_data_q cannot be
  // reloaded before that reply has been sent.
  logic                   take;
  logic [RECORD_BITS-1:0] skid_record_q;
  logic                   skid_reply_q;

  assign take = ~stat_valid | stat_ready;

  always_ff @(posedge clk) begin
    if (reset_q)
      skid_valid_q <= 1'b0;
    else if (take)
      skid_valid_q <= 1'b0;
    else if (fill)
      skid_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fill & ~take) begin
      skid_record_q <= record_next;
      skid_reply_q <= winner[REPLY_SOURCE];
    end
  end

  // Output register
  logic [RECORD_BITS-1:0] output_record;
  logic                   output_reply;
  logic                   stat_reply_q;
  logic                   output_clk;

  assign output_record = skid_valid_q ? skid_record_q : record_next;
  assign output_reply = skid_valid_q ? skid_reply_q : winner[REPLY_SOURCE];

  vqm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take & (skid_valid_q | any_source)),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    stat_kind <= output_record[13:12];
    stat_voq <= output_record[11:1];
    stat_on <= output_record[0];
    stat_data <= output_reply ? reply_data_q : '0;
    stat_reply_q <= output_reply;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      stat_valid <= 1'b0;
    else if (take)
      stat_valid <= skid_valid_q | any_source;
  end

  // Credit return and reply handshake
  always_ff @(posedge clk) begin
    if (reset_q) begin
      rec_pop <= '0;
      reply_sent <= 1'b0;
    end else begin
      rec_pop <= pop;
      reply_sent <= stat_valid & stat_ready & stat_reply_q;
    end
  end

endmodule

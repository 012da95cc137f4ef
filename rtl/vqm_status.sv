// Status merge. Each bank's flow-change and error records wait in a FIFO of
// their own, and the single configuration reply waits in one register. A
// round robin over the FIFO heads and the reply register fills a two-entry
// output stage, one record per cycle, and every record that leaves a bank FIFO
// is returned to its bank as a credit on rec_pop. The stage is the stat_
// register plus a skid register, so that stat_ready only steers the stage and
// never reaches the FIFOs or the round robin.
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
  localparam int SOURCES = NUM_BANKS + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int REPLY_SOURCE = NUM_BANKS;

  // Output stage can take a record
  logic load;
  logic skid_valid_q;
  logic any_source;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] winner;

  assign load = ~skid_valid_q;

  // Bank record FIFOs
  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] head;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo
    logic [DEPTH-1:0][RECORD_BITS-1:0] entry_q;
    logic [POINTER_BITS-1:0]           write_q;
    logic [POINTER_BITS-1:0]           read_q;
    logic [POINTER_BITS:0]             count_q;
    logic                              pop;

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

    assign pop = load & winner[b];
    assign head[b] = entry_q[read_q];
    assign source_valid[b] = (count_q != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
      end else begin
        write_q <= write_q + POINTER_BITS'(rec_valid[b]);
        read_q <= read_q + POINTER_BITS'(pop);
        count_q <= count_q + (POINTER_BITS+1)'(rec_valid[b]) - (POINTER_BITS+1)'(pop);
      end
    end

    // The bank holds back ops while its FIFO could not take their records
    a_no_overrun: assert property (@(posedge clk) disable iff (rst)
      !(rec_valid[b] && !pop && count_q == (POINTER_BITS+1)'(DEPTH)));
  end

  // Reply register
  logic        reply_valid_q;
  logic [1:0]  reply_kind_q;
  logic [63:0] reply_data_q;
  logic        reply_load;
  logic [63:0] bank_reply_merged;

  always_comb begin
    bank_reply_merged = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_reply_valid[b])
        bank_reply_merged = bank_reply_merged | {7'd0, bank_reply_data[b]};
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
    if (rst)
      reply_valid_q <= 1'b0;
    else if (reply_load)
      reply_valid_q <= 1'b1;
    else if (load & winner[REPLY_SOURCE])
      reply_valid_q <= 1'b0;
  end

  assign source_valid[REPLY_SOURCE] = reply_valid_q;

  // Round robin from the source after the last winner
  logic [SOURCE_BITS-1:0] pointer_q;
  logic [SOURCE_BITS-1:0] winner_index;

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
    if (rst)
      pointer_q <= '0;
    else if (load & any_source)
      pointer_q <= (winner_index == SOURCE_BITS'(SOURCES - 1)) ? '0 : winner_index + 1'b1;
  end

  // Record from the round robin
  logic [RECORD_BITS-1:0] record_next;
  logic                   fill;

  always_comb begin
    record_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (winner[b])
        record_next = record_next | head[b];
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
    if (rst)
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

  a_reply_held: assert property (@(posedge clk) disable iff (rst)
    !(reply_load && skid_valid_q && skid_reply_q));

  // Output register
  logic [RECORD_BITS-1:0] output_record;
  logic                   output_reply;
  logic                   stat_reply_q;
  logic                   output_clk;

  assign output_record = skid_valid_q ? skid_record_q : record_next;
  assign output_reply = skid_valid_q ? skid_reply_q : winner[REPLY_SOURCE];

  vqm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((take & (skid_valid_q | any_source)) | rst),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      stat_kind <= '0;
      stat_voq <= '0;
      stat_on <= 1'b0;
      stat_data <= '0;
      stat_reply_q <= 1'b0;
    end else begin
      stat_kind <= output_record[13:12];
      stat_voq <= output_record[11:1];
      stat_on <= output_record[0];
      stat_data <= output_reply ? reply_data_q : '0;
      stat_reply_q <= output_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      stat_valid <= 1'b0;
    else if (take)
      stat_valid <= skid_valid_q | any_source;
  end

  // Credit return and reply handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pop <= '0;
      reply_sent <= 1'b0;
    end else begin
      rec_pop <= load ? winner[NUM_BANKS-1:0] : '0;
      reply_sent <= stat_valid & stat_ready & stat_reply_q;
    end
  end

endmodule

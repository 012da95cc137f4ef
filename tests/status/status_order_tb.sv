// Random unit testbench of the status merge's record and reply order

// Behavioural model of the kit's clock gate cell
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module status_order_tb;
  import vqm_pkg::*;

  parameter int NUM_BANKS = 8;

  localparam int REC_DEPTH = 8;
  localparam int RESET_CYCLES = 5;
  localparam int DRAIN_CYCLES = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Status merge
  logic [NUM_BANKS-1:0]       rec_valid = '0;
  logic [NUM_BANKS-1:0][1:0]  rec_kind = '0;
  logic [NUM_BANKS-1:0][10:0] rec_voq = '0;
  logic [NUM_BANKS-1:0]       rec_on = '0;
  logic [NUM_BANKS-1:0]       rec_pop;
  logic [NUM_BANKS-1:0]       bank_reply_valid = '0;
  logic [NUM_BANKS-1:0][56:0] bank_reply_data = '0;
  logic                       cfg_reply_valid = 1'b0;
  logic [1:0]                 cfg_reply_kind = '0;
  logic [63:0]                cfg_reply_data = '0;
  logic [10:0]                cfg_addr = '0;
  logic                       reply_sent;
  logic                       stat_valid;
  logic                       stat_ready = 1'b0;
  logic [1:0]                 stat_kind;
  logic [10:0]                stat_voq;
  logic                       stat_on;
  logic [63:0]                stat_data;

  vqm_status #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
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

  // Run settings
  int unsigned seed;
  int          cycles;
  bit          saturate;
  bit          draining = 1'b0;
  int          record_percent[NUM_BANKS];
  int          reply_percent;
  int          ready_percent;
  int          phase_cycles = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic string record_text(logic [13:0] record);
    return $sformatf("kind %0d VOQ 0x%03h on %0d", record[13:12], record[11:1], record[0]);
  endfunction

  // Bank model
  typedef enum int {REPLY_IDLE, REPLY_WAITING, REPLY_LEFT} reply_state_t;

  int           cycle = 0;
  bit           driving = 1'b0;
  int           credits[NUM_BANKS];
  int           pushed[NUM_BANKS];
  int           emitted[NUM_BANKS];
  logic [13:0]  expected[NUM_BANKS][$];

  reply_state_t reply_state = REPLY_IDLE;
  bit           reply_from_bank;
  int           reply_bank;
  int           reply_older;
  bit           reply_own;
  logic [1:0]   reply_kind;
  logic [63:0]  reply_data;
  int           reply_edge;
  int           reply_gap = 0;

  int records = 0;
  int replies = 0;
  int bank_replies = 0;
  int own_first = 0;
  int own_after = 0;
  int longest_wait = 0;
  int low_cycles = 0;

  // Output as it stood before the last edge
  logic        last_valid = 1'b0;
  logic [1:0]  last_kind;
  logic [10:0] last_voq;
  logic        last_on;
  logic [63:0] last_data;

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits[b] = REC_DEPTH;
      pushed[b] = 0;
      emitted[b] = 0;
    end
  end

  // Stop at the first failure, so that it is the one reported.
  bit failed = 1'b0;

  function automatic void fail(string cause);
    if (!failed)
      $display("BENCH FAIL: cycle %0d: %s", cycle, cause);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void take_record();
    logic [13:0] record;
    int          bank;
    int          place;

    record = {last_kind, last_voq, last_on};
    bank = int'(voq_bank(last_voq, NUM_BANKS));
    place = -1;
    foreach (expected[bank][i]) begin
      if (place < 0 && expected[bank][i] == record)
        place = i;
    end

    if (place < 0)
      fail($sformatf("record %s was never sent by bank %0d", record_text(record), bank));
    if (place > 0)
      fail($sformatf("order: bank %0d record %s passed its older record %s", bank, record_text(record),
                     record_text(expected[bank][0])));
    if (last_data != '0)
      fail($sformatf("record %s carries data 0x%016h", record_text(record), last_data));

    void'(expected[bank].pop_front());
    emitted[bank]++;
    records++;

    // The op's own record may leave on either side of its reply.
    if (reply_state == REPLY_WAITING && reply_from_bank && bank == reply_bank) begin
      if (emitted[bank] > reply_older + int'(reply_own))
        fail($sformatf("order: bank %0d record %s, younger than the waiting reply, passed it", bank,
                       record_text(record)));
      if (reply_own && emitted[bank] == reply_older + 1)
        own_first++;
    end
  endfunction

  function automatic void take_reply();
    if (reply_state != REPLY_WAITING)
      fail($sformatf("reply for address 0x%03h was never loaded", last_voq));
    if (last_kind != reply_kind || last_voq != cfg_addr || last_on || last_data != reply_data)
      fail($sformatf("reply kind %0d address 0x%03h on %0d data 0x%016h, expected kind %0d address 0x%03h data 0x%016h",
                     last_kind, last_voq, last_on, last_data, reply_kind, cfg_addr, reply_data));
    if (reply_from_bank && emitted[reply_bank] < reply_older)
      fail($sformatf("order: reply of bank %0d passed %0d older records of its bank", reply_bank,
                     reply_older - emitted[reply_bank]));

    if (reply_from_bank && reply_own && emitted[reply_bank] == reply_older)
      own_after++;
    if (cycle - reply_edge > longest_wait)
      longest_wait = cycle - reply_edge;
    replies++;
    reply_state = REPLY_LEFT;
  endfunction

  // New record of bank b for the next edge
  task automatic send_record(int b, logic [1:0] kind);
    logic [8:0] index;

    index = 9'($urandom);
    index[7:0] = 8'(pushed[b]);
    rec_valid[b] = 1'b1;
    rec_kind[b] = kind;
    rec_voq[b] = index_voq(index, 3'(b), NUM_BANKS);
    rec_on[b] = 1'($urandom);
    credits[b]--;
  endtask

  // Each negative edge first settles the last positive edge, then drives the next one.
  always @(negedge clk) begin
    cycle++;

    if (driving) begin
      if (last_valid && stat_ready) begin
        if (last_kind == KIND_FLOW || last_kind == KIND_ECC_ERROR)
          take_record();
        else
          take_reply();
      end

      if (reply_sent != (reply_state == REPLY_LEFT))
        fail($sformatf("reply_sent is %0d at the edge %s", reply_sent,
                       reply_sent ? "of no reply" : "that took the reply"));
      if (reply_sent) begin
        reply_state = REPLY_IDLE;
        reply_gap = $urandom_range(3);
      end

      // A bank has REC_DEPTH credits, one per record slot, and gets one back
      // on each rec_pop. The bench reuses it at the next edge, which is
      // sooner than the bank's pipeline can.
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rec_pop[b])
          credits[b]++;
        if (credits[b] > REC_DEPTH)
          fail($sformatf("rec_pop of bank %0d without a record in its FIFO", b));
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rec_valid[b]) begin
          expected[b].push_back({rec_kind[b], rec_voq[b], rec_on[b]});
          pushed[b]++;
        end
      end

      if (bank_reply_valid != '0) begin
        reply_older = pushed[reply_bank] - int'(rec_valid[reply_bank]);
        reply_own = rec_valid[reply_bank];
      end
      if (bank_reply_valid != '0 || cfg_reply_valid) begin
        reply_state = REPLY_WAITING;
        reply_edge = cycle;
      end
    end

    last_valid = stat_valid;
    last_kind = stat_kind;
    last_voq = stat_voq;
    last_on = stat_on;
    last_data = stat_data;

    rec_valid = '0;
    bank_reply_valid = '0;
    cfg_reply_valid = 1'b0;

    // Random runs change the load of each bank and the output every few
    // hundred cycles, so that queues also run empty on one side while stalled.
    if (driving && !saturate && !draining && phase_cycles == 0) begin
      int rates[6] = '{0, 2, 10, 30, 60, 100};

      phase_cycles = $urandom_range(2000, 200);
      foreach (record_percent[b])
        record_percent[b] = rates[$urandom_range(5)];
      reply_percent = $urandom_range(1) ? 5 : 30;
      ready_percent = $urandom_range(1) ? 50 : 90;
    end
    if (phase_cycles > 0)
      phase_cycles--;

    if (driving) begin
      // Records are flow changes and ECC errors from a VOQ of their own bank.
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (credits[b] > 0 && !draining && chance(record_percent[b]))
          send_record(b, $urandom_range(1) ? KIND_ECC_ERROR : KIND_FLOW);
      end

      // One access at a time, the next one 0 to 3 cycles after reply_sent.
      // The configuration sequencer needs longer to start the next access, so
      // the bench loads replies sooner than the block can.
      if (reply_state == REPLY_IDLE && reply_gap > 0) begin
        reply_gap--;
      end else if (reply_state == REPLY_IDLE && !draining && chance(reply_percent)) begin
        reply_data = {$urandom, $urandom};
        if (chance(75)) begin
          reply_from_bank = 1'b1;
          reply_bank = $urandom_range(NUM_BANKS - 1);
          reply_kind = KIND_REPLY;
          reply_data[63:57] = '0;
          cfg_addr = index_voq(9'($urandom), 3'(reply_bank), NUM_BANKS);
          bank_reply_valid[reply_bank] = 1'b1;
          bank_reply_data[reply_bank] = reply_data[56:0];
          bank_replies++;

          // The op's own record goes out at the reply's edge, or none does.
          if (rec_valid[reply_bank]) begin
            rec_valid[reply_bank] = 1'b0;
            credits[reply_bank]++;
          end
          if (credits[reply_bank] > 0 && chance(50))
            send_record(reply_bank, chance(90) ? KIND_FLOW : KIND_ECC_ERROR);
        end else begin
          reply_from_bank = 1'b0;
          reply_kind = chance(50) ? KIND_REPLY : KIND_REJECT;
          cfg_addr = 11'($urandom);
          cfg_reply_valid = 1'b1;
          cfg_reply_kind = reply_kind;
          cfg_reply_data = reply_data;
        end
      end

      // Random ready with long lows now and then
      if (low_cycles > 0) begin
        low_cycles--;
        stat_ready = 1'b0;
      end else if (draining) begin
        stat_ready = 1'b1;
      end else if (ready_percent < 100 && chance(1)) begin
        low_cycles = $urandom_range(60, 10);
        stat_ready = 1'b0;
      end else begin
        stat_ready = chance(ready_percent);
      end
    end
  end

  // Run, then drain with ready high
  initial begin
    int waited;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    saturate = $test$plusargs("saturate");
    if (saturate) begin
      foreach (record_percent[b])
        record_percent[b] = 100;
      reply_percent = 100;
      ready_percent = 100;
    end
    void'($urandom(seed));

    repeat (RESET_CYCLES) @(posedge clk);
    rst = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    driving = 1'b1;
    repeat (cycles) @(posedge clk);

    draining = 1'b1;
    waited = 0;
    while (waited < DRAIN_CYCLES && (reply_state != REPLY_IDLE || records != total_pushed() || stat_valid)) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (expected[b].size() != 0)
        fail($sformatf("bank %0d: %0d records never left, the first %s", b, expected[b].size(),
                       record_text(expected[b][0])));
      if (credits[b] != REC_DEPTH)
        fail($sformatf("bank %0d: %0d credits after the drain, not %0d", b, credits[b], REC_DEPTH));
    end
    if (reply_state != REPLY_IDLE)
      fail("the last reply was never sent");
    if (!failed) begin
      string load_text;

      load_text = saturate ? "saturated" : "random load";
      $display("status_order_tb: %0d banks, seed %0d, %s: %0d records, %0d replies (%0d from banks, own record first %0d, after %0d), longest reply wait %0d cycles",
               NUM_BANKS, seed, load_text, records, replies, bank_replies,
               own_first, own_after, longest_wait);
      $display("BENCH PASS");
    end
    $finish;
  end

  function automatic int total_pushed();
    int total;

    total = 0;
    foreach (pushed[b])
      total += pushed[b];
    return total;
  endfunction

endmodule

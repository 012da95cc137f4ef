// Event crossbar. The enqueue, dequeue and grant streams are registered at
// the port and broadcast on shared buses with a one-hot bank valid, while a
// counter per bank and source tracks the free entries of that bank's queue.
// An enqueue is accepted only when it can reach its bank queue in the next
// cycle. Configuration beats ride the enqueue stream and wait in the port
// register until the previous access has been answered.
module vqm_crossbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 fab_flush,
  input  logic                 scan_en,

  input  logic                 enq_valid,
  output logic                 enq_ready,
  input  logic [10:0]          enq_voq,
  input  logic [13:0]          enq_len,
  input  logic                 enq_cfg,
  input  logic [2:0]           enq_op,
  input  logic [63:0]          enq_data,

  input  logic                 deq_valid,
  output logic                 deq_ready,
  input  logic [10:0]          deq_voq,
  input  logic [13:0]          deq_len,

  input  logic                 grant_valid,
  output logic                 grant_ready,
  input  logic [10:0]          grant_voq,
  input  logic [15:0]          grant_credits,

  output logic [NUM_BANKS-1:0] bank_enq_valid,
  output logic [10:0]          bank_enq_voq,
  output logic [13:0]          bank_enq_len,
  output logic                 bank_enq_cfg,
  input  logic [NUM_BANKS-1:0] bank_enq_pop,

  output logic [NUM_BANKS-1:0] bank_deq_valid,
  output logic [10:0]          bank_deq_voq,
  output logic [13:0]          bank_deq_len,
  input  logic [NUM_BANKS-1:0] bank_deq_pop,

  output logic [NUM_BANKS-1:0] bank_grant_valid,
  output logic [10:0]          bank_grant_voq,
  output logic [15:0]          bank_grant_credits,
  output logic                 bank_grant_stale,
  input  logic [NUM_BANKS-1:0] bank_grant_pop,

  output logic                 cfg_start,
  output logic [2:0]           cfg_start_op,
  output logic [10:0]          cfg_start_addr,
  output logic [63:0]          cfg_start_data,
  input  logic                 cfg_busy
);

  localparam logic [2:0] QUEUE_ENTRIES = 3'd4;

  function automatic logic [NUM_BANKS-1:0] bank_select(input logic [10:0] voq);
    logic [2:0] bank;
    bank = vqm_pkg::voq_bank(voq, NUM_BANKS);
    for (int b = 0; b < NUM_BANKS; b++)
      bank_select[b] = (bank == 3'(b));
  endfunction

  // Local reset copy
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Free entries of each bank queue
  logic [NUM_BANKS-1:0][2:0] enq_credit_q;
  logic [NUM_BANKS-1:0][2:0] deq_credit_q;
  logic [NUM_BANKS-1:0][2:0] grant_credit_q;
  logic [NUM_BANKS-1:0][2:0] enq_credit_next;
  logic [NUM_BANKS-1:0][2:0] deq_credit_next;
  logic [NUM_BANKS-1:0][2:0] grant_credit_next;
  logic [NUM_BANKS-1:0]      enq_has_credit;
  logic [NUM_BANKS-1:0]      deq_has_credit;
  logic [NUM_BANKS-1:0]      grant_has_credit;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    assign enq_has_credit[b] = (enq_credit_q[b] != '0);
    assign deq_has_credit[b] = (deq_credit_q[b] != '0);
    assign grant_has_credit[b] = (grant_credit_q[b] != '0);
    assign enq_credit_next[b] = enq_credit_q[b] - 3'(bank_enq_valid[b]) + 3'(bank_enq_pop[b]);
    assign deq_credit_next[b] = deq_credit_q[b] - 3'(bank_deq_valid[b]) + 3'(bank_deq_pop[b]);
    assign grant_credit_next[b] = grant_credit_q[b] - 3'(bank_grant_valid[b]) + 3'(bank_grant_pop[b]);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      enq_credit_q <= {NUM_BANKS{QUEUE_ENTRIES}};
      deq_credit_q <= {NUM_BANKS{QUEUE_ENTRIES}};
      grant_credit_q <= {NUM_BANKS{QUEUE_ENTRIES}};
    end else begin
      enq_credit_q <= enq_credit_next;
      deq_credit_q <= deq_credit_next;
      grant_credit_q <= grant_credit_next;
    end
  end

  // Enqueue and configuration port
  logic                 enq_ready_q;
  logic                 enq_held_q;
  logic [10:0]          enq_voq_q;
  logic [13:0]          enq_len_q;
  logic                 enq_cfg_q;
  logic [2:0]           enq_op_q;
  logic [63:0]          enq_data_q;
  logic [NUM_BANKS-1:0] enq_bank_q;
  logic                 enq_accept;

  assign enq_accept = enq_valid & enq_ready_q;
  assign enq_ready = enq_ready_q;

  // Port register
  logic enq_payload_clk;
  logic enq_data_clk;

  vqm_clock_gate u_enq_payload_gate (
    .clk         (clk),
    .enable      (enq_accept),
    .test_enable (scan_en),
    .gclk        (enq_payload_clk)
  );

  always_ff @(posedge enq_payload_clk) begin
    enq_voq_q <= enq_voq;
    enq_len_q <= enq_cfg ? '0 : enq_len;
    enq_cfg_q <= enq_cfg;
    enq_op_q <= enq_op;
    enq_bank_q <= bank_select(enq_voq);
  end

  vqm_clock_gate u_enq_data_gate (
    .clk         (clk),
    .enable      (enq_accept & enq_cfg),
    .test_enable (scan_en),
    .gclk        (enq_data_clk)
  );

  always_ff @(posedge enq_data_clk) begin
    enq_data_q <= enq_data;
  end

  // Configuration beat departure
  logic cfg_voq_access;
  logic cfg_go;
  logic enq_send;
  logic enq_leave;

  assign cfg_voq_access = (enq_op_q <= vqm_pkg::OP_VOQ_RAW_WRITE);
  assign cfg_go = enq_held_q & enq_cfg_q & ~cfg_busy & (~cfg_voq_access | ((enq_bank_q & enq_has_credit) != '0));

  // An enqueue leaves in the cycle after its acceptance without a credit
  // check, because the ready below only rises when every bank has room.
  assign enq_send = enq_held_q & (~enq_cfg_q | (cfg_go & cfg_voq_access));
  assign enq_leave = enq_held_q & (~enq_cfg_q | cfg_go);

  assign bank_enq_valid = {NUM_BANKS{enq_send}} & enq_bank_q;
  assign bank_enq_voq = enq_voq_q;
  assign bank_enq_len = enq_len_q;
  assign bank_enq_cfg = enq_cfg_q;

  assign cfg_start = cfg_go;
  assign cfg_start_op = enq_op_q;
  assign cfg_start_addr = enq_voq_q;
  assign cfg_start_data = enq_data_q;

  // Enqueue ready
  // The beat taken at this edge is counted against its own bank, and one more
  // entry must remain in every bank for the beat that a high ready may take next.
  logic [NUM_BANKS-1:0] enq_accept_bank;
  logic [NUM_BANKS-1:0] enq_bank_room;
  logic                 enq_ready_next;

  assign enq_accept_bank = enq_accept ? bank_select(enq_voq) : '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_enq_room
    assign enq_bank_room[b] = (enq_credit_next[b] > 3'(enq_accept_bank[b]));
  end

  assign enq_ready_next = run & ~(enq_held_q & ~enq_leave) & ~(enq_accept & enq_cfg) & (&enq_bank_room);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      enq_ready_q <= 1'b0;
      enq_held_q <= 1'b0;
    end else begin
      enq_ready_q <= enq_ready_next;
      enq_held_q <= enq_accept | (enq_held_q & ~enq_leave);
    end
  end

  // Dequeue port
  logic                 deq_ready_q;
  logic                 deq_held_q;
  logic [10:0]          deq_voq_q;
  logic [13:0]          deq_len_q;
  logic [NUM_BANKS-1:0] deq_bank_q;
  logic                 deq_accept;
  logic                 deq_send;

  assign deq_accept = deq_valid & deq_ready_q;
  assign deq_ready = deq_ready_q;

  // Port register
  logic deq_payload_clk;

  vqm_clock_gate u_deq_payload_gate (
    .clk         (clk),
    .enable      (deq_accept),
    .test_enable (scan_en),
    .gclk        (deq_payload_clk)
  );

  always_ff @(posedge deq_payload_clk) begin
    deq_voq_q <= deq_voq;
    deq_len_q <= deq_len;
    deq_bank_q <= bank_select(deq_voq);
  end

  // Departure when the bank has room
  assign deq_send = deq_held_q & ((deq_bank_q & deq_has_credit) != '0);

  assign bank_deq_valid = {NUM_BANKS{deq_send}} & deq_bank_q;
  assign bank_deq_voq = deq_voq_q;
  assign bank_deq_len = deq_len_q;

  // Dequeue ready
  // Ready rises only when the beat that will sit in the port register next
  // cycle can leave in that cycle, so a waiting dequeue is never overwritten.
  logic [NUM_BANKS-1:0] deq_next_bank;
  logic [NUM_BANKS-1:0] deq_credit_empty;
  logic                 deq_ready_next;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_deq_room
    assign deq_credit_empty[b] = (deq_credit_next[b] == '0);
  end

  always_comb begin
    if (deq_accept)
      deq_next_bank = bank_select(deq_voq);
    else if (deq_held_q & ~deq_send)
      deq_next_bank = deq_bank_q;
    else
      deq_next_bank = '0;
  end

  assign deq_ready_next = run & ((deq_next_bank & deq_credit_empty) == '0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      deq_ready_q <= 1'b0;
      deq_held_q <= 1'b0;
    end else begin
      deq_ready_q <= deq_ready_next;
      deq_held_q <= deq_accept | (deq_held_q & ~deq_send);
    end
  end

  // Grant register, fed from the grant FIFO
  logic                 grant_held_q;
  logic                 grant_stale_q;
  logic [10:0]          grant_voq_q;
  logic [15:0]          grant_credits_q;
  logic [NUM_BANKS-1:0] grant_bank_q;
  logic                 grant_accept;
  logic                 grant_send;

  assign grant_send = grant_held_q & ((grant_bank_q & grant_has_credit) != '0);
  assign grant_ready = run & (~grant_held_q | grant_send);
  assign grant_accept = grant_valid & grant_ready;

  logic grant_payload_clk;

  vqm_clock_gate u_grant_payload_gate (
    .clk         (clk),
    .enable      (grant_accept),
    .test_enable (scan_en),
    .gclk        (grant_payload_clk)
  );

  always_ff @(posedge grant_payload_clk) begin
    grant_voq_q <= grant_voq;
    grant_credits_q <= grant_credits;
    grant_bank_q <= bank_select(grant_voq);
  end

  // A grant that sits here during a fabric flush answers a request that the
  // flush has already cleared, so it is marked stale until it leaves.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      grant_held_q <= 1'b0;
      grant_stale_q <= 1'b0;
    end else begin
      grant_held_q <= grant_accept | (grant_held_q & ~grant_send);
      grant_stale_q <= grant_accept ? fab_flush : (grant_stale_q | fab_flush);
    end
  end

  assign bank_grant_valid = {NUM_BANKS{grant_send}} & grant_bank_q;
  assign bank_grant_voq = grant_voq_q;
  assign bank_grant_credits = grant_credits_q;
  assign bank_grant_stale = grant_stale_q | fab_flush;

endmodule

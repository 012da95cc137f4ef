// Directed tests of the request pause on release 1.4's RTL
`timescale 1ns/1ps

module pause_directed_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam real RESET_NS = 20.0;
  localparam int TIMEOUT_CYCLES = 6000;

  localparam logic [2:0] OP_PROFILE_WRITE = 3'd4;
  localparam logic [2:0] OP_REQUEST_PAUSE = 3'd6;
  localparam logic [1:0] KIND_FLOW = 2'd0;
  localparam logic [1:0] KIND_REPLY = 2'd1;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic        enq_valid = 1'b0;
  logic [10:0] enq_voq = '0;
  logic [13:0] enq_len = '0;
  logic        enq_cfg = 1'b0;
  logic [2:0]  enq_op = '0;
  logic [63:0] enq_data = '0;
  logic        req_ready = 1'b1;
  logic        stat_ready = 1'b1;

  wire        enq_ready, deq_ready, grant_ready, req_valid, stat_valid, stat_on;
  wire [10:0] req_voq, stat_voq;
  wire [1:0]  stat_kind;
  wire [63:0] stat_data;
  wire [15:0] scan_out;

  downy_vqm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_voq       (enq_voq),
    .enq_len       (enq_len),
    .enq_cfg       (enq_cfg),
    .enq_op        (enq_op),
    .enq_data      (enq_data),
    .deq_valid     (1'b0),
    .deq_ready     (deq_ready),
    .deq_voq       (11'd0),
    .deq_len       (14'd0),
    .grant_valid   (1'b0),
    .grant_ready   (grant_ready),
    .grant_voq     (11'd0),
    .grant_credits (16'd0),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_voq       (req_voq),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_kind     (stat_kind),
    .stat_voq      (stat_voq),
    .stat_on       (stat_on),
    .stat_data     (stat_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;

  // Probes of the RTL
  // The crossing's write port, the request manager's output register, the
  // pause bit and the status unit's waiting reply.
  wire        crossing_valid = dut.u_req_fifo.wr_valid;
  wire        crossing_ready = dut.u_req_fifo.wr_ready;
  wire [10:0] crossing_data = dut.u_req_fifo.wr_data;
  wire        held_valid = dut.req_wr_valid;
  wire        pause_bit = dut.u_config.pause_q;
  wire        reply_waiting = dut.u_status.reply_valid_q;

  string test;
  int failures = 0;

  task automatic fail(string what);
    failures++;
    $display("PAUSE-DIRECTED FAIL at %0t: %s", $time, what);
  endtask

  // Core edges
  // Every signal is sampled at the falling edge, so a sample there shows the
  // state that the last rising edge loaded and the handshake that the next
  // one will take.
  int edge_count = 0;
  always @(posedge core_clk) edge_count++;

  // Writes into the request crossing, by the edge that takes them
  int        write_edge [$];
  logic [10:0] write_voq [$];

  always @(negedge core_clk) begin
    if (crossing_valid === 1'b1 && crossing_ready === 1'b1) begin
      write_edge.push_back(edge_count + 1);
      write_voq.push_back(crossing_data);
    end
  end

  // Records on stat_, by the edge that first presented them
  typedef struct {
    int          at_edge;
    logic [1:0]  kind;
    logic [10:0] voq;
    logic [63:0] data;
  } record_t;

  record_t records [$];
  logic    last_valid = 1'b0;
  logic    last_ready = 1'b0;

  always @(negedge core_clk) begin
    if (stat_valid === 1'b1 && (last_valid !== 1'b1 || last_ready === 1'b1))
      records.push_back('{edge_count, stat_kind, stat_voq, stat_data});
    last_valid = stat_valid;
    last_ready = stat_ready;
  end

  // Requests on req_
  logic [10:0] port_requests [$];
  always @(posedge fab_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) port_requests.push_back(req_voq);
  end

  // Port actions
  task automatic reset_pulse(bit core, bit fabric);
    if (core) core_rst_n = 1'b0;
    if (fabric) fab_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    for (int cycle = 0; !(enq_ready === 1'b1 && deq_ready === 1'b1 && grant_ready === 1'b1); cycle++) begin
      if (cycle == TIMEOUT_CYCLES) begin
        fail("ports not ready after reset");
        finish();
      end
      @(posedge core_clk);
    end
  endtask

  task automatic enqueue(bit cfg, logic [2:0] op, logic [10:0] voq, logic [13:0] length, logic [63:0] data);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_cfg = cfg;
    enq_op = op;
    enq_voq = voq;
    enq_len = length;
    enq_data = data;
    for (int cycle = 0; !(enq_ready === 1'b1); cycle++) begin
      if (cycle == TIMEOUT_CYCLES) begin
        fail($sformatf("enqueue of %0d not accepted", voq));
        finish();
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    enq_valid = 1'b0;
  endtask

  // The first record of a kind and VOQ presented at or after an edge
  task automatic wait_record(logic [1:0] kind, logic [10:0] voq, int from_edge, output record_t found);
    for (int cycle = 0; cycle < TIMEOUT_CYCLES; cycle++) begin
      foreach (records[i])
        if (records[i].at_edge >= from_edge && records[i].kind == kind && records[i].voq == voq) begin
          found = records[i];
          return;
        end
      @(negedge core_clk);
    end
    fail($sformatf("no record of kind %0d for %0d", kind, voq));
    finish();
  endtask

  task automatic finish();
    if (failures == 0) $display("PAUSE-DIRECTED PASS %s", test);
    else begin
      $display("PAUSE-DIRECTED FAIL %s: %0d failures", test, failures);
      $error("pause directed test failed");
    end
    $finish;
  endtask

  // Resume: the held request enters the crossing by edge 0 of the reply
  localparam logic [10:0] HELD_VOQ = 11'd7;
  localparam logic [10:0] PAUSE_ADDRESS = 11'd3;
  localparam logic [10:0] RESUME_ADDRESS = 11'd4;

  task automatic test_resume();
    record_t pause_reply, resume_reply;
    int accept_edge;
    int first_write;

    reset_pulse(1'b1, 1'b1);
    wait_ready();

    enqueue(1'b1, OP_REQUEST_PAUSE, PAUSE_ADDRESS, '0, 64'd1);
    wait_record(KIND_REPLY, PAUSE_ADDRESS, 0, pause_reply);
    if (pause_reply.data !== 64'd0) fail($sformatf("pause reply data %h", pause_reply.data));

    // A request for the VOQ reaches the output register and waits there.
    enqueue(1'b0, 3'd0, HELD_VOQ, 14'd64, '0);
    repeat (60) @(negedge core_clk);
    if (held_valid !== 1'b1) fail("no request held in front of the crossing during the pause");
    foreach (write_edge[i])
      if (write_edge[i] >= pause_reply.at_edge)
        fail($sformatf("request for %0d written into the crossing at edge %0d, after the pause reply at edge %0d",
                       write_voq[i], write_edge[i], pause_reply.at_edge));

    accept_edge = edge_count;
    enqueue(1'b1, OP_REQUEST_PAUSE, RESUME_ADDRESS, '0, 64'd0);
    wait_record(KIND_REPLY, RESUME_ADDRESS, accept_edge, resume_reply);
    repeat (40) @(negedge core_clk);

    first_write = -1;
    foreach (write_edge[i])
      if (write_edge[i] > accept_edge && first_write < 0) first_write = i;
    if (first_write < 0) fail("the held request never entered the crossing");
    else begin
      if (write_voq[first_write] !== HELD_VOQ)
        fail($sformatf("first request after the resume is for %0d, not %0d", write_voq[first_write], HELD_VOQ));
      if (write_edge[first_write] > resume_reply.at_edge)
        fail($sformatf("held request written into the crossing at edge %0d of the resume's reply, after edge 0",
                       write_edge[first_write] - resume_reply.at_edge));
      else
        $display("PAUSE-DIRECTED resume: held request for %0d written into the crossing at edge %0d of the resume's reply",
                 HELD_VOQ, write_edge[first_write] - resume_reply.at_edge);
    end
    if (!(HELD_VOQ inside {port_requests})) fail($sformatf("no request for %0d on req_ after the resume", HELD_VOQ));
  endtask

  // Core reset before the pause reply is loaded
  // Profile 0's off level is set to 100 bytes, so each first enqueue of
  // 200 bytes sends a flow-change record. With stat_ready low, two of them
  // fill stat_ and its skid register, and the pause reply waits behind them.
  localparam logic [10:0] AFTER_RESET_VOQ = 11'd5;

  task automatic test_core_reset();
    record_t profile_reply;
    int reset_edge;

    reset_pulse(1'b1, 1'b1);
    wait_ready();

    enqueue(1'b1, OP_PROFILE_WRITE, 11'd0, '0, 64'd100);
    wait_record(KIND_REPLY, 11'd0, 0, profile_reply);

    stat_ready = 1'b0;
    for (int voq = 1; voq <= 3; voq++) enqueue(1'b0, 3'd0, voq, 14'd200, '0);
    repeat (40) @(negedge core_clk);
    if (!(stat_valid === 1'b1 && stat_kind === KIND_FLOW)) fail("no flow-change record held on stat_");

    enqueue(1'b1, OP_REQUEST_PAUSE, PAUSE_ADDRESS, '0, 64'd1);
    repeat (20) @(negedge core_clk);
    if (pause_bit !== 1'b1) fail($sformatf("pause bit %b before the core reset, not set", pause_bit));
    if (reply_waiting !== 1'b1) fail("the pause reply is not waiting in the status unit");
    foreach (records[i])
      if (records[i].kind == KIND_REPLY && records[i].voq == PAUSE_ADDRESS)
        fail("the pause reply was presented before the core reset");

    // The reply must still be waiting when the core logic enters reset, so
    // stat_ready stays low until the release.
    reset_edge = edge_count;
    reset_pulse(1'b1, 1'b0);
    wait_ready();
    stat_ready = 1'b1;

    enqueue(1'b0, 3'd0, AFTER_RESET_VOQ, 14'd64, '0);
    repeat (200) @(negedge core_clk);

    foreach (records[i])
      if (records[i].at_edge > reset_edge && records[i].kind != KIND_FLOW)
        fail($sformatf("record of kind %0d for %0d presented after the core reset", records[i].kind, records[i].voq));
    if (!(AFTER_RESET_VOQ inside {port_requests}))
      fail($sformatf("no request for %0d on req_ after the core reset, without a resume", AFTER_RESET_VOQ));
    else
      $display("PAUSE-DIRECTED core_reset: %0d requested after the reset without a resume", AFTER_RESET_VOQ);
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "resume";
    #3;
    case (test)
      "resume": test_resume();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule

`timescale 1ns/1ps

module downy_vqm_tb;
  import vqm_ref_pkg::*;

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  logic enq_valid;
  logic enq_ready;
  logic [10:0] enq_voq;
  logic [13:0] enq_len;
  logic enq_cfg;
  logic [2:0] enq_op;
  logic [63:0] enq_data;

  logic deq_valid;
  logic deq_ready;
  logic [10:0] deq_voq;
  logic [13:0] deq_len;

  logic grant_valid;
  logic grant_ready;
  logic [10:0] grant_voq;
  logic [15:0] grant_credits;

  logic req_valid;
  logic req_ready;
  logic [10:0] req_voq;

  logic stat_valid;
  logic stat_ready;
  logic [1:0] stat_kind;
  logic [10:0] stat_voq;
  logic stat_on;
  logic [63:0] stat_data;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  downy_vqm dut (.*);

  VqmModel model;
  string test;
  int seed;
  bit armed;
  bit trace;
  longint core_cycle;
  longint fab_cycle;
  real core_period;
  real fab_period;

  // clocks
  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_period = 1.25;
    fab_clk = 1'b0;
    #0.377;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // port drivers

  typedef struct {
    bit cfg;
    int op;
    logic [10:0] voq;
    int len;
    logic [63:0] data;
    int gap;
  } enq_item_t;

  typedef struct {
    logic [10:0] voq;
    int len;
    int gap;
  } deq_item_t;

  typedef struct {
    logic [10:0] voq;
    int credits;
    int gap;
    bit answer;
    bit held_over;
  } grant_item_t;

  typedef struct {
    logic [10:0] voq;
    longint due;
  } answer_t;

  enq_item_t enq_q[$];
  enq_item_t enq_cur;
  bit enq_have;
  int enq_idle;
  deq_item_t deq_q[$];
  deq_item_t deq_cur;
  bit deq_have;
  int deq_idle;
  grant_item_t grant_q[$];
  grant_item_t grant_cur;
  bit grant_have;
  int grant_idle;
  answer_t answers[$];
  int owed[int];

  int gap_pct;
  int stat_mode;
  int stat_pct;
  int req_mode;
  int req_pct;
  bit sched_on;
  int sched_delay_min;
  int sched_delay_max;
  int sched_credit_min;
  int sched_credit_max;

  longint avail[int];
  int next_index[NUM_BANKS];

  // counters
  longint enq_count;
  longint deq_count;
  longint grant_count;
  longint cfg_count;
  longint flow_count[int];
  bit measuring;
  longint meas_core_cycles;
  longint meas_fab_cycles;
  longint meas_enq;
  longint meas_deq;
  longint meas_grants;
  int enq_block_run;
  int deq_block_run;
  int deq_block_worst;
  int grant_block_run;
  bit enq_fell;
  bit deq_fell;
  bit grant_fell;
  int cfg_wait;

  // latency probe
  bit probe_armed;
  bit probe_started;
  logic [10:0] probe_voq;
  longint probe_edge;
  int probe_latency;
  int latency_worst;
  int latency_best;
  int latency_samples;

  // request timing probe
  bit req_probe_armed;
  bit req_probe_started;
  bit req_probe_written;
  bit req_probe_telling;
  logic [10:0] req_probe_voq;
  longint req_probe_edge;
  int req_probe_offset;
  realtime req_write_time;
  longint req_first_fab;
  int req_seen_edges;
  realtime last_core_time;
  realtime last_fab_time;
  int scan_group[NUM_BANKS];

  // reply capture for directed checks
  longint last_reply_cycle;
  longint last_cfg_cycle;

  // acceptance cycles of one VOQ's enqueue and dequeue, for same-cycle pairs
  int pair_voq;
  longint pair_enq_cycle;
  longint pair_deq_cycle;

  // reset bookkeeping
  bit core_seq;
  bit core_rose;
  bit core_in_reset;
  bit enq_up;
  bit deq_up;
  int core_since_fall;
  int core_since_rise;
  bit fab_seq;
  bit fab_rose;
  int fab_since_fall;
  int fab_since_rise;
  bit grant_watch;
  int grant_watch_run;
  bit core_ports_watch;
  bit stat_hold;
  logic [1:0] stat_hold_kind;
  logic [10:0] stat_hold_voq;
  bit stat_hold_on;
  logic [63:0] stat_hold_data;
  bit req_hold;
  logic [10:0] req_hold_voq;
  logic grant_ready_at_core_edge;
  logic req_valid_at_core_edge;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Word indices come in a scrambled order so that every index bit is used early.
  function automatic int fresh(int bank);
    int index;
    index = (next_index[bank] * 167 + 13) % 256;
    next_index[bank] = (next_index[bank] + 1) % 256;
    return int'(voq_in_bank(bank, index));
  endfunction

  // core side: sample, check, then drive
  always @(posedge core_clk) begin
    core_cycle++;
    if (armed) core_monitor();
    core_drive();
  end

  task automatic core_monitor();
    bit stat_fire;
    model.now_cycle = core_cycle;
    model.now_ns = $realtime;
    if (stat_ready) model.rc++;
    if (measuring) meas_core_cycles++;

    // core reset rules
    if (core_seq) begin
      core_since_fall++;
      if (core_rose) core_since_rise++;
      if (core_since_fall >= 5 && !(core_rose && core_since_rise > 128)) begin
        if (enq_ready)
          fail($sformatf("enq_ready high %0d core cycles after the core reset fell (%0d after release)",
                         core_since_fall - 1, core_since_rise));
        if (deq_ready)
          fail($sformatf("deq_ready high %0d core cycles after the core reset fell (%0d after release)",
                         core_since_fall - 1, core_since_rise));
      end
      if (!core_in_reset && stat_hold && !stat_valid) begin
        if (grant_ready_at_core_edge)
          fail("stat_valid dropped (core logic in reset) while grant_ready was still high");
        if (req_valid_at_core_edge)
          fail("stat_valid dropped (core logic in reset) while req_valid was still high");
        enter_core_reset();
      end
      if (core_since_fall >= 17 && stat_valid)
        fail($sformatf("stat_valid high %0d core cycles after the core reset fell", core_since_fall - 1));
      if (core_since_fall == 17 && !core_in_reset) enter_core_reset();
      if (core_rose && core_since_rise > 128) begin
        if (enq_ready) enq_up = 1;
        if (deq_ready) deq_up = 1;
        if (enq_up && deq_up) begin
          core_seq = 0;
          core_in_reset = 0;
          grant_watch = 1;
          grant_watch_run = 0;
        end else if (core_since_rise > 128 + 64) begin
          fail("enq_ready or deq_ready did not rise within 192 core cycles of the core reset release");
          core_seq = 0;
          core_in_reset = 0;
        end
      end
    end
    grant_ready_at_core_edge = grant_ready;
    req_valid_at_core_edge = req_valid;

    // status stream
    stat_fire = stat_valid && stat_ready;
    if (stat_hold && !core_seq) begin
      if (!stat_valid)
        fail("stat_valid dropped before its record was accepted");
      else if (stat_kind != stat_hold_kind || stat_voq != stat_hold_voq || stat_on != stat_hold_on ||
               stat_data != stat_hold_data)
        fail("stat_ payload changed while stat_valid was high and stat_ready low");
    end
    stat_hold = stat_valid && !stat_ready;
    stat_hold_kind = stat_kind;
    stat_hold_voq = stat_voq;
    stat_hold_on = stat_on;
    stat_hold_data = stat_data;
    if (probe_started && stat_valid && stat_kind == 2'(KIND_FLOW) && stat_voq == probe_voq) begin
      probe_latency = int'(core_cycle - 1 - probe_edge);
      probe_started = 0;
      latency_samples++;
      if (probe_latency > latency_worst) latency_worst = probe_latency;
      if (probe_latency < latency_best) latency_best = probe_latency;
    end
    if (req_probe_started && !req_probe_written && core_cycle == req_probe_edge + req_probe_offset) begin
      req_probe_written = 1;
      req_write_time = $realtime;
      req_probe_telling = last_fab_time > last_core_time;
    end
    if (trace && stat_valid)
      $display("%0d core: stat kind %0d voq %03h on %0d data %h ready %0d", core_cycle, stat_kind, stat_voq, stat_on,
               stat_data, stat_ready);
    if (trace && enq_valid)
      $display("%0d core: enq cfg %0d op %0d voq %03h len %0d data %h ready %0d", core_cycle, enq_cfg, enq_op, enq_voq,
               enq_len, enq_data, enq_ready);
    if (trace && deq_valid)
      $display("%0d core: deq voq %03h len %0d ready %0d", core_cycle, deq_voq, deq_len, deq_ready);
    if (stat_fire) take_stat();

    // enqueue and dequeue ports
    if (enq_valid && enq_ready) begin
      if (core_in_reset) fail("enqueue port accepted a transfer while the core is in reset");
      take_enq();
    end
    if (deq_valid && deq_ready) begin
      if (core_in_reset) fail("dequeue port accepted a transfer while the core is in reset");
      model.accept_dequeue(deq_cur.voq, deq_cur.len);
      if (int'(deq_cur.voq) == pair_voq) pair_deq_cycle = core_cycle;
      deq_count++;
      if (measuring) meas_deq++;
      deq_have = 0;
    end
    if (!enq_ready) enq_fell = 1;
    if (!deq_ready) deq_fell = 1;

    if (enq_valid && !enq_ready && !enq_cur.cfg) enq_block_run++;
    else enq_block_run = 0;
    if (deq_valid && !deq_ready) deq_block_run++;
    else deq_block_run = 0;
    if (deq_block_run > deq_block_worst) deq_block_worst = deq_block_run;
    if (core_ports_watch && (enq_block_run > 6 || deq_block_run > 6)) begin
      fail("enq_ready or deq_ready low for more than 6 cycles while only the fabric side is in reset");
      core_ports_watch = 0;
    end
    if (enq_block_run > 20000 || deq_block_run > 20000) begin
      fail("enqueue or dequeue port stuck for 20,000 cycles");
      enq_block_run = 0;
      deq_block_run = 0;
    end
    if (model.cfg_q.size() != 0 && stat_ready) cfg_wait++;
    else if (model.cfg_q.size() == 0) cfg_wait = 0;
    if (cfg_wait > 6000) begin
      fail($sformatf("no reply to configuration op %0d at 0x%03h after 6,000 cycles with stat_ready high",
                     model.cfg_q[0].op, model.cfg_q[0].addr));
      cfg_wait = 0;
    end

    if (core_cycle % 64 == 0) model.tick();
    last_core_time = $realtime;
  endtask

  task automatic enter_core_reset();
    core_in_reset = 1;
    model.reset_core();
    avail.delete();
    answers.delete();
    owed.delete();
    enq_q.delete();
    deq_q.delete();
    grant_q.delete();
    probe_started = 0;
    req_probe_started = 0;
    foreach (scan_group[b]) scan_group[b] = 0;
  endtask

  task automatic take_stat();
    case (int'(stat_kind))
      KIND_FLOW, KIND_ERROR: begin
        if (stat_data != 0) fail($sformatf("record kind %0d with stat_data %h", stat_kind, stat_data));
        if (!flow_count.exists(int'(stat_voq))) flow_count[int'(stat_voq)] = 0;
        flow_count[int'(stat_voq)]++;
        model.flow_record(int'(stat_voq), int'(stat_kind), stat_on);
      end
      default: begin
        last_reply_cycle = core_cycle;
        model.reply(stat_voq, int'(stat_kind), stat_on, stat_data);
      end
    endcase
  endtask

  task automatic take_enq();
    if (enq_cur.cfg) begin
      model.accept_config(enq_cur.op, enq_cur.voq, enq_cur.data);
      cfg_count++;
      last_cfg_cycle = core_cycle;
    end else begin
      if (model.cfg_q.size() > 1) fail("enqueue accepted while a configuration beat waits at the port");
      model.accept_enqueue(int'(enq_cur.voq), enq_cur.len);
      if (int'(enq_cur.voq) == pair_voq) pair_enq_cycle = core_cycle;
      if (!avail.exists(int'(enq_cur.voq))) avail[int'(enq_cur.voq)] = 0;
      avail[int'(enq_cur.voq)] += enq_cur.len;
      enq_count++;
      if (measuring) meas_enq++;
      if (probe_armed && enq_cur.voq == probe_voq) begin
        probe_armed = 0;
        probe_started = 1;
        probe_edge = core_cycle;
      end
      if (req_probe_armed && enq_cur.voq == req_probe_voq) begin
        req_probe_armed = 0;
        req_probe_started = 1;
        req_probe_edge = core_cycle;
      end
    end
    enq_have = 0;
  endtask

  task automatic core_drive();
    if (!enq_have && enq_q.size() != 0 && !(gap_pct != 0 && $urandom_range(99) < gap_pct)) begin
      enq_cur = enq_q.pop_front();
      enq_have = 1;
      enq_idle = enq_cur.gap;
    end else if (enq_have && enq_idle > 0) begin
      enq_idle--;
    end
    enq_valid <= enq_have && enq_idle == 0;
    if (enq_have) begin
      enq_voq <= enq_cur.voq;
      enq_len <= 14'(enq_cur.len);
      enq_cfg <= enq_cur.cfg;
      enq_op <= 3'(enq_cur.op);
      enq_data <= enq_cur.data;
    end else begin
      enq_voq <= 11'($urandom);
      enq_len <= 14'($urandom);
      enq_cfg <= 1'($urandom);
      enq_op <= 3'($urandom);
      enq_data <= {$urandom, $urandom};
    end

    if (!deq_have && deq_q.size() != 0 && !(gap_pct != 0 && $urandom_range(99) < gap_pct)) begin
      deq_cur = deq_q.pop_front();
      deq_have = 1;
      deq_idle = deq_cur.gap;
    end else if (deq_have && deq_idle > 0) begin
      deq_idle--;
    end
    deq_valid <= deq_have && deq_idle == 0;
    deq_voq <= deq_have ? deq_cur.voq : 11'($urandom);
    deq_len <= deq_have ? 14'(deq_cur.len) : 14'($urandom);

    case (stat_mode)
      0: stat_ready <= 1'b1;
      1: stat_ready <= 1'b0;
      default: stat_ready <= $urandom_range(99) < stat_pct;
    endcase
  endtask

  // fabric side
  always @(posedge fab_clk) begin
    fab_cycle++;
    if (armed) fab_monitor();
    fab_drive();
  end

  task automatic fab_monitor();
    if (measuring) meas_fab_cycles++;

    // fabric reset rules
    if (fab_seq) begin
      fab_since_fall++;
      if (fab_rose) fab_since_rise++;
      if (!fab_rose && fab_since_fall >= 5) begin
        if (grant_ready) fail($sformatf("grant_ready high %0d fabric cycles into a fabric reset", fab_since_fall - 1));
        if (req_valid) fail($sformatf("req_valid high %0d fabric cycles into a fabric reset", fab_since_fall - 1));
      end
      if (fab_rose && fab_since_rise == 1) begin
        model.reset_fabric();
        answers.delete();
        owed.delete();
        if (grant_have && grant_cur.answer) begin
          grant_cur.held_over = 1;
          model.allow_extra_request(int'(grant_cur.voq));
        end
      end
      if (fab_rose && fab_since_rise >= 1) begin
        fab_seq = 0;
        grant_watch = 1;
        grant_watch_run = 0;
      end
    end
    if (core_in_reset) begin
      if (grant_ready) fail("grant_ready high while the core logic is in reset or initializing");
      if (req_valid) fail("req_valid high while the core logic is in reset or initializing");
    end

    // grant_ready must come back after a reset
    if (grant_watch && !core_seq && fab_rst_n && core_rst_n) begin
      if (grant_ready) grant_watch = 0;
      else if (++grant_watch_run > 64) begin
        fail("grant_ready did not rise within 64 fabric cycles after the resets ended");
        grant_watch = 0;
      end
    end

    // request timing probe
    if (req_probe_written && req_first_fab < 0 && $realtime > req_write_time) req_first_fab = fab_cycle;
    if (req_probe_started && req_valid && req_voq == req_probe_voq) begin
      req_seen_edges = req_first_fab < 0 ? 0 : int'(fab_cycle - req_first_fab);
      req_probe_started = 0;
    end
    last_fab_time = $realtime;

    // request stream
    if (req_hold && !fab_seq && !core_seq) begin
      if (!req_valid) fail("req_valid dropped before its request was accepted");
      else if (req_voq != req_hold_voq) fail("req_voq changed while req_valid was high and req_ready low");
    end
    req_hold = req_valid && !req_ready;
    req_hold_voq = req_voq;
    if (trace && req_valid) $display("%0d fab: req voq %03h ready %0d", fab_cycle, req_voq, req_ready);
    if (trace && grant_valid)
      $display("%0d fab: grant voq %03h credits %0d ready %0d", fab_cycle, grant_voq, grant_credits, grant_ready);
    if (req_valid && req_ready) begin
      scan_group[bank_of(req_voq)] = int'(req_voq[10:7]);
      if (!model.request(int'(req_voq))) begin
        owed[int'(req_voq)] = owed.exists(int'(req_voq)) ? owed[int'(req_voq)] + 1 : 1;
        answers.push_back('{voq: req_voq, due: fab_cycle + $urandom_range(sched_delay_max, sched_delay_min)});
      end
    end

    // grants
    if (!grant_ready) grant_fell = 1;
    if (grant_valid && grant_ready) begin
      if (core_in_reset) fail("grant port accepted a transfer while the core is in reset");
      model.accept_grant(int'(grant_cur.voq), grant_cur.credits, !grant_cur.held_over);
      if (owed.exists(int'(grant_cur.voq)) && owed[int'(grant_cur.voq)] > 0) owed[int'(grant_cur.voq)]--;
      grant_count++;
      if (measuring) meas_grants++;
      grant_have = 0;
    end
    if (grant_valid && !grant_ready) grant_block_run++;
    else grant_block_run = 0;
    if (grant_block_run > 20000) begin
      fail("grant port stuck for 20,000 fabric cycles");
      grant_block_run = 0;
    end
  endtask

  task automatic fab_drive();
    answer_t a;
    // one grant for each request, never more
    if (!grant_have && sched_on && answers.size() != 0 && answers[0].due <= fab_cycle) begin
      a = answers.pop_front();
      if (owed.exists(int'(a.voq)) && owed[int'(a.voq)] > 0) begin
        grant_cur = '{voq: a.voq, credits: $urandom_range(sched_credit_max, sched_credit_min), gap: 0, answer: 1'b1,
                      held_over: 1'b0};
        grant_have = 1;
        grant_idle = 0;
      end
    end else if (!grant_have && grant_q.size() != 0 && !(gap_pct != 0 && $urandom_range(99) < gap_pct)) begin
      grant_cur = grant_q.pop_front();
      grant_have = 1;
      grant_idle = grant_cur.gap;
    end else if (grant_have && grant_idle > 0) begin
      grant_idle--;
    end
    grant_valid <= grant_have && grant_idle == 0;
    grant_voq <= grant_have ? grant_cur.voq : 11'($urandom);
    grant_credits <= grant_have ? 16'(grant_cur.credits) : 16'($urandom);

    case (req_mode)
      0: req_ready <= 1'b1;
      1: req_ready <= 1'b0;
      default: req_ready <= $urandom_range(99) < req_pct;
    endcase
  endtask

  // pin resets
  always @(negedge core_rst_n) begin
    core_seq = 1;
    core_rose = 0;
    core_in_reset = 0;
    enq_up = 0;
    deq_up = 0;
    core_since_fall = 0;
    core_since_rise = 0;
  end

  always @(posedge core_rst_n) begin
    core_rose = 1;
    core_since_rise = 0;
  end

  always @(negedge fab_rst_n) begin
    fab_seq = 1;
    fab_rose = 0;
    fab_since_fall = 0;
    fab_since_rise = 0;
  end

  always @(posedge fab_rst_n) begin
    fab_rose = 1;
    fab_since_rise = 0;
  end

  // sequencing helpers

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_fab(int n);
    repeat (n) @(posedge fab_clk);
  endtask

  task automatic put_enq(int voq, int len, int gap = 0);
    enq_q.push_back('{cfg: 1'b0, op: int'($urandom_range(7)), voq: 11'(voq), len: len,
                      data: {$urandom, $urandom}, gap: gap});
  endtask

  task automatic put_cfg(int op, int addr, logic [63:0] data, int gap = 0);
    enq_q.push_back('{cfg: 1'b1, op: op, voq: 11'(addr), len: int'($urandom_range(16383)), data: data, gap: gap});
  endtask

  task automatic put_deq(int voq, int len, int gap = 0);
    deq_q.push_back('{voq: 11'(voq), len: len, gap: gap});
  endtask

  // a dequeue of bytes that were enqueued and accepted before
  function automatic bit deq_available(int voq, int len, int gap = 0);
    if (!avail.exists(voq) || avail[voq] < len) return 0;
    avail[voq] -= len;
    deq_q.push_back('{voq: 11'(voq), len: len, gap: gap});
    return 1;
  endfunction

  task automatic put_grant(int voq, int credits, int gap = 0);
    grant_q.push_back('{voq: 11'(voq), credits: credits, gap: gap, answer: 1'b0, held_over: 1'b0});
  endtask

  function automatic int config_pending();
    int n;
    n = model.cfg_q.size();
    foreach (enq_q[i])
      if (enq_q[i].cfg) n++;
    if (enq_have && enq_cur.cfg) n++;
    return n;
  endfunction

  task automatic wait_config();
    int guard;
    guard = 0;
    while (config_pending() != 0 && guard < 30000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 30000) fail("configuration reply never came");
  endtask

  task automatic wait_ports();
    int guard;
    guard = 0;
    while ((enq_q.size() != 0 || enq_have || deq_q.size() != 0 || deq_have || grant_q.size() != 0 ||
            grant_have) && guard < 60000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 60000) fail("port queues did not empty");
  endtask

  task automatic wait_ports_enq();
    int guard;
    guard = 0;
    while ((enq_q.size() != 0 || enq_have) && guard < 60000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 60000) fail("enqueue port did not take its queued beats");
  endtask

  task automatic cfg(int op, int addr, logic [63:0] data);
    put_cfg(op, addr, data);
    wait_config();
  endtask

  task automatic set_level(int profile, int level, int value);
    cfg(OP_PROFILE_WRITE, level * 8 + profile, 64'(24'(value)));
  endtask

  task automatic set_profile(int profile, int off_level, int on_level, int req_level);
    set_level(profile, 0, off_level);
    set_level(profile, 1, on_level);
    set_level(profile, 2, req_level);
  endtask

  task automatic write_word(int voq, word_t w);
    cfg(OP_WRITE, voq, {7'b0, w});
    avail[voq] = depth_of(w);
  endtask

  task automatic read_word(int voq);
    cfg(OP_READ, voq, {$urandom, $urandom});
  endtask

  // Stop everything, let the block go idle and hold the model to one outcome.
  task automatic drain(bit check_requests = 1);
    int saved_stat;
    int saved_req;
    int saved_gap;
    bit saved_sched;
    saved_stat = stat_mode;
    saved_req = req_mode;
    saved_gap = gap_pct;
    saved_sched = sched_on;
    stat_mode = 0;
    req_mode = 0;
    gap_pct = 0;
    wait_ports();
    wait_config();
    sched_on = 0;
    wait_core(int'(model.settle) + 60);
    model.settle_all(check_requests);
    stat_mode = saved_stat;
    req_mode = saved_req;
    gap_pct = saved_gap;
    sched_on = saved_sched;
  endtask

  task automatic read_all();
    int voqs[$];
    foreach (model.tracks[v]) voqs.push_back(v);
    foreach (voqs[n]) read_word(voqs[n]);
  endtask

  task automatic expect_word(int voq, word_t w);
    word_t got;
    got = model.word(voq);
    if (got != w)
      fail($sformatf("VOQ 0x%03h settled to [%s], expected [%s]", voq, word_text(got), word_text(w)));
  endtask

  task automatic expect_flows(int voq, int count);
    int seen;
    seen = flow_count.exists(voq) ? int'(flow_count[voq]) : 0;
    if (seen != count) fail($sformatf("VOQ 0x%03h sent %0d flow or error records, expected %0d", voq, seen, count));
  endtask

  task automatic start();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.5;
    // registered outputs before any reset show whether the flops started random
    $display("start state: stat_data %h req_voq %03h stat_voq %03h", stat_data, req_voq, stat_voq);
    #0.5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    while (!(enq_ready === 1'b1 && deq_ready === 1'b1)) @(posedge core_clk);
    while (grant_ready !== 1'b1) @(posedge fab_clk);
    @(posedge core_clk);
    core_seq = 0;
    fab_seq = 0;
    armed = 1;
  endtask

  // workload: one enqueue and one dequeue every core cycle and one grant every fabric cycle
  bit workload_on;
  int wl_enq[NUM_BANKS][$];
  int wl_deq[NUM_BANKS][$];
  int wl_grant[NUM_BANKS][$];

  task automatic test_workload();
    int e_bank;
    int d_bank;
    int pick;
    int len;
    real enq_rate;
    real deq_rate;
    real grant_rate;
    set_profile(0, 100000, 50000, 1);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int n = 0; n < 40; n++) begin
        if (n < 16) wl_enq[b].push_back(int'(voq_in_bank(b, n)));
        else if (n < 32) wl_deq[b].push_back(int'(voq_in_bank(b, n)));
        else wl_grant[b].push_back(int'(voq_in_bank(b, n)));
      end
    for (int b = 0; b < NUM_BANKS; b++)
      foreach (wl_deq[b][n]) write_word(wl_deq[b][n], make_word(110000 + 1000 * n, -20000, 0, 0, 0));
    drain();

    workload_on = 1;
    e_bank = 0;
    fork
      begin
        while (workload_on) begin
          @(posedge core_clk);
          if (enq_q.size() < 2) begin
            put_enq(wl_enq[e_bank][$urandom_range(15)], int'($urandom_range(16383, 64)));
            d_bank = (e_bank + 4) % NUM_BANKS;
            for (int t = 0; t < 4; t++) begin
              pick = wl_deq[d_bank][$urandom_range(15)];
              len = int'($urandom_range(6000, 64));
              if (deq_available(pick, len)) break;
            end
            e_bank = (e_bank + 1) % NUM_BANKS;
          end
        end
      end
      begin
        int g_bank;
        int busy_e;
        int busy_d;
        g_bank = 0;
        while (workload_on) begin
          @(posedge fab_clk);
          if (grant_q.size() < 2) begin
            busy_e = bank_of(enq_voq);
            busy_d = bank_of(deq_voq);
            g_bank = (g_bank + 1) % NUM_BANKS;
            while (g_bank == busy_e || g_bank == busy_d) g_bank = (g_bank + 1) % NUM_BANKS;
            put_grant(wl_grant[g_bank][$urandom_range(7)], int'($urandom_range(1000, 1)));
          end
        end
      end
      begin
        wait_core(100);
        // the sweep of this write runs as background inside the window
        put_cfg(OP_PROFILE_WRITE, 7, 64'd5000);
        wait_core(100);
        measuring = 1;
        wait_core(3000);
        measuring = 0;
        workload_on = 0;
      end
    join

    enq_rate = real'(meas_enq) / real'(meas_core_cycles);
    deq_rate = real'(meas_deq) / real'(meas_core_cycles);
    grant_rate = real'(meas_grants) / real'(meas_fab_cycles);
    $display("window: %0d core cycles, %0d enqueues, %0d dequeues; %0d fabric cycles, %0d grants",
             meas_core_cycles, meas_enq, meas_deq, meas_fab_cycles, meas_grants);
    $display("FIGURE enq_per_cycle %.3f", enq_rate);
    $display("FIGURE deq_per_cycle %.3f", deq_rate);
    $display("FIGURE grant_per_fabric_cycle %.3f", grant_rate);
    if (enq_rate < 1.0 || deq_rate < 1.0 || grant_rate < 1.0)
      fail("throughput below one event per cycle on distinct banks");
    drain();
    read_all();
    drain();
  endtask

  // Isolated enqueues that each cause a flow change, after the request
  // timing probes. Without contention every flow change takes exactly 9
  // core cycles, and the specification's bound is 11.
  task automatic test_latency();
    int v;
    request_timing();
    set_profile(1, 1000, 500, -8388608);
    for (int n = 0; n < 16; n++) begin
      v = fresh(n % NUM_BANKS);
      write_word(v, make_word(0, 0, 1, 0, 0));
      wait_core(30);
      probe_voq = 11'(v);
      probe_armed = 1;
      put_enq(v, 1500 + n);
      wait_core(40);
      if (probe_started || probe_armed) fail($sformatf("no flow change seen for latency probe on VOQ 0x%03h", v));
      else if (probe_latency != 9)
        fail($sformatf("flow change of VOQ 0x%03h after %0d core cycles without contention, specified 9", v,
                       probe_latency));
      probe_armed = 0;
      probe_started = 0;
      void'(deq_available(v, 1500 + n));
      wait_core(40);
    end
    drain();
    read_all();
    drain();
    $display("FIGURE status_latency_cycles %0d", latency_worst);
    $display("flow-change latency over %0d probes: %0d to %0d core cycles", latency_samples, latency_best,
             latency_worst);
    if (latency_samples != 16) fail($sformatf("only %0d of 16 latency probes completed", latency_samples));
    if (latency_worst != 9) fail($sformatf("worst flow-change latency %0d core cycles, specified 9", latency_worst));
    if (latency_worst > 11) fail($sformatf("flow-change latency %0d core cycles, bound 11", latency_worst));
  endtask

  // One VOQ at a time is made eligible by an enqueue, and its request must
  // reach req_valid on the fabric edge that the specification gives. The
  // block scans for requests in groups of 16, so every group of every bank
  // is first entered from another group and then probed again from inside.
  // A request one core cycle early shows on the fabric side only when a
  // fabric edge falls in the core cycle before the write into the crossing,
  // so a group is probed until one probe has had such an edge.
  task automatic request_timing();
    int group;
    int probes;
    int voq;
    int told_probes;
    int count;
    bit told;
    sched_on = 0;
    count = 0;
    told_probes = 0;
    for (int step = 1; step <= 16; step++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        group = step % 16;
        told = 0;
        probes = 0;
        while (probes < 2 || (!told && probes < 6)) begin
          voq = int'(voq_in_bank(bank, group * 16 + (bank * 5 + step * 3 + probes * 7) % 16));
          request_probe(voq);
          if (req_probe_telling) begin
            told = 1;
            told_probes++;
          end
          probes++;
          count++;
          wait_core(probes);
        end
        if (!told)
          fail($sformatf("bench error: no probe of bank %0d group %0d had a fabric edge in the cycle before its write",
                         bank, group));
      end
    $display("request timing: %0d probes, %0d of them would show a request one core cycle early", count,
             told_probes);

    // answer every request before the flow-change probes
    sched_on = 1;
    wait_fab(40);
    while (answers.size() != 0 || grant_have) @(posedge fab_clk);
    drain();
  endtask

  // Without contention a request enters the crossing 14 core edges after
  // the handshake of the enqueue that made its VOQ eligible, or 11 when the
  // bank's last request came from the same group, and req_valid rises at
  // the third fabric edge after that.
  task automatic request_probe(int voq);
    int bank;
    int group;
    int guard;
    bank = bank_of(11'(voq));
    group = voq >> 7;
    req_probe_voq = 11'(voq);
    req_probe_offset = scan_group[bank] == group ? 11 : 14;
    req_probe_written = 0;
    req_probe_telling = 0;
    req_first_fab = -1;
    req_seen_edges = -1;
    req_probe_armed = 1;
    put_enq(voq, 100);
    guard = 0;
    while ((req_probe_armed || req_probe_started) && guard < 80) begin
      @(posedge core_clk);
      guard++;
    end
    if (req_probe_armed || req_probe_started)
      fail($sformatf("no request for VOQ 0x%03h within 80 core cycles of its enqueue", voq));
    else if (req_seen_edges != 3)
      fail($sformatf("request for VOQ 0x%03h rose at fabric edge %0d after core edge %0d of its enqueue, specified 3",
                     voq, req_seen_edges, req_probe_offset));
    req_probe_armed = 0;
    req_probe_started = 0;
    req_probe_written = 0;
  endtask

  // profiles, word accesses, replies, rejects and clamps
  task automatic test_config();
    int v;
    int w;
    int u;
    logic [23:0] values[8][3];
    sched_on = 0;

    for (int level = 0; level < 4; level++)
      for (int p = 0; p < 8; p++) cfg(OP_PROFILE_READ, level * 8 + p, {$urandom, $urandom});
    for (int level = 0; level < 3; level++)
      for (int p = 0; p < 8; p++) begin
        values[p][level] = 24'($urandom);
        cfg(OP_PROFILE_WRITE, level * 8 + p, {$urandom, 8'($urandom), values[p][level]});
      end
    for (int p = 0; p < 8; p++) cfg(OP_PROFILE_WRITE, 24 + p, {$urandom, $urandom});
    for (int level = 0; level < 4; level++)
      for (int p = 0; p < 8; p++) cfg(OP_PROFILE_READ, level * 8 + p, {$urandom, $urandom});
    for (int op = 5; op < 8; op++)
      for (int n = 0; n < 4; n++) cfg(op, int'($urandom_range(2047)), {$urandom, $urandom});

    // back-to-back beats: the second must wait for the first reply
    put_cfg(OP_PROFILE_READ, 3, 0);
    put_cfg(OP_PROFILE_READ, 11, 0);
    put_cfg(OP_PROFILE_READ, 19, 0);
    put_enq(fresh(2), 700);
    wait_config();
    drain();

    for (int p = 0; p < 8; p++) set_profile(p, 16777215, 16777215, 1);
    set_profile(1, 10000, 4000, 1);
    set_profile(2, 16777215, 16777215, -5000);

    // untouched words read as the reset word
    for (int n = 0; n < 8; n++) read_word(fresh(n));

    // write keeps the live xoff, and the evaluation reports the change
    v = fresh(3);
    write_word(v, make_word(0, 50000, 1, 0, 0));
    put_enq(v, 12000);
    drain();
    write_word(v, make_word(1000, 50000, 1, 1, 0));
    drain();
    write_word(v, make_word(20000, 50000, 1, 0, 0));
    drain();
    write_word(v, make_word(7000, 50000, 1, 0, 5'b01010));
    drain();
    expect_word(v, make_word(7000, 50000, 1, 1, 5'b01010));
    expect_flows(v, 3);
    read_word(v);

    // reads are ordered with enqueues of their VOQ
    v = fresh(4);
    put_enq(v, 100);
    put_cfg(OP_READ, v, 0);
    put_enq(v, 200);
    put_cfg(OP_READ, v, 0, 1);
    put_enq(v, 300);
    drain();
    expect_word(v, make_word(600, 0, 0, 0, 0));

    // raw write of a clean codeword
    v = fresh(5);
    cfg(OP_RAW, v, ecc_encode(make_word(3333, -77, 1, 0, 0)));
    read_word(v);
    drain();
    expect_word(v, make_word(3333, -77, 1, 0, 0));

    // clamps and sticky flags, in every bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      v = fresh(bank);
      write_word(v, make_word(16777000, 0, 0, 0, 0));
      put_enq(v, 1000);
      w = fresh(bank);
      write_word(w, make_word(100, 0, 0, 0, 0));
      put_deq(w, 500);
      u = fresh(bank);
      write_word(u, make_word(0, 8388000, 0, 0, 0));
      put_grant(u, 65535);
      drain();
      expect_word(v, make_word(16777215, 0, 0, 0, 5'b00001));
      expect_word(w, make_word(0, -500, 0, 0, 5'b00010));
      expect_word(u, make_word(0, 8388607, 0, 0, 5'b00100));
      put_enq(w, 40);
      u = fresh(bank);
      write_word(u, make_word(5000, -8388000, 0, 0, 0));
      put_deq(u, 1000);
      drain();
      expect_word(w, make_word(40, -500, 0, 0, 5'b00010));
      expect_word(u, make_word(4000, -8388608, 0, 0, 5'b00100));
    end

    // eligibility uses a signed compare
    v = fresh(2);
    write_word(v, make_word(100, -6000, 2, 0, 0));
    w = fresh(3);
    write_word(w, make_word(100, -4000, 2, 0, 0));
    drain();
    if (model.request_count(v) != 1) fail($sformatf("VOQ 0x%03h with balance -6000 under level -5000 not requested", v));
    if (model.request_count(w) != 0) fail($sformatf("VOQ 0x%03h with balance -4000 over level -5000 requested", w));

    // a grant with no request outstanding
    v = fresh(4);
    put_grant(v, 3000);
    drain();
    expect_word(v, make_word(0, 3000, 0, 0, 0));

    // requests answered, then no second request
    sched_on = 1;
    v = fresh(5);
    put_enq(v, 900);
    wait_core(200);
    drain();
    read_all();
    drain();

    // every VOQ once: an enqueue makes it eligible, a request and a grant follow
    sched_credit_min = 1;
    sched_credit_max = 100;
    for (int voq = 0; voq < 2048; voq++) begin
      if (!model.tracked(voq)) put_enq(voq, 1);
      if (voq % 256 == 255) drain();
    end
    drain();
    for (int voq = 0; voq < 2048; voq++)
      if (model.request_count(voq) == 0 && model.eligible(voq))
        fail($sformatf("VOQ 0x%03h never requested", voq));
  endtask

  // single and double errors planted by raw write, then events at distances 1 to 6
  task automatic test_ecc();
    int v;
    int g;
    int bit_a;
    int bit_b;
    word_t base;
    logic [63:0] cw;
    sched_on = 0;
    set_profile(1, 10000, 4000, 1);

    // every single-bit position in every bank, read back through a
    // configuration read: each bank has a decoder of its own, and each data
    // position is matched against the syndrome on its own
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int b = 0; b < 64; b++) begin
        v = fresh(bank);
        base = make_word(1000 + b, 20000 + b + 64 * bank, 1, 0, 0);
        cw = ecc_encode(base);
        cw[b] = ~cw[b];
        put_cfg(OP_RAW, v, cw);
        put_cfg(OP_READ, v, 0);
      end
      drain();
    end

    // each kind of error, then two enqueues at distances 1 to 6
    for (int d = 1; d <= 6; d++)
      for (int kind = 0; kind < 5; kind++) begin
        v = fresh((d + kind) % NUM_BANKS);
        base = kind == 4 ? make_word(8000, 30000, 1, 1, 0) : make_word(5000, 30000, 1, 0, 0);
        cw = ecc_encode(base);
        case (kind)
          0: begin
            bit_a = $urandom_range(56);
            cw[bit_a] = ~cw[bit_a];
          end
          1: begin
            bit_a = 57 + $urandom_range(5);
            cw[bit_a] = ~cw[bit_a];
          end
          2: cw[63] = ~cw[63];
          default: begin
            bit_a = $urandom_range(63);
            bit_b = (bit_a + 1 + $urandom_range(62)) % 64;
            cw[bit_a] ^= 1'b1;
            cw[bit_b] ^= 1'b1;
          end
        endcase
        put_cfg(OP_RAW, v, cw);
        put_enq(v, 6000, d - 1);
        put_enq(v, 1500, d - 1);
        drain();
        read_word(v);
        drain();
        if (kind >= 3) begin
          expect_word(v, make_word(1500, 0, 0, 0, 5'b10000));
          expect_flows(v, 1);
        end else begin
          expect_word(v, make_word(12500, 30000, 1, 1, 5'b01000));
          expect_flows(v, 1);
        end
      end

    // a configuration read or write that meets a double error
    for (int d = 0; d < 4; d++) begin
      v = fresh(d);
      cw = ecc_encode(make_word(9000, 100, 1, 0, 0));
      cw[d] ^= 1'b1;
      cw[40 + d] ^= 1'b1;
      put_cfg(OP_RAW, v, cw);
      if (d < 2) put_cfg(OP_READ, v, 0, d);
      else put_cfg(OP_WRITE, v, {7'b0, make_word(2000, 0, 1, 0, 0)}, d);
      drain();
      expect_word(v, make_word(0, 0, 0, 0, 5'b10000));
    end

    // a grant in the discarded op still clears pending
    for (int d = 0; d < 6; d++) begin
      g = fresh(d % NUM_BANKS);
      write_word(g, make_word(3000, -2000, 1, 0, 0));
      wait_core(60);
      if (model.outstanding(g) != 1) fail($sformatf("VOQ 0x%03h eligible but not requested", g));
      cw = ecc_encode(make_word(3000, -2000, 1, 0, 0));
      cw[5] ^= 1'b1;
      cw[17] ^= 1'b1;
      put_cfg(OP_RAW, g, cw);
      wait_ports_enq();
      wait_core(d);
      put_grant(g, 500);
      drain();
      expect_word(g, make_word(0, 0, 0, 0, 5'b10000));
      put_enq(g, 800);
      drain();
      if (model.outstanding(g) != 1)
        fail($sformatf("VOQ 0x%03h: no new request after its grant met an uncorrectable error", g));
      sched_on = 1;
      drain();
      sched_on = 0;
    end
    read_all();
    drain();
  endtask

  // opposite events on one VOQ at distances 1 to 6 across both levels
  task automatic test_hazard();
    int v;
    set_profile(1, 12000, 5000, -8388608);
    for (int d = 1; d <= 6; d++) begin
      // on, +1,500 turns off, then -9,000 turns on
      v = fresh(d % NUM_BANKS);
      cfg(OP_RAW, v, ecc_encode(make_word(11500, 0, 1, 0, 0)));
      avail[v] = 11500;
      put_enq(v, 1500);
      wait_ports_enq();
      wait_core(d - 1);
      void'(deq_available(v, 9000));
      drain();
      expect_word(v, make_word(4000, -9000, 1, 0, 0));

      // the same on one port, so the order is fixed
      v = fresh((d + 1) % NUM_BANKS);
      cfg(OP_RAW, v, ecc_encode(make_word(11500, 0, 1, 0, 0)));
      put_enq(v, 1500);
      put_cfg(OP_WRITE, v, {7'b0, make_word(4000, 0, 1, 0, 0)}, d - 1);
      drain();
      expect_word(v, make_word(4000, 0, 1, 0, 0));
      expect_flows(v, 2);

      // off, -2,000 turns on, then +9,000 turns off
      v = fresh((d + 2) % NUM_BANKS);
      cfg(OP_RAW, v, ecc_encode(make_word(6000, 0, 1, 1, 0)));
      avail[v] = 6000;
      void'(deq_available(v, 2000));
      put_enq(v, 9000, d - 1);
      drain();
      expect_word(v, make_word(13000, -2000, 1, 1, 0));

      v = fresh((d + 3) % NUM_BANKS);
      cfg(OP_RAW, v, ecc_encode(make_word(6000, 0, 1, 1, 0)));
      put_cfg(OP_WRITE, v, {7'b0, make_word(4000, 0, 1, 1, 0)});
      put_enq(v, 9000, d - 1);
      drain();
      expect_word(v, make_word(13000, 0, 1, 1, 0));
      expect_flows(v, 2);

      // bursts of enqueues crossing the off level, then dequeues crossing the on level
      v = fresh((d + 4) % NUM_BANKS);
      write_word(v, make_word(0, 0, 1, 0, 0));
      for (int n = 0; n < 6; n++) put_enq(v, 2500, d - 1);
      wait_ports_enq();
      for (int n = 0; n < 6; n++) void'(deq_available(v, 2500, d - 1));
      drain();
      expect_word(v, make_word(0, -15000, 1, 0, 0));
    end
    same_cycle_pairs();
    waiting_dequeue_on_error();
    read_all();
    drain();
  endtask

  // A dequeue that waits for its enqueue behind other entries of the bank
  // queue takes no part in any op before that enqueue reaches the head: it
  // neither issues nor starts an op of its own on its VOQ. The VOQ holds a
  // planted double error, so the first op on it is the one that meets the
  // error, discards its own update and sends the error record. That op is
  // the enqueue, alone or merged with the dequeue; an op started early for
  // the dequeue would take the error instead and let the enqueue through.
  task automatic waiting_dequeue_on_error();
    int v[NUM_BANKS];
    int f[NUM_BANKS][2];
    logic [63:0] cw;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      v[bank] = fresh(bank);
      f[bank][0] = fresh(bank);
      f[bank][1] = fresh(bank);
      cw = ecc_encode(make_word(5000, 0, 0, 0, 0));
      cw[3 + bank] ^= 1'b1;
      cw[30 + bank] ^= 1'b1;
      wait_config();
      wait_ports();
      wait_core(20);
      // the raw write's quiet cycles hold the bank while the rest arrives
      put_cfg(OP_RAW, v[bank], cw);
      put_enq(f[bank][0], 100);
      put_enq(f[bank][1], 100);
      put_enq(v[bank], 700);
      put_deq(v[bank], 700, 4);
    end
    drain();
    // the scoreboard holds each reply to the orders above
    for (int bank = 0; bank < NUM_BANKS; bank++) read_word(v[bank]);
    drain();
  endtask

  // An enqueue and a dequeue of one VOQ accepted in the same cycle, while the
  // enqueue is not at the head of its bank queue. A raw write to another VOQ
  // of the bank keeps the bank from issuing for five cycles, so one other
  // enqueue and then the pair arrive behind it and the dequeue reaches the
  // head of its own queue before its enqueue does. It must still wait for
  // that enqueue. Each round puts three entries into the bank queue, so four
  // rounds move the enqueue through every queue position; the VOQ's index
  // and its complement give every index bit both values. The words carry a
  // high balance, so that no request or grant touches them.
  task automatic same_cycle_pairs();
    int w[NUM_BANKS];
    int f[NUM_BANKS];
    int v[NUM_BANKS][2];
    int index;
    int len;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      w[bank] = fresh(bank);
      f[bank] = fresh(bank);
      write_word(f[bank], make_word(0, 1000000, 0, 0, 0));
      for (int half = 0; half < 2; half++) begin
        index = half == 0 ? (8'hEF ^ bank) : (8'h10 ^ bank);
        while (model.tracked(int'(voq_in_bank(bank, index)))) index = (index + 32) % 256;
        v[bank][half] = int'(voq_in_bank(bank, index));
        write_word(v[bank][half], make_word(0, 1000000, 0, 0, 0));
      end
    end
    drain();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int half = 0; half < 2; half++)
        for (int round = 0; round < 4; round++) begin
          len = 300 + 10 * round + 100 * half + bank;
          wait_config();
          wait_ports();
          wait_core(20);
          pair_voq = v[bank][half];
          pair_enq_cycle = -1;
          pair_deq_cycle = -1;
          put_cfg(OP_RAW, w[bank], ecc_encode(make_word(0, 1000000, 0, 0, 0)));
          put_enq(f[bank], 100);
          put_enq(v[bank][half], len);
          put_deq(v[bank][half], len, 3);
          wait_ports();
          if (pair_enq_cycle < 0 || pair_enq_cycle != pair_deq_cycle)
            fail($sformatf("bench error: enqueue and dequeue of VOQ 0x%03h accepted in cycles %0d and %0d, not in one",
                           pair_voq, pair_enq_cycle, pair_deq_cycle));
          pair_voq = -1;
        end
    drain();
    // the scoreboard holds each reply to the orders that keep every dequeue
    // behind its enqueue
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int half = 0; half < 2; half++) read_word(v[bank][half]);
    drain();
  endtask

  // Records from these VOQs fill a bank's record buffer while stat_ready is low.
  task automatic stall_prepare(int bank, int count, ref int list[$]);
    list.delete();
    for (int n = 0; n < count; n++) begin
      list.push_back(fresh(bank));
      write_word(list[$], make_word(0, 0, 2, 0, 0));
    end
  endtask

  task automatic stall_fire(ref int list[$]);
    foreach (list[n]) put_enq(list[n], 1000);
  endtask

  task automatic wait_enq_bounded(int limit);
    int guard;
    guard = 0;
    while ((enq_q.size() != 0 || enq_have) && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  // Records from fresh VOQs fill a bank's record buffer while stat_ready is
  // low. The buffer size is not specified, so the count is swept.
  task automatic stall_records(int bank, int count);
    for (int n = 0; n < count; n++) put_enq(fresh(bank), 1000);
  endtask

  task automatic test_deq_chase();
    int chase[$];
    bit chased[$];
    int fill[$];
    int v;
    int worst;
    sched_on = 0;

    // steady enqueues to one VOQ must not hold back its dequeues
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      v = fresh(bank);
      for (int n = 0; n < 20; n++) put_enq(v, 100);
      wait_ports_enq();
      deq_block_worst = 0;
      // a read now and then pins the scoreboard to one order
      for (int n = 0; n < 300; n++) begin
        @(posedge core_clk);
        if (enq_q.size() < 3) begin
          if (n % 40 == 0) put_cfg(OP_READ, v, 0);
          else put_enq(v, 100);
        end
        if (n % 3 == 0 && deq_q.size() < 2) void'(deq_available(v, 100));
      end
      worst = deq_block_worst;
      drain();
      $display("dequeue under steady enqueues to VOQ 0x%03h: longest wait %0d cycles", v, worst);
      if (worst > 64) fail($sformatf("a dequeue of VOQ 0x%03h waited %0d cycles behind later enqueues", v, worst));
    end

    // a dequeue chasing its own enqueue in a stalled bank. Records wait in the
    // bank's buffer and in the shared stages behind it, so only a count past
    // all of them leaves the chased enqueue behind another one in the bank
    // queue when its dequeue arrives; 16 also fills the queue itself.
    set_profile(0, 500, 200, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      chase.delete();
      for (int k = 1; k <= 16; k++) begin
        stat_mode = 1;
        stall_records(bank, k);
        v = fresh(bank);
        chase.push_back(v);
        put_enq(v, 1500);
        wait_enq_bounded(100);
        if (enq_q.size() != 0 || enq_have) begin
          stat_mode = 0;
          wait_ports_enq();
        end
        void'(deq_available(v, 1500));
        wait_core(60);
        stat_mode = 0;
        wait_core(40);
      end
      drain();
      foreach (chase[c]) expect_word(chase[c], make_word(0, -1500, 0, 0, 0));
    end

    // an enqueue accepted while another bank is stalled must stay ahead of its dequeue
    for (int k = 0; k < NUM_BANKS; k++) begin
      fill.delete();
      for (int n = 0; n < 4; n++) fill.push_back(fresh(k));
      chase.delete();
      chased.delete();
      stat_mode = 1;
      stall_records(k, 10 + k);
      for (int n = 0; n < 6; n++) begin
        v = fresh((k + 1 + n % (NUM_BANKS - 1)) % NUM_BANKS);
        chase.push_back(v);
        chased.push_back(0);
        put_enq(fill[n % 4], 100);
        put_enq(v, 1700 + n);
      end
      for (int n = 0; n < 300; n++) begin
        @(posedge core_clk);
        foreach (chase[c])
          if (!chased[c] && avail.exists(chase[c]) && avail[chase[c]] >= 1700 + c) begin
            void'(deq_available(chase[c], 1700 + c));
            chased[c] = 1;
          end
      end
      stat_mode = 0;
      wait_ports_enq();
      foreach (chase[c]) if (!chased[c]) void'(deq_available(chase[c], 1700 + c));
      drain();
      foreach (chase[c]) expect_word(chase[c], make_word(0, -(1700 + c), 0, 0, 0));
    end
    read_all();
    drain();
  endtask

  // profile changes reach idle VOQs through the sweep
  task automatic test_sweep();
    int r[$];
    int f[$];
    int o[$];
    int a[$];
    int b[$];
    longint t0;
    longint cycles;
    bit load_on;
    sched_on = 0;
    set_profile(3, 10000, 4000, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      r.push_back(fresh(bank));
      write_word(r[$], make_word(9000, 1000, 3, 0, 0));
      f.push_back(fresh(bank));
      write_word(f[$], make_word(9000, 100000, 3, 0, 0));
      o.push_back(fresh(bank));
      write_word(o[$], make_word(11000, 100000, 3, 0, 0));
      write_word(o[$], make_word(6000, 100000, 3, 0, 0));
    end
    drain();
    foreach (r[n]) if (model.request_count(r[n]) != 0) fail("request before the request level was raised");

    // request level raised over idle words
    sched_on = 0;
    set_level(3, 2, 5000);
    cycles = last_reply_cycle - last_cfg_cycle;
    $display("sweep with idle banks: reply after %0d cycles", cycles);
    drain();
    foreach (r[n]) if (model.request_count(r[n]) != 1) fail($sformatf("VOQ 0x%03h not requested after the sweep", r[n]));

    // off and on levels
    set_level(3, 0, 8000);
    drain();
    foreach (f[n]) expect_flows(f[n], 1);
    set_level(3, 1, 7000);
    drain();
    foreach (o[n]) expect_flows(o[n], 2);

    // the same under full load on bank 5
    for (int n = 0; n < 8; n++) begin
      a.push_back(fresh(5));
      b.push_back(fresh(5));
      write_word(b[$], make_word(1000000, 0, 0, 0, 0));
    end
    drain();
    load_on = 1;
    fork
      begin
        while (load_on) begin
          @(posedge core_clk);
          if (enq_q.size() < 2) put_enq(a[$urandom_range(7)], int'($urandom_range(2000, 64)));
          if (deq_q.size() < 2) void'(deq_available(b[$urandom_range(7)], int'($urandom_range(2000, 64))));
        end
      end
      begin
        wait_core(200);
        set_level(3, 1, 9500);
        cycles = last_reply_cycle - last_cfg_cycle;
        $display("sweep with bank 5 fully loaded: reply after %0d cycles", cycles);
        if (cycles > 4096 + 64) fail($sformatf("sweep under load took %0d cycles, bound 4,096 of bank time", cycles));
        load_on = 0;
      end
    join
    drain();
    foreach (f[n]) expect_flows(f[n], 2);
    read_all();
    drain();
  endtask

  // A VOQ that becomes eligible while the request path is blocked waits as
  // its bank's next candidate. If an op then makes it ineligible before the
  // path opens, it must never be requested: the block requests only VOQs
  // whose eligible bit is set. The path is first filled from the other
  // banks, so the VOQ cannot have been issued before its dequeue.
  task automatic held_candidate(int bank);
    int fill[$];
    int v;
    sched_on = 0;
    req_mode = 1;
    for (int n = 0; n < 14; n++) fill.push_back(fresh((bank + 1 + n % (NUM_BANKS - 1)) % NUM_BANKS));
    foreach (fill[n]) put_enq(fill[n], 100);
    wait_ports_enq();
    wait_core(150);
    v = fresh(bank);
    put_enq(v, 700);
    wait_ports_enq();
    wait_core(40);
    put_deq(v, 700);
    wait_ports();
    wait_core(40);
    req_mode = 0;
    drain();
    if (model.request_count(v) != 0)
      fail($sformatf("VOQ 0x%03h requested after an op made it ineligible while the request path was blocked", v));
  endtask

  // Long backpressure on stat_ready and req_ready. Every record comes from a
  // VOQ that sees one enqueue, so the scoreboard has no order to guess.
  task automatic test_backpressure();
    int e[$];
    int z[$];
    int d[$];
    bit traffic_on;
    for (int bank = 0; bank < NUM_BANKS; bank++) held_candidate(bank);
    // answer the requests of the fill before the profile changes
    sched_on = 1;
    wait_core(300);
    drain();
    set_profile(0, 2000, 1000, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      e.push_back(fresh(bank));
      z.push_back(fresh(bank));
      d.push_back(fresh(bank));
      write_word(d[$], make_word(2000000, 0, 0, 0, 0));
    end
    enq_fell = 0;
    deq_fell = 0;
    grant_fell = 0;
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          @(posedge core_clk);
          if (enq_q.size() < 3) begin
            if ($urandom_range(2) != 0) put_enq(fresh($urandom_range(NUM_BANKS - 1)), 3000);
            else put_enq(e[$urandom_range(NUM_BANKS - 1)], int'($urandom_range(3000, 1)));
          end
          if (deq_q.size() < 3) void'(deq_available(d[$urandom_range(NUM_BANKS - 1)], int'($urandom_range(3000, 1))));
        end
      end
      begin
        while (traffic_on) begin
          @(posedge fab_clk);
          if (grant_q.size() < 2) put_grant(z[$urandom_range(NUM_BANKS - 1)], int'($urandom_range(100, 1)));
        end
      end
      begin
        wait_core(300);
        stat_mode = 1;
        wait_core(600);
        req_mode = 1;
        wait_core(1500);
        stat_mode = 0;
        wait_core(500);
        req_mode = 0;
        wait_core(300);
        traffic_on = 0;
      end
    join
    if (!enq_fell) fail("enq_ready never fell under long backpressure");
    if (!deq_fell) fail("deq_ready never fell under long backpressure");
    if (!grant_fell) fail("grant_ready never fell under long backpressure");
    drain();
    if (!(enq_ready && deq_ready && grant_ready)) fail("a port ready did not recover after backpressure");
    read_all();
    drain();
  endtask

  // background traffic for the reset runs
  bit bg_on;
  int bg_voq[$];

  task automatic background();
    int v;
    forever begin
      @(posedge core_clk);
      if (!bg_on || core_seq || bg_voq.size() == 0) continue;
      if (enq_q.size() < 2 && $urandom_range(3) == 0)
        put_enq(bg_voq[$urandom_range(bg_voq.size() - 1)], int'($urandom_range(3000, 1)));
      if (deq_q.size() < 2 && $urandom_range(3) == 0) begin
        v = bg_voq[$urandom_range(bg_voq.size() - 1)];
        void'(deq_available(v, int'($urandom_range(2000, 1))));
      end
    end
  endtask

  task automatic pulse_core(real offset, real length);
    #(offset);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab(real offset, real length);
    #(offset);
    fab_rst_n = 1'b0;
    #(length);
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_resets_done();
    int guard;
    while (core_seq || fab_seq || !core_rst_n || !fab_rst_n) @(posedge core_clk);
    guard = 0;
    while (grant_ready !== 1'b1 && guard < 400) begin
      @(posedge fab_clk);
      guard++;
    end
    @(posedge core_clk);
  endtask

  task automatic expect_fields(int voq, int depth, logic [4:0] flags);
    word_t w;
    w = model.word(voq);
    if (depth_of(w) != depth || w[56:52] != flags)
      fail($sformatf("VOQ 0x%03h settled to [%s], expected depth %0d flags %05b", voq, word_text(w), depth, flags));
  endtask

  // which: 0 core, 1 fabric, 2 both together, 3 core then fabric, 4 fabric then core
  task automatic reset_iteration(int which, int n);
    int e;
    int g;
    int f;
    int h_enq;
    int h_deq;
    int h_grant;
    real offset;
    bit core_hit;
    core_hit = which != 1;
    offset = 0.13 + 0.97 * n;
    sched_on = 1;
    if (core_hit || n == 0) set_profile(1, 1000, 500, 1);
    bg_voq.delete();
    for (int b = 0; b < 4; b++) begin
      bg_voq.push_back(fresh(b * 2));
      write_word(bg_voq[$], make_word(0, 0, 1, 0, 0));
    end
    e = fresh(n % NUM_BANKS);
    g = fresh((n + 3) % NUM_BANKS);
    f = fresh((n + 5) % NUM_BANKS);
    h_enq = fresh((n + 1) % NUM_BANKS);
    h_deq = fresh((n + 2) % NUM_BANKS);
    h_grant = fresh((n + 6) % NUM_BANKS);
    write_word(f, make_word(0, 0, 1, 0, 0));
    bg_on = 1;
    wait_core(80);

    // a record waits in the block while a request and a grant cross
    if (core_hit) begin
      stat_mode = 1;
      put_enq(f, 2000);
      wait_core(20);
    end
    put_enq(e, 500);
    put_grant(g, 777);
    wait_ports_enq();
    if (which == 1) core_ports_watch = 1;
    fork
      begin
        case (which)
          0: pulse_core(offset, 20.0);
          1: pulse_fab(offset + 4.0, 20.0);
          2: fork pulse_core(offset, 20.0); pulse_fab(offset, 20.0); join
          3: fork pulse_core(offset, 20.0); pulse_fab(offset + 7.0, 20.0); join
          default: fork pulse_core(offset + 7.0, 20.0); pulse_fab(offset, 20.0); join
        endcase
      end
      begin
        // accesses held from inside the reset into its first cycle after
        if (core_hit) begin
          @(negedge core_rst_n);
          bg_on = 0;
          while (!core_in_reset) @(posedge core_clk);
          put_enq(h_enq, 300);
          put_deq(h_deq, 200);
          put_grant(h_grant, 999);
        end else begin
          @(negedge fab_rst_n);
          wait_fab(6);
          put_grant(h_grant, 999);
        end
      end
    join
    core_ports_watch = 0;
    stat_mode = 0;
    wait_resets_done();
    bg_on = 0;
    drain();
    foreach (bg_voq[b]) read_word(bg_voq[b]);
    read_word(e);
    read_word(g);
    read_word(f);
    read_word(h_grant);
    if (core_hit) begin
      read_word(h_enq);
      read_word(h_deq);
      for (int p = 0; p < 3; p++) cfg(OP_PROFILE_READ, p * 8 + 1, 0);
    end
    drain();
    expect_word(h_grant, make_word(0, 999, 0, 0, 0));
    if (core_hit) begin
      expect_fields(f, 0, 5'b0);
      expect_fields(g, 0, 5'b0);
      expect_fields(h_enq, 300, 5'b0);
      expect_word(h_deq, make_word(0, -200, 0, 0, 5'b00010));
    end
  endtask

  // Two fabric resets while a grant waits in a stalled bank: the second reset
  // brings a one-bit epoch back to the grant's value.
  task automatic epoch_case(int bank, int resets);
    int stall[$];
    int p;
    word_t w;
    sched_on = 0;
    set_profile(2, 500, 200, 1);
    stall_prepare(bank, 16, stall);
    p = fresh(bank);
    write_word(p, make_word(5000, -5000, 0, 0, 0));
    wait_core(100);
    if (model.outstanding(p) != 1) fail($sformatf("VOQ 0x%03h eligible but not requested", p));
    stat_mode = 1;
    stall_fire(stall);
    wait_core(150);
    put_grant(p, 100);
    wait_fab(80);
    for (int n = 0; n < resets; n++) begin
      pulse_fab(0.3 + 0.4 * n, 20.0);
      wait_fab(60);
      if (model.outstanding(p) != 1)
        fail($sformatf("VOQ 0x%03h not requested again after fabric reset %0d", p, n + 1));
    end
    stat_mode = 0;
    wait_core(400);
    drain();
    read_word(p);
    drain();
    w = model.word(p);
    if (balance_of(w) != -4900)
      fail($sformatf("VOQ 0x%03h: the stale grant held in its stalled bank did not add its credits (balance %0d)",
                     p, balance_of(w)));
    sched_on = 1;
    drain();
  endtask

  task automatic test_resets(int which);
    sched_credit_min = 1;
    sched_credit_max = 2000;
    fork
      background();
    join_none
    for (int n = 0; n < 12; n++) reset_iteration(which < 2 ? which : 2 + n % 3, n);
    if (which == 1) begin
      epoch_case(3, 1);
      epoch_case(5, 2);
      epoch_case(6, 2);
    end
  endtask

  // random traffic of every kind against the scoreboard
  task automatic test_random();
    int hot[$];
    int cold[$];
    int v;
    int len;
    int choice;
    bit busy;
    set_profile(5, 20000, 8000, 2000);
    set_profile(6, 5000, 2000, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int n = 0; n < 3; n++) begin
        hot.push_back(fresh(bank));
        write_word(hot[$], make_word(0, 0, 5, 0, 0));
      end
    for (int n = 0; n < 8; n++) begin
      cold.push_back(fresh(n));
      write_word(cold[$], make_word(int'($urandom_range(9000)), 20000 + int'($urandom_range(4000)), 6, 0, 0));
    end
    sched_on = 1;
    sched_credit_min = 500;
    sched_credit_max = 20000;
    sched_delay_min = 1;
    sched_delay_max = 60;
    drain();

    for (int phase = 0; phase < 5; phase++) begin
      gap_pct = int'($urandom_range(60));
      stat_mode = 2;
      stat_pct = int'($urandom_range(95, 30));
      req_mode = 2;
      req_pct = int'($urandom_range(95, 20));
      for (int cycle = 0; cycle < 2500; cycle++) begin
        @(posedge core_clk);
        if (cycle % 500 == 250) stat_mode = $urandom_range(3) == 0 ? 1 : 2;
        if (cycle % 500 == 400) stat_mode = 2;
        if (enq_q.size() < 3 && $urandom_range(99) < 60) begin
          v = hot[$urandom_range(hot.size() - 1)];
          choice = int'($urandom_range(99));
          if (choice < 80) put_enq(v, int'($urandom_range(4000)));
          else if (choice < 95) put_cfg(OP_READ, v, {$urandom, $urandom});
          else if (choice < 98 && config_pending() == 0 && model.tracked(v) && !model.tracks[v].busy() &&
                   model.outstanding(v) == 0) begin
            busy = 0;
            foreach (deq_q[n]) if (deq_q[n].voq == 11'(v)) busy = 1;
            foreach (answers[n]) if (answers[n].voq == 11'(v)) busy = 1;
            if (deq_have && deq_cur.voq == 11'(v)) busy = 1;
            if (grant_have && grant_cur.voq == 11'(v)) busy = 1;
            if (!busy) begin
              len = int'($urandom_range(30000));
              put_cfg(OP_WRITE, v, {7'b0, make_word(len, int'($urandom_range(10000)) - 5000, 5, 1'($urandom),
                                                    5'($urandom))});
              avail[v] = len;
            end
          end else if (config_pending() == 0 && model.profile_busy(6) < 0) begin
            put_cfg(OP_PROFILE_WRITE, int'($urandom_range(2)) * 8 + 6, 64'($urandom_range(12000)));
          end
        end
        if (deq_q.size() < 3 && $urandom_range(99) < 45) begin
          v = hot[$urandom_range(hot.size() - 1)];
          if (avail.exists(v) && avail[v] > 0) void'(deq_available(v, int'($urandom_range(avail[v] < 6000 ? avail[v] : 6000))));
        end
      end
      drain();
      foreach (hot[n]) put_cfg(OP_READ, hot[n], 0);
      foreach (cold[n]) put_cfg(OP_READ, cold[n], 0);
      drain();
    end
    gap_pct = 0;
    stat_mode = 0;
    req_mode = 0;
    drain();
  endtask

  // watchdog
  initial begin
    real limit;
    limit = 400000.0;
    #(limit);
    $display("BENCH FAIL: watchdog expired at %0t ns", $realtime);
    $finish;
  end

  initial begin
    model = new();
    armed = 0;
    core_cycle = 0;
    fab_cycle = 0;
    enq_have = 0;
    deq_have = 0;
    grant_have = 0;
    enq_valid = 1'b0;
    deq_valid = 1'b0;
    grant_valid = 1'b0;
    enq_voq = '0;
    enq_len = '0;
    enq_cfg = 1'b0;
    enq_op = '0;
    enq_data = '0;
    deq_voq = '0;
    deq_len = '0;
    grant_voq = '0;
    grant_credits = '0;
    stat_ready = 1'b1;
    req_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    gap_pct = 0;
    stat_mode = 0;
    stat_pct = 50;
    req_mode = 0;
    req_pct = 50;
    sched_on = 1;
    sched_delay_min = 4;
    sched_delay_max = 30;
    sched_credit_min = 2000;
    sched_credit_max = 30000;
    measuring = 0;
    probe_armed = 0;
    probe_started = 0;
    latency_worst = 0;
    latency_best = 1000;
    latency_samples = 0;
    req_probe_armed = 0;
    req_probe_started = 0;
    req_probe_written = 0;
    req_probe_telling = 0;
    last_core_time = 0;
    last_fab_time = 0;
    foreach (scan_group[b]) scan_group[b] = 0;
    enq_count = 0;
    deq_count = 0;
    grant_count = 0;
    cfg_count = 0;
    meas_core_cycles = 0;
    meas_fab_cycles = 0;
    meas_enq = 0;
    meas_deq = 0;
    meas_grants = 0;
    enq_block_run = 0;
    deq_block_run = 0;
    deq_block_worst = 0;
    grant_block_run = 0;
    cfg_wait = 0;
    core_seq = 0;
    fab_seq = 0;
    core_in_reset = 0;
    core_ports_watch = 0;
    grant_watch = 0;
    stat_hold = 0;
    req_hold = 0;
    bg_on = 0;
    workload_on = 0;
    pair_voq = -1;
    pair_enq_cycle = -1;
    pair_deq_cycle = -1;
    foreach (next_index[b]) next_index[b] = 0;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    start();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "ecc": test_ecc();
      "hazard": test_hazard();
      "deq_chase": test_deq_chase();
      "sweep": test_sweep();
      "backpressure": test_backpressure();
      "reset_core": test_resets(0);
      "reset_fab": test_resets(1);
      "reset_both": test_resets(2);
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain();
    if (test == "hazard") begin
      record_order();
      drain();
    end
    $display("%s: %0d enqueues, %0d dequeues, %0d grants, %0d configuration beats, %0d records, %0d requests",
             test, enq_count, deq_count, grant_count, cfg_count, model.records, model.requests);
    $display("records: %0d on, %0d off, %0d uncorrectable", model.flow_on_records, model.flow_off_records,
             model.error_records);
    $display("scoreboard: %0d searches, %0d states visited, widest %0d", model.reaches, model.steps, model.widest);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  end

  // Records of one VOQ in op order
  // A reply and a flow change of one VOQ leave stat_ in the order of their
  // ops, whatever the other VOQs of the bank send. First an enqueue turns the
  // VOQ off just behind a flow change of another VOQ of its bank, and a read
  // follows at distances 0 to 2: its reply must not overtake the off record.
  // Then, with stat_ready low and bank 0 holding the output, the VOQ is read
  // and an enqueue turns it off: its off record must not overtake the reply.
  logic [10:0] order_voq;
  bit order_watch;
  int order_kinds[$];

  always @(posedge core_clk)
    if (order_watch && stat_valid && stat_ready && stat_voq == order_voq) order_kinds.push_back(int'(stat_kind));

  task automatic expect_order(string what, int first, int second);
    string seen;
    seen = "";
    foreach (order_kinds[n]) seen = {seen, $sformatf(" %0d", order_kinds[n])};
    if (order_kinds.size() != 2 || order_kinds[0] != first || order_kinds[1] != second)
      fail($sformatf("%s: records of VOQ 0x%03h left as kinds%s, expected %0d then %0d", what, order_voq, seen, first,
                     second));
  endtask

  task automatic record_order();
    int u;
    int v;
    int f[2];
    set_profile(6, 1000, 500, -8388608);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int gap = 0; gap <= 2; gap++) begin
        u = fresh(bank);
        v = fresh(bank);
        write_word(u, make_word(0, 0, 6, 0, 0));
        write_word(v, make_word(0, 0, 6, 0, 0));
        drain();
        order_voq = 11'(v);
        order_kinds.delete();
        order_watch = 1;
        put_enq(u, 2000);
        put_enq(v, 2000);
        put_cfg(OP_READ, v, {$urandom, $urandom}, gap);
        drain();
        order_watch = 0;
        expect_order($sformatf("read %0d cycles behind the enqueue that turns it off", gap), KIND_FLOW, KIND_REPLY);
      end
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      f[0] = fresh(0);
      f[1] = fresh(0);
      v = fresh(bank);
      write_word(f[0], make_word(0, 0, 6, 0, 0));
      write_word(f[1], make_word(0, 0, 6, 0, 0));
      write_word(v, make_word(0, 0, 6, 0, 0));
      drain();
      order_voq = 11'(v);
      order_kinds.delete();
      order_watch = 1;
      stat_mode = 1;
      put_enq(f[0], 2000);
      put_enq(f[1], 2000);
      wait_ports_enq();
      wait_core(20);
      put_cfg(OP_READ, v, {$urandom, $urandom});
      wait_ports_enq();
      wait_core(10);
      put_enq(v, 2000);
      wait_ports_enq();
      wait_core(30);
      stat_mode = 0;
      drain();
      order_watch = 0;
      expect_order("enqueue that turns it off behind a read, stat_ready low", KIND_REPLY, KIND_FLOW);
    end
  endtask

endmodule

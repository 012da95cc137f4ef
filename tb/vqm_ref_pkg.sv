// Reference model and scoreboard state for the DOWNY-VQM testbench
package vqm_ref_pkg;

  localparam int NUM_BANKS = 8;

  localparam int KIND_FLOW = 0;
  localparam int KIND_REPLY = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_REJECT = 3;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_RAW = 2;
  localparam int OP_PROFILE_READ = 3;
  localparam int OP_PROFILE_WRITE = 4;

  // enqueue-port items of one VOQ
  localparam int ITEM_ENQ = 0;
  localparam int ITEM_READ = 1;
  localparam int ITEM_WRITE = 2;
  localparam int ITEM_RAW = 3;

  // records an op can cause
  localparam int REC_NONE = 0;
  localparam int REC_FLOW = 1;
  localparam int REC_ERROR = 2;

  localparam int DEPTH_MAX = 16777215;
  localparam int BALANCE_MAX = 8388607;
  localparam int BALANCE_MIN = -8388608;

  localparam int STATE_LIMIT = 20000;

  typedef logic [56:0] word_t;

  // VOQ mapping

  function automatic int bank_of(logic [10:0] voq);
    return int'(voq[5:3] ^ voq[2:0]) % NUM_BANKS;
  endfunction

  function automatic logic [10:0] voq_in_bank(int bank, int index);
    logic [7:0] destination;
    logic [2:0] class_bits;
    destination = 8'(index);
    class_bits = destination[2:0] ^ 3'(bank);
    return {destination, class_bits};
  endfunction

  // word fields

  function automatic int depth_of(word_t w);
    return int'(w[23:0]);
  endfunction

  function automatic int balance_of(word_t w);
    logic signed [23:0] b;
    b = w[47:24];
    return int'(b);
  endfunction

  function automatic word_t make_word(int depth, int balance, int profile, bit xoff, logic [4:0] flags);
    word_t w;
    w = '0;
    w[23:0] = 24'(depth);
    w[47:24] = 24'(balance);
    w[50:48] = 3'(profile);
    w[51] = xoff;
    w[56:52] = flags;
    return w;
  endfunction

  function automatic string word_text(word_t w);
    return $sformatf("depth %0d balance %0d profile %0d xoff %0d flags %05b",
                     depth_of(w), balance_of(w), w[50:48], w[51], w[56:52]);
  endfunction

  // ECC

  function automatic int data_index(int position);
    int powers;
    powers = 0;
    for (int p = 1; p <= position; p = p * 2) powers++;
    return position - powers - 1;
  endfunction

  function automatic logic [5:0] ecc_check_bits(word_t d);
    logic [5:0] c;
    int n;
    c = '0;
    n = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++)
          if (((position >> i) & 1) != 0) c[i] = c[i] ^ d[n];
        n++;
      end
    end
    return c;
  endfunction

  function automatic logic [63:0] ecc_encode(word_t d);
    logic [5:0] c;
    c = ecc_check_bits(d);
    return {^{c, d}, c, d};
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(logic [63:0] codeword, output word_t d);
    logic [5:0] s;
    bit p;
    d = codeword[56:0];
    s = ecc_check_bits(codeword[56:0]) ^ codeword[62:57];
    p = ^codeword;
    if (s == 0 && !p) return 0;
    if (!p) return 2;
    if (s != 0 && (s & (s - 1)) != 0) d[data_index(int'(s))] = ~d[data_index(int'(s))];
    return 1;
  endfunction

  // codeword bit that holds Hamming position pos (1 to 63), or 63 for pos 0
  function automatic int codeword_bit(int position);
    int i;
    if (position == 0) return 63;
    if ((position & (position - 1)) == 0) begin
      i = 0;
      while ((1 << i) != position) i++;
      return 57 + i;
    end
    return data_index(position);
  endfunction

  // scoreboard types

  typedef struct {
    int kind;
    int len;
    logic [63:0] data;
    int seq;
    longint stamp;
  } eitem_t;

  typedef struct {
    int len;
    int pre;
    longint stamp;
  } ditem_t;

  typedef struct {
    int credits;
    bit optional;
    longint stamp;
  } gitem_t;

  // One possible position of a VOQ's applied-op frontier: how many items of
  // each port are applied, the word they give and what is still owed.
  typedef struct {
    int i;
    int j;
    int k;
    word_t w;
    logic [63:0] cw;
    bit raw;
    bit elig;
    bit swept;
    int cfg_seq;
    word_t cfg_snap;
    int owes;
    bit owes_on;
    longint owes_stamp;
  } nstate_t;

  typedef struct {
    int seq;
    int op;
    logic [10:0] addr;
    logic [63:0] data;
    longint accepted_cycle;
  } cfg_t;

  class VoqTrack;
    int voq;
    eitem_t eq[$];
    ditem_t dq[$];
    gitem_t gq[$];
    int e_base;
    int d_base;
    int g_base;
    nstate_t st[$];
    bit sweep_due;
    bit sweep_replied;
    longint sweep_stamp;
    bit elig_seen;
    int gate_k;
    int outstanding;
    int slack;
    int requests;

    function new(int voq_number);
      nstate_t s;
      voq = voq_number;
      e_base = 0;
      d_base = 0;
      g_base = 0;
      s = '{i: 0, j: 0, k: 0, w: '0, cw: '0, raw: 0, elig: 0, swept: 0,
            cfg_seq: -1, cfg_snap: '0, owes: REC_NONE, owes_on: 0, owes_stamp: 0};
      st.push_back(s);
      sweep_due = 0;
      sweep_replied = 0;
      elig_seen = 0;
      gate_k = 0;
      outstanding = 0;
      slack = 0;
      requests = 0;
    endfunction

    function int e_end();
      return e_base + eq.size();
    endfunction

    function int d_end();
      return d_base + dq.size();
    endfunction

    function int g_end();
      return g_base + gq.size();
    endfunction

    function bit busy();
      return eq.size() != 0 || dq.size() != 0 || gq.size() != 0 || st.size() != 1 || sweep_due;
    endfunction
  endclass

  class VqmModel;
    logic [23:0] levels[8][3];
    VoqTrack tracks[int];
    bit active[int];
    cfg_t cfg_q[$];
    int cfg_seq_next;
    longint rc;
    longint settle;
    longint now_cycle;
    real now_ns;
    int errors;
    int max_errors;
    int records;
    int replies;
    int requests;
    int grants;
    int flow_on_records;
    int flow_off_records;
    int error_records;
    longint steps;
    longint reaches;
    int widest;

    function new();
      errors = 0;
      max_errors = 8;
      settle = 300;
      cfg_seq_next = 0;
      rc = 0;
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: %.3f ns, core cycle %0d: %s", now_ns, now_cycle, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: too many errors, stopping");
        $finish;
      end
    endfunction

    // core reset: words, profiles, bitmaps and every queue
    function void reset_core();
      for (int p = 0; p < 8; p++) begin
        levels[p][0] = 24'hFFFFFF;
        levels[p][1] = 24'hFFFFFF;
        levels[p][2] = 24'd1;
      end
      tracks.delete();
      active.delete();
      cfg_q.delete();
    endfunction

    // fabric reset: pending clears, grants inside may turn stale or vanish
    function void reset_fabric();
      foreach (tracks[v]) begin
        for (int n = 0; n < tracks[v].gq.size(); n++) tracks[v].gq[n].optional = 1;
        tracks[v].outstanding = 0;
        tracks[v].elig_seen = 0;
        tracks[v].gate_k = 0;
      end
    endfunction

    function VoqTrack track(int voq);
      if (!tracks.exists(voq)) tracks[voq] = new(voq);
      return tracks[voq];
    endfunction

    function bit tracked(int voq);
      return tracks.exists(voq);
    endfunction

    function string state_key(nstate_t s);
      return $sformatf("%0d.%0d.%0d.%h.%h.%0d%0d%0d.%0d.%h.%0d%0d", s.i, s.j, s.k, s.w, s.cw, s.raw, s.elig,
                       s.swept, s.cfg_seq, s.cfg_snap, s.owes, s.owes_on);
    endfunction

    function longint state_hash(nstate_t s);
      longint h;
      h = longint'(s.i) * 64'd1000003 + longint'(s.j) * 64'd998244353 + longint'(s.k) * 64'd19260817;
      h = h ^ longint'(s.w) ^ (longint'(s.cw) * 64'd31) ^ (longint'(s.cfg_snap) * 64'd131);
      h = h ^ (longint'({s.raw, s.swept, s.owes_on}) << 59) ^ (longint'(s.owes) << 56) ^
          (longint'(s.cfg_seq) << 40);
      return h;
    endfunction

    function bit same_state(nstate_t a, nstate_t b);
      return a.i == b.i && a.j == b.j && a.k == b.k && a.w == b.w && a.cw == b.cw && a.raw == b.raw &&
             a.swept == b.swept && a.cfg_seq == b.cfg_seq && a.cfg_snap == b.cfg_snap &&
             a.owes == b.owes && a.owes_on == b.owes_on;
    endfunction

    // Add s to a state set unless it is there already. Two orders that give one
    // word can differ in eligibility only across a profile change; keep either.
    function bit add_state(ref nstate_t set[$], ref int index[longint], input nstate_t s);
      longint h;
      h = state_hash(s);
      if (index.exists(h) && same_state(set[index[h]], s)) begin
        if (s.elig) set[index[h]].elig = 1;
        return 0;
      end
      if (!index.exists(h)) index[h] = set.size();
      set.push_back(s);
      return 1;
    endfunction

    // One op from state s, taking the heads that the flags select.
    function bit step(VoqTrack t, nstate_t s, bit use_e, bit use_d, bit use_g, bit sweep,
                      output nstate_t n, output int rec, output bit rec_on);
      eitem_t ei;
      ditem_t di;
      gitem_t gi;
      word_t w;
      longint depth;
      longint balance;
      int verdict;
      bit unc;
      bit toggled;
      bit elig;
      logic [23:0] off_level;
      logic [23:0] on_level;
      logic signed [23:0] req_level;
      n = s;
      rec = REC_NONE;
      rec_on = 0;
      if (sweep && (use_e || use_d || use_g)) return 0;
      if (sweep && (!t.sweep_due || s.swept)) return 0;
      if (use_e) begin
        if (s.i >= t.e_end()) return 0;
        ei = t.eq[s.i - t.e_base];
      end
      if (use_d) begin
        if (s.j >= t.d_end()) return 0;
        di = t.dq[s.j - t.d_base];
        if (di.pre > s.i + (use_e ? 1 : 0)) return 0;
      end
      if (use_g) begin
        if (s.k >= t.g_end()) return 0;
        gi = t.gq[s.k - t.g_base];
      end
      if (use_e && (ei.kind == ITEM_RAW || ei.kind == ITEM_WRITE) && (use_d || use_g)) return 0;

      if (use_e && ei.kind == ITEM_RAW) begin
        n.i++;
        n.cw = ei.data;
        n.raw = 1;
        n.w = ei.data[56:0];
        n.cfg_seq = ei.seq;
        n.cfg_snap = '0;
        return 1;
      end

      // read through ECC when the operand comes from a planted codeword
      w = s.w;
      unc = 0;
      if (s.raw) begin
        verdict = ecc_decode(s.cw, w);
        if (verdict == 1) w[55] = 1'b1;
        if (verdict == 2) unc = 1;
      end

      if (unc) begin
        w = '0;
        w[56] = 1'b1;
      end else begin
        if (use_e && ei.kind == ITEM_WRITE) w = {ei.data[56:52], w[51], ei.data[50:0]};
        depth = longint'(w[23:0]);
        balance = longint'(balance_of(w));
        if (use_e && ei.kind == ITEM_ENQ) depth += ei.len;
        if (use_d) begin
          depth -= di.len;
          balance -= di.len;
        end
        if (use_g) balance += gi.credits;
        if (depth > DEPTH_MAX) begin
          depth = DEPTH_MAX;
          w[52] = 1'b1;
        end
        if (depth < 0) begin
          depth = 0;
          w[53] = 1'b1;
        end
        if (balance > BALANCE_MAX) begin
          balance = BALANCE_MAX;
          w[54] = 1'b1;
        end
        if (balance < BALANCE_MIN) begin
          balance = BALANCE_MIN;
          w[54] = 1'b1;
        end
        w[23:0] = 24'(depth);
        w[47:24] = 24'(balance);
      end

      // hysteresis and eligibility against the word's profile
      off_level = levels[w[50:48]][0];
      on_level = levels[w[50:48]][1];
      req_level = levels[w[50:48]][2];
      toggled = 0;
      if (!w[51] && w[23:0] > off_level) begin
        w[51] = 1'b1;
        toggled = 1;
      end else if (w[51] && w[23:0] < on_level) begin
        w[51] = 1'b0;
        toggled = 1;
      end
      elig = w[23:0] != 0 && $signed(w[47:24]) < req_level;

      n.w = w;
      n.raw = 0;
      n.cw = '0;
      n.elig = elig;
      if (use_e) n.i++;
      if (use_d) n.j++;
      if (use_g) n.k++;
      if (sweep) n.swept = 1;
      if (use_e && (ei.kind == ITEM_READ || ei.kind == ITEM_WRITE)) begin
        n.cfg_seq = ei.seq;
        n.cfg_snap = w;
      end
      rec = unc ? REC_ERROR : (toggled ? REC_FLOW : REC_NONE);
      rec_on = !w[51];
      return 1;
    endfunction

    // every state reachable from the frontier; silent_only keeps to ops that send no record
    function void reach(VoqTrack t, bit silent_only, ref nstate_t out[$]);
      int index[longint];
      nstate_t work[$];
      nstate_t s;
      nstate_t n;
      int rec;
      bit on;
      out.delete();
      reaches++;
      work = t.st;
      while (work.size() != 0) begin
        s = work.pop_front();
        if (!add_state(out, index, s)) continue;
        steps++;
        if (out.size() > widest) widest = out.size();
        if (out.size() > STATE_LIMIT) begin
          fail($sformatf("VOQ 0x%03h: scoreboard has more than %0d possible orders; the bench cannot judge this traffic",
                         t.voq, STATE_LIMIT));
          return;
        end
        if (s.k < t.g_end() && t.gq[s.k - t.g_base].optional) begin
          n = s;
          n.k++;
          work.push_back(n);
        end
        if (step(t, s, 0, 0, 0, 1, n, rec, on) && (!silent_only || rec == REC_NONE)) work.push_back(n);
        for (int m = 1; m < 8; m++)
          if (step(t, s, m[0], m[1], m[2], 0, n, rec, on) && (!silent_only || rec == REC_NONE))
            work.push_back(n);
      end
    endfunction

    // Eligibility history: states that a collapse or prune is about to drop.
    function void note_eligible(VoqTrack t, ref nstate_t states[$]);
      if (t.elig_seen) return;
      foreach (states[n])
        if (states[n].elig && states[n].k >= t.gate_k) t.elig_seen = 1;
    endfunction

    function void set_frontier(VoqTrack t, ref nstate_t next[$]);
      int index[longint];
      t.st.delete();
      foreach (next[n]) void'(add_state(t.st, index, next[n]));
    endfunction

    function string track_text(VoqTrack t);
      string text;
      text = $sformatf("VOQ 0x%03h bank %0d: %0d enqueue-port items, %0d dequeues, %0d grants unsettled; possible words:",
                       t.voq, bank_of(11'(t.voq)), t.eq.size(), t.dq.size(), t.gq.size());
      for (int n = 0; n < t.st.size() && n < 4; n++)
        text = {text, $sformatf(" [%s]", word_text(t.st[n].w))};
      if ($test$plusargs("trace"))
        foreach (t.st[n]) text = {text, "\n    ", state_key(t.st[n])};
      return text;
    endfunction

    // port events

    function void accept_enqueue(int voq, int len);
      VoqTrack t;
      t = track(voq);
      t.eq.push_back('{kind: ITEM_ENQ, len: len, data: '0, seq: -1, stamp: rc});
      active[voq] = 1;
    endfunction

    function void accept_dequeue(int voq, int len);
      VoqTrack t;
      t = track(voq);
      t.dq.push_back('{len: len, pre: t.e_end(), stamp: rc});
      active[voq] = 1;
    endfunction

    // An answer held on the port through a fabric reset answers no request of
    // the new epoch, so it leaves the request bookkeeping alone.
    function void accept_grant(int voq, int credits, bit answers_request = 1);
      VoqTrack t;
      t = track(voq);
      t.gq.push_back('{credits: credits, optional: 0, stamp: rc});
      if (answers_request) begin
        t.outstanding = 0;
        t.gate_k = t.g_end();
        t.elig_seen = 0;
      end
      grants++;
      active[voq] = 1;
    endfunction

    function int profile_busy(int profile);
      foreach (tracks[v])
        if (tracks[v].eq.size() != 0 || tracks[v].dq.size() != 0 || tracks[v].gq.size() != 0 ||
            tracks[v].st.size() != 1)
          foreach (tracks[v].st[n])
            if (tracks[v].st[n].w[50:48] == profile || tracks[v].st[n].raw) return v;
      return -1;
    endfunction

    // The previous sweep is over (its reply came), so apply it with the levels it used.
    function void finish_sweep(VoqTrack t);
      nstate_t next[$];
      nstate_t n;
      int rec;
      bit on;
      foreach (t.st[m]) begin
        if (t.st[m].swept || t.st[m].owes != REC_NONE) begin
          n = t.st[m];
        end else begin
          void'(step(t, t.st[m], 0, 0, 0, 1, n, rec, on));
          if (rec != REC_NONE) begin
            n.owes = rec;
            n.owes_on = on;
            n.owes_stamp = rc;
          end
        end
        n.swept = 0;
        next.push_back(n);
      end
      t.sweep_due = 0;
      t.sweep_replied = 0;
      set_frontier(t, next);
    endfunction

    function void accept_config(int op, logic [10:0] addr, logic [63:0] data);
      VoqTrack t;
      cfg_t c;
      c = '{seq: cfg_seq_next, op: op, addr: addr, data: data, accepted_cycle: now_cycle};
      cfg_seq_next++;
      if (cfg_q.size() > 1)
        fail($sformatf("configuration beat (op %0d, address 0x%03h) accepted while another beat waits", op, addr));
      cfg_q.push_back(c);
      if (cfg_q.size() == 1) start_config(c);
    endfunction

    // A beat accepted while another access is in progress waits in the port
    // register, holding the port, and takes effect once the reply has left.
    function void start_config(cfg_t c);
      VoqTrack t;
      int op;
      logic [10:0] addr;
      logic [63:0] data;
      int busy;
      op = c.op;
      addr = c.addr;
      data = c.data;
      if (op == OP_READ || op == OP_WRITE || op == OP_RAW) begin
        t = track(addr);
        t.eq.push_back('{kind: (op == OP_READ) ? ITEM_READ : (op == OP_WRITE) ? ITEM_WRITE : ITEM_RAW,
                         len: 0, data: data, seq: c.seq, stamp: rc});
        active[addr] = 1;
      end else if (op == OP_PROFILE_WRITE && addr[4:3] != 2'd3) begin
        foreach (tracks[v]) if (tracks[v].sweep_due) finish_sweep(tracks[v]);
        busy = profile_busy(addr[2:0]);
        if (busy >= 0)
          fail($sformatf("bench error: profile %0d written while VOQ 0x%03h, which may use it, has events in flight; %s",
                         addr[2:0], busy, track_text(tracks[busy])));
        levels[addr[2:0]][addr[4:3]] = data[23:0];
        foreach (tracks[v]) begin
          tracks[v].sweep_due = 1;
          tracks[v].sweep_replied = 0;
          foreach (tracks[v].st[n]) tracks[v].st[n].swept = 0;
          active[v] = 1;
        end
      end
    endfunction

    // status stream

    function void flow_record(int voq, int kind, bit on);
      VoqTrack t;
      nstate_t c[$];
      nstate_t next[$];
      nstate_t n;
      int rec;
      int want;
      bit rec_on;
      records++;
      if (kind == KIND_FLOW && on) flow_on_records++;
      if (kind == KIND_FLOW && !on) flow_off_records++;
      if (kind == KIND_ERROR) error_records++;
      want = (kind == KIND_FLOW) ? REC_FLOW : REC_ERROR;
      t = track(voq);
      reach(t, 1, c);
      note_eligible(t, c);
      foreach (c[m]) begin
        if (c[m].owes != REC_NONE) begin
          if (c[m].owes == want && c[m].owes_on == on) begin
            n = c[m];
            n.owes = REC_NONE;
            next.push_back(n);
          end
          continue;
        end
        if (c[m].cfg_seq >= 0) continue;
        if (step(t, c[m], 0, 0, 0, 1, n, rec, rec_on) && rec == want && rec_on == on) next.push_back(n);
        for (int s = 1; s < 8; s++)
          if (step(t, c[m], s[0], s[1], s[2], 0, n, rec, rec_on) && rec == want && rec_on == on)
            next.push_back(n);
      end
      if (next.size() == 0) begin
        fail($sformatf("%s record for VOQ 0x%03h (stat_on %0d) fits no order of the events accepted; %s",
                       kind == KIND_FLOW ? "flow-change" : "error", voq, on, track_text(t)));
        return;
      end
      set_frontier(t, next);
      active[voq] = 1;
    endfunction

    function void voq_reply(cfg_t c, logic [63:0] data);
      VoqTrack t;
      nstate_t all[$];
      nstate_t next[$];
      nstate_t n;
      int index;
      int rec;
      bit rec_on;
      t = track(c.addr);
      reach(t, 1, all);
      note_eligible(t, all);
      index = -1;
      foreach (t.eq[e])
        if (t.eq[e].seq == c.seq) index = t.e_base + e;
      foreach (all[m]) begin
        if (all[m].cfg_seq == c.seq) begin
          if (data == {7'b0, all[m].cfg_snap}) begin
            n = all[m];
            n.cfg_seq = -1;
            next.push_back(n);
          end
          continue;
        end
        if (all[m].cfg_seq >= 0 || all[m].owes != REC_NONE || all[m].i != index) continue;
        for (int s = 1; s < 8; s = s + 2)
          if (step(t, all[m], s[0], s[1], s[2], 0, n, rec, rec_on) && rec != REC_NONE &&
              data == {7'b0, n.cfg_snap}) begin
            n.owes = rec;
            n.owes_on = rec_on;
            n.owes_stamp = rc;
            n.cfg_seq = -1;
            next.push_back(n);
          end
      end
      if (next.size() == 0) begin
        fail($sformatf("reply to %s of VOQ 0x%03h: data %h [%s] fits no order of the events accepted; %s",
                       c.op == OP_READ ? "read" : c.op == OP_WRITE ? "write" : "raw write", c.addr, data,
                       word_text(data[56:0]), track_text(t)));
        return;
      end
      set_frontier(t, next);
      active[c.addr] = 1;
    endfunction

    function bit rejected(cfg_t c);
      return c.op > OP_PROFILE_WRITE ||
             ((c.op == OP_PROFILE_READ || c.op == OP_PROFILE_WRITE) && c.addr[4:3] == 2'd3);
    endfunction

    function void reply(logic [10:0] voq, int kind, bit on, logic [63:0] data);
      cfg_t c;
      replies++;
      if (cfg_q.size() == 0) begin
        fail($sformatf("reply (kind %0d, address 0x%03h) with no configuration access in progress", kind, voq));
        return;
      end
      c = cfg_q.pop_front();
      check_reply(c, voq, kind, on, data);
      if (cfg_q.size() != 0) start_config(cfg_q[0]);
    endfunction

    function void check_reply(cfg_t c, logic [10:0] voq, int kind, bit on, logic [63:0] data);
      if (voq != c.addr)
        fail($sformatf("reply address 0x%03h, expected 0x%03h (op %0d)", voq, c.addr, c.op));
      if (on) fail($sformatf("reply to op %0d has stat_on 1", c.op));
      if (rejected(c)) begin
        if (kind != KIND_REJECT || data != 0)
          fail($sformatf("op %0d at 0x%03h must be rejected with data 0; seen kind %0d data %h",
                         c.op, c.addr, kind, data));
        return;
      end
      if (kind != KIND_REPLY) begin
        fail($sformatf("op %0d at 0x%03h: reply kind %0d, expected 1", c.op, c.addr, kind));
        return;
      end
      case (c.op)
        OP_PROFILE_READ: begin
          if (data != {40'b0, levels[c.addr[2:0]][c.addr[4:3]]})
            fail($sformatf("profile %0d level %0d read %h, expected %h", c.addr[2:0], c.addr[4:3], data,
                           levels[c.addr[2:0]][c.addr[4:3]]));
        end
        OP_PROFILE_WRITE: begin
          if (data != 0) fail($sformatf("profile write reply data %h, expected 0", data));
          foreach (tracks[v])
            if (tracks[v].sweep_due) begin
              tracks[v].sweep_replied = 1;
              tracks[v].sweep_stamp = rc;
            end
        end
        default: voq_reply(c, data);
      endcase
    endfunction

    // returns 1 when the request was allowed as the extra one after a held grant
    function bit request(int voq);
      VoqTrack t;
      nstate_t all[$];
      requests++;
      t = track(voq);
      t.requests++;
      if (t.outstanding != 0 && t.slack > 0) begin
        t.slack--;
        return 1;
      end
      if (t.outstanding != 0) begin
        fail($sformatf("second request for VOQ 0x%03h while one is outstanding (no grant accepted since)", voq));
        return 0;
      end
      if (!t.elig_seen) begin
        reach(t, 0, all);
        note_eligible(t, all);
      end
      if (!t.elig_seen)
        fail($sformatf("request for VOQ 0x%03h, which was never eligible since its last grant; %s", voq,
                       track_text(t)));
      t.outstanding = 1;
      t.elig_seen = 0;
      active[voq] = 1;
      return 0;
    endfunction

    // drop the orders that time has ruled out, then forget settled items
    function void prune(VoqTrack t, bit all);
      nstate_t c[$];
      nstate_t next[$];
      int ec;
      int dc;
      int gc;
      bit sweep_done;
      int mi;
      int mj;
      int mk;
      ec = t.e_base;
      while (ec < t.e_end() && (all || rc - t.eq[ec - t.e_base].stamp >= settle)) ec++;
      dc = t.d_base;
      while (dc < t.d_end() && (all || rc - t.dq[dc - t.d_base].stamp >= settle)) dc++;
      gc = t.g_base;
      while (gc < t.g_end() && (all || rc - t.gq[gc - t.g_base].stamp >= settle)) gc++;
      sweep_done = t.sweep_due && t.sweep_replied && (all || rc - t.sweep_stamp >= settle);
      reach(t, 1, c);
      note_eligible(t, c);
      foreach (c[m]) begin
        if (c[m].i < ec || c[m].j < dc || c[m].k < gc) continue;
        if (sweep_done && !c[m].swept) continue;
        if (c[m].owes != REC_NONE && (all || rc - c[m].owes_stamp >= settle)) continue;
        next.push_back(c[m]);
      end
      if (next.size() == 0) begin
        fail($sformatf("events on VOQ 0x%03h were not all applied in time, or their records were lost; %s",
                       t.voq, track_text(t)));
        if (c.size() != 0) begin
          t.st.delete();
          t.st.push_back(c[c.size() - 1]);
        end
        return;
      end
      if (sweep_done) begin
        t.sweep_due = 0;
        t.sweep_replied = 0;
        foreach (next[m]) next[m].swept = 0;
      end
      set_frontier(t, next);
      mi = t.st[0].i;
      mj = t.st[0].j;
      mk = t.st[0].k;
      foreach (t.st[m]) begin
        if (t.st[m].i < mi) mi = t.st[m].i;
        if (t.st[m].j < mj) mj = t.st[m].j;
        if (t.st[m].k < mk) mk = t.st[m].k;
      end
      while (t.e_base < mi) begin
        void'(t.eq.pop_front());
        t.e_base++;
      end
      while (t.d_base < mj) begin
        void'(t.dq.pop_front());
        t.d_base++;
      end
      while (t.g_base < mk) begin
        void'(t.gq.pop_front());
        t.g_base++;
      end
    endfunction

    function void tick();
      int done[$];
      foreach (active[v]) begin
        prune(tracks[v], 0);
        if (!tracks[v].busy()) done.push_back(v);
      end
      foreach (done[n]) active.delete(done[n]);
    endfunction

    function bit all_eligible(VoqTrack t);
      foreach (t.st[n]) if (!t.st[n].elig) return 0;
      return 1;
    endfunction

    // All traffic has stopped and the block has been idle long enough.
    function void settle_all(bit check_requests);
      foreach (tracks[v]) begin
        tracks[v].slack = 0;
        prune(tracks[v], 1);
        if (tracks[v].st.size() == 0) continue;
        if (tracks[v].st[0].cfg_seq >= 0)
          fail($sformatf("VOQ 0x%03h: configuration reply missing", v));
        if (check_requests && all_eligible(tracks[v]) && tracks[v].outstanding == 0)
          fail($sformatf("VOQ 0x%03h is eligible and not pending, but no request was issued; %s", v,
                         track_text(tracks[v])));
      end
      active.delete();
    endfunction

    // the settled word of a VOQ, for directed checks
    function word_t word(int voq);
      if (!tracks.exists(voq)) return '0;
      if (tracks[voq].st.size() != 1 || tracks[voq].busy()) begin
        fail($sformatf("VOQ 0x%03h asked for its word before it settled; %s", voq, track_text(tracks[voq])));
        return tracks[voq].st[0].w;
      end
      return tracks[voq].st[0].w;
    endfunction

    // a grant held on the port through a fabric reset may answer a request issued after it
    function void allow_extra_request(int voq);
      track(voq).slack = 1;
    endfunction

    function bit eligible(int voq);
      if (!tracks.exists(voq)) return 0;
      return all_eligible(tracks[voq]);
    endfunction

    function int outstanding(int voq);
      if (!tracks.exists(voq)) return 0;
      return tracks[voq].outstanding;
    endfunction

    function int request_count(int voq);
      if (!tracks.exists(voq)) return 0;
      return tracks[voq].requests;
    endfunction
  endclass

endpackage

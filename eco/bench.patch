--- a/tb/downy_vqm_tb.sv
+++ b/tb/downy_vqm_tb.sv
@@ -176,6 +176,9 @@
   // reply capture for directed checks
   longint last_reply_cycle;
   longint last_cfg_cycle;
+  int last_reply_kind;
+  logic [63:0] last_reply_data;
+  logic [63:0] reply_log[$];
 
   // acceptance cycles of one VOQ's enqueue and dequeue, for same-cycle pairs
   int pair_voq;
@@ -357,6 +360,8 @@
     avail.delete();
     answers.delete();
     owed.delete();
+    // The scheduler drops its requests, and a grant it holds for one of them.
+    if (grant_have && grant_cur.answer) grant_have = 0;
     enq_q.delete();
     deq_q.delete();
     grant_q.delete();
@@ -375,6 +380,9 @@
       end
       default: begin
         last_reply_cycle = core_cycle;
+        last_reply_kind = int'(stat_kind);
+        last_reply_data = stat_data;
+        reply_log.push_back(stat_data);
         model.reply(stat_voq, int'(stat_kind), stat_on, stat_data);
       end
     endcase
@@ -695,6 +703,44 @@
     cfg(OP_READ, voq, {$urandom, $urandom});
   endtask
 
+  task automatic clear_word(int voq);
+    cfg(OP_READ_CLEAR, voq, {$urandom, $urandom});
+  endtask
+
+  task automatic expect_reply(string what, word_t w);
+    if (last_reply_kind != KIND_REPLY || last_reply_data != {7'b0, w})
+      fail($sformatf("%s: reply kind %0d [%s], expected [%s]", what, last_reply_kind, word_text(last_reply_data[56:0]),
+                     word_text(w)));
+  endtask
+
+  // One read and clear checked against the word it must find, then a read of
+  // the word it must leave
+  task automatic clear_check(int voq, word_t found, word_t left);
+    clear_word(voq);
+    expect_reply($sformatf("read and clear of VOQ 0x%03h", voq), found);
+    read_word(voq);
+    expect_reply($sformatf("read after the read and clear of VOQ 0x%03h", voq), left);
+  endtask
+
+  function automatic word_t cleared(word_t w);
+    word_t c;
+    c = w;
+    c[56:52] = '0;
+    return c;
+  endfunction
+
+  // Replies logged since the mark, checked in order
+  task automatic expect_logged(string what, int mark, word_t words[$]);
+    if (reply_log.size() - mark != words.size()) begin
+      fail($sformatf("%s: %0d replies, expected %0d", what, reply_log.size() - mark, words.size()));
+      return;
+    end
+    foreach (words[n])
+      if (reply_log[mark + n] != {7'b0, words[n]})
+        fail($sformatf("%s: reply %0d [%s], expected [%s]", what, n, word_text(reply_log[mark + n][56:0]),
+                       word_text(words[n])));
+  endtask
+
   // Stop everything, let the block go idle and hold the model to one outcome.
   task automatic drain(bit check_requests = 1);
     int saved_stat;
@@ -1051,6 +1097,8 @@
       expect_word(u, make_word(4000, -8388608, 0, 0, 5'b00100));
     end
 
+    clear_config();
+
     // eligibility uses a signed compare
     v = fresh(2);
     write_word(v, make_word(100, -6000, 2, 0, 0));
@@ -1088,6 +1136,106 @@
         fail($sformatf("VOQ 0x%03h never requested", voq));
   endtask
 
+  // Read and clear against the word fields, each sticky flag's own cause, the
+  // held second beat and the evaluation. Profile 1 is 10,000 off, 4,000 on.
+  task automatic clear_config();
+    int v;
+    int w;
+    int u;
+    int x;
+    int mark;
+    word_t found;
+    word_t words[$];
+
+    // untouched word, then every data field
+    clear_check(fresh(0), '0, '0);
+    v = fresh(1);
+    found = make_word(1234, -567, 2, 0, 5'b11111);
+    write_word(v, found);
+    clear_check(v, found, cleared(found));
+    clear_check(v, cleared(found), cleared(found));
+    v = fresh(6);
+    write_word(v, make_word(20000, 8388607, 1, 0, 5'b10101));
+    found = make_word(20000, 8388607, 1, 1, 5'b10101);
+    clear_check(v, found, cleared(found));
+    expect_flows(v, 1);
+
+    // each flag from its own cause, in every bank, and set again after the clear
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      v = fresh(bank);
+      write_word(v, make_word(16777000, 0, 0, 0, 0));
+      put_enq(v, 1000);
+      w = fresh(bank);
+      write_word(w, make_word(100, 0, 0, 0, 0));
+      put_deq(w, 500);
+      u = fresh(bank);
+      write_word(u, make_word(0, 8388000, 0, 0, 0));
+      put_grant(u, 65535);
+      x = fresh(bank);
+      write_word(x, make_word(5000, -8388000, 0, 0, 0));
+      put_deq(x, 1000);
+      drain();
+      clear_check(v, make_word(16777215, 0, 0, 0, 5'b00001), make_word(16777215, 0, 0, 0, 0));
+      clear_check(w, make_word(0, -500, 0, 0, 5'b00010), make_word(0, -500, 0, 0, 0));
+      clear_check(u, make_word(0, 8388607, 0, 0, 5'b00100), make_word(0, 8388607, 0, 0, 0));
+      clear_check(x, make_word(4000, -8388608, 0, 0, 5'b00100), make_word(4000, -8388608, 0, 0, 0));
+      put_deq(w, 50);
+      put_grant(u, 1);
+      drain();
+      clear_check(w, make_word(0, -550, 0, 0, 5'b00010), make_word(0, -550, 0, 0, 0));
+      clear_check(u, make_word(0, 8388607, 0, 0, 5'b00100), make_word(0, 8388607, 0, 0, 0));
+      expect_word(v, make_word(16777215, 0, 0, 0, 0));
+    end
+
+    // A second beat waits at the port, holding the enqueues behind it, and
+    // sees the word that the first one left.
+    v = fresh(3);
+    w = fresh(4);
+    write_word(v, make_word(700, 3000, 2, 0, 5'b01011));
+    drain();
+    mark = reply_log.size();
+    put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
+    put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
+    put_enq(w, 300);
+    put_enq(v, 40);
+    put_cfg(OP_READ, v, {$urandom, $urandom});
+    put_cfg(OP_READ_CLEAR, w, {$urandom, $urandom});
+    drain();
+    words = '{make_word(700, 3000, 2, 0, 5'b01011), make_word(700, 3000, 2, 0, 0), make_word(740, 3000, 2, 0, 0),
+              make_word(300, 0, 0, 0, 0)};
+    expect_logged("read and clear beats held at the port", mark, words);
+
+    // ordered with the enqueues of its VOQ
+    v = fresh(5);
+    write_word(v, make_word(16777000, 0, 2, 0, 5'b00010));
+    drain();
+    mark = reply_log.size();
+    put_enq(v, 100);
+    put_cfg(OP_READ_CLEAR, v, 0);
+    put_enq(v, 200);
+    put_cfg(OP_READ_CLEAR, v, 0, 1);
+    put_enq(v, 300);
+    put_cfg(OP_READ, v, 0);
+    drain();
+    words = '{make_word(16777100, 0, 2, 0, 5'b00010), make_word(16777215, 0, 2, 0, 5'b00001),
+              make_word(16777215, 0, 2, 0, 5'b00001)};
+    expect_logged("read and clear between enqueues", mark, words);
+
+    // The evaluation of a read and clear sends a flow change. A raw write
+    // plants an xoff that disagrees with the depth.
+    v = fresh(7);
+    cfg(OP_RAW, v, ecc_encode(make_word(100, 50000, 1, 1, 5'b00001)));
+    found = make_word(100, 50000, 1, 0, 5'b00001);
+    clear_check(v, found, cleared(found));
+    expect_flows(v, 1);
+    v = fresh(0);
+    cfg(OP_RAW, v, ecc_encode(make_word(20000, 50000, 1, 0, 5'b00100)));
+    found = make_word(20000, 50000, 1, 1, 5'b00100);
+    clear_check(v, found, cleared(found));
+    expect_flows(v, 1);
+    drain();
+  endtask
+
   // single and double errors planted by raw write, then events at distances 1 to 6
   task automatic test_ecc();
     int v;
@@ -1188,10 +1336,84 @@
       drain();
       sched_on = 0;
     end
+    clear_ecc();
     read_all();
     drain();
   endtask
 
+  // Read and clear of words planted with single and double errors
+  task automatic clear_ecc();
+    int v;
+    int mark;
+    word_t base;
+    word_t found;
+    word_t words[$];
+    logic [63:0] cw;
+
+    // A single error in every codeword bit is corrected by the read and clear
+    // itself. The reply shows ecc_corrected and the word it writes has it clear.
+    for (int b = 0; b < 64; b++) begin
+      v = fresh(b % NUM_BANKS);
+      base = make_word(2000 + b, 30000 + b, 1, 0, 5'(b * 7));
+      cw = ecc_encode(base);
+      cw[b] = ~cw[b];
+      mark = reply_log.size();
+      put_cfg(OP_RAW, v, cw);
+      put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
+      put_cfg(OP_READ, v, {$urandom, $urandom});
+      wait_config();
+      found = base;
+      found[55] = 1'b1;
+      words = '{'0, found, cleared(base)};
+      expect_logged($sformatf("read and clear of VOQ 0x%03h with codeword bit %0d flipped", v, b), mark, words);
+    end
+    drain();
+
+    // ecc_corrected set by an enqueue, then cleared
+    v = fresh(2);
+    base = make_word(3000, 40000, 1, 0, 0);
+    cw = ecc_encode(base);
+    cw[17] = ~cw[17];
+    cfg(OP_RAW, v, cw);
+    put_enq(v, 500);
+    drain();
+    clear_check(v, make_word(3500, 40000, 1, 0, 5'b01000), make_word(3500, 40000, 1, 0, 0));
+
+    // ecc_uncorrectable set by an enqueue, then cleared
+    v = fresh(3);
+    cw = ecc_encode(make_word(3000, 40000, 1, 0, 0));
+    cw[9] ^= 1'b1;
+    cw[44] ^= 1'b1;
+    cfg(OP_RAW, v, cw);
+    put_enq(v, 500);
+    drain();
+    clear_check(v, make_word(0, 0, 0, 0, 5'b10000), '0);
+    expect_flows(v, 1);
+
+    // A double error met by the read and clear itself: the clear is discarded,
+    // the reply shows the reset word with ecc_uncorrectable, one error record
+    // is sent, and the enqueues behind it see the replaced word.
+    for (int d = 1; d <= 4; d++) begin
+      v = fresh(d + 3);
+      base = make_word(8000, 40000, 1, 1, 5'b00011);
+      cw = ecc_encode(base);
+      cw[d * 11] ^= 1'b1;
+      cw[63 - d] ^= 1'b1;
+      mark = reply_log.size();
+      put_cfg(OP_RAW, v, cw);
+      put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
+      put_enq(v, 700, d - 1);
+      put_enq(v, 50);
+      put_cfg(OP_READ, v, {$urandom, $urandom});
+      drain();
+      words = '{'0, make_word(0, 0, 0, 0, 5'b10000), make_word(750, 0, 0, 0, 5'b10000)};
+      expect_logged($sformatf("read and clear of VOQ 0x%03h with a double error", v), mark, words);
+      expect_flows(v, 1);
+      clear_check(v, make_word(750, 0, 0, 0, 5'b10000), make_word(750, 0, 0, 0, 0));
+      expect_flows(v, 1);
+    end
+  endtask
+
   // opposite events on one VOQ at distances 1 to 6 across both levels
   task automatic test_hazard();
     int v;
@@ -1245,10 +1467,67 @@
     end
     same_cycle_pairs();
     waiting_dequeue_on_error();
+    clear_forwarding();
     read_all();
     drain();
   endtask
 
+  // Events of one VOQ just before and after a read and clear, at every pair of
+  // distances, so that the ops around it take their word from C, W, H1, H2 and
+  // the macro. Profile 4 never changes xoff and never makes a VOQ eligible.
+  task automatic clear_forwarding();
+    int v;
+    int w;
+    int u;
+    int settled[$];
+    word_t finals[$];
+    set_profile(4, 16777215, 16777215, -8388608);
+    for (int ahead = 1; ahead <= 6; ahead++)
+      for (int behind = 1; behind <= 6; behind++) begin
+        // flags from the write, cleared between two enqueues
+        v = fresh((ahead + behind) % NUM_BANKS);
+        write_word(v, make_word(1000, 0, 4, 0, 5'b00110));
+        put_enq(v, 100);
+        put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom}, ahead - 1);
+        put_enq(v, 200, behind - 1);
+        put_enq(v, 300);
+        wait_config();
+        expect_reply($sformatf("read and clear of VOQ 0x%03h at distances %0d and %0d", v, ahead, behind),
+                     make_word(1100, 0, 4, 0, 5'b00110));
+        settled.push_back(v);
+        finals.push_back(make_word(1600, 0, 4, 0, 0));
+
+        // the enqueue ahead overflows, the one behind overflows again
+        u = fresh((ahead + behind + 3) % NUM_BANKS);
+        write_word(u, make_word(16777000, 0, 4, 0, 0));
+        put_enq(u, 1000);
+        put_cfg(OP_READ_CLEAR, u, {$urandom, $urandom}, ahead - 1);
+        put_enq(u, 100, behind - 1);
+        wait_config();
+        expect_reply($sformatf("read and clear of VOQ 0x%03h at distances %0d and %0d", u, ahead, behind),
+                     make_word(16777215, 0, 4, 0, 5'b00001));
+        settled.push_back(u);
+        finals.push_back(make_word(16777215, 0, 4, 0, 5'b00001));
+
+        // a dequeue and a grant around it, on either side
+        w = fresh((ahead + behind + 5) % NUM_BANKS);
+        write_word(w, make_word(5000, -1000, 4, 0, 5'b00100));
+        put_enq(w, 100);
+        put_cfg(OP_READ_CLEAR, w, {$urandom, $urandom}, ahead - 1);
+        put_enq(w, 200, behind - 1);
+        put_deq(w, 300, ahead);
+        put_grant(w, 700, behind);
+        wait_config();
+        settled.push_back(w);
+        finals.push_back(make_word(5000, -600, 4, 0, 0));
+        wait_ports();
+      end
+    drain();
+    foreach (settled[n]) expect_word(settled[n], finals[n]);
+    foreach (settled[n]) read_word(settled[n]);
+    drain();
+  endtask
+
   // A dequeue that waits for its enqueue behind other entries of the bank
   // queue takes no part in any op before that enqueue reaches the head: it
   // neither issues nor starts an op of its own on its VOQ. The VOQ holds a
@@ -1522,10 +1801,42 @@
     join
     drain();
     foreach (f[n]) expect_flows(f[n], 2);
+    clear_around_sweep();
     read_all();
     drain();
   endtask
 
+  // A read and clear just before a profile write and another just after it,
+  // on the lowest word indices of each bank, which its sweep reaches first.
+  // The first profile write turns the words off.
+  task automatic clear_around_sweep();
+    int s[NUM_BANKS];
+    int index;
+    int mark;
+    word_t words[$];
+    sched_on = 0;
+    set_profile(4, 16777215, 4000, 1);
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      index = 0;
+      while (model.tracked(int'(voq_in_bank(bank, index)))) index++;
+      s[bank] = int'(voq_in_bank(bank, index));
+      write_word(s[bank], make_word(9000, 100000, 4, 0, 5'b00111));
+    end
+    drain();
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      mark = reply_log.size();
+      put_cfg(OP_READ_CLEAR, s[bank], {$urandom, $urandom});
+      if (bank == 0) put_cfg(OP_PROFILE_WRITE, 4, 64'd8000);
+      else put_cfg(OP_PROFILE_WRITE, 20, 64'(bank % 2 == 0 ? 1 : 256));
+      put_cfg(OP_READ_CLEAR, s[bank], {$urandom, $urandom});
+      drain();
+      words = '{make_word(9000, 100000, 4, bank != 0, 5'b00111), '0, make_word(9000, 100000, 4, 1, 0)};
+      expect_logged($sformatf("read and clear of VOQ 0x%03h around a sweep", s[bank]), mark, words);
+      expect_flows(s[bank], 1);
+    end
+    foreach (s[bank]) expect_word(s[bank], make_word(9000, 100000, 4, 1, 0));
+  endtask
+
   // A VOQ that becomes eligible while the request path is blocked waits as
   // its bank's next candidate. If an op then makes it ineligible before the
   // path opens, it must never be requested: the block requests only VOQs
@@ -1611,10 +1922,42 @@
     if (!grant_fell) fail("grant_ready never fell under long backpressure");
     drain();
     if (!(enq_ready && deq_ready && grant_ready)) fail("a port ready did not recover after backpressure");
+    clear_backpressure();
     read_all();
     drain();
   endtask
 
+  // A read and clear whose reply waits while stat_ready is low, behind a
+  // growing number of flow changes of its bank. A second beat waits at the
+  // port, and the enqueues between the two must see the cleared word.
+  // Profile 0 is 2,000 off, 1,000 on.
+  task automatic clear_backpressure();
+    int v;
+    int mark;
+    word_t words[$];
+    sched_on = 0;
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      v = fresh(bank);
+      write_word(v, make_word(3000, 100000, 0, 1, 5'b00111));
+      drain();
+      mark = reply_log.size();
+      stat_mode = 1;
+      for (int n = 0; n < 2 * bank; n++) put_enq(fresh(bank), 3000);
+      put_enq(v, 100);
+      put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
+      put_enq(v, 200);
+      put_cfg(OP_READ, v, {$urandom, $urandom});
+      put_enq(v, 300);
+      wait_core(200);
+      stat_mode = 0;
+      drain();
+      words = '{make_word(3100, 100000, 0, 1, 5'b00111), make_word(3300, 100000, 0, 1, 0)};
+      expect_logged($sformatf("read and clear of VOQ 0x%03h under backpressure", v), mark, words);
+      expect_word(v, make_word(3600, 100000, 0, 1, 0));
+    end
+    sched_on = 1;
+  endtask
+
   // background traffic for the reset runs
   bit bg_on;
   int bg_voq[$];
@@ -1701,8 +2044,13 @@
       wait_core(20);
     end
     put_enq(e, 500);
+    // A read and clear whose reply waits in the block when the reset comes
+    if (core_hit) put_cfg(OP_READ_CLEAR, e, {$urandom, $urandom});
     put_grant(g, 777);
     wait_ports_enq();
+    // In odd rounds a read waits at the port behind it. It is offered only
+    // now, because it holds the enqueues behind it until the reset.
+    if (core_hit && n % 2 == 1) put_cfg(OP_READ, e, {$urandom, $urandom});
     if (which == 1) core_ports_watch = 1;
     fork
       begin
@@ -1752,6 +2100,7 @@
       expect_fields(g, 0, 5'b0);
       expect_fields(h_enq, 300, 5'b0);
       expect_word(h_deq, make_word(0, -200, 0, 0, 5'b00010));
+      clear_check(h_deq, make_word(0, -200, 0, 0, 5'b00010), make_word(0, -200, 0, 0, 0));
     end
   endtask
 
@@ -1846,7 +2195,8 @@
           v = hot[$urandom_range(hot.size() - 1)];
           choice = int'($urandom_range(99));
           if (choice < 80) put_enq(v, int'($urandom_range(4000)));
-          else if (choice < 95) put_cfg(OP_READ, v, {$urandom, $urandom});
+          else if (choice < 89) put_cfg(OP_READ, v, {$urandom, $urandom});
+          else if (choice < 95) put_cfg(OP_READ_CLEAR, v, {$urandom, $urandom});
           else if (choice < 98 && config_pending() == 0 && model.tracked(v) && !model.tracks[v].busy() &&
                    model.outstanding(v) == 0) begin
             busy = 0;
--- a/tb/vqm_ref_pkg.sv
+++ b/tb/vqm_ref_pkg.sv
@@ -13,12 +13,14 @@
   localparam int OP_RAW = 2;
   localparam int OP_PROFILE_READ = 3;
   localparam int OP_PROFILE_WRITE = 4;
+  localparam int OP_READ_CLEAR = 5;
 
   // enqueue-port items of one VOQ
   localparam int ITEM_ENQ = 0;
   localparam int ITEM_READ = 1;
   localparam int ITEM_WRITE = 2;
   localparam int ITEM_RAW = 3;
+  localparam int ITEM_READ_CLEAR = 4;
 
   // records an op can cause
   localparam int REC_NONE = 0;
@@ -447,10 +449,14 @@
       if (use_d) n.j++;
       if (use_g) n.k++;
       if (sweep) n.swept = 1;
-      if (use_e && (ei.kind == ITEM_READ || ei.kind == ITEM_WRITE)) begin
+      if (use_e && (ei.kind == ITEM_READ || ei.kind == ITEM_WRITE || ei.kind == ITEM_READ_CLEAR)) begin
         n.cfg_seq = ei.seq;
         n.cfg_snap = w;
       end
+
+      // The reply shows the flags as found, the stored word has them cleared.
+      // A replaced word keeps ecc_uncorrectable, because the clear is discarded.
+      if (use_e && ei.kind == ITEM_READ_CLEAR && !unc) n.w[56:52] = '0;
       rec = unc ? REC_ERROR : (toggled ? REC_FLOW : REC_NONE);
       rec_on = !w[51];
       return 1;
@@ -544,12 +550,16 @@
       active[voq] = 1;
     endfunction
 
+    // A VOQ whose one possible state has applied every item is settled, even
+    // before the next prune drops the items.
     function int profile_busy(int profile);
-      foreach (tracks[v])
-        if (tracks[v].eq.size() != 0 || tracks[v].dq.size() != 0 || tracks[v].gq.size() != 0 ||
-            tracks[v].st.size() != 1)
-          foreach (tracks[v].st[n])
-            if (tracks[v].st[n].w[50:48] == profile || tracks[v].st[n].raw) return v;
+      VoqTrack t;
+      foreach (tracks[v]) begin
+        t = tracks[v];
+        if (t.st.size() != 1 || t.st[0].i != t.e_end() || t.st[0].j != t.d_end() || t.st[0].k != t.g_end())
+          foreach (t.st[n])
+            if (t.st[n].w[50:48] == profile || t.st[n].raw) return v;
+      end
       return -1;
     endfunction
 
@@ -600,9 +610,10 @@
       op = c.op;
       addr = c.addr;
       data = c.data;
-      if (op == OP_READ || op == OP_WRITE || op == OP_RAW) begin
+      if (op == OP_READ || op == OP_WRITE || op == OP_RAW || op == OP_READ_CLEAR) begin
         t = track(addr);
-        t.eq.push_back('{kind: (op == OP_READ) ? ITEM_READ : (op == OP_WRITE) ? ITEM_WRITE : ITEM_RAW,
+        t.eq.push_back('{kind: op == OP_READ ? ITEM_READ : op == OP_WRITE ? ITEM_WRITE :
+                               op == OP_RAW ? ITEM_RAW : ITEM_READ_CLEAR,
                          len: 0, data: data, seq: c.seq, stamp: rc});
         active[addr] = 1;
       end else if (op == OP_PROFILE_WRITE && addr[4:3] != 2'd3) begin
@@ -699,7 +710,7 @@
       end
       if (next.size() == 0) begin
         fail($sformatf("reply to %s of VOQ 0x%03h: data %h [%s] fits no order of the events accepted; %s",
-                       c.op == OP_READ ? "read" : c.op == OP_WRITE ? "write" : "raw write", c.addr, data,
+                       op_name(c.op), c.addr, data,
                        word_text(data[56:0]), track_text(t)));
         return;
       end
@@ -707,8 +718,20 @@
       active[c.addr] = 1;
     endfunction
 
+    function string op_name(int op);
+      case (op)
+        OP_READ: return "read";
+        OP_WRITE: return "write";
+        OP_RAW: return "raw write";
+        OP_PROFILE_READ: return "profile read";
+        OP_PROFILE_WRITE: return "profile write";
+        OP_READ_CLEAR: return "read and clear";
+        default: return $sformatf("reserved op %0d", op);
+      endcase
+    endfunction
+
     function bit rejected(cfg_t c);
-      return c.op > OP_PROFILE_WRITE ||
+      return c.op > OP_READ_CLEAR ||
              ((c.op == OP_PROFILE_READ || c.op == OP_PROFILE_WRITE) && c.addr[4:3] == 2'd3);
     endfunction
 
@@ -726,8 +749,8 @@
 
     function void check_reply(cfg_t c, logic [10:0] voq, int kind, bit on, logic [63:0] data);
       if (voq != c.addr)
-        fail($sformatf("reply address 0x%03h, expected 0x%03h (op %0d)", voq, c.addr, c.op));
-      if (on) fail($sformatf("reply to op %0d has stat_on 1", c.op));
+        fail($sformatf("reply address 0x%03h, expected 0x%03h (%s)", voq, c.addr, op_name(c.op)));
+      if (on) fail($sformatf("reply to %s has stat_on 1", op_name(c.op)));
       if (rejected(c)) begin
         if (kind != KIND_REJECT || data != 0)
           fail($sformatf("op %0d at 0x%03h must be rejected with data 0; seen kind %0d data %h",
@@ -735,7 +758,7 @@
         return;
       end
       if (kind != KIND_REPLY) begin
-        fail($sformatf("op %0d at 0x%03h: reply kind %0d, expected 1", c.op, c.addr, kind));
+        fail($sformatf("%s (op %0d) at 0x%03h: reply kind %0d, expected 1", op_name(c.op), c.op, c.addr, kind));
         return;
       end
       case (c.op)

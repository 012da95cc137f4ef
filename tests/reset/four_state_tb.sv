// No control output unknown after reset, in four states from an all-X start
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam real RESET_NS = 20.0;

  // Bounds after a reset's fall from the Resets section of the interface document
  localparam int CORE_READY_CYCLES = 4;
  localparam int CORE_LOGIC_CYCLES = 16;
  localparam int FAB_READY_CYCLES = 4;
  localparam int READY_TIMEOUT_CYCLES = 400;
  localparam int HANDSHAKE_TIMEOUT_CYCLES = 200;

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
  logic        deq_valid = 1'b0;
  logic [10:0] deq_voq = '0;
  logic [13:0] deq_len = '0;
  logic        grant_valid = 1'b0;
  logic [10:0] grant_voq = '0;
  logic [15:0] grant_credits = '0;
  logic        req_ready = 1'b0;
  logic        stat_ready = 1'b0;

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
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_voq       (deq_voq),
    .deq_len       (deq_len),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_voq     (grant_voq),
    .grant_credits (grant_credits),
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

  // Armed checks
  // Once an output's bound has passed it must stay known for the rest of the
  // run, through any later reset too.
  bit armed_core_ready, armed_stat, armed_fabric;
  int failures = 0;
  bit stuck;

  // Each kind of failure is printed once, at its first time
  int seen [string];

  task automatic report(string what);
    failures++;
    if (!seen.exists(what)) $display("FOUR-STATE FAIL at %0t: %s", $time, what);
    seen[what]++;
  endtask

  always @(negedge core_clk) begin
    if (armed_core_ready && $isunknown(enq_ready)) report("enq_ready unknown");
    if (armed_core_ready && $isunknown(deq_ready)) report("deq_ready unknown");
    if (armed_stat && $isunknown(stat_valid)) report("stat_valid unknown");
    if (armed_stat && stat_valid === 1'b1 && $isunknown({stat_kind, stat_voq, stat_on, stat_data}))
      report("stat record unknown while stat_valid is high");
  end

  always @(negedge fab_clk) begin
    if (armed_fabric && $isunknown(grant_ready)) report("grant_ready unknown");
    if (armed_fabric && $isunknown(req_valid)) report("req_valid unknown");
    if (armed_fabric && req_valid === 1'b1 && $isunknown(req_voq)) report("req_voq unknown while req_valid is high");
  end

  // Macro pins
  // Gated releases clock a macro pin only with its enable, so +gated_macro_clocks
  // also counts the raw clock edges. Other releases clock the macros freely.
  localparam int BANKS = 8;
  localparam int MACROS = 2;
  localparam int PINS = BANKS * MACROS;
  localparam int INIT_WORDS = 128;

  logic [PINS-1:0]       macro_rclk;
  logic [PINS-1:0]       macro_wclk;
  logic [PINS-1:0]       macro_ren;
  logic [PINS-1:0]       macro_wen;
  logic [PINS-1:0][63:0] macro_rdata;
  logic [BANKS-1:0]      bank_init_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_probe
    assign bank_init_done[b] = dut.g_bank[b].u_bank.init_done;
    for (genvar m = 0; m < MACROS; m++) begin : g_macro_probe
      assign macro_rclk[b * MACROS + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.rclk;
      assign macro_wclk[b * MACROS + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.wclk;
      assign macro_ren[b * MACROS + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.ren_in;
      assign macro_wen[b * MACROS + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.wen_in;
      assign macro_rdata[b * MACROS + m] = dut.g_bank[b].u_bank.g_macro[m].u_sram.u_macro.rdata_out;
    end
  end

  bit gated_clocks;
  initial gated_clocks = $test$plusargs("gated_macro_clocks");

  // A gated pin is low while the core clock is low whatever its enable, so
  // the pins are sampled in both phases.
  task automatic check_macro_pins(string phase);
    for (int i = 0; i < PINS; i++) begin
      if ($isunknown(macro_rclk[i])) report($sformatf("bank %0d macro %0d rclk unknown (%s)", i / MACROS, i % MACROS, phase));
      if ($isunknown(macro_wclk[i])) report($sformatf("bank %0d macro %0d wclk unknown (%s)", i / MACROS, i % MACROS, phase));
      if ($isunknown(macro_ren[i])) report($sformatf("bank %0d macro %0d ren_in unknown", i / MACROS, i % MACROS));
      if ($isunknown(macro_wen[i])) report($sformatf("bank %0d macro %0d wen_in unknown", i / MACROS, i % MACROS));
    end
  endtask

  always @(posedge core_clk) begin
    #(CORE_PERIOD_NS / 4);
    if (armed_stat) check_macro_pins("clock high");
  end

  always @(negedge core_clk) begin
    #(CORE_PERIOD_NS / 4);
    if (armed_stat) check_macro_pins("clock low");
  end

  // Initialization edges
  // The window runs from the core reset's release to the first core edge after
  // init_done rises, which carries the last initialization write.
  logic [PINS-1:0]  ren_before;
  logic [PINS-1:0]  wen_before;
  bit [BANKS-1:0]   init_window;
  bit [BANKS-1:0]   init_ending;
  int               init_cycles [BANKS];
  int               raw_writes [PINS];
  int               enabled_writes [PINS];
  int               raw_reads [PINS];
  int               enabled_reads [PINS];
  bit [PINS-1:0]    first_read_due;
  bit [PINS-1:0]    first_read_taken;
  int               first_reads;
  bit               core_reset_pending;
  int               core_releases;
  int               windows_closed;
  int               first_reads_total;

  always @(negedge core_clk) begin
    ren_before = macro_ren;
    wen_before = macro_wen;
  end

  for (genvar i = 0; i < PINS; i++) begin : g_edge_count
    always @(posedge macro_wclk[i]) begin
      if (init_window[i / MACROS]) begin
        raw_writes[i]++;
        if (wen_before[i] === 1'b1) enabled_writes[i]++;
      end
    end

    always @(posedge macro_rclk[i]) begin
      if (init_window[i / MACROS]) begin
        raw_reads[i]++;
        if (ren_before[i] === 1'b1) enabled_reads[i]++;
      end
      else if (first_read_due[i] && ren_before[i] === 1'b1) begin
        first_read_due[i] = 1'b0;
        first_read_taken[i] = 1'b1;
      end
    end
  end

  task automatic open_init_window();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_init_done[b] !== 1'b0) report($sformatf("bank %0d init_done not low at the core reset's release", b));
      init_window[b] = 1'b1;
      init_ending[b] = 1'b0;
      init_cycles[b] = 0;
    end
    for (int i = 0; i < PINS; i++) begin
      raw_writes[i] = 0;
      enabled_writes[i] = 0;
      raw_reads[i] = 0;
      enabled_reads[i] = 0;
    end
    first_read_due = '1;
    first_read_taken = '0;
    first_reads = 0;
    core_reset_pending = 1'b1;
    core_releases++;
  endtask

  task automatic close_init_window(int b);
    init_window[b] = 1'b0;
    windows_closed++;
    for (int i = b * MACROS; i < (b + 1) * MACROS; i++) begin
      if (enabled_writes[i] != INIT_WORDS)
        report($sformatf("bank %0d macro %0d: %0d enabled write edges in initialization, expected %0d",
                         b, i % MACROS, enabled_writes[i], INIT_WORDS));
      if (enabled_reads[i] != 0)
        report($sformatf("bank %0d macro %0d: %0d enabled read edges in initialization", b, i % MACROS, enabled_reads[i]));
      if (gated_clocks && raw_writes[i] != INIT_WORDS)
        report($sformatf("bank %0d macro %0d: %0d wclk edges in initialization, expected %0d",
                         b, i % MACROS, raw_writes[i], INIT_WORDS));
      if (gated_clocks && raw_reads[i] != 0)
        report($sformatf("bank %0d macro %0d: %0d rclk edges in initialization", b, i % MACROS, raw_reads[i]));
    end
  endtask

  always @(negedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!init_window[b]) continue;
      if (init_ending[b]) close_init_window(b);
      else if (bank_init_done[b] === 1'b1) init_ending[b] = 1'b1;
      else if (++init_cycles[b] == READY_TIMEOUT_CYCLES) begin
        report($sformatf("bank %0d initialization not done %0d core cycles after the release", b, init_cycles[b]));
        init_window[b] = 1'b0;
      end
    end
    for (int i = 0; i < PINS; i++) begin
      if (!first_read_taken[i]) continue;
      first_read_taken[i] = 1'b0;
      first_reads++;
      first_reads_total++;
      if (macro_rdata[i] !== 64'd0)
        report($sformatf("bank %0d macro %0d: first read after the core reset gave %h, not the initialized word",
                         i / MACROS, i % MACROS, macro_rdata[i]));
    end
  end

  // Output readies stay low until the first traffic, so that a valid which
  // only a transfer would clear keeps whatever value reset gave it, then
  // follow a fixed pseudo-random pattern
  bit readies_free;
  always @(negedge core_clk) stat_ready <= readies_free && $urandom_range(3) != 0;
  always @(negedge fab_clk) req_ready <= readies_free && $urandom_range(3) != 0;

  // Resets at the minimum length
  task automatic pulse(bit core, bit fabric);
    if (core) core_rst_n = 1'b0;
    if (fabric) fab_rst_n = 1'b0;
    fork
      if (core) begin
        repeat (CORE_READY_CYCLES) @(posedge core_clk);
        armed_core_ready = 1'b1;
        repeat (CORE_LOGIC_CYCLES - CORE_READY_CYCLES) @(posedge core_clk);
        armed_stat = 1'b1;
        armed_fabric = 1'b1;
      end
      if (fabric) begin
        repeat (FAB_READY_CYCLES) @(posedge fab_clk);
        armed_fabric = 1'b1;
      end
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        if (core) open_init_window();
      end
    join
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!(enq_ready === 1'b1 && deq_ready === 1'b1 && grant_ready === 1'b1)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles == READY_TIMEOUT_CYCLES) begin
        report($sformatf("ports not ready %0d core cycles after reset (enq %b, deq %b, grant %b)",
                         cycles, enq_ready, deq_ready, grant_ready));
        stuck = 1'b1;
        return;
      end
    end
  endtask

  // Traffic
  task automatic enqueue(bit cfg, logic [2:0] op, logic [10:0] voq, logic [13:0] length, logic [63:0] data);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_cfg = cfg;
    enq_op = op;
    enq_voq = voq;
    enq_len = length;
    enq_data = data;
    for (int cycle = 0; enq_ready !== 1'b1 || cycle == 0; cycle++) begin
      @(posedge core_clk);
      if (cycle == HANDSHAKE_TIMEOUT_CYCLES) begin
        report("enqueue not accepted");
        stuck = 1'b1;
        break;
      end
    end
    @(negedge core_clk);
    enq_valid = 1'b0;
  endtask

  task automatic grant(logic [10:0] voq, logic [15:0] credits);
    @(negedge fab_clk);
    grant_valid = 1'b1;
    grant_voq = voq;
    grant_credits = credits;
    for (int cycle = 0; grant_ready !== 1'b1 || cycle == 0; cycle++) begin
      @(posedge fab_clk);
      if (cycle == HANDSHAKE_TIMEOUT_CYCLES) begin
        report("grant not accepted");
        stuck = 1'b1;
        break;
      end
    end
    @(negedge fab_clk);
    grant_valid = 1'b0;
  endtask

  task automatic traffic();
    if (stuck) return;
    readies_free = 1'b1;
    enqueue(1'b1, 3'd0, 11'd5, '0, '0);
    for (int voq = 1; voq <= 4; voq++) enqueue(1'b0, 3'd0, voq, 14'd64 * voq, '0);
    enqueue(1'b1, 3'd3, 11'd9, '0, '0);
    for (int voq = 1; voq <= 4; voq++) grant(voq, 16'd100);
    repeat (200) @(posedge core_clk);
    if (core_reset_pending && first_reads == 0) report("no macro read after the core reset");
    core_reset_pending = 1'b0;
  endtask

  // Request pause beat, release 1.4 on. The reply is given time to leave
  // before the next step.
  task automatic pause_beat(bit value);
    if (stuck) return;
    enqueue(1'b1, 3'd6, 11'd3, '0, {63'd0, value});
    repeat (20) @(posedge core_clk);
  endtask

  // Runs
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "both";
    #3;
    case (test)
      "both": begin
        pulse(1'b1, 1'b1);
        wait_ready();
        traffic();
      end
      "core": begin
        pulse(1'b1, 1'b0);
        wait_ready();
        traffic();
      end
      "core_again": begin
        pulse(1'b1, 1'b1);
        wait_ready();
        traffic();
        pulse(1'b1, 1'b0);
        wait_ready();
        traffic();
      end
      "fab_again": begin
        pulse(1'b1, 1'b1);
        wait_ready();
        traffic();
        pulse(1'b0, 1'b1);
        wait_ready();
        traffic();
      end
      "pause_core": begin
        pulse(1'b1, 1'b1);
        wait_ready();
        traffic();
        pause_beat(1'b1);
        pulse(1'b1, 1'b0);
        wait_ready();
        traffic();
      end
      "pause_fab": begin
        pulse(1'b1, 1'b1);
        wait_ready();
        traffic();
        pause_beat(1'b1);
        pulse(1'b0, 1'b1);
        wait_ready();
        traffic();
        pause_beat(1'b0);
      end
      default: report($sformatf("unknown test %s", test));
    endcase

    if (!(armed_core_ready && armed_stat && armed_fabric)) report("a check was never armed");
    if (windows_closed != BANKS * core_releases)
      report($sformatf("%0d bank initializations judged, expected %0d", windows_closed, BANKS * core_releases));
    $display("FOUR-STATE macros: %0d core resets, %0d bank initializations judged, %0d first reads judged%s",
             core_releases, windows_closed, first_reads_total, gated_clocks ? ", clock edges counted" : "");
    if (failures == 0) $display("FOUR-STATE PASS %s", test);
    else begin
      $display("FOUR-STATE FAIL %s: %0d unknown samples or errors", test, failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule

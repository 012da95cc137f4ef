// Activity dump of the netlist and the windows of heaviest macro traffic, bound into the bench
`timescale 1ns/1ps

module power_windows (
  input logic core_clk,
  input logic core_rst_n
);

  localparam int BANKS = 8;
  localparam int MACROS = 2;
  localparam int PINS = BANKS * MACROS;

  logic [PINS-1:0]       rclk;
  logic [PINS-1:0]       wclk;
  logic [PINS-1:0]       ren;
  logic [PINS-1:0]       wen;
  logic [PINS-1:0][6:0]  raddr;
  logic [PINS-1:0][6:0]  waddr;
  logic [PINS-1:0][63:0] rdata;

  macro_probes u_probes (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .rdata_out (rdata)
  );

  // Dump of the netlist's nets and cell pins
  // The timer takes a pin's activity from a signal of the pin's own name, so
  // the dump goes one level down into the cells.
  string dump_file;
  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(2, downy_vqm_tb.dut);
    end
  end

  // Core period
  realtime last_rise;
  realtime period;
  longint  rises;
  always @(posedge core_clk) begin
    rises++;
    if (last_rise > 0) period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // Runs of cycles
  // The enables change only at core rising edges, so their value at the
  // falling edge is the one that the next rising edge takes. A run is kept
  // as the time of its first such rising edge and its length in cycles.
  typedef struct {
    realtime first;
    longint  cycles;
  } run_t;

  run_t full_now;
  run_t full_best;
  run_t init_now;
  run_t init_first;
  bit   init_seen;
  bit   every_bank_busy;
  bit   every_macro_written;
  bit   no_macro_read;
  longint full_cycles;
  longint init_runs;

  always @(negedge core_clk) begin
    every_bank_busy = 1;
    for (int b = 0; b < BANKS; b++) begin
      if ((ren[b * MACROS] | ren[b * MACROS + 1]) !== 1'b1) every_bank_busy = 0;
      if ((wen[b * MACROS] | wen[b * MACROS + 1]) !== 1'b1) every_bank_busy = 0;
    end
    every_macro_written = (&wen) === 1'b1;
    no_macro_read = (|ren) === 1'b0;

    if (every_bank_busy) begin
      full_cycles++;
      if (full_now.cycles == 0) full_now.first = last_rise + period;
      full_now.cycles++;
      if (full_now.cycles > full_best.cycles) full_best = full_now;
    end else begin
      if (full_now.cycles >= 32) $display("POWER FULL RUN %0d %0d", ps(full_now.first), full_now.cycles);
      full_now.cycles = 0;
    end

    if (every_macro_written && no_macro_read && core_rst_n === 1'b1) begin
      if (init_now.cycles == 0) init_now.first = last_rise + period;
      init_now.cycles++;
    end else if (init_now.cycles > 0) begin
      init_runs++;
      if (!init_seen) init_first = init_now;
      init_seen = 1;
      init_now.cycles = 0;
    end
  end

  // Windows in picoseconds
  // Each window opens a quarter period ahead of its first rising edge, so it
  // holds exactly its own edges of the core clock and no other.
  function automatic longint ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic void print_window(string name, run_t run);
    realtime begin_time;
    begin_time = run.first - period / 4.0;
    $display("POWER WINDOW %s %0d %0d %0d", name, ps(begin_time), ps(begin_time + run.cycles * period),
             run.cycles);
  endfunction

  final begin
    $display("POWER PERIOD %0d", ps(period));
    $display("POWER WINDOW run 0 %0d %0d", ps($realtime), rises);
    $display("POWER FULL CYCLES %0d, longest run %0d", full_cycles, full_best.cycles);
    $display("POWER INIT RUNS %0d", init_runs);
    if (full_best.cycles > 0) print_window("full", full_best);
    if (init_seen) print_window("init", init_first);
  end

endmodule

bind downy_vqm_tb power_windows u_power_windows (.core_clk(core_clk), .core_rst_n(core_rst_n));

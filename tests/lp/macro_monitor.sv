// Macro clock pins and same-word collisions, bound into the bench
`timescale 1ns/1ps

module macro_monitor (
  input logic core_clk
);

  localparam int BANKS = 8;
  localparam int MACROS = 2;
  localparam int PINS = BANKS * MACROS;
  localparam int PRINTED_FAILURES = 20;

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

  int failures;

  function automatic void fail(string what);
    failures++;
    if (failures <= PRINTED_FAILURES) $display("MONITOR FAIL at %0t: %s", $time, what);
  endfunction

  function automatic string pin_name(int i, bit write);
    return $sformatf("bank %0d macro %0d %s", i / MACROS, i % MACROS, write ? "wclk" : "rclk");
  endfunction

  // Edges in each core cycle
  int              read_edges_now [PINS];
  int              write_edges_now [PINS];
  longint          read_edges [PINS];
  longint          write_edges [PINS];
  longint          cycles;
  longint          collisions;
  int              bank_peak;
  int              pulsing;
  bit              judging;
  logic [PINS-1:0] ren_before;
  logic [PINS-1:0] wen_before;
  logic [PINS-1:0][6:0] raddr_before;
  logic [PINS-1:0][6:0] waddr_before;

  for (genvar i = 0; i < PINS; i++) begin : g_pin
    always @(posedge rclk[i]) begin
      read_edges_now[i]++;
      if (judging && core_clk !== 1'b1) fail({pin_name(i, 0), " rose outside the core clock's high phase"});
    end

    always @(posedge wclk[i]) begin
      write_edges_now[i]++;
      if (judging && core_clk !== 1'b1) fail({pin_name(i, 1), " rose outside the core clock's high phase"});
    end
  end

  // The enables change only at core rising edges, so their value at the
  // falling edge is the one that the next rising edge sees. Judging starts
  // once every enable is known and then never stops.
  always @(negedge core_clk) begin
    if (judging) begin
      cycles++;
      for (int b = 0; b < BANKS; b++) begin
        pulsing = 0;
        for (int i = b * MACROS; i < (b + 1) * MACROS; i++) begin
          if (read_edges_now[i] != int'(ren_before[i] === 1'b1))
            fail($sformatf("%s: %0d edges in a cycle with ren_in %b", pin_name(i, 0), read_edges_now[i], ren_before[i]));
          if (write_edges_now[i] != int'(wen_before[i] === 1'b1))
            fail($sformatf("%s: %0d edges in a cycle with wen_in %b", pin_name(i, 1), write_edges_now[i], wen_before[i]));
          pulsing += (read_edges_now[i] != 0) + (write_edges_now[i] != 0);
          read_edges[i] += read_edges_now[i];
          write_edges[i] += write_edges_now[i];

          // same-word read and write at the edge just taken
          if (ren_before[i] === 1'b1 && wen_before[i] === 1'b1 && raddr_before[i] === waddr_before[i]) begin
            collisions++;
`ifndef TWO_STATE
            if (rdata[i] !== {64{1'bx}})
              fail($sformatf("bank %0d macro %0d: word %0d read and written at one edge gave %h, not unknown data",
                             b, i % MACROS, raddr_before[i], rdata[i]));
`endif
          end
        end
        if (pulsing > 2) fail($sformatf("bank %0d pulsed %0d macro clock pins at one edge", b, pulsing));
        if (pulsing > bank_peak) bank_peak = pulsing;
      end
    end
    for (int i = 0; i < PINS; i++) begin
      read_edges_now[i] = 0;
      write_edges_now[i] = 0;
    end
    ren_before = ren;
    wen_before = wen;
    raddr_before = raddr;
    waddr_before = waddr;
    if (!$isunknown({ren, wen})) judging = 1'b1;
  end

  final begin
    longint read_total;
    longint write_total;
    read_total = 0;
    write_total = 0;
    for (int i = 0; i < PINS; i++) begin
      $display("MONITOR DUTY bank %0d macro %0d: rclk %0d edges %.1f%%, wclk %0d edges %.1f%%", i / MACROS, i % MACROS,
               read_edges[i], 100.0 * read_edges[i] / (cycles > 0 ? cycles : 1),
               write_edges[i], 100.0 * write_edges[i] / (cycles > 0 ? cycles : 1));
      read_total += read_edges[i];
      write_total += write_edges[i];
    end
    $display("MONITOR SUMMARY %0d core cycles, %0d rclk edges, %0d wclk edges, %0d collisions, bank peak %0d pins, %0d failures",
             cycles, read_total, write_total, collisions, bank_peak, failures);
  end

endmodule

bind downy_vqm_tb macro_monitor u_macro_monitor (.core_clk(core_clk));

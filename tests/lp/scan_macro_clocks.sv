// Macro clock pins known once every chain has been flushed, bound into the shift bench
`timescale 1ns/1ps

module scan_macro_clocks (
  input logic core_clk
);

  localparam int BANKS = 8;
  localparam int MACROS = 2;
  localparam int PINS = BANKS * MACROS;
  localparam int FLUSH_MARGIN = 2;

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

  int shifts;
  int last_unknown;
  int failures;
  int samples;

  // A gated pin is low while the core clock is low whatever its enable, so
  // both phases are sampled.
  task automatic sample(string phase);
    for (int i = 0; i < PINS; i++) begin
      if ($isunknown({rclk[i], wclk[i]})) begin
        last_unknown = shifts;
        if (shifts >= scan_shift_tb.longest + FLUSH_MARGIN) begin
          failures++;
          if (failures <= 10)
            $display("SCAN MACRO CLOCKS FAIL after %0d shifts (%s): bank %0d macro %0d rclk %b wclk %b",
                     shifts, phase, i / MACROS, i % MACROS, rclk[i], wclk[i]);
        end
      end
    end
    if (shifts >= scan_shift_tb.longest + FLUSH_MARGIN) samples++;
  endtask

  always @(posedge core_clk) begin
    shifts++;
    #(scan_shift_tb.PERIOD_NS / 4);
    sample("clock high");
  end

  always @(negedge core_clk) begin
    #(scan_shift_tb.PERIOD_NS / 4);
    sample("clock low");
  end

  final begin
    if (samples == 0) $display("SCAN MACRO CLOCKS FAIL: no sample after %0d shifts", scan_shift_tb.longest + FLUSH_MARGIN);
    else if (failures == 0)
      $display("SCAN MACRO CLOCKS PASS: %0d pins known from shift %0d to %0d, longest chain %0d, last unknown after %0d shifts",
               2 * PINS, scan_shift_tb.longest + FLUSH_MARGIN, shifts, scan_shift_tb.longest, last_unknown);
    else $display("SCAN MACRO CLOCKS FAIL: %0d unknown samples after %0d shifts", failures, scan_shift_tb.longest + FLUSH_MARGIN);
  end

endmodule

bind scan_shift_tb scan_macro_clocks u_scan_macro_clocks (.core_clk(core_clk));

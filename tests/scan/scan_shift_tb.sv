// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 512;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  wire enq_ready, deq_ready, grant_ready, req_valid, stat_valid, stat_on;
  wire [10:0] req_voq, stat_voq;
  wire [1:0] stat_kind;
  wire [63:0] stat_data;

  downy_vqm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .enq_valid     (1'b0),
    .enq_ready     (enq_ready),
    .enq_voq       (11'd0),
    .enq_len       (14'd0),
    .enq_cfg       (1'b0),
    .enq_op        (3'd0),
    .enq_data      (64'd0),
    .deq_valid     (1'b0),
    .deq_ready     (deq_ready),
    .deq_voq       (11'd0),
    .deq_len       (14'd0),
    .grant_valid   (1'b0),
    .grant_ready   (grant_ready),
    .grant_voq     (11'd0),
    .grant_credits (16'd0),
    .req_valid     (req_valid),
    .req_ready     (1'b1),
    .req_voq       (req_voq),
    .stat_valid    (stat_valid),
    .stat_ready    (1'b1),
    .stat_kind     (stat_kind),
    .stat_voq      (stat_voq),
    .stat_on       (stat_on),
    .stat_data     (stat_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Expected lengths from the stitch log
  int expected [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $fatal(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
  end

  // One pseudo-random stream a chain
  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [31:0] lfsr [CHAINS];

  function automatic bit [31:0] step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Both clocks share the shift period, and every chain stays in its own domain.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) fab_clk = ~fab_clk;

  // Drive at the falling edge, sample just before the next rising edge
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge core_clk);
      #(PERIOD_NS * 0.9);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
    end

    check();
    $finish;
  end

  // Length and polarity of a chain
  // After cycle t the last flop holds the bit sent in cycle t - length + 1, so
  // the shortest length for which every later sample matches is the chain's.
  function automatic bit fits(int chain, int length, bit inverted);
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = 0;
      bit measured_inverted = 1'b0;
      int first_known = -1;
      bit inverted = expected[chain] % 2;
      int mismatches = 0;
      int first_mismatch = -1;

      for (int length = 1; length <= cycles - MARGIN / 2 && measured == 0; length++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (measured == 0 && fits(chain, length, polarity[0])) begin
            measured = length;
            measured_inverted = polarity[0];
          end
        end
      end
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) first_known = cycle + 1;
      end
      for (int cycle = expected[chain] - 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - expected[chain] + 1] ^ inverted)) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = cycle;
        end
      end

      if (mismatches == 0 && measured == expected[chain] && measured_inverted == inverted) begin
        $display("SCAN PASS chain %0d: %0d flops expected, %0d measured, %s, first known bit after %0d shifts",
                 chain, expected[chain], measured, inverted ? "inverting" : "non-inverting", first_known);
      end
      else begin
        failures++;
        if (measured == 0)
          $display("SCAN FAIL chain %0d: %0d flops expected, no length up to %0d fits, %0d mismatched bits from shift %0d",
                   chain, expected[chain], cycles - MARGIN / 2, mismatches, first_mismatch + 1);
        else
          $display("SCAN FAIL chain %0d: %0d flops %s expected, %0d %s measured, %0d mismatched bits from shift %0d",
                   chain, expected[chain], inverted ? "inverting" : "non-inverting",
                   measured, measured_inverted ? "inverting" : "non-inverting", mismatches, first_mismatch + 1);
      end
    end

    $display("SCAN SUMMARY %0d chains, %0d failed, %0d shifts", CHAINS, failures, cycles);
    if (failures != 0) $error("scan shift failed on %0d chains", failures);
  endtask

endmodule

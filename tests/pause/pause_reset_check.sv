// Request pause bit through resets, bound into the four-state bench
`timescale 1ns/1ps

module pause_reset_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        armed,
  input logic        enq_valid,
  input logic        enq_ready,
  input logic        enq_cfg,
  input logic [2:0]  enq_op,
  input logic [63:0] enq_data,
  input logic        stat_valid,
  input logic        stat_ready,
  input logic [1:0]  stat_kind
);

  logic pause;

  pause_probe u_probe (
    .pause (pause)
  );

  // Expected value
  // A core reset clears the bit by its release. A pause beat sets the
  // expectation once its reply has left, and the bit is not judged for its
  // value between the beat and the reply, only for being known.
  logic expected = 1'bx;
  logic beat_value;
  bit   beat_open;
  int   judged;
  int   beats;
  int   releases;

  always @(posedge core_clk) begin
    if (enq_valid === 1'b1 && enq_ready === 1'b1 && enq_cfg === 1'b1 && enq_op === 3'd6) begin
      beat_open <= 1'b1;
      beat_value <= enq_data[0];
    end else if (beat_open && stat_valid === 1'b1 && stat_ready === 1'b1 && stat_kind === 2'd1) begin
      beat_open <= 1'b0;
      expected <= beat_value;
      beats++;
    end
  end

  always @(negedge core_rst_n) begin
    beat_open <= 1'b0;
    expected <= 1'bx;
  end

  always @(posedge core_rst_n) begin
    if (armed) begin
      releases++;
      if (pause !== 1'b0) four_state_tb.report($sformatf("request pause %b at the core reset's release", pause));
      expected <= 1'b0;
    end
  end

  always @(negedge core_clk) begin
    if (armed) begin
      judged++;
      if ($isunknown(pause)) four_state_tb.report("request pause unknown");
      else if (!beat_open && !$isunknown(expected) && pause !== expected)
        four_state_tb.report($sformatf("request pause %b, expected %b", pause, expected));
    end
  end

  final $display("FOUR-STATE pause bit: %0d core cycles judged, %0d core reset releases, %0d pause beats answered",
                 judged, releases, beats);

endmodule

bind four_state_tb pause_reset_check u_pause_reset_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .armed      (armed_stat),
  .enq_valid  (enq_valid),
  .enq_ready  (enq_ready),
  .enq_cfg    (enq_cfg),
  .enq_op     (enq_op),
  .enq_data   (enq_data),
  .stat_valid (stat_valid),
  .stat_ready (stat_ready),
  .stat_kind  (stat_kind)
);

// Bound into the request manager. With the ~fab_flush term stuck at 1,
// req_valid would be output_valid_q alone. req_valid drives only the request
// FIFO's write valid, which the FIFO reads only together with its write ready
// (req_ready here), so equal writes leave the whole block unchanged.
module fab_flush_check (
  input logic clk,
  input logic output_valid_q,
  input logic req_valid,
  input logic req_ready
);

  // The claim holds from the first clock edge on, whatever the start state.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started)
      assert ((req_valid && req_ready) == (output_valid_q && req_ready));
  end

endmodule

bind vqm_request fab_flush_check u_fab_flush_check (
  .clk            (clk),
  .output_valid_q (output_valid_q),
  .req_valid      (req_valid),
  .req_ready      (req_ready)
);

// Release 1.4's change at the edge of release 1.3.1's netlist
//
// Registers there are scan flops with only QN, so every register input below
// is a complement. The ports are bound to the base netlist in binding.txt.
module pause_patch (
  input  logic       clk,
  input  logic [2:0] op_n,
  input  logic       reply_valid_n,
  input  logic       data_n,
  input  logic       reset_n,
  input  logic       reject_kind,
  input  logic       fifo_full,
  output logic       reply_kind,
  output logic       fifo_full_paused
);

  logic pause_opcode;
  logic pause_q;

  assign pause_opcode = ~op_n[2] & ~op_n[1] & op_n[0];

  // Opcode 6 is answered as a reply on the reject path
  assign reply_kind = reject_kind & ~pause_opcode;

  always_ff @(posedge clk) begin
    if (~reset_n)
      pause_q <= 1'b0;
    else if (~reply_valid_n & pause_opcode)
      pause_q <= ~data_n;
  end

  assign fifo_full_paused = fifo_full | pause_q;

endmodule

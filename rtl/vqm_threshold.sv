// Hysteresis compare and credit eligibility of one VOQ word
module vqm_threshold (
  input  logic [23:0] depth,
  input  logic [23:0] balance,
  input  logic        xoff_in,
  input  logic [23:0] off_level,
  input  logic [23:0] on_level,
  input  logic [23:0] request_level,
  output logic        xoff_out,
  output logic        changed,
  output logic        eligible
);

  logic above_off;
  logic below_on;

  // Level compares do not wait for xoff_in, which arrives late from the previous op
  assign above_off = depth > off_level;
  assign below_on = depth < on_level;

  assign xoff_out = xoff_in ? !below_on : above_off;
  assign changed = xoff_out ^ xoff_in;

  assign eligible = (depth != 24'd0) && ($signed(balance) < $signed(request_level));

endmodule

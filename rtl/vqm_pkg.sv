// Shared sizes, codes and VOQ mapping
package vqm_pkg;

  localparam int VOQ_BITS = 11;
  localparam int LEN_BITS = 14;
  localparam int CREDIT_BITS = 16;
  localparam int LEVEL_BITS = 24;
  localparam int DATA_BITS = 57;
  localparam int CODE_BITS = 64;
  localparam int PROFILES = 8;

  // VOQ word fields
  localparam int DEPTH_LSB = 0;
  localparam int BALANCE_LSB = 24;
  localparam int PROFILE_LSB = 48;
  localparam int XOFF_BIT = 51;
  localparam int DEPTH_OVERFLOW_BIT = 52;
  localparam int DEPTH_UNDERFLOW_BIT = 53;
  localparam int BALANCE_SATURATED_BIT = 54;
  localparam int ECC_CORRECTED_BIT = 55;
  localparam int ECC_UNCORRECTABLE_BIT = 56;

  // Configuration opcodes
  localparam logic [2:0] OP_VOQ_READ = 3'd0;
  localparam logic [2:0] OP_VOQ_WRITE = 3'd1;
  localparam logic [2:0] OP_VOQ_RAW_WRITE = 3'd2;
  localparam logic [2:0] OP_PROFILE_READ = 3'd3;
  localparam logic [2:0] OP_PROFILE_WRITE = 3'd4;

  // Status record kinds
  localparam logic [1:0] KIND_FLOW = 2'd0;
  localparam logic [1:0] KIND_REPLY = 2'd1;
  localparam logic [1:0] KIND_ECC_ERROR = 2'd2;
  localparam logic [1:0] KIND_REJECT = 2'd3;

  // Profile level selects
  localparam logic [1:0] LEVEL_OFF = 2'd0;
  localparam logic [1:0] LEVEL_ON = 2'd1;
  localparam logic [1:0] LEVEL_REQUEST = 2'd2;

  // Bank of a VOQ: destination[2:0] ^ class, low bits only
  function automatic logic [2:0] voq_bank(input logic [VOQ_BITS-1:0] voq, input int num_banks);
    logic [2:0] spread;
    spread = voq[5:3] ^ voq[2:0];
    if (num_banks == 4)
      return {1'b0, spread[1:0]};
    return spread;
  endfunction

  // Word index inside the bank: the VOQ bits that the bank number leaves out
  function automatic logic [8:0] voq_index(input logic [VOQ_BITS-1:0] voq, input int num_banks);
    if (num_banks == 4)
      return {voq[2], voq[10:3]};
    return {1'b0, voq[10:3]};
  endfunction

  // VOQ number of a bank's word index
  function automatic logic [VOQ_BITS-1:0] index_voq(input logic [8:0] index, input logic [2:0] bank, input int num_banks);
    logic [2:0] class_bits;
    if (num_banks == 4)
      class_bits = {index[8], index[1:0] ^ bank[1:0]};
    else
      class_bits = index[2:0] ^ bank;
    return {index[7:0], class_bits};
  endfunction

endpackage

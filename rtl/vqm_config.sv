// Configuration sequencer. It takes one configuration access at a time from
// the crossbar, holds its opcode, address and data for the banks, and stays
// busy until the status unit has sent the reply. Profile reads and writes are
// done here, a profile write followed by a sweep of every bank, while VOQ
// accesses are answered by their bank directly.
module vqm_config #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [2:0]           start_op,
  input  logic [10:0]          start_addr,
  input  logic [63:0]          start_data,
  output logic                 busy,

  output logic [2:0]           cfg_op,
  output logic [63:0]          cfg_data,
  output logic [10:0]          cfg_addr,

  output logic                 prof_wr_en,
  output logic [2:0]           prof_wr_profile,
  output logic [1:0]           prof_wr_level,
  output logic [23:0]          prof_wr_value,
  output logic [2:0]           prof_rd_profile,
  output logic [1:0]           prof_rd_level,
  input  logic [23:0]          prof_rd_value,

  output logic                 sweep_start,
  input  logic [NUM_BANKS-1:0] sweep_busy,

  output logic                 reply_valid,
  output logic [1:0]           reply_kind,
  output logic [63:0]          reply_data,
  input  logic                 reply_sent
);

  typedef enum logic [2:0] {
    IDLE,
    PROFILE_READ,
    PROFILE_WRITE,
    SWEEP_START,
    SWEEP_SETTLE,
    SWEEP_WAIT,
    REJECT,
    WAIT_SENT
  } state_t;

  state_t state_q;
  state_t state_next;

  // Local reset copy
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  logic        busy_q;
  logic        reply_valid_q;
  logic [1:0]  reply_kind_q;
  logic [23:0] reply_value_q;
  logic [2:0]  op_q;
  logic [10:0] addr_q;
  logic [63:0] data_q;

  // Decode of the new access
  logic start_voq_access;
  logic start_profile_read;
  logic start_profile_write;
  logic start_level_valid;

  assign start_level_valid = (start_addr[4:3] != 2'd3);
  assign start_voq_access = (start_op <= vqm_pkg::OP_VOQ_RAW_WRITE);
  assign start_profile_read = (start_op == vqm_pkg::OP_PROFILE_READ) & start_level_valid;
  assign start_profile_write = (start_op == vqm_pkg::OP_PROFILE_WRITE) & start_level_valid;

  // Sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          if (start_voq_access)
            state_next = WAIT_SENT;
          else if (start_profile_read)
            state_next = PROFILE_READ;
          else if (start_profile_write)
            state_next = PROFILE_WRITE;
          else
            state_next = REJECT;
        end
      end
      PROFILE_READ:
        state_next = WAIT_SENT;
      PROFILE_WRITE:
        state_next = SWEEP_START;
      SWEEP_START:
        state_next = SWEEP_SETTLE;
      SWEEP_SETTLE:
        state_next = SWEEP_WAIT;
      SWEEP_WAIT: begin
        if (sweep_busy == '0)
          state_next = WAIT_SENT;
      end
      REJECT:
        state_next = WAIT_SENT;
      WAIT_SENT: begin
        if (reply_sent)
          state_next = IDLE;
      end
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      state_q <= IDLE;
    else
      state_q <= state_next;
  end

  // Busy from the cycle after start until the reply has left
  always_ff @(posedge clk) begin
    if (reset_q)
      busy_q <= 1'b0;
    else if (start)
      busy_q <= 1'b1;
    else if (reply_sent)
      busy_q <= 1'b0;
  end

  assign busy = busy_q;

  // Access registers, held until the next start
  logic access_clk;

  vqm_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | reset_q),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (reset_q) begin
      op_q <= '0;
      addr_q <= '0;
    end else begin
      op_q <= start_op;
      addr_q <= start_addr;
    end
  end

  always_ff @(posedge access_clk) begin
    data_q <= start_data;
  end

  assign cfg_op = op_q;
  assign cfg_addr = addr_q;
  assign cfg_data = data_q;

  // Profile table access
  assign prof_wr_en = (state_q == PROFILE_WRITE);
  assign prof_wr_profile = addr_q[2:0];
  assign prof_wr_level = addr_q[4:3];
  assign prof_wr_value = data_q[23:0];
  assign prof_rd_profile = addr_q[2:0];
  assign prof_rd_level = addr_q[4:3];

  // Sweep of every bank after a profile write
  assign sweep_start = (state_q == SWEEP_START);

  // Reply
  logic reply_load;
  logic [1:0] reply_kind_next;
  logic [23:0] reply_value_next;

  always_comb begin
    reply_load = 1'b0;
    reply_kind_next = vqm_pkg::KIND_REPLY;
    reply_value_next = '0;
    case (state_q)
      PROFILE_READ: begin
        reply_load = 1'b1;
        reply_value_next = prof_rd_value;
      end
      SWEEP_WAIT:
        reply_load = (sweep_busy == '0);
      REJECT: begin
        reply_load = 1'b1;
        reply_kind_next = vqm_pkg::KIND_REJECT;
      end
      default:
        reply_load = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      reply_valid_q <= 1'b0;
    else
      reply_valid_q <= reply_load;
  end

  logic reply_clk;

  vqm_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gclk        (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_kind_q <= reply_kind_next;
    reply_value_q <= reply_value_next;
  end

  assign reply_valid = reply_valid_q;
  assign reply_kind = reply_kind_q;
  assign reply_data = {40'd0, reply_value_q};

endmodule

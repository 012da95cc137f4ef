// Reset controller of the core and fabric domains. Each reset pin is
// synchronized in its own domain and every reset it drives is synchronous.
// A core reset is first sent to the fabric side, which stops its ports and
// holds its FIFO halves, and the core enters reset only when that hold is
// seen back in the core. A fabric reset holds the fabric halves at once, and
// the fabric side stays held until the core has flushed its own halves.
module vqm_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic core_init_done,
  output logic core_rst,
  output logic core_run,
  output logic core_fifo_rst,
  output logic fab_flush,
  output logic fab_rst,
  output logic fab_run,
  output logic fab_fifo_rst
);

  // Core sequence: idle, request to the fabric side, core in reset, release.
  // It is kept as two bits, the request and core_rst, each with its own next
  // value, so that from an unknown start the low pin alone makes both known.
  logic core_request_q;
  logic core_rst_q;
  logic core_request_next;
  logic core_rst_next;

  // Pin synchronizers
  logic core_pin_high;
  logic fab_pin_high;

  vqm_sync u_core_pin (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_pin_high)
  );

  vqm_sync u_fab_pin (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_pin_high)
  );

  // Copies between the domains
  logic core_request;
  logic core_flushed;
  logic core_ready;
  logic fab_held;
  logic core_request_at_fab;
  logic core_flushed_at_fab;
  logic core_ready_at_fab;
  logic fab_held_at_core;

  assign core_request = core_request_q;

  vqm_sync u_core_request (
    .clk (fab_clk),
    .d   (core_request),
    .q   (core_request_at_fab)
  );

  vqm_sync u_core_flushed (
    .clk (fab_clk),
    .d   (core_flushed),
    .q   (core_flushed_at_fab)
  );

  vqm_sync u_core_ready (
    .clk (fab_clk),
    .d   (core_ready),
    .q   (core_ready_at_fab)
  );

  vqm_sync u_fab_held (
    .clk (core_clk),
    .d   (fab_held),
    .q   (fab_held_at_core)
  );

  // Core reset sequence
  // A low pin requests, the fabric side's hold moves the request into reset,
  // a high pin releases, and the end of the hold returns to idle. A pin that
  // falls again during the release goes straight back into reset.
  assign core_request_next = !core_pin_high || (core_request_q && !core_rst_q);
  assign core_rst_next = (core_request_q && (core_rst_q || fab_held_at_core))
                      || (core_rst_q && (!core_pin_high || fab_held_at_core));

  // Core flush and run state
  logic flush_seen;
  logic core_live;

  always_ff @(posedge core_clk) begin
    core_request_q <= core_request_next;
    core_rst_q <= core_rst_next;
    flush_seen <= fab_held_at_core;
    core_flushed <= fab_held_at_core && flush_seen;
    core_live <= !core_request_q && !core_rst_q && core_pin_high && core_init_done;
    core_ready <= !core_request_q && !core_rst_q && core_pin_high && core_init_done && !fab_flush;
  end

  // The synchronized fabric hold resets the core halves in the cycle it
  // arrives, because the rewound fabric pointers can arrive in that cycle.
  assign core_rst = core_rst_q;
  assign core_fifo_rst = core_rst || fab_held_at_core;
  assign fab_flush = fab_held_at_core || core_flushed;

  // The pin term drops core_run within three cycles of the pin
  assign core_run = core_live && core_pin_high;

  // Fabric hold and run state
  logic fab_go;

  always_ff @(posedge fab_clk) begin
    fab_held <= !fab_pin_high || core_request_at_fab || (fab_held && !core_flushed_at_fab);
    fab_go <= !fab_held && core_ready_at_fab && fab_pin_high && !core_request_at_fab;
  end

  // fab_held is both the copy sent to the core and the reset of the fabric
  // halves, so it leaves one cycle ahead of the rewound pointers.
  assign fab_rst = fab_held;
  assign fab_fifo_rst = fab_held;
  assign fab_run = fab_go && fab_pin_high && !core_request_at_fab;

endmodule

// Fabric-domain port registers for credit grants and credit requests. A grant
// is taken into the port register and written into the grant FIFO in the next
// cycle, and one skid register keeps a grant that met a full FIFO. The ready
// is registered, so it is only raised while these two registers can take the
// grant already on its way and one more. Requests leave through a registered
// valid/ready output that is refilled from the request FIFO in every cycle.
module vqm_fabric (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [10:0] grant_voq,
  input  logic [15:0] grant_credits,
  output logic        grant_wr_valid,
  input  logic        grant_wr_ready,
  output logic [26:0] grant_wr_data,

  input  logic        req_rd_valid,
  output logic        req_rd_ready,
  input  logic [10:0] req_rd_data,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [10:0] req_voq
);

  // Grant port and skid registers
  logic        grant_accept;
  logic        grant_write;
  logic        port_valid;
  logic [26:0] port_data;
  logic        skid_valid;
  logic [26:0] skid_data;
  logic        port_left;
  logic        skid_left;
  logic        skid_load;
  logic        port_valid_next;
  logic        skid_valid_next;

  assign grant_accept = grant_valid && grant_ready;
  assign grant_wr_valid = port_valid || skid_valid;
  assign grant_wr_data = skid_valid ? skid_data : port_data;
  assign grant_write = grant_wr_valid && grant_wr_ready;

  // The skid register holds the older grant and is written first
  assign skid_left = skid_valid && !grant_write;
  assign port_left = port_valid && !(grant_write && !skid_valid);
  assign skid_load = grant_accept && port_left;
  assign port_valid_next = grant_accept || port_left;
  assign skid_valid_next = skid_left || skid_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      grant_ready <= run && !(port_valid_next && skid_valid_next);
    end
  end

  logic port_clk;
  logic skid_clk;

  vqm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (grant_accept),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  vqm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= {grant_voq, grant_credits};
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  // Request output register
  logic req_load;

  assign req_rd_ready = run && (!req_valid || req_ready);
  assign req_load = req_rd_valid && req_rd_ready;

  always_ff @(posedge clk) begin
    if (rst || !run)
      req_valid <= 1'b0;
    else if (req_load)
      req_valid <= 1'b1;
    else if (req_ready)
      req_valid <= 1'b0;
  end

  logic req_clk;

  vqm_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gclk        (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_voq <= req_rd_data;
  end

endmodule

// Threshold profile table, one copy beside each bank group
module vqm_profiles #(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   wr_en,
  input  logic [2:0]             wr_profile,
  input  logic [1:0]             wr_level,
  input  logic [23:0]            wr_value,

  input  logic [PORTS-1:0][2:0]  sel,
  output logic [PORTS-1:0][23:0] off_level,
  output logic [PORTS-1:0][23:0] on_level,
  output logic [PORTS-1:0][23:0] request_level,

  input  logic [2:0]             rd_profile,
  input  logic [1:0]             rd_level,
  output logic [23:0]            rd_value
);

  localparam int PROFILES = vqm_pkg::PROFILES;
  localparam int LEVELS = 3;

  // Reset values by level: off, on, request
  localparam logic [LEVELS-1:0][23:0] RESET_VALUE = {24'h000001, 24'hFFFFFF, 24'hFFFFFF};

  logic [PROFILES-1:0][LEVELS-1:0][23:0] level_q;

  // Local reset copy
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // Level registers
  // Each level of each profile has its own gate, so the write needs no hold mux
  // and the sync reset value is shared by all eight profiles.
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      logic        write;
      logic        gclk;
      logic [23:0] value_q;

      assign write = reset_q | (wr_en & (wr_profile == 3'(p)) & (wr_level == 2'(l)));

      vqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        if (reset_q)
          value_q <= RESET_VALUE[l];
        else
          value_q <= wr_value;
      end

      assign level_q[p][l] = value_q;
    end
  end

  // Bank selects
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign off_level[port] = level_q[sel[port]][vqm_pkg::LEVEL_OFF];
    assign on_level[port] = level_q[sel[port]][vqm_pkg::LEVEL_ON];
    assign request_level[port] = level_q[sel[port]][vqm_pkg::LEVEL_REQUEST];
  end

  // Configuration read
  always_comb begin
    case (rd_level)
      vqm_pkg::LEVEL_OFF:     rd_value = level_q[rd_profile][vqm_pkg::LEVEL_OFF];
      vqm_pkg::LEVEL_ON:      rd_value = level_q[rd_profile][vqm_pkg::LEVEL_ON];
      vqm_pkg::LEVEL_REQUEST: rd_value = level_q[rd_profile][vqm_pkg::LEVEL_REQUEST];
      default:                rd_value = '0;
    endcase
  end

endmodule

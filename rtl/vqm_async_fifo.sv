// Clock-crossing FIFO with Gray pointers. Each side keeps a binary and a
// Gray pointer and sees the other side's Gray pointer through vqm_sync.
// The storage is written in the write domain and read through the read
// pointer in the read domain, only at entries that the synchronized write
// pointer shows as written. Each reset rewinds the pointers of its own side.
module vqm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  // Full when the pointers differ in the two top Gray bits only
  localparam logic [PTR_BITS-1:0] FULL_FLIP = {2'b11, {(PTR_BITS - 2){1'b0}}};

  logic [DEPTH-1:0][WIDTH-1:0] store;

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;

  // Pointer synchronizers
  vqm_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_to_wr (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  vqm_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_to_rd (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // Write side
  logic wr_fire;

  assign wr_ready = !wr_rst && wr_gray != (rd_gray_at_wr ^ FULL_FLIP);
  assign wr_fire = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (wr_fire && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(i))
        store[i] <= wr_data;
    end
  end

  // Read side
  logic rd_fire;

  assign rd_valid = !rd_rst && rd_gray != wr_gray_at_rd;
  assign rd_fire = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data = store[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_fire) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule

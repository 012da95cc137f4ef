// Simulation model of the 128x64 register file, with the pins of its Liberty and LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Bit-masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read. The macro does not define a read of the word written at
  // the same edge, so that case returns unknown data. With both clocks on one
  // net, wclk is high at that edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

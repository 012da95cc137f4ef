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

  // Same unit as the bench, so that the collision stamps below compare equal
  // only within one time step in every file list
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [128];
  logic [63:0] read_value;

  // The macro does not define a read of the word written at the same edge, so
  // that read returns unknown data until the next read. Gated port clocks can
  // rise in either order within one time step, so each port stamps the time
  // and word of its own access, and whichever edge comes second marks the
  // collision. The model holds only for simulations without delays.
  //
  // The read port updates its collision flag and time with nonblocking
  // assignments, like the data, so that a flop on the read edge still takes
  // the previous read's word. The macro's output changes 218 ps after rclk.
  realtime    read_time;
  realtime    write_time;
  realtime    collision_time;
  realtime    output_time;
  bit         read_seen;
  bit         write_seen;
  bit         collision_seen;
  bit         read_collided;
  logic [6:0] read_word;
  logic [6:0] write_word;

  // Bit-masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_word = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_word == waddr_in) begin
        collision_time = $realtime;
        collision_seen = 1'b1;
      end
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_word = raddr_in;
      read_seen = 1'b1;
      read_collided <= write_seen && write_time == $realtime && write_word == raddr_in;
      output_time <= $realtime;
      read_value <= memory[raddr_in];
    end
  end

  assign rdata_out = (read_collided || (collision_seen && collision_time == output_time)) ? 'x : read_value;

endmodule

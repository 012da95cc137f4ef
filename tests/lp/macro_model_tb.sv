// Register-file model alone: reads and writes of one word at one edge
`timescale 1ns/1ps

module macro_model_tb;

  logic        rclk = 1'b0;
  logic        wclk = 1'b0;
  logic        ren_in = 1'b0;
  logic        wen_in = 1'b0;
  logic [6:0]  raddr_in = '0;
  logic [6:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] rdata_out;
  logic [63:0] edge_data;

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata_out)
  );

  localparam logic [63:0] OLD_WORD = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] NEW_WORD = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] OTHER_WORD = 64'h5a5a_0f0f_3c3c_9696;
  localparam logic [63:0] LATER_WORD = 64'h0000_1111_2222_3333;
  localparam logic [6:0] SHARED = 7'd37;
  localparam logic [6:0] OTHER = 7'd90;

  int failures = 0;

  task automatic fail(string what);
    failures++;
    $display("MACRO MODEL FAIL at %0t: %s (rdata_out %h)", $time, what, rdata_out);
  endtask

  // Two-state simulators show the collision as some known value, which must
  // then be neither word.
  task automatic expect_unknown(string what);
`ifdef TWO_STATE
    if (rdata_out == OLD_WORD || rdata_out == NEW_WORD) fail({what, ": collision read gave a stored word"});
`else
    if (rdata_out !== 64'bx) fail({what, ": collision read not unknown"});
`endif
  endtask

  task automatic expect_word(string what, logic [63:0] word);
    if (rdata_out !== word) fail($sformatf("%s: expected %h", what, word));
  endtask

  // A flop clocked by the collision edge must still take the previous read's
  // word, since the macro's output changes only after the edge.
  task automatic expect_held(string what, logic [63:0] word);
    if (edge_data !== word) fail($sformatf("%s: previous word not held at the edge, %h there, expected %h", what, edge_data, word));
  endtask

  // One time step with a read edge, a write edge or both; order 0 puts the
  // read edge first, order 1 the write edge, with #0 between them. The output
  // is sampled once more in the same step, after both edges and before the
  // nonblocking updates.
  task automatic step(bit read, logic [6:0] read_word, bit write, logic [6:0] write_word,
                      logic [63:0] data, bit write_first);
    ren_in = read;
    raddr_in = read_word;
    wen_in = write;
    waddr_in = write_word;
    wdata_in = data;
    #5;
    if (write_first) begin
      wclk = 1'b1;
      #0 rclk = 1'b1;
    end
    else begin
      rclk = 1'b1;
      #0 wclk = 1'b1;
    end
    #0 edge_data = rdata_out;
    #1;
    ren_in = 1'b0;
    wen_in = 1'b0;
    #4;
    rclk = 1'b0;
    wclk = 1'b0;
  endtask

  task automatic write(logic [6:0] word, logic [63:0] data);
    step(1'b0, '0, 1'b1, word, data, 1'b0);
  endtask

  task automatic read(logic [6:0] word);
    step(1'b1, word, 1'b0, '0, '0, 1'b0);
  endtask

  // Edges of one port alone, so that the other port sees no edge at all
  task automatic write_alone(logic [6:0] word, logic [63:0] data);
    wen_in = 1'b1;
    waddr_in = word;
    wdata_in = data;
    #5 wclk = 1'b1;
    #1 wen_in = 1'b0;
    #4 wclk = 1'b0;
  endtask

  task automatic prepare();
    write(SHARED, OLD_WORD);
    write(OTHER, OTHER_WORD);
    read(SHARED);
    expect_word("set-up read", OLD_WORD);
  endtask

  // Cases
  task automatic same_word(bit write_first, string name);
    prepare();
    step(1'b1, SHARED, 1'b1, SHARED, NEW_WORD, write_first);
    expect_held(name, OLD_WORD);
    expect_unknown(name);

    // held through write edges until the next read
    write_alone(OTHER, OTHER_WORD);
    expect_unknown({name, ", held after a later write"});
    write(OTHER, OTHER_WORD);
    expect_unknown({name, ", held after a write in a read-idle step"});

    read(SHARED);
    expect_word({name, ", next read"}, NEW_WORD);
  endtask

  task automatic other_word(bit write_first, string name);
    prepare();
    step(1'b1, OTHER, 1'b1, SHARED, NEW_WORD, write_first);
    expect_word(name, OTHER_WORD);
    read(SHARED);
    expect_word({name, ", written word"}, NEW_WORD);
  endtask

  task automatic next_edge();
    prepare();
    write(SHARED, LATER_WORD);
    read(SHARED);
    expect_word("read one edge after the write", LATER_WORD);
  endtask

  initial begin
    same_word(1'b0, "read first");
    same_word(1'b1, "write first");
    other_word(1'b0, "other word, read first");
    other_word(1'b1, "other word, write first");
    next_edge();

    if (failures == 0) $display("MACRO MODEL PASS");
    else begin
      $display("MACRO MODEL FAIL: %0d failed checks", failures);
      $error("macro model check failed");
    end
    $finish;
  end

endmodule

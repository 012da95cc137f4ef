// (64,57) extended Hamming encoder of the VOQ word
module vqm_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Hamming position (3, 5, 6, 7, 9, ...) of each data bit
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] positions;
    int count;
    count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[count] = 6'(position);
        count++;
      end
    end
    return positions;
  endfunction

  // Data bits covered by each check bit
  function automatic logic [5:0][56:0] check_masks();
    logic [56:0][5:0] positions;
    logic [5:0][56:0] masks;
    positions = data_positions();
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 57; j++) begin
        masks[i][j] = positions[j][i];
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][56:0] CHECK_MASKS = check_masks();

  logic [5:0] check;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & CHECK_MASKS[i]);
    end
  end

  assign code[56:0] = data;
  assign code[62:57] = check;
  assign code[63] = ^{check, data};

endmodule

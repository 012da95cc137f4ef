// (64,57) extended Hamming check: the data bits to correct and the error flags
module vqm_ecc_decode (
  input  logic [63:0] code,
  output logic [56:0] error_mask,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of each data bit, as in the encoder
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

  localparam logic [56:0][5:0] POSITIONS = data_positions();

  // Only the check bits of the re-encoded word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  syndrome;
  logic        parity;

  vqm_ecc_encode u_check (
    .data (code[56:0]),
    .code (recomputed)
  );

  assign syndrome = recomputed[62:57] ^ code[62:57];
  assign parity = ^code;

  // Odd parity means one flipped bit, which may be a check bit or bit 63
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

  always_comb begin
    for (int j = 0; j < 57; j++) begin
      error_mask[j] = parity && (syndrome == POSITIONS[j]);
    end
  end

endmodule

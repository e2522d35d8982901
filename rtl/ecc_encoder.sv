// SEC-DED encoder

module ecc_encoder #(
  parameter int DATA_WIDTH = 57
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [DATA_WIDTH+6:0] codeword
);

  logic [5:0] check;

  // Form the Hamming check bits
  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [56:0] MASK = ecc_code::check_mask(j, DATA_WIDTH);
    assign check[j] = ^(data & MASK[DATA_WIDTH-1:0]);
  end

  // Append the overall parity
  assign codeword[DATA_WIDTH-1:0] = data;
  assign codeword[DATA_WIDTH+5:DATA_WIDTH] = check;
  assign codeword[DATA_WIDTH+6] = ^{data, check};

endmodule

// SEC-DED decoder

module ecc_decoder #(
  parameter int DATA_WIDTH = 57
) (
  input  logic [DATA_WIDTH+6:0] codeword,
  output logic [DATA_WIDTH+6:0] corrected_word,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [5:0] syndrome;
  logic parity;
  logic [DATA_WIDTH+6:0] error;

  // Recompute the check bits against the stored ones
  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    localparam logic [56:0] MASK = ecc_code::check_mask(j, DATA_WIDTH);
    assign syndrome[j] = ^(codeword[DATA_WIDTH-1:0] & MASK[DATA_WIDTH-1:0]) ^ codeword[DATA_WIDTH+j];
  end

  assign parity = ^codeword;

  // Locate a single error
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_data_error
    localparam logic [5:0] COLUMN = ecc_code::column(i);
    assign error[i] = parity & (syndrome == COLUMN);
  end

  for (genvar j = 0; j < 6; j++) begin : g_check_error
    assign error[DATA_WIDTH+j] = parity & (syndrome == 6'(1 << j));
  end

  assign error[DATA_WIDTH+6] = parity & (syndrome == 6'd0);

  // Flip the failing bit, and leave a double error as read
  assign corrected_word = codeword ^ error;

  // Flag the outcome; a shortened code can also see an odd error with no column
  if (DATA_WIDTH == 57) begin : g_full
    assign corrected = parity;
    assign uncorrectable = !parity & (syndrome != 6'd0);
  end else begin : g_shortened
    assign corrected = |error;
    assign uncorrectable = (parity | (syndrome != 6'd0)) & !(|error);
  end

endmodule

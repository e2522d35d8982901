// Parallel prefix adder, 32 bits

module top_adder (
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [31:0] sum
);

  logic [31:0] generate_bits [6];
  logic [31:0] propagate_bits [6];
  logic [31:0] half_sum;

  assign half_sum = left ^ right;
  assign generate_bits[0] = left & right;
  assign propagate_bits[0] = half_sum;

  // Combine carries over spans of 1, 2, 4, 8 and 16 bits
  for (genvar l = 0; l < 5; l++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_combine
        assign generate_bits[l + 1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
        assign propagate_bits[l + 1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
      end else begin : g_keep
        assign generate_bits[l + 1][i] = generate_bits[l][i];
        assign propagate_bits[l + 1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[5][30:0], 1'b0};

endmodule

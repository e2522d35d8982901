// Constant multiplier, low half

module top_multiply #(
  parameter logic [31:0] CONSTANT = 32'h1
) (
  input  logic [31:0] operand,
  output logic [31:0] product
);

  // Recode the constant into signed digits
  function automatic logic [63:0] recode(input logic [31:0] value);
    logic [32:0] rest;
    logic [31:0] plus;
    logic [31:0] minus;
    rest = {1'b0, value};
    plus = '0;
    minus = '0;
    for (int i = 0; i < 32; i++) begin
      if (rest[0] && rest[1]) begin
        minus[i] = 1'b1;
        rest = rest + 33'd1;
      end else if (rest[0]) begin
        plus[i] = 1'b1;
        rest = rest - 33'd1;
      end
      rest = rest >> 1;
    end
    return {minus, plus};
  endfunction

  function automatic int digits_below(input logic [63:0] code, input int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      count = count + int'(code[i]) + int'(code[32 + i]);
    end
    return count;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int i = 0; i < levels; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam logic [63:0] Code = recode(CONSTANT);
  localparam logic [31:0] Plus = Code[31:0];
  localparam logic [31:0] Minus = Code[63:32];
  localparam int Digits = digits_below(Code, 32);
  localparam int Rows = Digits + 1;
  localparam int Levels = level_count(Rows);

  // Each negative digit adds the inverted operand plus one at its weight
  localparam logic [31:0] Correction = Minus;

  logic [31:0] digit_rows [Rows];

  // Place one shifted row per digit, then the correction row
  for (genvar k = 0; k < 32; k++) begin : g_digit
    if (Plus[k]) begin : g_plus
      assign digit_rows[digits_below(Code, k)] = operand << k;
    end else if (Minus[k]) begin : g_minus
      assign digit_rows[digits_below(Code, k)] = (~operand) << k;
    end
  end

  assign digit_rows[Digits] = Correction;

  // Reduce three rows to two at every level
  for (genvar l = 0; l < Levels; l++) begin : g_level
    localparam int Count = rows_after(Rows, l);
    localparam int Groups = Count / 3;

    logic [31:0] rows [Count];
    logic [31:0] reduced [rows_after(Rows, l + 1)];

    if (l == 0) begin : g_first
      assign rows = digit_rows;
    end else begin : g_next
      assign rows = g_level[l - 1].reduced;
    end

    for (genvar g = 0; g < Groups; g++) begin : g_group
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      assign a = rows[3 * g];
      assign b = rows[3 * g + 1];
      assign c = rows[3 * g + 2];
      assign reduced[2 * g] = a ^ b ^ c;
      assign reduced[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * Groups; r < Count; r++) begin : g_pass
      assign reduced[2 * Groups + r - 3 * Groups] = rows[r];
    end
  end

  // Add the last two rows
  top_adder u_adder (
    .left  (g_level[Levels - 1].reduced[0]),
    .right (g_level[Levels - 1].reduced[1]),
    .sum   (product)
  );

endmodule

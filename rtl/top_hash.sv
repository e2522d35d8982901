// Key hash, two stages

module top_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apply,
  input  logic [31:0]  offer_seed,
  input  logic         issue,
  input  logic         accept,
  input  logic [135:0] row,
  output logic         hashed_valid,
  output logic [135:0] hashed_row,
  output logic [2:0]   hashed_bank,
  output logic [9:0]   hashed_bucket
);

  localparam logic [31:0] FirstConstant = 32'h85ebca6b;
  localparam logic [31:0] SecondConstant = 32'hc2b2ae35;

  logic [31:0] seed_folded;
  logic [31:0] folded_key;
  logic [31:0] first_product;
  logic [31:0] stage_folded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] second_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] hash;
  logic        stage_clk;

  // Keep a folded copy of the applied seed in every lane
  // The fold of key XOR seed equals the fold of the key XOR the fold of the seed, so the seed is folded as it is
  // applied. Each lane holds its own copy beside its hash, and the first stage then meets a single seed word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_folded <= 32'd0;
    end else if (apply) begin
      seed_folded <= offer_seed ^ (offer_seed >> 16);
    end
  end

  // Stage 1: fold the seeded key, take the first product and fold it
  // The second fold sits in this stage because the second product has the longer path behind it.
  assign folded_key = row[31:0] ^ (row[31:0] >> 16) ^ seed_folded;

  top_multiply #(
    .CONSTANT (FirstConstant)
  ) u_first (
    .operand (folded_key),
    .product (first_product)
  );

  // Hold the row in this stage while the window is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= issue || (hashed_valid && !accept);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    hashed_row <= row;
    stage_folded <= first_product ^ (first_product >> 13);
  end

  // Stage 2: second product and final fold, written into the window
  top_multiply #(
    .CONSTANT (SecondConstant)
  ) u_second (
    .operand (stage_folded),
    .product (second_product)
  );

  // Fold only the bits that select the bank and the bucket
  assign hash = second_product[12:0] ^ second_product[28:16];

  assign hashed_bank = hash[2:0];
  assign hashed_bucket = hash[12:3];

endmodule

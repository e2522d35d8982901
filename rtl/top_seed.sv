// Applied seed

module top_seed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        offer_valid,
  input  logic [31:0] offer_seed,
  input  logic        offer_busy,
  input  logic        apply,
  output logic        fetch_request,
  output logic        seed_fetched,
  output logic        seed_ready,
  output logic [31:0] applied_seed
);

  // Fetch the ring-side seed once after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request <= 1'b1;
      seed_fetched <= 1'b0;
    end else if (offer_valid) begin
      fetch_request <= 1'b0;
      seed_fetched <= 1'b1;
    end
  end

  // Keep the gate closed while an offer is under way
  assign seed_ready = seed_fetched && !offer_busy && !offer_valid;

  // Apply the offered seed as the gate opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_seed <= 32'd0;
    end else if (apply) begin
      applied_seed <= offer_seed;
    end
  end

endmodule

// Window of hashed rows

module top_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hashed_valid,
  input  logic [135:0] hashed_row,
  input  logic [2:0]   hashed_bank,
  input  logic [9:0]   hashed_bucket,
  input  logic [1:0]   grant,
  output logic [1:0]   slot_valid,
  output logic [2:0]   slot_bank [2],
  output logic [145:0] slot_request [2],
  output logic         accept,
  output logic         room,
  output logic         empty
);

  logic [145:0] hashed_request;
  logic [1:0]   remain;
  logic [1:0]   remain_count;
  logic [1:0]   load;
  logic         older_from_younger;
  logic         entering;
  logic [1:0]   slot_clk;

  assign hashed_request = {hashed_bucket, hashed_row};

  // Keep the rows that were not granted, oldest in slot 0
  assign remain = slot_valid & ~grant;
  assign remain_count = {1'b0, remain[0]} + {1'b0, remain[1]};
  assign older_from_younger = !remain[0] && remain[1];

  // Take the hashed row while a slot stays free, else the hash stage holds it
  assign accept = (remain_count != 2'd2);
  assign entering = hashed_valid && accept;
  assign room = !hashed_valid || accept;
  assign empty = !slot_valid[0] && !hashed_valid;

  assign load[0] = !remain[0] && (remain[1] || entering);
  assign load[1] = entering && (remain_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid[0] <= remain[0] || remain[1] || entering;
      slot_valid[1] <= (remain[0] && remain[1]) || ((remain_count == 2'd1) && entering);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [145:0] request;
    logic [2:0]   bank;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    if (s == 0) begin : g_older
      always_ff @(posedge slot_clk[s]) begin
        request <= older_from_younger ? slot_request[1] : hashed_request;
        bank <= older_from_younger ? slot_bank[1] : hashed_bank;
      end
    end else begin : g_younger
      always_ff @(posedge slot_clk[s]) begin
        request <= hashed_request;
        bank <= hashed_bank;
      end
    end

    assign slot_request[s] = request;
    assign slot_bank[s] = bank;
  end

endmodule

// Result lane output stage

module top_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [159:0] push_data,
  output logic         free,
  output logic         empty,
  output logic         out_valid,
  output logic [159:0] out_data,
  input  logic         out_ready
);

  logic [159:0] skid_data [2];
  logic [1:0]   skid_count;
  logic [1:0]   count_kept;
  logic [1:0]   count_pushed;
  logic         move;
  logic         skid_pop;
  logic [1:0]   skid_load;
  logic         output_clk;
  logic [1:0]   skid_clk;

  // Accept a result only while the skid buffer can take it if the port stalls
  // The test uses registered counts alone, and out_ready has no path into the crossbar.
  assign free = (skid_count != 2'd2);
  assign empty = !out_valid && (skid_count == 2'd0);

  // Refill the output register from the skid buffer first
  assign move = !out_valid || out_ready;
  assign skid_pop = move && (skid_count != 2'd0);

  // Prepare the next count with and without a push, so the late push only selects
  assign count_kept = skid_count - {1'b0, skid_pop};
  assign count_pushed = (move && (skid_count == 2'd0)) ? 2'd0 : skid_count + 2'd1 - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= push ? count_pushed : count_kept;
    end
  end

  // Drop out_valid one edge before the lane enters reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= (skid_count != 2'd0) || push;
    end
  end

  // Load the registers whenever they may take a result, pushed or not
  // The enables leave the push out and a register that takes no result holds nothing that is counted, so the
  // late crossbar decision reaches only the count and out_valid.
  assign skid_load[0] = skid_pop || (skid_count == 2'd0);
  assign skid_load[1] = ((skid_count == 2'd1) && !skid_pop) || ((skid_count == 2'd2) && skid_pop);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= (skid_count != 2'd0) ? skid_data[0] : push_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_skid
    logic [159:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[s])
    );

    if (s == 0) begin : g_head
      always_ff @(posedge skid_clk[s]) begin
        data <= (skid_count == 2'd2) ? skid_data[1] : push_data;
      end
    end else begin : g_tail
      always_ff @(posedge skid_clk[s]) begin
        data <= push_data;
      end
    end

    assign skid_data[s] = data;
  end

endmodule

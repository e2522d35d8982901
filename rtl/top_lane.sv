// Lane buffer

module top_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [135:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [135:0] head_data,
  input  logic         pop
);

  logic [135:0] entry_data [4];
  logic         take;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   read_index;
  logic [1:0]   write_index;
  logic [3:0]   load;
  logic [3:0]   entry_clk;

  assign take = in_valid && in_ready;
  assign head_valid = (count != 3'd0);
  assign head_data = entry_data[read_index];
  assign count_next = count + {2'b00, take} - {2'b00, pop};

  // Advance the pointers of the circular buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_index <= 2'd0;
      write_index <= 2'd0;
    end else begin
      count <= count_next;
      if (take) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // Drop in_ready on the first edge at which the reset pin is low
  // The synchronized reset arrives three edges later, and the lane must take no row in between.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < 3'd4;
    end
  end

  // Write the port straight into the free entry
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [135:0] data;

    assign load[i] = take && (write_index == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

endmodule

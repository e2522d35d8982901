// Lane buffer

module top_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [135:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [135:0] head_data,
  input  logic         pop
);

  logic [3:0]   entry_valid;
  logic [135:0] entry_data [4];
  logic         take;
  logic [2:0]   count;
  logic [2:0]   write_index;
  logic [2:0]   count_next;
  logic [3:0]   load;
  logic [3:0]   shift;
  logic [3:0]   enable;
  logic [3:0]   entry_clk;

  assign take = in_valid & in_ready;
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];

  // Count the entries held
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      count = count + {2'b00, entry_valid[i]};
    end
  end

  // Place a new row behind the last entry that stays
  assign write_index = count - {2'b00, pop};
  assign count_next = write_index + {2'b00, take};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load[i] = take & (write_index == 3'(i));
      shift[i] = (i < 3) ? pop & entry_valid[(i + 1) % 4] : 1'b0;
      enable[i] = load[i] | shift[i];
    end
  end

  // Keep the valid bits as a thermometer code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry_valid[i] <= count_next > 3'(i);
      end
    end
  end

  // Drop in_ready one edge before the lane enters reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < 3'd4;
    end
  end

  // Move the rows down one entry on a pop
  // Entry 0 is always the head, and the hash starts from a flop rather than from a read multiplexer.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [135:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    if (i < 3) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        data <= load[i] ? in_data : entry_data[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        data <= in_data;
      end
    end

    assign entry_data[i] = data;
  end

endmodule

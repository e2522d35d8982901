// Lane buffer

module top_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         track_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [135:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [135:0] head_data,
  output logic         head_lost,
  input  logic         pop
);

  logic [3:0]   entry_valid;
  logic [136:0] entry_data [4];
  logic [136:0] in_entry;
  logic         in_join;
  logic         in_join_next;
  logic         in_probe;
  logic         in_probe_next;
  logic         lost;
  logic         join_start;
  logic         build_end;
  logic         join_end;
  logic         take;
  logic [4:0]   filled;
  logic [4:0]   filled_below;
  logic [3:0]   load_kept;
  logic [3:0]   load_popped;
  logic [3:0]   shift;
  logic [3:0]   enable;
  logic [3:0]   valid_next;
  logic [3:0]   entry_clk;

  assign take = in_valid & in_ready;
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0][135:0];
  assign head_lost = entry_data[0][136];

  // Follow the joins that the sender offers, through core resets
  // A lane is in a join from the taking of a join start, and in its probe phase from the taking of the end-of-build
  // marker that follows, up to the taking of the end-of-probe marker that follows that. An item whose phase code does
  // not fit neither starts nor ends a join. A core reset in a join marks the lane lost, and every item taken up to the
  // end of that join is then tagged, so the gate never takes one for a join start, whatever its start fields carry.
  assign join_start = !in_data[128] && in_data[56];
  assign build_end = (in_data[129:128] == 2'd2);
  assign join_end = (in_data[129:128] == 2'd3);
  assign in_entry = {lost, in_data};

  always_comb begin
    in_join_next = in_join;
    in_probe_next = in_probe;
    if (take) begin
      if (!in_join) begin
        in_join_next = join_start;
        in_probe_next = join_start && build_end;
      end else if (!in_probe) begin
        in_probe_next = build_end;
      end else if (join_end) begin
        in_join_next = 1'b0;
        in_probe_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!track_rst_n) begin
      in_join <= 1'b0;
      in_probe <= 1'b0;
      lost <= 1'b0;
    end else begin
      in_join <= in_join_next;
      in_probe <= in_probe_next;
      if (!port_rst_n) begin
        lost <= in_join_next;
      end else begin
        lost <= lost && in_join_next;
      end
    end
  end

  // Place a new row behind the last entry that stays
  // Every enable and select is prepared for both outcomes of the late pop, which then only selects, so the
  // arbitration does not pass through the entry count.
  assign filled = {1'b0, entry_valid};
  assign filled_below = {entry_valid, 1'b1};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_kept[i] = take && filled_below[i] && !filled[i];
      load_popped[i] = take && filled[i] && !filled[i + 1];
      shift[i] = filled[i + 1];
      enable[i] = pop ? (load_popped[i] || shift[i]) : load_kept[i];
      valid_next[i] = pop ? (load_popped[i] || shift[i]) : (filled[i] || load_kept[i]);
    end
  end

  // Keep the valid bits as a thermometer code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Drop in_ready one edge before the lane enters reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !valid_next[3];
    end
  end

  // Move the rows down one entry on a pop
  // Entry 0 is always the head, and the hash starts from a flop rather than from a read multiplexer.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [136:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    if (i < 3) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        data <= (pop && !load_popped[i]) ? entry_data[i + 1] : in_entry;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        data <= in_entry;
      end
    end

    assign entry_data[i] = data;
  end

endmodule

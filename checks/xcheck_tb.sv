// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // The interface lets in_ready rise up to 8 clk edges after rst_n, and the ring nodes leave reset
  // within 3 ring_clk edges, so every control output must be known from these edges on.
  localparam int CORE_WINDOW = 8;
  localparam int RING_WINDOW = 4;
  localparam int RUN_CYCLES = 600;

  // A reset of the minimum length (4 edges of its clock) must already hold the outputs low.
  localparam int RESET_EDGES = 4;
  localparam int MARKER_CYCLE = 20;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Inputs at known values
  logic [3:0]   in_valid = '0;
  logic [135:0] in_data [4];
  logic [3:0]   in_ready;
  logic [3:0]   out_valid;
  logic [159:0] out_data [4];
  logic [3:0]   out_ready = 4'hF;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ring_scan_in = 1'b0;
  logic         ring_scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      in_data[lane] = '0;
    end
  end

  hju_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in0_valid     (in_valid[0]),
    .in0_data      (in_data[0]),
    .in0_ready     (in_ready[0]),
    .in1_valid     (in_valid[1]),
    .in1_data      (in_data[1]),
    .in1_ready     (in_ready[1]),
    .in2_valid     (in_valid[2]),
    .in2_data      (in_data[2]),
    .in2_ready     (in_ready[2]),
    .in3_valid     (in_valid[3]),
    .in3_data      (in_data[3]),
    .in3_ready     (in_ready[3]),
    .out0_valid    (out_valid[0]),
    .out0_data     (out_data[0]),
    .out0_ready    (out_ready[0]),
    .out1_valid    (out_valid[1]),
    .out1_data     (out_data[1]),
    .out1_ready    (out_ready[1]),
    .out2_valid    (out_valid[2]),
    .out2_data     (out_data[2]),
    .out2_ready    (out_ready[2]),
    .out3_valid    (out_valid[3]),
    .out3_data     (out_data[3]),
    .out3_ready    (out_ready[3]),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_scan_in  (ring_scan_in),
    .ring_scan_out (ring_scan_out)
  );

  // Build the lane items
  function automatic logic [135:0] item(logic [1:0] phase, logic start, logic [31:0] key, logic [23:0] index);
    logic [135:0] result;
    result = '0;
    result[31:0] = key;
    result[55:32] = index;
    result[56] = start;
    result[129:128] = phase;
    return result;
  endfunction

  // Count the errors by signal
  localparam int SIGNALS = 33;

  int errors = 0;
  int released = 0;
  int core_edge = -1;
  int ring_edge = -1;
  int known_edge [SIGNALS];
  int taken_edge [4];
  int results = 0;
  int shown = 0;

  function automatic string signal_name(int index);
    if (index < 4) begin
      return $sformatf("in%0d_ready", index);
    end else if (index < 8) begin
      return $sformatf("out%0d_valid", index - 4);
    end else if (index < 24) begin
      return $sformatf("scan_out[%0d]", index - 8);
    end else if (index == 24) begin
      return "ring_scan_out";
    end
    return $sformatf("ring_out[%0d]", index - 25);
  endfunction

  task automatic unknown(string name, int edge_count, string domain);
    errors++;
    if (shown < 20) begin
      shown++;
      $display("XCHECK ERROR %s unknown at %s edge %0d after both resets ended", name, domain, edge_count);
    end
  endtask

  task automatic watch(int index, logic value, int edge_count, int window, string domain);
    if (value === 1'bx || value === 1'bz) begin
      if (edge_count >= window) begin
        unknown(signal_name(index), edge_count, domain);
      end
    end else if (known_edge[index] < 0) begin
      known_edge[index] = edge_count;
    end
  endtask

  // Apply both resets for their minimum low time with margin, then end them
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      taken_edge[lane] = -1;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      known_edge[index] = -1;
    end

    $display("XCHECK both resets low for 50 ns");
    #50.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("XCHECK ring_rst_n released at %0t ps", $time);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1;
    $display("XCHECK rst_n released at %0t ps, both resets ended", $time);

    // Offer a join start on every lane in the first cycle after the resets end
    for (int lane = 0; lane < 4; lane++) begin
      in_data[lane] = item(2'd0, 1'b1, 32'h1000 + lane, 24'(lane));
      in_valid[lane] = 1'b1;
    end
  end

  // Hold the outputs low while each reset is low
  int core_reset_edge = 0;
  int ring_reset_edge = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edge++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edge++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && core_reset_edge >= RESET_EDGES) begin
      if (in_ready !== 4'h0 || out_valid !== 4'h0) begin
        errors++;
        if (shown < 20) begin
          shown++;
          $display("XCHECK ERROR in_ready %b out_valid %b at clk edge %0d of the core reset, expected low", in_ready, out_valid, core_reset_edge);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edge >= RESET_EDGES) begin
      if (ring_out !== 8'h00) begin
        errors++;
        if (shown < 20) begin
          shown++;
          $display("XCHECK ERROR ring_out %h at ring_clk edge %0d of the ring reset, expected 00", ring_out, ring_reset_edge);
        end
      end
    end
  end

  // Sample the core outputs mid-cycle
  always @(posedge clk) begin
    if (released) begin
      core_edge++;
      for (int lane = 0; lane < 4; lane++) begin
        if (in_valid[lane] && (in_ready[lane] === 1'bx || in_ready[lane] === 1'bz)) begin
          unknown($sformatf("in%0d_ready at a valid row", lane), core_edge, "clk");
        end
        if (in_valid[lane] && in_ready[lane] === 1'b1) begin
          in_valid[lane] <= 1'b0;
          if (taken_edge[lane] < 0) begin
            taken_edge[lane] = core_edge;
            $display("XCHECK lane %0d row taken at clk edge %0d", lane, core_edge);
          end
        end
        if (out_valid[lane] === 1'b1) begin
          results++;
          $display("XCHECK out%0d result kind %0d at clk edge %0d", lane, out_data[lane][154:152], core_edge);
        end
      end
    end
  end

  // Send an end-of-build marker on every lane once the join starts are taken
  always @(posedge clk) begin
    if (core_edge == MARKER_CYCLE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (taken_edge[lane] >= 0) begin
          in_data[lane] <= item(2'd2, 1'b0, 32'h0, 24'h0);
          in_valid[lane] <= 1'b1;
        end
      end
      $display("XCHECK end-of-build markers offered at clk edge %0d", core_edge);
    end
  end

  always @(negedge clk) begin
    if (released && core_edge >= 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        watch(lane, in_ready[lane], core_edge, CORE_WINDOW, "clk");
        watch(4 + lane, out_valid[lane], core_edge, CORE_WINDOW, "clk");
        if (out_valid[lane] === 1'b1 && (^out_data[lane]) === 1'bx) begin
          unknown($sformatf("out%0d_data with out%0d_valid high", lane, lane), core_edge, "clk");
        end
      end
      for (int chain = 0; chain < 16; chain++) begin
        watch(8 + chain, scan_out[chain], core_edge, CORE_WINDOW, "clk");
      end
      watch(24, ring_scan_out, core_edge, CORE_WINDOW, "clk");
    end
  end

  // Sample the ring output mid-cycle
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edge++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edge >= 0) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        watch(25 + bit_index, ring_out[bit_index], ring_edge, RING_WINDOW, "ring_clk");
      end
    end
  end

  // Summarize after the run
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    #0.25;
    for (int index = 0; index < SIGNALS; index++) begin
      if (known_edge[index] < 0) begin
        errors++;
        $display("XCHECK ERROR %s never known", signal_name(index));
      end else if (known_edge[index] > 0) begin
        $display("XCHECK %s known from edge %0d", signal_name(index), known_edge[index]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (taken_edge[lane] < 0) begin
        errors++;
        $display("XCHECK ERROR lane %0d row offered after the resets was never taken", lane);
      end else if (taken_edge[lane] > CORE_WINDOW) begin
        errors++;
        $display("XCHECK ERROR lane %0d row taken at clk edge %0d, later than edge %0d", lane, taken_edge[lane], CORE_WINDOW);
      end
    end
    $display("XCHECK results seen on the lanes: %0d", results);
    $display("XCHECK RESULT errors %0d cycles %0d core window %0d ring window %0d", errors, RUN_CYCLES, CORE_WINDOW, RING_WINDOW);
    $finish;
  end

endmodule

// Landing buffer

module top_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [159:0] res_data,
  output logic         res_credit,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_token,
  output logic [159:0] head_data
);

  logic         landing_valid;
  logic [159:0] landing_data;
  logic         landing_token;
  logic         landing_enable;
  logic         landing_clk;
  logic [159:0] queue_data [3];
  logic [2:0]   queue_token;
  logic [1:0]   queue_count;
  logic         queue_full;
  logic         queue_empty;
  logic [2:0]   read_select;
  logic [2:0]   select_next;
  logic [2:0]   head_select;
  logic [1:0]   count_next;
  logic [1:0]   write_index;
  logic         queue_push;
  logic         queue_pop;
  logic [2:0]   queue_load;
  logic [2:0]   queue_clk;
  logic [3:0]   start_count;
  logic         start_credit;

  // Capture the bank pins unless the landing register must keep its result
  // The pins go straight to D and the clock gate makes the hold, because no logic may sit on the flight from the bank.
  assign queue_full = (queue_count == 2'd3);
  assign landing_enable = !landing_valid || !queue_full || pop || !rst_n;

  clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing_enable),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= res_valid;
    end
  end

  always_ff @(posedge landing_clk) begin
    landing_data <= res_data;
  end

  // Mark done tokens for the return crossbar
  assign landing_token = (landing_data[154:152] == 3'd4) || (landing_data[154:152] == 3'd5);

  // Serve the oldest result, from the queue before the landing register
  // A registered one-hot select, zero while the queue is empty, lets the head take a single AND-OR level.
  assign queue_empty = (queue_count == 2'd0);
  assign head_valid = !queue_empty || landing_valid;
  always_comb begin
    head_data = queue_empty ? landing_data : '0;
    head_token = queue_empty && landing_valid && landing_token;
    for (int i = 0; i < 3; i++) begin
      head_data = head_data | (head_select[i] ? queue_data[i] : '0);
      head_token = head_token | (head_select[i] && queue_token[i]);
    end
  end

  // Queue a landed result that does not leave at once and finds room
  // Each next value is prepared for both outcomes of the late pop, which then only selects.
  assign queue_pop = pop && !queue_empty;
  assign queue_push = pop ? (landing_valid && !queue_empty) : (landing_valid && !queue_full);

  always_comb begin
    if (queue_empty) begin
      count_next = {1'b0, landing_valid && !pop};
    end else if (pop) begin
      count_next = queue_count - {1'b0, !landing_valid};
    end else begin
      count_next = queue_count + {1'b0, landing_valid && !queue_full};
    end
  end

  assign select_next = queue_pop ? {read_select[1:0], read_select[2]} : read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      read_select <= 3'b001;
      head_select <= 3'b000;
      write_index <= 2'd0;
    end else begin
      queue_count <= count_next;
      read_select <= select_next;
      head_select <= (count_next != 2'd0) ? select_next : 3'b000;
      if (queue_push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
    end
  end

  // Write every landed result into the next entry, whether it is queued or not
  // A result that leaves at once is written too but not counted. This keeps the late pop off the data enables.
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic [159:0] data;
    logic         token;

    assign queue_load[i] = landing_valid && (write_index == 2'(i)) && (!queue_full || pop);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      data <= landing_data;
      token <= landing_token;
    end

    assign queue_data[i] = data;
    assign queue_token[i] = token;
  end

  // Grant the four landing credits after reset, then one per freed entry
  // The first pulse waits four cycles because a bank may hold its reset one cycle longer than the top.
  assign start_credit = (start_count >= 4'd4) && (start_count < 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= 4'd0;
      res_credit <= 1'b0;
    end else begin
      if (start_count != 4'd8) begin
        start_count <= start_count + 4'd1;
      end
      res_credit <= pop || start_credit;
    end
  end

endmodule

// Bank request queue

module bank_request_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [145:0] req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         req_credit,
  input  logic         initialized,
  output logic         head_valid,
  output logic [142:0] head_data,
  input  logic         take
);

  logic input_valid;
  logic [142:0] input_data;
  logic [142:0] request;
  logic [3:0] count;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic queue_empty;
  logic enqueue;
  logic dequeue;
  logic [142:0] entry [QUEUE_DEPTH];
  logic [142:0] oldest;
  logic credits_granted;
  logic [3:0] credits_owed;

  // Register the request pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  // Drop the tag bits that no result carries
  assign request = {req_data[145:136], req_data[132:0]};

  bank_gated_register #(.WIDTH(143)) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (req_valid),
    .d       (request),
    .q       (input_data)
  );

  // Offer the oldest request, bypassing the queue when it is empty
  assign queue_empty = count == 4'd0;
  assign head_valid = !queue_empty | input_valid;
  always_comb begin
    oldest = entry[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        oldest = entry[i];
      end
    end
  end

  assign head_data = queue_empty ? input_data : oldest;

  assign enqueue = input_valid & !(take & queue_empty);
  assign dequeue = take & !queue_empty;

  // Store the entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    bank_gated_register #(.WIDTH(143)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enqueue && write_pointer == 4'(i)),
      .d       (input_data),
      .q       (entry[i])
    );
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
    end else begin
      count <= count + 4'(enqueue) - 4'(dequeue);
      if (dequeue) begin
        read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      if (enqueue) begin
        write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
    end
  end

  // Return one credit a cycle, the full depth once the table is initialized
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_granted <= 1'b0;
      credits_owed <= 4'd0;
      req_credit <= 1'b0;
    end else begin
      credits_granted <= credits_granted | initialized;
      credits_owed <= credits_owed
                    + 4'(take)
                    + ((initialized & !credits_granted) ? 4'(QUEUE_DEPTH) : 4'd0)
                    - 4'(credits_owed != 4'd0);
      req_credit <= credits_owed != 4'd0;
    end
  end

endmodule

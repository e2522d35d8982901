// Bank result queue

module bank_result_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   reserve,
  input  logic [1:0]   release_count,
  input  logic [1:0]   result_count,
  input  logic [159:0] result_first,
  input  logic [159:0] result_second,
  output logic         room_one,
  output logic         room_two,
  input  logic         res_credit,
  output logic         res_valid,
  output logic [159:0] res_data
);

  localparam int DEPTH = 10;

  logic [3:0] room;
  logic [3:0] count;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [2:0] credits;
  logic from_queue;
  logic send;
  logic bypass;
  logic [1:0] enqueue_count;
  logic [159:0] enqueue_first;
  logic [159:0] entry [DEPTH];

  // Send one result a cycle while a landing credit is held
  assign from_queue = count != 4'd0;
  assign send = (credits != 3'd0) & (from_queue | (result_count != 2'd0));
  assign bypass = send & !from_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      credits <= 3'd0;
    end else begin
      res_valid <= send;
      credits <= credits + 3'(res_credit) - 3'(send);
    end
  end

  bank_gated_register #(.WIDTH(160)) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (send),
    .d       (from_queue ? entry[read_pointer] : result_first),
    .q       (res_data)
  );

  // Queue what is not sent at once
  assign enqueue_count = result_count - 2'(bypass);
  assign enqueue_first = bypass ? result_second : result_first;
  assign write_next = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bank_gated_register #(.WIDTH(160)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (((enqueue_count != 2'd0) && write_pointer == 4'(i)) || ((enqueue_count == 2'd2) && write_next == 4'(i))),
      .d       ((write_pointer == 4'(i)) ? enqueue_first : result_second),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
    end else begin
      count <= count + 4'(enqueue_count) - 4'(send & from_queue);
      if (send & from_queue) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      if (enqueue_count == 2'd1) begin
        write_pointer <= write_next;
      end else if (enqueue_count == 2'd2) begin
        write_pointer <= (write_next == 4'(DEPTH - 1)) ? 4'd0 : write_next + 4'd1;
      end
    end
  end

  // Keep the free entries net of the reservations of every request in flight. The issue
  // reservation arrives late, so every outcome is prepared and the reservation selects one.
  logic [3:0] room_base;

  assign room_base = room + 4'(release_count) - 4'(enqueue_count) + 4'(send & from_queue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room <= 4'(DEPTH);
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      case (reserve)
        2'd0: begin
          room <= room_base;
          room_one <= room_base >= 4'd1;
          room_two <= room_base >= 4'd2;
        end
        2'd1: begin
          room <= room_base - 4'd1;
          room_one <= room_base >= 4'd2;
          room_two <= room_base >= 4'd3;
        end
        default: begin
          room <= room_base - 4'd2;
          room_one <= room_base >= 4'd3;
          room_two <= room_base >= 4'd4;
        end
      endcase
    end
  end

endmodule

// Return crossbar

module top_return_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_token,
  input  logic [159:0] head_data [8],
  input  logic [3:0]   lane_free,
  input  logic         end_send,
  input  logic [2:0]   end_kind,
  output logic [7:0]   pop,
  output logic [7:0]   token_taken,
  output logic [3:0]   push,
  output logic [159:0] push_data [4]
);

  logic [2:0]       priority_bank;
  logic [2:0]       next_priority;
  logic [7:0]       earlier [8];
  logic [7:0]       result_valid;
  logic [3:0][3:0]  pair_count [8];
  logic [1:0][3:0]  quad_count [8];
  logic [3:0]       waiting [8];
  logic [3:0]       bank_rank [8];
  logic [3:0]       lane_rank [4];
  logic [4:0]       free_count;
  logic [7:0]       served;
  logic [7:0]       lane_select [4];

  // Merge two counts held as thermometer codes, saturating at four
  function automatic logic [3:0] merge(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] a;
    logic [4:0] b;
    logic [3:0] sum;
    a = {left, 1'b1};
    b = {right, 1'b1};
    for (int k = 1; k <= 4; k++) begin
      sum[k - 1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k - 1] = sum[k - 1] | (a[i] & b[k - i]);
      end
    end
    return sum;
  endfunction

  // Take done tokens out at once
  assign result_valid = head_valid & ~head_token;
  assign token_taken = head_token;

  // Count the waiting banks ahead of every bank from the rotating priority bank
  // Tokens count as waiting banks, so the late token decode stays off the count. A token ahead of a result can
  // then leave a lane unused for a cycle. The count is a tree of thermometer codes and not a binary sum, because
  // only the ranks below four matter and AND-OR levels are faster than adders.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        pair_count[b][p] = merge({3'b000, head_valid[2 * p] && earlier[b][2 * p]},
                                 {3'b000, head_valid[2 * p + 1] && earlier[b][2 * p + 1]});
      end
      for (int q = 0; q < 2; q++) begin
        quad_count[b][q] = merge(pair_count[b][2 * q], pair_count[b][2 * q + 1]);
      end
      waiting[b] = merge(quad_count[b][0], quad_count[b][1]);
      bank_rank[b][0] = !waiting[b][0];
      for (int n = 1; n < 4; n++) begin
        bank_rank[b][n] = waiting[b][n - 1] && !waiting[b][n];
      end
    end
  end

  // Rank the free lanes from lane 0, one-hot, and count them
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      int below;
      below = 0;
      for (int k = 0; k < j; k++) begin
        below = below + int'(lane_free[k]);
      end
      for (int n = 0; n < 4; n++) begin
        lane_rank[j][n] = lane_free[j] && (below == n);
      end
    end
    free_count = 5'b00000;
    free_count[int'(lane_free[0]) + int'(lane_free[1]) + int'(lane_free[2]) + int'(lane_free[3])] = 1'b1;
  end

  // Match the n-th waiting bank with the n-th free lane
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      served[b] = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        served[b] = served[b] | (free_count[k] && !waiting[b][k - 1]);
      end
      pop[b] = token_taken[b] || (result_valid[b] && served[b]);
    end
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 8; b++) begin
        lane_select[j][b] = result_valid[b] && ((lane_rank[j] & bank_rank[b]) != 4'b0000);
      end
      push[j] = (lane_select[j] != 8'h00) || ((j == 0) && end_send);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      push_data[j] = '0;
      for (int b = 0; b < 8; b++) begin
        push_data[j] = push_data[j] | (lane_select[j][b] ? head_data[b] : '0);
      end
    end
    if (end_send) begin
      push_data[0][154:152] = end_kind;
    end
  end

  // Rotate the priority by one bank every cycle
  // The masks of earlier banks are registered for the next priority bank, and the count starts from flops.
  assign next_priority = priority_bank + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_bank <= 3'd0;
      for (int b = 0; b < 8; b++) begin
        earlier[b] <= 8'(~(8'hff << b));
      end
    end else begin
      priority_bank <= next_priority;
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 8; i++) begin
          earlier[b][i] <= 3'(i - int'(next_priority)) < 3'(b - int'(next_priority));
        end
      end
    end
  end

endmodule

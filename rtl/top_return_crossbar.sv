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

  logic [2:0] priority_bank;
  logic [2:0] next_priority;
  logic [7:0] earlier [8];
  logic [7:0] result_valid;
  logic [2:0] bank_rank [8];
  logic [1:0] lane_rank [4];
  logic [7:0] lane_select [4];

  // Take done tokens out at once
  assign result_valid = head_valid & ~head_token;
  assign token_taken = head_token;

  // Rank the waiting banks from the rotating priority bank
  // The masks of earlier banks are registered for the next priority bank, and the ranking starts from flops.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rank[b] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        bank_rank[b] = bank_rank[b] + {2'b00, result_valid[i] && earlier[b][i]};
      end
    end
  end

  // Rank the free lanes from lane 0
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_rank[j] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        lane_rank[j] = lane_rank[j] + {1'b0, lane_free[k] && (k < j)};
      end
    end
  end

  // Match the n-th waiting bank with the n-th free lane
  always_comb begin
    pop = token_taken;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 8; b++) begin
        lane_select[j][b] = result_valid[b] && lane_free[j] && (bank_rank[b] == {1'b0, lane_rank[j]});
        pop[b] = pop[b] | lane_select[j][b];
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

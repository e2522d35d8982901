// Request arbiter and credit counters

module top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] slot_valid [4],
  input  logic [2:0] slot_bank [8],
  input  logic [7:0] req_credit,
  input  logic       marker_send,
  output logic [1:0] grant [4],
  output logic [7:0] bank_select [8],
  output logic [7:0] bank_send,
  output logic       credit_all
);

  logic [7:0] credit_return;
  logic [3:0] credit_count [8];
  logic [7:0] credit_left;
  logic [7:0] credit_ready;
  logic [7:0] slot_wants [8];
  logic [3:0] lane_request [8];
  logic [3:0] lane_winner [8];
  logic [1:0] priority_lane;
  logic [1:0] next_priority;
  logic [3:0] ahead [4];

  // Register the credit pulses at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 8'h00;
    end else begin
      credit_return <= req_credit;
    end
  end

  // Count the free request-queue entries of every bank
  // A flag beside each counter says whether it holds a credit after this edge, and the arbitration reads the
  // flag alone. A returned credit is therefore granted one cycle after it is counted, which keeps the register
  // at the bank pins off the long path through the windows into the lane buffers.
  for (genvar b = 0; b < 8; b++) begin : g_credit
    assign credit_ready[b] = credit_left[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= 4'd0;
        credit_left[b] <= 1'b0;
      end else begin
        credit_count[b] <= credit_count[b] + {3'd0, credit_return[b]} - {3'd0, bank_send[b]};
        if (bank_send[b]) begin
          credit_left[b] <= (credit_count[b] > 4'd1) || ((credit_count[b] == 4'd1) && credit_return[b]);
        end else begin
          credit_left[b] <= (credit_count[b] != 4'd0) || credit_return[b];
        end
      end
    end
  end

  assign credit_all = &credit_ready;

  // Decode the bank of every valid slot
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      slot_wants[c] = 8'h00;
      slot_wants[c][slot_bank[c]] = slot_valid[c / 2][c % 2];
    end
  end

  // Collect the lanes that ask for each bank, at most one slot per lane
  // The older slot covers a younger row for the same bank, so the younger row passes only a row for another bank.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        lane_request[b][l] = credit_ready[b] && (slot_wants[2 * l][b] || slot_wants[2 * l + 1][b]);
      end
    end
  end

  // Pick one lane per bank, the first from the rotating priority lane
  // The masks of the lanes ahead of each lane are registered for the next priority lane.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        lane_winner[b][l] = lane_request[b][l] && ((lane_request[b] & ahead[l]) == 4'b0000);
      end
    end
  end

  assign next_priority = priority_lane + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= 2'd0;
      for (int l = 0; l < 4; l++) begin
        ahead[l] <= 4'(~(4'hf << l));
      end
    end else begin
      priority_lane <= next_priority;
      for (int l = 0; l < 4; l++) begin
        for (int m = 0; m < 4; m++) begin
          ahead[l][m] <= 2'(m - int'(next_priority)) < 2'(l - int'(next_priority));
        end
      end
    end
  end

  // Return the grants to the windows and a one-hot select of lane and slot to the crossbar
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = 2'b00;
    end
    for (int b = 0; b < 8; b++) begin
      bank_send[b] = marker_send || (lane_winner[b] != 4'b0000);
      for (int l = 0; l < 4; l++) begin
        bank_select[b][2 * l] = lane_winner[b][l] && slot_wants[2 * l][b];
        bank_select[b][2 * l + 1] = lane_winner[b][l] && !slot_wants[2 * l][b];
        grant[l][0] = grant[l][0] || bank_select[b][2 * l];
        grant[l][1] = grant[l][1] || bank_select[b][2 * l + 1];
      end
    end
  end

endmodule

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
  logic [7:0] credit_ready;
  logic [1:0] eligible [4];
  logic [3:0] lane_request [8];
  logic [3:0] lane_winner [8];
  logic [1:0] priority_lane;

  // Register the credit pulses at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 8'h00;
    end else begin
      credit_return <= req_credit;
    end
  end

  // Count the free request-queue entries of every bank
  for (genvar b = 0; b < 8; b++) begin : g_credit
    assign credit_ready[b] = (credit_count[b] != 4'd0) || credit_return[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[b] <= 4'd0;
      end else begin
        credit_count[b] <= credit_count[b] + {3'd0, credit_return[b]} - {3'd0, bank_send[b]};
      end
    end
  end

  assign credit_all = &credit_ready;

  // Let the younger row of a lane pass only a row for another bank
  for (genvar l = 0; l < 4; l++) begin : g_eligible
    assign eligible[l][0] = slot_valid[l][0];
    assign eligible[l][1] = slot_valid[l][1] && (slot_bank[2 * l + 1] != slot_bank[2 * l]);
  end

  // Collect the lanes that ask for each bank, at most one slot per lane
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        lane_request[b][l] = credit_ready[b] && ((eligible[l][0] && (slot_bank[2 * l] == 3'(b))) || (eligible[l][1] && (slot_bank[2 * l + 1] == 3'(b))));
      end
    end
  end

  // Pick one lane per bank, starting at the rotating priority lane
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_winner[b] = 4'b0000;
      for (int k = 3; k >= 0; k--) begin
        if (lane_request[b][(int'(priority_lane) + k) % 4]) begin
          lane_winner[b] = 4'b0000;
          lane_winner[b][(int'(priority_lane) + k) % 4] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= 2'd0;
    end else begin
      priority_lane <= priority_lane + 2'd1;
    end
  end

  // Return the grants to the windows and a one-hot select of lane and slot to the crossbar
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = 2'b00;
    end
    for (int b = 0; b < 8; b++) begin
      bank_send[b] = marker_send || (lane_winner[b] != 4'b0000);
      bank_select[b] = 8'h00;
      for (int l = 0; l < 4; l++) begin
        if (lane_winner[b][l] && eligible[l][0] && (slot_bank[2 * l] == 3'(b))) begin
          grant[l][0] = 1'b1;
          bank_select[b][2 * l] = 1'b1;
        end else if (lane_winner[b][l]) begin
          grant[l][1] = 1'b1;
          bank_select[b][2 * l + 1] = 1'b1;
        end
      end
    end
  end

endmodule

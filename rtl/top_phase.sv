// Lane phase control

module top_phase (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   head_valid,
  input  logic [135:0] head_data [4],
  input  logic [3:0]   head_lost,
  input  logic [3:0]   room,
  input  logic [3:0]   lane_empty,
  input  logic         credit_all,
  input  logic         seed_ready,
  input  logic         build_left,
  input  logic         join_left,
  output logic [3:0]   pop,
  output logic [3:0]   issue,
  output logic         marker_send,
  output logic [1:0]   marker_phase,
  output logic         apply,
  output logic         at_gate,
  output logic [15:0]  dropped
);

  typedef enum logic [2:0] {
    Gate,
    Build,
    BuildHold,
    Probe,
    ProbeHold
  } phase_t;

  localparam logic [1:0] BuildRow = 2'd0;
  localparam logic [1:0] ProbeRow = 2'd1;
  localparam logic [1:0] EndOfBuild = 2'd2;
  localparam logic [1:0] EndOfProbe = 2'd3;

  phase_t     phase;
  logic [1:0] item_phase [4];
  logic [3:0] join_start;
  logic [7:0] join_number [4];
  logic [3:0] at_marker;
  logic [3:0] behind;
  logic [3:0] drop;
  logic       all_start;
  logic       numbers_equal;
  logic       open_gate;
  logic [2:0] drop_count;
  logic [2:0] drop_count_q;

  // Decode the item at the head of every lane
  for (genvar l = 0; l < 4; l++) begin : g_head
    assign item_phase[l] = head_data[l][129:128];
    assign join_start[l] = head_valid[l] && !head_lost[l] && !item_phase[l][0] && head_data[l][56];
    assign join_number[l] = head_data[l][71:64];
  end

  // Open the gate on equal join numbers and an applied seed
  assign all_start = &join_start;
  assign numbers_equal = (join_number[0] == join_number[1]) && (join_number[0] == join_number[2]) && (join_number[0] == join_number[3]);
  assign open_gate = (phase == Gate) && all_start && numbers_equal && seed_ready;
  assign apply = open_gate;

  // Find the lanes whose join number is behind another lane's
  // A difference of exactly 128 counts as behind on both sides, and both lanes drop their starts.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      behind[l] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        logic [7:0] distance;
        distance = join_number[m] - join_number[l];
        if ((distance != 8'd0) && (distance <= 8'd128)) begin
          behind[l] = 1'b1;
        end
      end
    end
  end

  // Align the markers of all four lanes behind empty hash stages and windows
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      at_marker[l] = head_valid[l] && (item_phase[l] == ((phase == Probe) ? EndOfProbe : EndOfBuild));
    end
  end

  assign marker_send = ((phase == Build) || (phase == Probe)) && (&at_marker) && (&lane_empty) && credit_all;
  assign marker_phase = (phase == Probe) ? EndOfProbe : EndOfBuild;

  // Issue, hold or drop the head item of every lane
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      issue[l] = 1'b0;
      drop[l] = 1'b0;
      case (phase)
        Gate: begin
          drop[l] = head_valid[l] && (!join_start[l] || (all_start && behind[l]));
        end
        Build: begin
          issue[l] = head_valid[l] && (item_phase[l] == BuildRow) && room[l];
          drop[l] = head_valid[l] && item_phase[l][0];
        end
        Probe: begin
          issue[l] = head_valid[l] && (item_phase[l] == ProbeRow) && room[l];
          drop[l] = head_valid[l] && !item_phase[l][0];
        end
        default: begin
        end
      endcase
      pop[l] = issue[l] || drop[l] || marker_send;
    end
  end

  // Step the phase that all four lanes share
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Gate;
    end else begin
      unique case (phase)
        Gate: begin
          if (open_gate) begin
            phase <= Build;
          end
        end
        Build: begin
          if (marker_send) begin
            phase <= BuildHold;
          end
        end
        BuildHold: begin
          if (build_left) begin
            phase <= Probe;
          end
        end
        Probe: begin
          if (marker_send) begin
            phase <= ProbeHold;
          end
        end
        ProbeHold: begin
          if (join_left) begin
            phase <= Gate;
          end
        end
      endcase
    end
  end

  assign at_gate = (phase == Gate);

  // Count the dropped items, wrapping at 16 bits
  // The count of each cycle is registered first to keep the adder off the head decode, which delays the status by one cycle.
  always_comb begin
    drop_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      drop_count = drop_count + {2'b00, drop[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= 3'd0;
      dropped <= 16'd0;
    end else begin
      drop_count_q <= drop_count;
      dropped <= dropped + {13'd0, drop_count_q};
    end
  end

endmodule

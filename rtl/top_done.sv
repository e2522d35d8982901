// Done tokens and end results

module top_done (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] token_taken,
  input  logic [7:0] token_join,
  input  logic       return_empty,
  input  logic       lane_valid,
  output logic       end_send,
  output logic [2:0] end_kind,
  output logic       build_left,
  output logic       join_left,
  output logic [7:0] joins
);

  localparam logic [2:0] EndOfBuild = 3'd4;
  localparam logic [2:0] EndOfJoin = 3'd5;

  logic [7:0] build_done;
  logic [7:0] join_done;
  logic       end_pending;
  logic       end_join;
  logic       end_left;

  // Send an end result once every bank is done and the return side has drained
  assign end_send = !end_pending && return_empty && ((&build_done) || (&join_done));
  assign end_kind = (&join_done) ? EndOfJoin : EndOfBuild;

  // Watch result lane 0 until the end result has left the unit
  assign end_left = end_pending && !lane_valid;
  assign build_left = end_left && !end_join;
  assign join_left = end_left && end_join;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_done <= 8'h00;
      join_done <= 8'h00;
      end_pending <= 1'b0;
      end_join <= 1'b0;
      joins <= 8'd0;
    end else begin
      if (end_send && !(&join_done)) begin
        build_done <= 8'h00;
      end else begin
        build_done <= build_done | (token_taken & ~token_join);
      end
      if (end_send && (&join_done)) begin
        join_done <= 8'h00;
      end else begin
        join_done <= join_done | (token_taken & token_join);
      end
      if (end_send) begin
        end_pending <= 1'b1;
        end_join <= &join_done;
      end else if (end_left) begin
        end_pending <= 1'b0;
      end
      if (join_left) begin
        joins <= joins + 8'd1;
      end
    end
  end

endmodule

// Bank status counters

module bank_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        add_build,
  input  logic        add_overflow,
  input  logic        add_probe,
  input  logic [1:0]  add_matched,
  input  logic [1:0]  add_unmatched,
  input  logic [1:0]  add_corrected,
  input  logic [1:0]  add_uncorrectable,
  output logic [15:0] count_builds,
  output logic [15:0] count_overflows,
  output logic [15:0] count_probes,
  output logic [15:0] count_matches,
  output logic [15:0] count_unmatched,
  output logic [15:0] count_corrected,
  output logic [15:0] count_uncorrectable,
  output logic        flag_overflow
);

  // Count and wrap; the clear command returns every counter and the sticky flag to zero
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count_builds <= 16'd0;
      count_overflows <= 16'd0;
      count_probes <= 16'd0;
      count_matches <= 16'd0;
      count_unmatched <= 16'd0;
      count_corrected <= 16'd0;
      count_uncorrectable <= 16'd0;
      flag_overflow <= 1'b0;
    end else begin
      count_builds <= count_builds + 16'(add_build);
      count_overflows <= count_overflows + 16'(add_overflow);
      count_probes <= count_probes + 16'(add_probe);
      count_matches <= count_matches + 16'(add_matched);
      count_unmatched <= count_unmatched + 16'(add_unmatched);
      count_corrected <= count_corrected + 16'(add_corrected);
      count_uncorrectable <= count_uncorrectable + 16'(add_uncorrectable);
      flag_overflow <= flag_overflow | add_overflow;
    end
  end

endmodule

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

  logic build;
  logic overflow;
  logic probe;
  logic [1:0] matched;
  logic [1:0] unmatched;
  logic [1:0] corrected;
  logic [1:0] uncorrectable;

  // Register the increments, so the decoders do not reach the counter carries
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      build <= 1'b0;
      overflow <= 1'b0;
      probe <= 1'b0;
      matched <= 2'd0;
      unmatched <= 2'd0;
      corrected <= 2'd0;
      uncorrectable <= 2'd0;
    end else begin
      build <= add_build;
      overflow <= add_overflow;
      probe <= add_probe;
      matched <= add_matched;
      unmatched <= add_unmatched;
      corrected <= add_corrected;
      uncorrectable <= add_uncorrectable;
    end
  end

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
      count_builds <= count_builds + 16'(build);
      count_overflows <= count_overflows + 16'(overflow);
      count_probes <= count_probes + 16'(probe);
      count_matches <= count_matches + 16'(matched);
      count_unmatched <= count_unmatched + 16'(unmatched);
      count_corrected <= count_corrected + 16'(corrected);
      count_uncorrectable <= count_uncorrectable + 16'(uncorrectable);
      flag_overflow <= flag_overflow | overflow;
    end
  end

endmodule

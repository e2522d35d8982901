// Layout revision ties

module ring_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Place a tie-high and a tie-low cell for every bit
  // Both cells stay in the layout, so a metal change can move a bit onto the other cell of its pair.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H(high[index])
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L(low[index])
    );

    assign revision[index] = VALUE[index] ? high[index] : low[index];
  end

endmodule

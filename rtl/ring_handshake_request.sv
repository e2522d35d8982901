// Ring-side handshake request

module ring_handshake_request (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic start,
  input  logic demand,
  input  logic acknowledge,
  output logic request,
  output logic launch,
  output logic taken,
  output logic busy
);

  logic pending;
  logic acknowledge_sync;

  // Synchronize the acknowledge
  sync_bit u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Launch only from idle, after the previous acknowledge has dropped
  assign launch = !request && !acknowledge_sync && (pending || demand);
  assign taken = request && acknowledge_sync;
  assign busy = pending || request || acknowledge_sync;

  // Hold a start that arrives while a transfer is under way
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      pending <= 1'b0;
    else if (start)
      pending <= 1'b1;
    else if (launch)
      pending <= 1'b0;
  end

  // Raise the request until the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

endmodule

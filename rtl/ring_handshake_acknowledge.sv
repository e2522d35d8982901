// Core-side handshake acknowledge

module ring_handshake_acknowledge (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic take,
  output logic acknowledge
);

  logic request_sync;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // Take once per request, then follow it back down
  assign take = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

endmodule

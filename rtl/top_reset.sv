// Reset synchronizers and distribution

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       port_rst_n,
  output logic       track_rst_n,
  output logic       top_rst_n,
  output logic       top_ring_rst_n,
  output logic [7:0] bank_rst_n,
  output logic [7:0] bank_ring_rst_n
);

  logic       core_synced;
  logic       ring_synced;
  logic       ring_core_synced;
  logic       track_register;
  logic       core_register;
  logic [7:0] bank_register;
  logic [7:0] bank_ring_register;

  // Synchronize each reset pin in its own domain
  sync_bit u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_synced)
  );

  sync_bit u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_synced)
  );

  // Take the ring reset into clk as well, for the lanes' join tracking
  sync_bit u_ring_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_core_synced)
  );

  // Clear the lane handshakes and the top ring node straight from the synchronizers
  // They act one edge before the registered resets, and no lane transfer meets logic in reset.
  assign port_rst_n = test_mode ? rst_n : core_synced;
  assign top_ring_rst_n = test_mode ? ring_rst_n : ring_synced;

  // Register one copy for the top core and one for every bank, all with equal latency
  always_ff @(posedge clk) begin
    core_register <= core_synced;
    bank_register <= {8{core_synced}};
  end

  // Clear the lanes' join tracking only while both resets are in effect
  // A core reset alone must leave it, so the rest of a join lost in the reset is known after it. The unit cannot
  // tell a power-up from a core reset, so both resets together stand for power-up.
  always_ff @(posedge clk) begin
    track_register <= core_synced || ring_core_synced;
  end

  always_ff @(posedge ring_clk) begin
    bank_ring_register <= {8{ring_synced}};
  end

  // Bypass synchronizers and registers in test mode
  assign top_rst_n = test_mode ? rst_n : core_register;
  assign track_rst_n = test_mode ? (rst_n || ring_rst_n) : track_register;
  assign bank_rst_n = test_mode ? {8{rst_n}} : bank_register;
  assign bank_ring_rst_n = test_mode ? {8{ring_rst_n}} : bank_ring_register;

endmodule

// Reset synchronizers and distribution

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       top_rst_n,
  output logic       top_ring_rst_n,
  output logic [7:0] bank_rst_n,
  output logic [7:0] bank_ring_rst_n
);

  logic core_synced;
  logic ring_synced;
  logic core_source;
  logic ring_source;
  logic ring_register;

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

  // Bypass the synchronizers in test mode
  assign core_source = test_mode ? rst_n : core_synced;
  assign ring_source = test_mode ? ring_rst_n : ring_synced;

  // Register one copy for the top and one for every bank, so all see the same latency
  always_ff @(posedge clk) begin
    top_rst_n <= core_source;
    bank_rst_n <= {8{core_source}};
  end

  always_ff @(posedge ring_clk) begin
    ring_register <= ring_source;
    bank_ring_rst_n <= {8{ring_source}};
  end

  // Reset the top ring node from the first edge at which the pin is low
  // The synchronized copy stays low for two more edges after the pin rises, so only it times the release.
  assign top_ring_rst_n = ring_register && ring_rst_n;

endmodule

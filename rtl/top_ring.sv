// Top ring node

module top_ring #(
  parameter logic [7:0] REVISION = 8'h00
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_to_banks,
  input  logic [7:0]  ring_from_banks,
  output logic [7:0]  ring_out,
  input  logic        fetch_request,
  output logic        offer_valid,
  output logic [31:0] offer_seed,
  output logic        offer_busy,
  input  logic [31:0] applied_seed,
  input  logic [15:0] dropped,
  input  logic [7:0]  joins,
  input  logic        at_gate,
  input  logic        seed_fetched
);

  localparam int STATUS_BITS = 58;

  logic [7:0]             address;
  logic                   write_strobe;
  logic [7:0]             read_data;
  logic [7:0]             revision;
  logic [31:0]            seed;
  logic                   seed_write;
  logic                   seed_clk;
  logic                   fetch_sync;
  logic                   offer_start;
  logic                   offer_request;
  logic                   offer_launch;
  logic                   offer_pending;
  logic                   offer_acknowledge;
  logic                   offer_take;
  logic [31:0]            offer_hold;
  logic                   offer_hold_clk;
  logic                   offer_seed_clk;
  logic                   snapshot_start;
  logic                   snapshot_request;
  logic                   snapshot_taken;
  logic                   snapshot_busy;
  logic                   snapshot_acknowledge;
  logic                   snapshot_take;
  logic [STATUS_BITS-1:0] status_hold;
  logic                   status_hold_clk;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_copy_clk;
  logic [7:0]             seed_byte;
  logic [7:0]             status_byte;
  logic                   status_addressed;

  // Frame handling
  ring_frame #(
    .TOP_NODE(1'b1)
  ) u_frame (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_to_banks),
    .address(address),
    .write_strobe(write_strobe),
    .read_data(read_data)
  );

  // Register the ring output after bank 7
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out <= 8'h00;
    else
      ring_out <= ring_from_banks;
  end

  // Seed bytes
  assign seed_write = write_strobe && address[7:2] == 6'd0;

  clock_gate u_seed_gate (
    .clk(ring_clk),
    .enable(seed_write || !ring_rst_n),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!ring_rst_n)
      seed <= 32'd0;
    else begin
      case (address[1:0])
        2'd0: seed[7:0] <= ring_in;
        2'd1: seed[15:8] <= ring_in;
        2'd2: seed[23:16] <= ring_in;
        default: seed[31:24] <= ring_in;
      endcase
    end
  end

  // Offer the seed on an update write or a fetch request
  assign offer_start = write_strobe && address == 8'h04 && ring_in[0];

  sync_bit u_fetch_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(fetch_request),
    .q(fetch_sync)
  );

  ring_handshake_request u_offer_request (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(offer_start),
    .demand(fetch_sync),
    .acknowledge(offer_acknowledge),
    .request(offer_request),
    .launch(offer_launch),
    /* verilator lint_off PINCONNECTEMPTY */
    .taken(),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy(offer_pending)
  );

  // Hold the offered seed apart from the seed bytes, so seed writes and a ring reset never disturb an offer
  clock_gate u_offer_hold_gate (
    .clk(ring_clk),
    .enable(offer_launch),
    .test_enable(scan_en),
    .gated_clk(offer_hold_clk)
  );

  always_ff @(posedge offer_hold_clk) begin
    offer_hold <= seed;
  end

  // Take the offer in the core
  ring_handshake_acknowledge u_offer_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .request(offer_request),
    .take(offer_take),
    .acknowledge(offer_acknowledge)
  );

  assign offer_busy = offer_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      offer_valid <= 1'b0;
    else
      offer_valid <= offer_take;
  end

  clock_gate u_offer_seed_gate (
    .clk(clk),
    .enable(offer_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(offer_seed_clk)
  );

  always_ff @(posedge offer_seed_clk) begin
    if (!rst_n)
      offer_seed <= 32'd0;
    else
      offer_seed <= offer_hold;
  end

  // Snapshot transfer, ring side
  assign snapshot_start = write_strobe && address == 8'h05 && ring_in[0];

  ring_handshake_request u_snapshot_request (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(snapshot_start),
    .demand(1'b0),
    .acknowledge(snapshot_acknowledge),
    .request(snapshot_request),
    /* verilator lint_off PINCONNECTEMPTY */
    .launch(),
    /* verilator lint_on PINCONNECTEMPTY */
    .taken(snapshot_taken),
    .busy(snapshot_busy)
  );

  // Snapshot transfer, core side
  ring_handshake_acknowledge u_snapshot_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .request(snapshot_request),
    .take(snapshot_take),
    .acknowledge(snapshot_acknowledge)
  );

  // Capture the status into the holding register
  clock_gate u_status_hold_gate (
    .clk(clk),
    .enable(snapshot_take),
    .test_enable(scan_en),
    .gated_clk(status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= {seed_fetched, at_gate, joins, dropped, applied_seed};
  end

  // Copy the holding register once the acknowledge is seen
  clock_gate u_status_copy_gate (
    .clk(ring_clk),
    .enable(snapshot_taken || !ring_rst_n),
    .test_enable(scan_en),
    .gated_clk(status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!ring_rst_n)
      status_copy <= '0;
    else
      status_copy <= status_hold;
  end

  // Layout revision
  ring_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Read the addressed register
  assign seed_byte = 8'(seed >> {address[1:0], 3'b000});
  assign status_byte = 8'({6'd0, status_copy} >> {address[2:0], 3'b000});

  assign status_addressed = address[7:3] == 5'b00010;

  always_comb begin
    read_data = 8'h00;
    case (address)
      8'h00, 8'h01, 8'h02, 8'h03: read_data = seed_byte;
      8'h04: read_data = {7'd0, offer_pending};
      8'h05: read_data = {7'd0, snapshot_busy};
      8'h1F: read_data = revision;
      default: begin
        if (status_addressed)
          read_data = status_byte;
      end
    endcase
  end

endmodule

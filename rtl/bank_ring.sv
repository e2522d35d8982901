// Bank ring node

module bank_ring #(
  parameter logic [7:0] REVISION = 8'h00
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        command_valid,
  output logic        command_arm,
  output logic        command_clear,
  output logic        inject_match,
  output logic        inject_two,
  output logic [7:0]  inject_bit0,
  output logic [7:0]  inject_bit1,
  input  logic [15:0] count_builds,
  input  logic [15:0] count_overflows,
  input  logic [15:0] count_probes,
  input  logic [15:0] count_matches,
  input  logic [15:0] count_unmatched,
  input  logic [15:0] count_corrected,
  input  logic [15:0] count_uncorrectable,
  input  logic        flag_overflow,
  input  logic        flag_initialized,
  input  logic        flag_armed
);

  localparam int STATUS_BITS = 115;
  localparam int COMMAND_BITS = 20;

  logic [7:0]              address;
  logic                    write_strobe;
  logic [7:0]              read_data;
  logic [7:0]              revision;
  logic [7:0]              register_bit0;
  logic [7:0]              register_bit1;
  logic                    register_match;
  logic                    register_two;
  logic                    command_start;
  logic                    command_arm_pending;
  logic                    command_clear_pending;
  logic                    command_request;
  logic                    command_launch;
  logic                    command_busy;
  logic                    command_acknowledge;
  logic                    command_take;
  logic [COMMAND_BITS-1:0] command_hold;
  logic                    command_hold_clk;
  logic                    command_field_clk;
  logic                    snapshot_start;
  logic                    snapshot_request;
  logic                    snapshot_taken;
  logic                    snapshot_busy;
  logic                    snapshot_acknowledge;
  logic                    snapshot_take;
  logic [STATUS_BITS-1:0]  status_hold;
  logic                    status_hold_clk;
  logic [STATUS_BITS-1:0]  status_copy;
  logic                    status_copy_clk;
  logic [7:0]              status_byte;
  logic                    status_addressed;

  // Frame handling
  ring_frame #(
    .TOP_NODE(1'b0)
  ) u_frame (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .address(address),
    .write_strobe(write_strobe),
    .read_data(read_data)
  );

  // Injection registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      register_bit0 <= 8'd0;
      register_bit1 <= 8'd0;
      register_match <= 1'b0;
      register_two <= 1'b0;
    end else if (write_strobe) begin
      if (address == 8'h00)
        register_bit0 <= ring_in;
      if (address == 8'h01)
        register_bit1 <= ring_in;
      if (address == 8'h02) begin
        register_match <= ring_in[0];
        register_two <= ring_in[1];
      end
    end
  end

  // Collect command bits until the transfer launches
  assign command_start = write_strobe && address == 8'h03 && ring_in[1:0] != 2'b00;
  assign snapshot_start = write_strobe && address == 8'h04 && ring_in[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_arm_pending <= 1'b0;
      command_clear_pending <= 1'b0;
    end else if (command_start) begin
      command_arm_pending <= ring_in[0] || (command_arm_pending && !command_launch);
      command_clear_pending <= ring_in[1] || (command_clear_pending && !command_launch);
    end else if (command_launch) begin
      command_arm_pending <= 1'b0;
      command_clear_pending <= 1'b0;
    end
  end

  // Command transfer, ring side
  ring_handshake_request u_command_request (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(command_start),
    .demand(1'b0),
    .acknowledge(command_acknowledge),
    .request(command_request),
    .launch(command_launch),
    /* verilator lint_off PINCONNECTEMPTY */
    .taken(),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy(command_busy)
  );

  // Hold the command fields while the request is up
  clock_gate u_command_hold_gate (
    .clk(ring_clk),
    .enable(command_launch),
    .test_enable(scan_en),
    .gated_clk(command_hold_clk)
  );

  // A ring reset leaves the held fields alone, so a request that it withdraws is never seen with changing data
  always_ff @(posedge command_hold_clk) begin
    command_hold <= {command_arm_pending, command_clear_pending, register_match, register_two, register_bit1, register_bit0};
  end

  // Command transfer, core side
  ring_handshake_acknowledge u_command_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .request(command_request),
    .take(command_take),
    .acknowledge(command_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= command_take;
  end

  // Capture the command fields
  clock_gate u_command_field_gate (
    .clk(clk),
    .enable(command_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(command_field_clk)
  );

  always_ff @(posedge command_field_clk) begin
    if (!rst_n) begin
      command_arm <= 1'b0;
      command_clear <= 1'b0;
      inject_match <= 1'b0;
      inject_two <= 1'b0;
      inject_bit1 <= 8'd0;
      inject_bit0 <= 8'd0;
    end else begin
      command_arm <= command_hold[19];
      command_clear <= command_hold[18];
      inject_match <= command_hold[17];
      inject_two <= command_hold[16];
      inject_bit1 <= command_hold[15:8];
      inject_bit0 <= command_hold[7:0];
    end
  end

  // Snapshot transfer, ring side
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
    status_hold <= {flag_armed, flag_initialized, flag_overflow, count_uncorrectable, count_corrected,
                    count_unmatched, count_matches, count_probes, count_overflows, count_builds};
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
  assign status_byte = 8'({5'd0, status_copy} >> {address[3:0], 3'b000});

  assign status_addressed = address[7:4] == 4'h1 && address[3:0] != 4'hF;

  always_comb begin
    read_data = 8'h00;
    case (address)
      8'h00: read_data = register_bit0;
      8'h01: read_data = register_bit1;
      8'h02: read_data = {6'd0, register_two, register_match};
      8'h03: read_data = {7'd0, command_busy};
      8'h04: read_data = {7'd0, snapshot_busy};
      8'h1F: read_data = revision;
      default: begin
        if (status_addressed)
          read_data = status_byte;
      end
    endcase
  end

endmodule

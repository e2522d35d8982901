// Request crossbar and bank output registers

module top_request_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [145:0] slot_request [8],
  input  logic [7:0]   bank_select [8],
  input  logic [7:0]   bank_send,
  input  logic         marker_send,
  input  logic [1:0]   marker_phase,
  output logic [7:0]   req_valid,
  output logic [145:0] req_data [8]
);

  logic [145:0] marker_request;
  logic [145:0] selected [8];
  logic [7:0]   bank_clk;

  // Send markers with every field but the phase zero
  always_comb begin
    marker_request = '0;
    marker_request[129:128] = marker_phase;
  end

  // Select the granted row of every bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      selected[b] = marker_send ? marker_request : '0;
      for (int c = 0; c < 8; c++) begin
        selected[b] = selected[b] | (bank_select[b][c] ? slot_request[c] : '0);
      end
    end
  end

  // Drive the bank pins straight from these registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'h00;
    end else begin
      req_valid <= bank_send;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_send[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    logic [145:0] data;

    always_ff @(posedge bank_clk[b]) begin
      data <= selected[b];
    end

    assign req_data[b] = data;
  end

endmodule

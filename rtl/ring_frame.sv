// Ring frame node

module ring_frame #(
  parameter bit TOP_NODE = 1'b0
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic [7:0] address,
  output logic       write_strobe,
  input  logic [7:0] read_data
);

  localparam logic [2:0] BYTE_COMMAND = 3'd0;
  localparam logic [2:0] BYTE_NODE = 3'd1;
  localparam logic [2:0] BYTE_HOP = 3'd2;
  localparam logic [2:0] BYTE_ADDRESS = 3'd3;
  localparam logic [2:0] BYTE_DATA = 3'd4;
  localparam logic [2:0] BYTE_STATUS = 3'd5;

  logic [2:0] position;
  logic       access;
  logic       write;
  logic [7:0] node;
  logic       selected;
  logic [7:0] number;

  // Track the byte position, zero outside a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      position <= BYTE_COMMAND;
    else if (position == BYTE_STATUS)
      position <= BYTE_COMMAND;
    else if (position == BYTE_COMMAND && !ring_in[7])
      position <= BYTE_COMMAND;
    else
      position <= position + 3'd1;
  end

  // Keep the frame fields
  always_ff @(posedge ring_clk) begin
    if (position == BYTE_COMMAND) begin
      access <= ring_in[7:1] == 7'b1000000;
      write <= ring_in[0];
    end
    if (position == BYTE_NODE)
      node <= ring_in;
    if (position == BYTE_HOP)
      selected <= access && node == number;
    if (position == BYTE_ADDRESS)
      address <= ring_in;
  end

  // Take the node number from the hop count, except at the top
  assign number = TOP_NODE ? 8'h00 : ring_in;

  assign write_strobe = position == BYTE_DATA && selected && write;

  // Forward every byte one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out <= 8'h00;
    else if (position == BYTE_HOP && access)
      ring_out <= ring_in + 8'd1;
    else if (position == BYTE_DATA && selected && !write)
      ring_out <= read_data;
    else if (position == BYTE_STATUS && selected)
      ring_out <= ring_in | 8'h01;
    else
      ring_out <= ring_in;
  end

endmodule

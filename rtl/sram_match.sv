// Match word SRAM wrapper

module sram_match (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [38:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [38:0] write_data
);

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Hold both ports idle during scan shift, and write the unused upper bits as zero
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  ({25'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = macro_read_data[38:0];

endmodule

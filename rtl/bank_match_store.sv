// Match word store

module bank_match_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  // word read, registered on the SRAM pins
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_word,
  // update or scan read, one stage ahead of the merge
  input  logic        update_valid,
  input  logic        update_scan,
  input  logic [5:0]  update_word,
  input  logic [31:0] update_bits,
  // clear from the initialization or the scan
  input  logic        clear_valid,
  input  logic [5:0]  clear_word,
  // error injection
  input  logic        inject_enable,
  input  logic [38:0] inject_mask,
  output logic        inject_taken,
  // decoded word for the scan
  output logic [31:0] scan_bits,
  output logic        scan_corrected,
  output logic        scan_uncorrectable,
  // decode outcome of the merge stage
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  localparam logic [38:0] POISON = 39'h3;

  logic read_enable;
  logic [5:0] read_address;
  logic read_done;
  logic [38:0] read_data;
  logic [38:0] read_register;
  logic merge_valid;
  logic merge_scan;
  logic [5:0] merge_word;
  logic [31:0] merge_bits;
  logic [2:0] merge_forward;
  logic [2:0] forward_next;
  logic write_enable;
  logic [5:0] write_address;
  logic [38:0] write_data;
  logic history_valid;
  logic [5:0] history_address [2];
  logic [38:0] history_data [2];
  logic [38:0] merge_base;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] merge_decoded;
  // verilator lint_on UNUSEDSIGNAL
  logic merge_corrected;
  logic merge_uncorrectable;
  logic [38:0] merge_encoded;
  logic [38:0] merge_result;
  logic [38:0] clear_data;

  // Register the read port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= lookup_valid;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_address <= lookup_word;
    end
  end

  sram_match u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  bank_gated_register #(.WIDTH(39)) u_read_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_done),
    .d       (read_data),
    .q       (read_register)
  );

  // Pick the newest write in flight to the same word; the window reaches back to the
  // write that lands on the edge of this word's read, whose read data is not defined
  assign forward_next[0] = merge_valid && merge_word == update_word;
  assign forward_next[1] = !forward_next[0] && write_enable && write_address == update_word;
  assign forward_next[2] = !forward_next[0] && !forward_next[1] && history_valid && history_address[0] == update_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_scan <= 1'b0;
    end else begin
      merge_valid <= update_valid;
      merge_scan <= update_scan;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid | update_scan) begin
      merge_word <= update_word;
      merge_bits <= update_bits;
      merge_forward <= update_valid ? forward_next : 3'b000;
    end
  end

  // Decode, merge and encode
  always_comb begin
    if (merge_forward[0]) begin
      merge_base = write_data;
    end else if (merge_forward[1]) begin
      merge_base = history_data[0];
    end else if (merge_forward[2]) begin
      merge_base = history_data[1];
    end else begin
      merge_base = read_register;
    end
  end

  ecc_decoder #(.DATA_WIDTH(32)) u_decoder (
    .codeword       (merge_base),
    .corrected_word (merge_decoded),
    .corrected      (merge_corrected),
    .uncorrectable  (merge_uncorrectable)
  );

  ecc_encoder #(.DATA_WIDTH(32)) u_encoder (
    .data     (merge_decoded[31:0] | merge_bits),
    .codeword (merge_encoded)
  );

  // Keep a poisoned word poisoned, so its lost match state shows at the scan
  assign merge_result = merge_uncorrectable ? POISON : merge_encoded;
  assign clear_data = '0;

  assign inject_taken = inject_enable & (merge_valid | clear_valid);

  // Register the write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= merge_valid | clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      write_address <= merge_word;
      write_data <= merge_result ^ (inject_enable ? inject_mask : 39'd0);
    end else if (clear_valid) begin
      write_address <= clear_word;
      write_data <= clear_data ^ (inject_enable ? inject_mask : 39'd0);
    end
  end

  // Keep the two writes before the current one for forwarding
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    history_address[0] <= write_address;
    history_data[0] <= write_data;
    history_address[1] <= history_address[0];
    history_data[1] <= history_data[0];
  end

  // Hold the decoded word for the scan
  always_ff @(posedge clk) begin
    if (merge_scan) begin
      scan_bits <= merge_decoded[31:0];
      scan_corrected <= merge_corrected;
      scan_uncorrectable <= merge_uncorrectable;
    end
  end

  assign decode_corrected = (merge_valid | merge_scan) & merge_corrected;
  assign decode_uncorrectable = (merge_valid | merge_scan) & merge_uncorrectable;

endmodule

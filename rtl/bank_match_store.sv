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

  // A decoded word: {uncorrectable, corrected, data}
  logic read_enable;
  logic [5:0] read_address;
  logic read_done;
  logic [38:0] read_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] read_corrected_word;
  // verilator lint_on UNUSEDSIGNAL
  logic read_corrected;
  logic read_uncorrectable;
  logic [33:0] read_decoded;
  logic merge_valid;
  logic merge_scan;
  logic [5:0] merge_word;
  logic [31:0] merge_bits;
  logic [2:0] merge_forward;
  logic [2:0] forward_next;
  logic write_enable;
  logic [5:0] write_address;
  logic [38:0] write_data;
  logic [33:0] write_decoded;
  logic history_valid;
  logic [5:0] history_address;
  logic [33:0] history_decoded [2];
  logic [33:0] merge_base;
  logic [31:0] merge_data;
  logic [38:0] merge_encoded;
  logic [38:0] merge_result;
  logic [38:0] applied_mask;
  logic mask_single;
  logic mask_double;
  logic [38:0] poison_masked;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] poison_masked_word;
  // verilator lint_on UNUSEDSIGNAL
  logic poison_masked_corrected;
  logic poison_masked_uncorrectable;
  logic [33:0] next_decoded;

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

  // Decode the word on its way out of the SRAM, where the read path has time to spare
  ecc_decoder #(.DATA_WIDTH(32)) u_read_decoder (
    .codeword       (read_data),
    .corrected_word (read_corrected_word),
    .corrected      (read_corrected),
    .uncorrectable  (read_uncorrectable)
  );

  bank_gated_register #(.WIDTH(34)) u_read_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_done),
    .d       ({read_uncorrectable, read_corrected, read_corrected_word[31:0]}),
    .q       (read_decoded)
  );

  // Pick the newest write in flight to the same word; the window reaches back to the
  // write that lands on the edge of this word's read, whose read data is not defined
  assign forward_next[0] = merge_valid && merge_word == update_word;
  assign forward_next[1] = !forward_next[0] && write_enable && write_address == update_word;
  assign forward_next[2] = !forward_next[0] && !forward_next[1] && history_valid && history_address == update_word;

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

  // Merge and encode
  always_comb begin
    if (merge_forward[0]) begin
      merge_base = write_decoded;
    end else if (merge_forward[1]) begin
      merge_base = history_decoded[0];
    end else if (merge_forward[2]) begin
      merge_base = history_decoded[1];
    end else begin
      merge_base = read_decoded;
    end
  end

  assign merge_data = merge_base[31:0] | merge_bits;

  ecc_encoder #(.DATA_WIDTH(32)) u_encoder (
    .data     (merge_data),
    .codeword (merge_encoded)
  );

  // Keep a poisoned word poisoned, so its lost match state shows at the scan
  assign merge_result = merge_base[33] ? POISON : merge_encoded;

  assign inject_taken = inject_enable & (merge_valid | clear_valid);
  assign applied_mask = inject_enable ? inject_mask : 39'd0;

  // Work out how the written word will decode, so a forwarded write needs no decoder.
  // A clean word with one or two inverted bits decodes as corrected or uncorrectable;
  // the poisoned word with inverted bits is decoded ahead from the held mask.
  assign mask_double = (applied_mask & (applied_mask - 39'd1)) != 39'd0;
  assign mask_single = (applied_mask != 39'd0) & !mask_double;
  assign poison_masked = POISON ^ inject_mask;

  ecc_decoder #(.DATA_WIDTH(32)) u_poison_decoder (
    .codeword       (poison_masked),
    .corrected_word (poison_masked_word),
    .corrected      (poison_masked_corrected),
    .uncorrectable  (poison_masked_uncorrectable)
  );

  always_comb begin
    if (merge_valid & merge_base[33]) begin
      if (applied_mask != 39'd0) begin
        next_decoded = {poison_masked_uncorrectable, poison_masked_corrected, poison_masked_word[31:0]};
      end else begin
        next_decoded = {1'b1, 1'b0, 32'd0};
      end
    end else begin
      next_decoded = {mask_double, mask_single, merge_valid ? merge_data : 32'd0};
    end
  end

  // Register the write port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= merge_valid | clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid | clear_valid) begin
      write_address <= merge_valid ? merge_word : clear_word;
      write_data <= (merge_valid ? merge_result : 39'd0) ^ applied_mask;
      write_decoded <= next_decoded;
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
    history_address <= write_address;
    history_decoded[0] <= write_decoded;
    history_decoded[1] <= history_decoded[0];
  end

  // Hold the decoded word for the scan
  always_ff @(posedge clk) begin
    if (merge_scan) begin
      scan_bits <= merge_base[31:0];
      scan_corrected <= merge_base[32];
      scan_uncorrectable <= merge_base[33];
    end
  end

  assign decode_corrected = (merge_valid | merge_scan) & merge_base[32];
  assign decode_uncorrectable = (merge_valid | merge_scan) & merge_base[33];

endmodule

// Hash join bank

module hju_bank #(
  parameter int QUEUE_DEPTH = 12,
  parameter logic [7:0] REVISION = 8'h11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         req_valid,
  input  logic [145:0] req_data,
  output logic         req_credit,
  output logic         res_valid,
  output logic [159:0] res_data,
  input  logic         res_credit,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         ring_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ring_scan_out
);

  import bank_types::*;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;
  assign ring_scan_out = 1'b0;

  // Register the reset once more
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Ring node
  logic command_valid;
  logic command_arm;
  logic command_clear;
  logic inject_match;
  logic inject_two;
  logic [7:0] inject_bit0;
  logic [7:0] inject_bit1;
  logic [15:0] count_builds;
  logic [15:0] count_overflows;
  logic [15:0] count_probes;
  logic [15:0] count_matches;
  logic [15:0] count_unmatched;
  logic [15:0] count_corrected;
  logic [15:0] count_uncorrectable;
  logic flag_overflow;
  logic flag_initialized;
  logic flag_armed;

  bank_ring #(
    .REVISION(REVISION)
  ) u_ring (
    .clk                 (clk),
    .rst_n               (reset_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .command_valid       (command_valid),
    .command_arm         (command_arm),
    .command_clear       (command_clear),
    .inject_match        (inject_match),
    .inject_two          (inject_two),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .count_builds        (count_builds),
    .count_overflows     (count_overflows),
    .count_probes        (count_probes),
    .count_matches       (count_matches),
    .count_unmatched     (count_unmatched),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .flag_overflow       (flag_overflow),
    .flag_initialized    (flag_initialized),
    .flag_armed          (flag_armed)
  );

  // Error injection
  logic armed_match;
  logic armed_two;
  logic [7:0] armed_bit0;
  logic [7:0] armed_bit1;
  logic [127:0] bucket_mask;
  logic [38:0] match_mask;
  logic inject_bucket_enable;
  logic inject_match_enable;
  logic bucket_inject_taken;
  logic match_inject_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_armed <= 1'b0;
    end else if (command_valid & command_arm) begin
      flag_armed <= 1'b1;
    end else if (bucket_inject_taken | match_inject_taken) begin
      flag_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid & command_arm) begin
      armed_match <= inject_match;
      armed_two <= inject_two;
      armed_bit0 <= inject_bit0;
      armed_bit1 <= inject_bit1;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_bucket_mask
    assign bucket_mask[i] = (armed_bit0 == 8'(i)) | (armed_two & (armed_bit1 == 8'(i)));
  end

  assign match_mask = bucket_mask[38:0];
  assign inject_bucket_enable = flag_armed & !armed_match;
  assign inject_match_enable = flag_armed & armed_match;

  // Build toggle
  logic toggle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // Table initialization
  logic init_active;
  logic [7:0] init_count;
  logic init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_count <= 8'd0;
      init_done <= 1'b0;
      flag_initialized <= 1'b0;
    end else begin
      init_done <= 1'b0;
      if (init_active) begin
        init_count <= init_count + 8'd1;
        if (init_count == 8'd255) begin
          init_active <= 1'b0;
          init_done <= 1'b1;
          flag_initialized <= 1'b1;
        end
      end
    end
  end

  // Request queue
  logic head_valid;
  logic [142:0] head_data;
  logic take_request;

  bank_request_queue #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_request_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .initialized (init_done),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .take        (take_request)
  );

  // Scan sequencer
  logic scan_start;
  logic take_scan;
  logic slot_valid;
  logic [2:0] slot_kind;
  logic [9:0] slot_bucket;
  logic slot_clear_bucket;
  logic slot_clear_match;
  logic [7:0] slot_clear_address;

  bank_scan u_scan (
    .clk                (clk),
    .reset_n            (reset_n),
    .start              (scan_start),
    .take               (take_scan),
    .slot_valid         (slot_valid),
    .slot_kind          (slot_kind),
    .slot_bucket        (slot_bucket),
    .slot_clear_bucket  (slot_clear_bucket),
    .slot_clear_match   (slot_clear_match),
    .slot_clear_address (slot_clear_address)
  );

  // Pipeline control state
  logic issue_valid;
  logic [2:0] issue_kind;
  logic [1:0] issue_reserve;
  logic read_valid;
  logic [2:0] read_kind;
  logic [1:0] read_reserve;
  logic data_valid;
  logic [2:0] data_kind;
  logic [1:0] data_reserve;
  logic [1:0] data_forward;
  logic decode_valid;
  logic [2:0] decode_kind;
  logic [1:0] decode_reserve;
  logic result_end_probe;
  logic write_end_probe;
  logic build_word_new;
  logic build_word_old;
  logic scan_busy;

  // Issue one item a cycle. Builds issue on even toggle cycles only, so two builds are an
  // even number of cycles apart and a write-back, an odd number of edges after its read,
  // never meets another build's read on the single SRAM port.
  logic room_one;
  logic room_two;
  logic [2:0] request_kind;
  logic [1:0] request_reserve;
  logic request_allowed;
  logic build_in_flight;
  logic slot_allowed;
  logic [1:0] slot_reserve;
  logic [1:0] issue_reserve_next;

  assign request_kind = {1'b0, head_data[129:128]};

  assign build_in_flight = (issue_valid & (issue_kind == KIND_BUILD))
                         | (read_valid & (read_kind == KIND_BUILD))
                         | (data_valid & (data_kind == KIND_BUILD))
                         | (decode_valid & (decode_kind == KIND_BUILD))
                         | build_word_new;

  always_comb begin
    case (request_kind)
      KIND_BUILD: begin
        request_reserve = 2'd1;
        request_allowed = !toggle & room_one;
      end
      KIND_PROBE: begin
        request_reserve = 2'd2;
        request_allowed = room_two;
      end
      KIND_END_BUILD: begin
        request_reserve = 2'd1;
        request_allowed = !build_in_flight & room_one;
      end
      default: begin
        request_reserve = 2'd0;
        request_allowed = 1'b1;
      end
    endcase
  end

  always_comb begin
    case (slot_kind)
      KIND_SCAN_BUCKET: begin
        slot_reserve = 2'd2;
        slot_allowed = room_two;
      end
      KIND_SCAN_DONE: begin
        slot_reserve = 2'd1;
        slot_allowed = room_one;
      end
      default: begin
        slot_reserve = 2'd0;
        slot_allowed = 1'b1;
      end
    endcase
  end

  assign take_request = head_valid & request_allowed & !scan_busy & !init_active;
  assign take_scan = slot_valid & slot_allowed;
  assign issue_reserve_next = take_scan ? slot_reserve : (take_request ? request_reserve : 2'd0);

  // Hold requests from the end-of-probe marker until the scan has issued its done token
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_busy <= 1'b0;
    end else if (take_request & (request_kind == KIND_END_PROBE)) begin
      scan_busy <= 1'b1;
    end else if (take_scan & (slot_kind == KIND_SCAN_DONE)) begin
      scan_busy <= 1'b0;
    end
  end

  // Issue register
  logic [31:0] issue_key;
  logic [95:0] issue_payload;
  logic [2:0] issue_tag;
  logic [9:0] issue_bucket;
  logic [9:0] next_bucket;

  assign next_bucket = take_scan ? slot_bucket : head_data[142:133];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_kind <= KIND_BUILD;
      issue_reserve <= 2'd0;
    end else begin
      issue_valid <= take_request | take_scan;
      issue_kind <= take_scan ? slot_kind : request_kind;
      issue_reserve <= issue_reserve_next;
    end
  end

  bank_gated_register #(.WIDTH(141)) u_issue_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take_request | take_scan),
    .d       ({head_data[132:130], head_data[127:0], next_bucket}),
    .q       ({issue_tag, issue_payload, issue_key, issue_bucket})
  );

  // Bucket SRAM pins, loaded one edge before the access
  logic [3:0] sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [127:0] sram_write_data;
  logic [3:0] next_sram_enable;
  logic next_sram_write;
  logic [7:0] next_sram_address;
  logic [127:0] next_sram_write_data;
  logic [127:0] sram_read_data [4];
  logic [9:0] build_bucket;
  logic [127:0] build_word;
  logic [127:0] build_previous_word;
  logic sram_inject;
  logic [127:0] sram_data [4];

  always_comb begin
    next_sram_enable = 4'b0000;
    next_sram_write = 1'b0;
    next_sram_address = next_bucket[9:2];
    next_sram_write_data = 128'd0;
    if (init_active) begin
      next_sram_enable = 4'b1111;
      next_sram_write = 1'b1;
      next_sram_address = init_count;
    end else if (build_word_new) begin
      next_sram_enable = 4'b0001 << build_bucket[1:0];
      next_sram_write = 1'b1;
      next_sram_address = build_bucket[9:2];
      next_sram_write_data = build_word;
    end else if (take_request & ((request_kind == KIND_BUILD) | (request_kind == KIND_PROBE))) begin
      next_sram_enable = 4'b0001 << head_data[134:133];
    end else if (take_scan & (slot_kind == KIND_SCAN_BUCKET) & (slot_bucket[1:0] == 2'd0)) begin
      next_sram_enable = 4'b1111;
    end else if (take_scan & slot_clear_bucket) begin
      next_sram_enable = 4'b1111;
      next_sram_write = 1'b1;
      next_sram_address = slot_clear_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 4'b0000;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= next_sram_enable;
      sram_write <= next_sram_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= next_sram_address;
  end

  // Invert the injected bits in SRAM 0 alone when all four are cleared together, so
  // exactly one word, the lowest bucket of the address, carries the error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_inject <= 1'b0;
    end else begin
      sram_inject <= inject_bucket_enable & (init_active | (take_scan & slot_clear_bucket));
    end
  end

  assign sram_data[0] = sram_write_data ^ (sram_inject ? bucket_mask : 128'd0);
  assign sram_data[1] = sram_write_data;
  assign sram_data[2] = sram_write_data;
  assign sram_data[3] = sram_write_data;

  bank_gated_register #(.WIDTH(128)) u_sram_write_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (next_sram_write),
    .d       (next_sram_write_data),
    .q       (sram_write_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_sram
    sram_bucket u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (sram_enable[k]),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_data[k]),
      .read_data    (sram_read_data[k])
    );
  end

  // Read stage
  logic [31:0] read_key;
  logic [95:0] read_payload;
  logic [2:0] read_tag;
  logic [9:0] read_bucket;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_kind <= KIND_BUILD;
      read_reserve <= 2'd0;
    end else begin
      read_valid <= issue_valid;
      read_kind <= issue_kind;
      read_reserve <= issue_reserve;
    end
  end

  bank_gated_register #(.WIDTH(141)) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue_valid),
    .d       ({issue_tag, issue_payload, issue_key, issue_bucket}),
    .q       ({read_tag, read_payload, read_key, read_bucket})
  );

  // Select the pending word of a build in flight to the same bucket. A build's word lands
  // six edges after its issue, so the builds issued two and four cycles before are pending.
  logic decode_build;
  logic [9:0] decode_bucket;
  logic [1:0] next_forward;
  logic read_build;

  assign read_build = read_valid & (read_kind == KIND_BUILD);

  always_comb begin
    if (decode_build) begin
      next_forward[0] = decode_bucket == read_bucket;
      next_forward[1] = build_word_old & (build_bucket == read_bucket);
    end else begin
      next_forward[0] = build_word_old & (build_bucket == read_bucket);
      next_forward[1] = 1'b0;
    end
  end

  // Data stage
  logic [31:0] data_key;
  logic [95:0] data_payload;
  logic [2:0] data_tag;
  logic [9:0] data_bucket;
  logic [127:0] data_word;
  logic read_uses_bucket;

  assign read_uses_bucket = read_valid & ((read_kind == KIND_BUILD) | (read_kind == KIND_PROBE) | (read_kind == KIND_SCAN_BUCKET));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_kind <= KIND_BUILD;
      data_reserve <= 2'd0;
      data_forward <= 2'b00;
    end else begin
      data_valid <= read_valid;
      data_kind <= read_kind;
      data_reserve <= read_reserve;
      data_forward <= read_build ? next_forward : 2'b00;
    end
  end

  bank_gated_register #(.WIDTH(141)) u_data_fields (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       ({read_tag, read_payload, read_key, read_bucket}),
    .q       ({data_tag, data_payload, data_key, data_bucket})
  );

  bank_gated_register #(.WIDTH(128)) u_data_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_uses_bucket),
    .d       (sram_read_data[read_bucket[1:0]]),
    .q       (data_word)
  );

  // Decode both entries and compare the keys
  logic [127:0] decode_input;
  logic [127:0] decoded_word;
  logic [1:0] decoded_corrected;
  logic [1:0] decoded_uncorrectable;
  logic [1:0] key_match;

  always_comb begin
    if (data_forward[0]) begin
      decode_input = build_word;
    end else if (data_forward[1]) begin
      decode_input = build_previous_word;
    end else begin
      decode_input = data_word;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry_decode
    ecc_decoder #(.DATA_WIDTH(57)) u_decoder (
      .codeword       (decode_input[64*e +: 64]),
      .corrected_word (decoded_word[64*e +: 64]),
      .corrected      (decoded_corrected[e]),
      .uncorrectable  (decoded_uncorrectable[e])
    );

    assign key_match[e] = decoded_word[64*e] & !decoded_uncorrectable[e] & (decoded_word[64*e+1 +: 32] == data_key);
  end

  // Decode stage
  logic [31:0] decode_key;
  logic [95:0] decode_payload;
  logic [2:0] decode_tag;
  logic [127:0] decode_word;
  logic [1:0] decode_corrected;
  logic [1:0] decode_uncorrectable;
  logic [1:0] decode_match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      decode_kind <= KIND_BUILD;
      decode_reserve <= 2'd0;
    end else begin
      decode_valid <= data_valid;
      decode_kind <= data_kind;
      decode_reserve <= data_reserve;
    end
  end

  bank_gated_register #(.WIDTH(141 + 128 + 6)) u_decode_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (data_valid),
    .d       ({data_tag, data_payload, data_key, data_bucket, decoded_word,
               decoded_corrected, decoded_uncorrectable, key_match}),
    .q       ({decode_tag, decode_payload, decode_key, decode_bucket, decode_word,
               decode_corrected, decode_uncorrectable, decode_match})
  );

  // Result stage
  logic decode_probe;
  logic decode_scan;
  logic [55:0] entry_fields [2];
  logic [1:0] entry_taken;
  logic [63:0] new_entry;
  logic [127:0] inserted_word;
  logic overflow;
  logic [1:0] scan_emit;
  logic [31:0] scan_bits;
  logic scan_corrected;
  logic scan_uncorrectable;
  logic [1:0] scan_match_bit;
  logic any_corrected;
  logic any_uncorrectable;
  logic [1:0] result_count;
  logic [159:0] result_first;
  logic [159:0] result_second;
  logic [159:0] matched_result [2];
  logic [159:0] probe_only_result;
  logic [159:0] overflow_result;
  logic [159:0] scan_result [2];

  assign decode_build = decode_valid & (decode_kind == KIND_BUILD);
  assign decode_probe = decode_valid & (decode_kind == KIND_PROBE);
  assign decode_scan = decode_valid & (decode_kind == KIND_SCAN_BUCKET);
  assign any_corrected = |decode_corrected;
  assign any_uncorrectable = |decode_uncorrectable;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    // Key and row index of the entry; an uncorrectable entry counts as taken
    assign entry_fields[e] = decode_word[64*e+1 +: 56];
    assign entry_taken[e] = decode_word[64*e] | decode_uncorrectable[e];
    assign scan_match_bit[e] = scan_bits[{decode_bucket[3:0], 1'(e)}];
    assign scan_emit[e] = decode_uncorrectable[e] | (decode_word[64*e] & (scan_uncorrectable | !scan_match_bit[e]));

    assign matched_result[e] = {decode_tag, any_uncorrectable, any_corrected, RESULT_MATCHED,
                                entry_fields[e][55:32], decode_key, decode_payload};
    // An uncorrectable entry is returned whatever its match bit, so no match word flag applies to it
    assign scan_result[e] = {3'd0, decode_uncorrectable[e] | scan_uncorrectable,
                             decode_corrected[e] | (scan_corrected & !decode_uncorrectable[e]), RESULT_BUILD_ONLY,
                             decode_uncorrectable[e] ? 56'd0 : entry_fields[e], 96'd0};
  end

  assign probe_only_result = {decode_tag, any_uncorrectable, any_corrected, RESULT_PROBE_ONLY,
                              24'd0, decode_key, decode_payload};
  assign overflow_result = {decode_tag, any_uncorrectable, any_corrected, RESULT_OVERFLOW,
                            decode_payload[23:0], decode_key, 96'd0};

  // Insert a build into the first free entry, and write the word back even on overflow
  ecc_encoder #(.DATA_WIDTH(57)) u_encoder (
    .data     ({decode_payload[23:0], decode_key, 1'b1}),
    .codeword (new_entry)
  );

  assign overflow = entry_taken[0] & entry_taken[1];
  assign inserted_word[63:0] = entry_taken[0] ? decode_word[63:0] : new_entry;
  assign inserted_word[127:64] = (entry_taken[0] & !entry_taken[1]) ? new_entry : decode_word[127:64];

  // Assemble up to two results
  always_comb begin
    result_count = 2'd0;
    result_first = probe_only_result;
    result_second = matched_result[1];
    if (decode_valid) begin
      case (decode_kind)
        KIND_PROBE: begin
          result_count = (decode_match == 2'b11) ? 2'd2 : 2'd1;
          if (decode_match[0]) begin
            result_first = matched_result[0];
          end else if (decode_match[1]) begin
            result_first = matched_result[1];
          end
        end
        KIND_BUILD: begin
          result_count = {1'b0, overflow};
          result_first = overflow_result;
        end
        KIND_END_BUILD: begin
          result_count = 2'd1;
          result_first = {5'd0, RESULT_END_BUILD, 152'd0};
        end
        KIND_SCAN_DONE: begin
          result_count = 2'd1;
          result_first = {5'd0, RESULT_END_JOIN, 152'd0};
        end
        KIND_SCAN_BUCKET: begin
          result_count = 2'(scan_emit[0]) + 2'(scan_emit[1]);
          result_first = scan_emit[0] ? scan_result[0] : scan_result[1];
          result_second = scan_result[1];
        end
        default: begin
          result_count = 2'd0;
        end
      endcase
    end
  end

  // Pending build words
  assign bucket_inject_taken = inject_bucket_enable & (init_active | decode_build | (take_scan & slot_clear_bucket));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      build_word_new <= 1'b0;
      build_word_old <= 1'b0;
    end else begin
      build_word_new <= decode_build;
      build_word_old <= build_word_new;
    end
  end

  bank_gated_register #(.WIDTH(266)) u_build_words (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (decode_build),
    .d       ({build_word, decode_bucket, inserted_word ^ (inject_bucket_enable ? bucket_mask : 128'd0)}),
    .q       ({build_previous_word, build_bucket, build_word})
  );

  // Result queue
  logic [1:0] release_count;

  assign release_count = decode_valid ? decode_reserve : 2'd0;

  bank_result_queue u_result_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .reserve       (issue_reserve_next),
    .release_count (release_count),
    .result_count  (result_count),
    .result_first  (result_first),
    .result_second (result_second),
    .room_one      (room_one),
    .room_two      (room_two),
    .res_credit    (res_credit),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  // Match store
  logic [31:0] update_bits;
  logic match_lookup;
  logic match_update;
  logic match_scan;
  logic match_clear;
  logic [5:0] match_clear_word;
  logic match_decode_corrected;
  logic match_decode_uncorrectable;

  assign update_bits = (32'(decode_match[0]) << {decode_bucket[3:0], 1'b0})
                     | (32'(decode_match[1]) << {decode_bucket[3:0], 1'b1});
  assign match_lookup = read_valid & ((read_kind == KIND_PROBE) | (read_kind == KIND_SCAN_MATCH));
  assign match_update = decode_probe & (decode_match != 2'b00);
  assign match_scan = decode_valid & (decode_kind == KIND_SCAN_MATCH);
  assign match_clear = (init_active & (init_count[7:6] == 2'd0)) | (take_scan & slot_clear_match);
  assign match_clear_word = init_active ? init_count[5:0] : slot_clear_address[7:2];

  bank_match_store u_match_store (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .lookup_valid         (match_lookup),
    .lookup_word          (read_bucket[9:4]),
    .update_valid         (match_update),
    .update_scan          (match_scan),
    .update_word          (decode_bucket[9:4]),
    .update_bits          (update_bits),
    .clear_valid          (match_clear),
    .clear_word           (match_clear_word),
    .inject_enable        (inject_match_enable),
    .inject_mask          (match_mask),
    .inject_taken         (match_inject_taken),
    .scan_bits            (scan_bits),
    .scan_corrected       (scan_corrected),
    .scan_uncorrectable   (scan_uncorrectable),
    .decode_corrected     (match_decode_corrected),
    .decode_uncorrectable (match_decode_uncorrectable)
  );

  // Start the scan once the end-of-probe marker has passed the last match-word write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_end_probe <= 1'b0;
      write_end_probe <= 1'b0;
    end else begin
      result_end_probe <= decode_valid & (decode_kind == KIND_END_PROBE);
      write_end_probe <= result_end_probe;
    end
  end

  assign scan_start = write_end_probe;

  // Status counters
  logic entry_decode;
  logic [1:0] matched_count;
  logic [1:0] unmatched_count;
  logic [1:0] corrected_count;
  logic [1:0] uncorrectable_count;

  assign entry_decode = decode_build | decode_probe | decode_scan;
  assign matched_count = decode_probe ? 2'(decode_match[0]) + 2'(decode_match[1]) : 2'd0;
  assign unmatched_count = decode_scan ? result_count : 2'd0;
  assign corrected_count = (entry_decode ? 2'(decode_corrected[0]) + 2'(decode_corrected[1]) : 2'd0)
                         + 2'(match_decode_corrected);
  assign uncorrectable_count = (entry_decode ? 2'(decode_uncorrectable[0]) + 2'(decode_uncorrectable[1]) : 2'd0)
                             + 2'(match_decode_uncorrectable);

  bank_status u_status (
    .clk                 (clk),
    .reset_n             (reset_n),
    .clear               (command_valid & command_clear),
    .add_build           (decode_build),
    .add_overflow        (decode_build & overflow),
    .add_probe           (decode_probe),
    .add_matched         (matched_count),
    .add_unmatched       (unmatched_count),
    .add_corrected       (corrected_count),
    .add_uncorrectable   (uncorrectable_count),
    .count_builds        (count_builds),
    .count_overflows     (count_overflows),
    .count_probes        (count_probes),
    .count_matches       (count_matches),
    .count_unmatched     (count_unmatched),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .flag_overflow       (flag_overflow)
  );

endmodule

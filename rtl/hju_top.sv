// Hash join unit top

module hju_top #(
  parameter logic [7:0] REVISION = 8'h11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         in0_valid,
  input  logic [135:0] in0_data,
  output logic         in0_ready,
  input  logic         in1_valid,
  input  logic [135:0] in1_data,
  output logic         in1_ready,
  input  logic         in2_valid,
  input  logic [135:0] in2_data,
  output logic         in2_ready,
  input  logic         in3_valid,
  input  logic [135:0] in3_data,
  output logic         in3_ready,
  output logic         out0_valid,
  output logic [159:0] out0_data,
  input  logic         out0_ready,
  output logic         out1_valid,
  output logic [159:0] out1_data,
  input  logic         out1_ready,
  output logic         out2_valid,
  output logic [159:0] out2_data,
  input  logic         out2_ready,
  output logic         out3_valid,
  output logic [159:0] out3_data,
  input  logic         out3_ready,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         ring_scan_in,
  output logic         ring_scan_out
);

  logic         port_rst_n;
  logic         track_rst_n;
  logic         top_rst_n;
  logic         top_ring_rst_n;
  logic [7:0]   bank_rst_n;
  logic [7:0]   bank_ring_rst_n;

  logic [3:0]   in_valid;
  logic [135:0] in_data [4];
  logic [3:0]   in_ready;
  logic [3:0]   head_valid;
  logic [135:0] head_data [4];
  logic [3:0]   head_lost;
  logic [3:0]   pop;
  logic [3:0]   issue;
  logic [3:0]   hashed_valid;
  logic [135:0] hashed_row [4];
  logic [2:0]   hashed_bank [4];
  logic [9:0]   hashed_bucket [4];
  logic [1:0]   slot_valid [4];
  logic [2:0]   slot_bank [8];
  logic [145:0] slot_request [8];
  logic [1:0]   grant [4];
  logic [3:0]   accept;
  logic [3:0]   room;
  logic [3:0]   lane_empty;

  logic [7:0]   bank_select [8];
  logic [7:0]   bank_send;
  logic         credit_all;
  logic         marker_send;
  logic [1:0]   marker_phase;
  logic [7:0]   req_valid;
  logic [145:0] req_data [8];
  logic [7:0]   req_credit;

  logic [7:0]   res_valid;
  logic [159:0] res_data [8];
  logic [7:0]   res_credit;
  logic [7:0]   landing_pop;
  logic [7:0]   landing_valid;
  logic [7:0]   landing_token;
  logic [159:0] landing_data [8];
  logic [7:0]   token_taken;
  logic [7:0]   token_join;
  logic [3:0]   push;
  logic [159:0] push_data [4];
  logic [3:0]   lane_free;
  logic [3:0]   output_empty;
  logic [3:0]   out_valid;
  logic [159:0] out_data [4];
  logic [3:0]   out_ready;
  logic         return_empty;
  logic         end_send;
  logic [2:0]   end_kind;
  logic         build_left;
  logic         join_left;

  logic         fetch_request;
  logic         offer_valid;
  logic [31:0]  offer_seed;
  logic         offer_busy;
  logic         seed_fetched;
  logic         seed_ready;
  logic         apply;
  logic [31:0]  applied_seed;
  logic [15:0]  dropped;
  logic [7:0]   joins;
  logic         at_gate;

  logic [7:0]   ring_to_banks;
  logic [7:0]   ring_from_banks;
  logic [7:0]   ring_link [9];
  logic [8:0]   ring_scan_link;

  // Reset synchronizers and distribution
  top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .port_rst_n      (port_rst_n),
    .track_rst_n     (track_rst_n),
    .top_rst_n       (top_rst_n),
    .top_ring_rst_n  (top_ring_rst_n),
    .bank_rst_n      (bank_rst_n),
    .bank_ring_rst_n (bank_ring_rst_n)
  );

  // Gather the lane ports
  assign in_valid[0] = in0_valid;
  assign in_data[0] = in0_data;
  assign in0_ready = in_ready[0];
  assign in_valid[1] = in1_valid;
  assign in_data[1] = in1_data;
  assign in1_ready = in_ready[1];
  assign in_valid[2] = in2_valid;
  assign in_data[2] = in2_data;
  assign in2_ready = in_ready[2];
  assign in_valid[3] = in3_valid;
  assign in_data[3] = in3_data;
  assign in3_ready = in_ready[3];
  assign out0_valid = out_valid[0];
  assign out0_data = out_data[0];
  assign out_ready[0] = out0_ready;
  assign out1_valid = out_valid[1];
  assign out1_data = out_data[1];
  assign out_ready[1] = out1_ready;
  assign out2_valid = out_valid[2];
  assign out2_data = out_data[2];
  assign out_ready[2] = out2_ready;
  assign out3_valid = out_valid[3];
  assign out3_data = out_data[3];
  assign out_ready[3] = out3_ready;

  // Lane buffers, hash stages and windows, with slot s of lane l at index 2l + s
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [2:0]   window_bank [2];
    logic [145:0] window_request [2];

    top_lane u_lane (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .port_rst_n  (port_rst_n),
      .track_rst_n (track_rst_n),
      .scan_en     (scan_en),
      .in_valid    (in_valid[l]),
      .in_data     (in_data[l]),
      .in_ready    (in_ready[l]),
      .head_valid  (head_valid[l]),
      .head_data   (head_data[l]),
      .head_lost   (head_lost[l]),
      .pop         (pop[l])
    );

    top_hash u_hash (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .apply         (apply),
      .offer_seed    (offer_seed),
      .issue         (issue[l]),
      .accept        (accept[l]),
      .row           (head_data[l]),
      .hashed_valid  (hashed_valid[l]),
      .hashed_row    (hashed_row[l]),
      .hashed_bank   (hashed_bank[l]),
      .hashed_bucket (hashed_bucket[l])
    );

    top_window u_window (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .hashed_valid  (hashed_valid[l]),
      .hashed_row    (hashed_row[l]),
      .hashed_bank   (hashed_bank[l]),
      .hashed_bucket (hashed_bucket[l]),
      .grant         (grant[l]),
      .slot_valid    (slot_valid[l]),
      .slot_bank     (window_bank),
      .slot_request  (window_request),
      .accept        (accept[l]),
      .room          (room[l]),
      .empty         (lane_empty[l])
    );

    assign slot_bank[2 * l] = window_bank[0];
    assign slot_bank[2 * l + 1] = window_bank[1];
    assign slot_request[2 * l] = window_request[0];
    assign slot_request[2 * l + 1] = window_request[1];
  end

  // Lane phases and the join gate
  top_phase u_phase (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_lost    (head_lost),
    .room         (room),
    .lane_empty   (lane_empty),
    .credit_all   (credit_all),
    .seed_ready   (seed_ready),
    .build_left   (build_left),
    .join_left    (join_left),
    .pop          (pop),
    .issue        (issue),
    .marker_send  (marker_send),
    .marker_phase (marker_phase),
    .apply        (apply),
    .at_gate      (at_gate),
    .dropped      (dropped)
  );

  top_seed u_seed (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .offer_valid   (offer_valid),
    .offer_seed    (offer_seed),
    .offer_busy    (offer_busy),
    .apply         (apply),
    .fetch_request (fetch_request),
    .seed_fetched  (seed_fetched),
    .seed_ready    (seed_ready),
    .applied_seed  (applied_seed)
  );

  // Request arbiter and crossbar
  top_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .slot_valid  (slot_valid),
    .slot_bank   (slot_bank),
    .req_credit  (req_credit),
    .marker_send (marker_send),
    .grant       (grant),
    .bank_select (bank_select),
    .bank_send   (bank_send),
    .credit_all  (credit_all)
  );

  top_request_crossbar u_request (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .slot_request (slot_request),
    .bank_select  (bank_select),
    .bank_send    (bank_send),
    .marker_send  (marker_send),
    .marker_phase (marker_phase),
    .req_valid    (req_valid),
    .req_data     (req_data)
  );

  // Landing buffers at the east end
  for (genvar b = 0; b < 8; b++) begin : g_landing
    top_landing u_landing (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .res_valid  (res_valid[b]),
      .res_data   (res_data[b]),
      .res_credit (res_credit[b]),
      .pop        (landing_pop[b]),
      .head_valid (landing_valid[b]),
      .head_token (landing_token[b]),
      .head_data  (landing_data[b])
    );

    assign token_join[b] = landing_data[b][152];
  end

  // Return crossbar and result lanes
  top_return_crossbar u_return (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .head_valid  (landing_valid),
    .head_token  (landing_token),
    .head_data   (landing_data),
    .lane_free   (lane_free),
    .end_send    (end_send),
    .end_kind    (end_kind),
    .pop         (landing_pop),
    .token_taken (token_taken),
    .push        (push),
    .push_data   (push_data)
  );

  for (genvar l = 0; l < 4; l++) begin : g_output
    top_output u_output (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .port_rst_n (port_rst_n),
      .scan_en   (scan_en),
      .push      (push[l]),
      .push_data (push_data[l]),
      .free      (lane_free[l]),
      .empty     (output_empty[l]),
      .out_valid (out_valid[l]),
      .out_data  (out_data[l]),
      .out_ready (out_ready[l])
    );
  end

  // Done tokens and end results
  assign return_empty = (landing_valid == 8'h00) && (&output_empty);

  top_done u_done (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .token_taken  (token_taken),
    .token_join   (token_join),
    .return_empty (return_empty),
    .lane_valid   (out_valid[0]),
    .end_send     (end_send),
    .end_kind     (end_kind),
    .build_left   (build_left),
    .join_left    (join_left),
    .joins        (joins)
  );

  // Top ring node
  top_ring #(
    .REVISION(REVISION)
  ) u_ring (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (top_ring_rst_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_to_banks   (ring_to_banks),
    .ring_from_banks (ring_from_banks),
    .ring_out        (ring_out),
    .fetch_request   (fetch_request),
    .offer_valid     (offer_valid),
    .offer_seed      (offer_seed),
    .offer_busy      (offer_busy),
    .applied_seed    (applied_seed),
    .dropped         (dropped),
    .joins           (joins),
    .at_gate         (at_gate),
    .seed_fetched    (seed_fetched)
  );

  // Chain the ring and the ring scan through banks 0 to 7
  assign ring_link[0] = ring_to_banks;
  assign ring_from_banks = ring_link[8];
  assign ring_scan_link[0] = ring_scan_in;
  assign ring_scan_out = ring_scan_link[8];

  // Banks
  hju_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[0]),
    .req_valid     (req_valid[0]),
    .req_data      (req_data[0]),
    .req_credit    (req_credit[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_credit    (res_credit[0]),
    .ring_in       (ring_link[0]),
    .ring_out      (ring_link[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .ring_scan_in  (ring_scan_link[0]),
    .ring_scan_out (ring_scan_link[1])
  );

  hju_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[1]),
    .req_valid     (req_valid[1]),
    .req_data      (req_data[1]),
    .req_credit    (req_credit[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_credit    (res_credit[1]),
    .ring_in       (ring_link[1]),
    .ring_out      (ring_link[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .ring_scan_in  (ring_scan_link[1]),
    .ring_scan_out (ring_scan_link[2])
  );

  hju_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[2]),
    .req_valid     (req_valid[2]),
    .req_data      (req_data[2]),
    .req_credit    (req_credit[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_credit    (res_credit[2]),
    .ring_in       (ring_link[2]),
    .ring_out      (ring_link[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .ring_scan_in  (ring_scan_link[2]),
    .ring_scan_out (ring_scan_link[3])
  );

  hju_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[3]),
    .req_valid     (req_valid[3]),
    .req_data      (req_data[3]),
    .req_credit    (req_credit[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_credit    (res_credit[3]),
    .ring_in       (ring_link[3]),
    .ring_out      (ring_link[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .ring_scan_in  (ring_scan_link[3]),
    .ring_scan_out (ring_scan_link[4])
  );

  hju_bank u_bank4 (
    .clk           (clk),
    .rst_n         (bank_rst_n[4]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[4]),
    .req_valid     (req_valid[4]),
    .req_data      (req_data[4]),
    .req_credit    (req_credit[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .res_credit    (res_credit[4]),
    .ring_in       (ring_link[4]),
    .ring_out      (ring_link[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .ring_scan_in  (ring_scan_link[4]),
    .ring_scan_out (ring_scan_link[5])
  );

  hju_bank u_bank5 (
    .clk           (clk),
    .rst_n         (bank_rst_n[5]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[5]),
    .req_valid     (req_valid[5]),
    .req_data      (req_data[5]),
    .req_credit    (req_credit[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .res_credit    (res_credit[5]),
    .ring_in       (ring_link[5]),
    .ring_out      (ring_link[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .ring_scan_in  (ring_scan_link[5]),
    .ring_scan_out (ring_scan_link[6])
  );

  hju_bank u_bank6 (
    .clk           (clk),
    .rst_n         (bank_rst_n[6]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[6]),
    .req_valid     (req_valid[6]),
    .req_data      (req_data[6]),
    .req_credit    (req_credit[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .res_credit    (res_credit[6]),
    .ring_in       (ring_link[6]),
    .ring_out      (ring_link[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .ring_scan_in  (ring_scan_link[6]),
    .ring_scan_out (ring_scan_link[7])
  );

  hju_bank u_bank7 (
    .clk           (clk),
    .rst_n         (bank_rst_n[7]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (bank_ring_rst_n[7]),
    .req_valid     (req_valid[7]),
    .req_data      (req_data[7]),
    .req_credit    (req_credit[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .res_credit    (res_credit[7]),
    .ring_in       (ring_link[7]),
    .ring_out      (ring_link[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .ring_scan_in  (ring_scan_link[7]),
    .ring_scan_out (ring_scan_link[8])
  );

endmodule

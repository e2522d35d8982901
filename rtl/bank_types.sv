// Bank pipeline item kinds

package bank_types;

  // Request kinds follow the phase code; the scan adds its own slots
  localparam logic [2:0] KIND_BUILD = 3'd0;
  localparam logic [2:0] KIND_PROBE = 3'd1;
  localparam logic [2:0] KIND_END_BUILD = 3'd2;
  localparam logic [2:0] KIND_END_PROBE = 3'd3;
  localparam logic [2:0] KIND_SCAN_BUCKET = 3'd4;
  localparam logic [2:0] KIND_SCAN_CLEAR = 3'd5;
  localparam logic [2:0] KIND_SCAN_MATCH = 3'd6;
  localparam logic [2:0] KIND_SCAN_DONE = 3'd7;

  // Result kinds
  localparam logic [2:0] RESULT_MATCHED = 3'd0;
  localparam logic [2:0] RESULT_PROBE_ONLY = 3'd1;
  localparam logic [2:0] RESULT_BUILD_ONLY = 3'd2;
  localparam logic [2:0] RESULT_OVERFLOW = 3'd3;
  localparam logic [2:0] RESULT_END_BUILD = 3'd4;
  localparam logic [2:0] RESULT_END_JOIN = 3'd5;

endpackage

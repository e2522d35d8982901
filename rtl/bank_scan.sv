// Bank scan sequencer

module bank_scan (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       take,
  output logic       slot_valid,
  output logic [2:0] slot_kind,
  output logic [9:0] slot_bucket,
  output logic       slot_clear_bucket,
  output logic       slot_clear_match,
  output logic [7:0] slot_clear_address
);

  import bank_types::*;

  localparam logic [2:0] STEP_MATCH = 3'd0;
  localparam logic [2:0] STEP_CLEAR = 3'd1;
  localparam logic [2:0] STEP_BUCKET0 = 3'd2;
  localparam logic [2:0] STEP_BUCKET3 = 3'd5;
  localparam logic [2:0] STEP_FINAL_CLEAR = 3'd6;
  localparam logic [2:0] STEP_DONE = 3'd7;

  logic active;
  logic [7:0] address;
  logic [2:0] step;
  logic [1:0] bucket_low;

  // Walk the addresses: read the match word at every fourth address, clear the previous
  // address, then take the four buckets of the address from the held SRAM outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      address <= 8'd0;
      step <= STEP_MATCH;
    end else if (start) begin
      active <= 1'b1;
      address <= 8'd0;
      step <= STEP_MATCH;
    end else if (active & take) begin
      case (step)
        STEP_BUCKET3: begin
          if (address == 8'd255) begin
            step <= STEP_FINAL_CLEAR;
          end else begin
            address <= address + 8'd1;
            step <= (address[1:0] == 2'd3) ? STEP_MATCH : STEP_CLEAR;
          end
        end
        STEP_DONE: begin
          active <= 1'b0;
        end
        default: begin
          step <= step + 3'd1;
        end
      endcase
    end
  end

  // Describe the slot
  assign bucket_low = 2'(step - STEP_BUCKET0);
  assign slot_valid = active;
  assign slot_clear_address = (step == STEP_FINAL_CLEAR) ? address : address - 8'd1;
  assign slot_clear_bucket = (step == STEP_FINAL_CLEAR) | ((step == STEP_CLEAR) & (address != 8'd0));
  assign slot_clear_match = (step == STEP_FINAL_CLEAR) | ((step == STEP_CLEAR) & (address != 8'd0) & (address[1:0] == 2'd0));

  always_comb begin
    case (step)
      STEP_MATCH: begin
        slot_kind = KIND_SCAN_MATCH;
        slot_bucket = {address, 2'd0};
      end
      STEP_CLEAR, STEP_FINAL_CLEAR: begin
        slot_kind = KIND_SCAN_CLEAR;
        slot_bucket = {slot_clear_address, 2'd0};
      end
      STEP_DONE: begin
        slot_kind = KIND_SCAN_DONE;
        slot_bucket = 10'd0;
      end
      default: begin
        slot_kind = KIND_SCAN_BUCKET;
        slot_bucket = {address, bucket_low};
      end
    endcase
  end

endmodule

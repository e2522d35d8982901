// Ballito-HJU top-level testbench

`timescale 1ns/1ps

module hju_top_tb;

  localparam int MAX_ITEMS = 32768;
  localparam int MAX_RESULTS = 32768;
  localparam int MAX_JOINS = 1024;
  localparam int OP_LIMIT = 400000;
  localparam int READ_TRIES = 400;
  localparam int READY_EDGES = 8;
  localparam int RING_SETTLE = 4;

  // Layout revisions
  localparam logic [7:0] TOP_REVISION = 8'h11;
  localparam logic [7:0] BANK_REVISION = 8'h11;
  localparam logic [7:0] REVISION_ADDRESS = 8'h1F;

  // Clocks and resets
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 10.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 3.3;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Design under test
  logic [3:0] in_valid = '0;
  logic [3:0] in_ready;
  logic [135:0] in_data [4];
  logic [3:0] out_valid;
  logic [3:0] out_ready = '0;
  logic [159:0] out_data [4];
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic [15:0] scan_out;
  logic ring_scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++)
      in_data[lane] = '0;
  end

  hju_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in0_valid(in_valid[0]),
    .in0_data(in_data[0]),
    .in0_ready(in_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_data(in_data[1]),
    .in1_ready(in_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_data(in_data[2]),
    .in2_ready(in_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_data(in_data[3]),
    .in3_ready(in_ready[3]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out0_ready(out_ready[0]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out1_ready(out_ready[1]),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .out2_ready(out_ready[2]),
    .out3_valid(out_valid[3]),
    .out3_data(out_data[3]),
    .out3_ready(out_ready[3]),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .ring_scan_in(1'b0),
    .ring_scan_out(ring_scan_out)
  );

  // Errors and the verdict
  int errors = 0;
  logic test_mode = 1'b0;
  int quiet_edge = 4;
  bit verbose = 1'b0;
  int max_errors = 20;
  string test_name;
  longint unsigned cycle = 0;

  task automatic fail(input string message, input string label = "ERROR");
    errors++;
    $display("[%0d] %s %s", cycle, label, message);
    if (errors >= max_errors) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string describe(input logic [159:0] value);
    return $sformatf("kind %0d corr %0d unc %0d tag %0d key %08x row %06x payload %024x",
                     value[154:152], value[155], value[156], value[159:157], value[127:96], value[151:128],
                     value[95:0]);
  endfunction

  // Case files
  logic [175:0] lane_file [MAX_ITEMS];
  logic [191:0] expect_file [MAX_RESULTS];
  int lane_base [4];
  int lane_count [4];
  int join_first [MAX_JOINS];
  int join_last [MAX_JOINS];
  int join_total = 0;

  task automatic load_cases();
    string directory;
    int line;
    directory = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < MAX_ITEMS; index++)
      lane_file[index] = {8'hFF, 168'h0};
    for (int index = 0; index < MAX_RESULTS; index++)
      expect_file[index] = {16'hFFFF, 176'h0};
    $readmemh({directory, "lanes.hex"}, lane_file);
    $readmemh({directory, "expect.hex"}, expect_file);

    // Index the lanes, which the file lists in lane order
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] = 0;
      lane_count[lane] = 0;
    end
    line = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] = line;
      while (line < MAX_ITEMS && lane_file[line][175:168] == lane[7:0]) begin
        line++;
        lane_count[lane]++;
      end
    end
    if (lane_file[line][175:168] != 8'hFF)
      fail("lanes.hex is not in lane order");

    // Index the expected results by join
    for (int join_index = 0; join_index < MAX_JOINS; join_index++) begin
      join_first[join_index] = 0;
      join_last[join_index] = 0;
    end
    for (line = 0; line < MAX_RESULTS && expect_file[line][191:176] != 16'hFFFF; line++) begin
      int join_index;
      join_index = int'(expect_file[line][191:176]);
      if (join_last[join_index] == 0)
        join_first[join_index] = line;
      join_last[join_index] = line + 1;
    end
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < lane_count[lane]; index++) begin
        logic [15:0] join_index;
        join_index = lane_file[lane_base[lane] + index][159:144];
        if (join_index != 16'hFFFF && int'(join_index) + 1 > join_total)
          join_total = int'(join_index) + 1;
      end
    $display("loaded %s: lane items %0d %0d %0d %0d, %0d results, %0d joins", test_name, lane_count[0],
             lane_count[1], lane_count[2], lane_count[3], line, join_total);
  endtask

  function automatic logic [175:0] lane_entry(input int lane, input int index);
    return lane_file[lane_base[lane] + index];
  endfunction

  // Result checker
  int expected_count [logic [159:0]];
  int remaining = 0;
  int current_join = 0;
  bit after_end_build = 1'b0;
  int results_taken = 0;

  task automatic open_join(input int join_index);
    expected_count.delete();
    remaining = 0;
    after_end_build = 1'b0;
    current_join = join_index;
    if (join_index >= join_total)
      return;
    for (int line = join_first[join_index]; line < join_last[join_index]; line++) begin
      logic [159:0] value;
      value = expect_file[line][159:0];
      if (expected_count.exists(value))
        expected_count[value]++;
      else
        expected_count[value] = 1;
      remaining++;
    end
  endtask

  task automatic close_join();
    int shown;
    if (remaining != 0) begin
      fail($sformatf("join %0d ended with %0d expected results missing", current_join, remaining));
      shown = 0;
      foreach (expected_count[value])
        if (expected_count[value] > 0 && shown < 8) begin
          $display("  missing: %s (x%0d)", describe(value), expected_count[value]);
          shown++;
        end
    end
    $display("[%0d] join %0d complete", cycle, current_join);
    open_join(current_join + 1);
  endtask

  task automatic take_result(input int lane, input logic [159:0] value);
    logic [2:0] kind;
    kind = value[154:152];
    results_taken++;
    if (verbose)
      $display("[%0d] result lane %0d: %s", cycle, lane, describe(value));
    if (current_join >= join_total) begin
      fail($sformatf("result on lane %0d with no join open: %s", lane, describe(value)));
      return;
    end
    if (kind == 3'd4) begin
      if (after_end_build)
        fail($sformatf("second end-of-build result in join %0d", current_join));
      if (value[151:0] != '0 || value[159:155] != '0)
        fail($sformatf("end-of-build result with fields set: %s", describe(value)));
      after_end_build = 1'b1;
      $display("[%0d] join %0d end of build", cycle, current_join);
    end else if (kind == 3'd5) begin
      if (!after_end_build)
        fail($sformatf("end-of-join result before end of build in join %0d", current_join));
      if (value[151:0] != '0 || value[159:155] != '0)
        fail($sformatf("end-of-join result with fields set: %s", describe(value)));
      close_join();
    end else if (kind >= 3'd6) begin
      fail($sformatf("result kind %0d: %s", kind, describe(value)));
    end else begin
      if (kind == 3'd3 && after_end_build)
        fail($sformatf("overflow result after end of build: %s", describe(value)));
      if (kind != 3'd3 && !after_end_build)
        fail($sformatf("probe or scan result before end of build: %s", describe(value)));
      if (expected_count.exists(value) && expected_count[value] > 0) begin
        expected_count[value]--;
        remaining--;
      end else begin
        fail($sformatf("unexpected result on lane %0d in join %0d: %s", lane, current_join, describe(value)));
      end
    end
  endtask

  // Find the join that runs after a core reset
  function automatic int join_after_reset();
    int next;
    next = current_join;
    for (int lane = 0; lane < 4; lane++) begin
      int found;
      found = join_total;
      for (int index = position[lane]; index < lane_count[lane]; index++) begin
        logic [175:0] entry;
        entry = lane_entry(lane, index);
        if (entry[136]) begin
          found = int'(entry[159:144]);
          break;
        end
      end
      if (found > next)
        next = found;
    end
    return next;
  endfunction

  // Lane drivers, result lanes and measurements
  int position [4] = '{default: 0};
  int release_limit [4] = '{default: 0};
  int gap_left [4] = '{default: 0};
  bit offering [4] = '{default: 1'b0};
  int probe_count = 0;
  int stall_mode = 0;
  int stall_percent = 0;
  int hold_mask = 0;
  int hold_left = 0;
  int long_stall [4] = '{default: 0};
  int quiet_cycles = 0;
  int reset_edges = 0;
  int release_edges = 0;
  int reset_inputs_taken = 0;
  int reset_results_offered = 0;
  int last_reset_edge = 0;
  logic [3:0] ready_seen = '0;
  bit reset_seen = 1'b0;

  longint unsigned first_seen [logic [31:0]];
  longint unsigned item_cycle [int];

  bit span_active = 1'b0;
  int span_count = 0;
  int span_seen = 0;
  longint unsigned span_first;
  longint unsigned span_last;

  int throughput_from = -1;
  int throughput_to = -1;
  longint unsigned throughput_start;
  longint unsigned throughput_end;

  always @(posedge clk) begin
    cycle++;

    // Check the reset behaviour of the lanes
    if (!rst_n) begin
      reset_edges++;
      for (int lane = 0; lane < 4; lane++) begin
        if (reset_edges >= quiet_edge && in_ready[lane] && offering[lane]) begin
          reset_inputs_taken++;
          last_reset_edge = reset_edges;
        end
        if (reset_edges >= quiet_edge && out_valid[lane]) begin
          reset_results_offered++;
          last_reset_edge = reset_edges;
        end
      end
      ready_seen = '0;
      release_edges = 0;
    end else begin
      if (reset_inputs_taken != 0 || reset_results_offered != 0)
        fail($sformatf("from edge %0d of a core reset, the input lanes took %0d items and the result lanes offered %0d results, the last at edge %0d",
                       quiet_edge,
                       reset_inputs_taken, reset_results_offered, last_reset_edge));
      reset_inputs_taken = 0;
      reset_results_offered = 0;
      reset_edges = 0;

      // Check that every input lane is ready again within 8 cycles of the reset release
      if (reset_seen && release_edges <= READY_EDGES) begin
        release_edges++;
        ready_seen = ready_seen | in_ready;
        if (release_edges == READY_EDGES && ready_seen != 4'hF)
          fail($sformatf("input lanes %b not ready within %0d cycles after rst_n rises", ~ready_seen,
                         READY_EDGES));
      end
      if (reset_seen && ($isunknown(in_ready) || $isunknown(out_valid)))
        fail("unknown value on a lane control output after reset");
    end

    // Take results
    if (out_valid != '0)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    // Take no result before the first core reset has acted (edge 3, or edge 1 in test mode)
    // Results given before then come from the power-up state and are lost with that reset.
    if (reset_seen || rst_n || reset_edges >= quiet_edge) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_valid[lane] && !first_seen.exists(out_data[lane][127:96]))
          first_seen[out_data[lane][127:96]] = cycle - 1;
        if (out_valid[lane] && out_ready[lane]) begin
          if (span_active && out_data[lane][154:152] == 3'd0) begin
            if (span_seen == 0)
              span_first = cycle;
            span_seen++;
            span_last = cycle;
            span_count--;
            if (span_count == 0)
              span_active = 1'b0;
          end
          take_result(lane, out_data[lane]);
        end
      end
    end

    // Drive the input lanes
    for (int lane = 0; lane < 4; lane++) begin
      if (offering[lane] && in_ready[lane]) begin
        logic [175:0] entry;
        entry = lane_entry(lane, position[lane]);
        item_cycle[lane * 65536 + position[lane]] = cycle;
        if (entry[129:128] == 2'd1) begin
          probe_count++;
          if (probe_count == throughput_from)
            throughput_start = cycle;
          if (probe_count == throughput_to)
            throughput_end = cycle;
        end
        position[lane]++;
        offering[lane] = 1'b0;
        if (position[lane] < lane_count[lane])
          gap_left[lane] = int'(lane_entry(lane, position[lane])[167:160]);
      end
      if (!offering[lane] && position[lane] < release_limit[lane] && position[lane] < lane_count[lane]) begin
        if (gap_left[lane] == 0)
          offering[lane] = 1'b1;
        else
          gap_left[lane]--;
      end
      in_valid[lane] <= offering[lane];
      if (offering[lane])
        in_data[lane] <= lane_entry(lane, position[lane])[135:0];
    end

    // Drive the result lanes
    if (hold_left > 0)
      hold_left--;
    for (int lane = 0; lane < 4; lane++) begin
      bit ready;
      ready = 1'b1;
      if (stall_mode >= 1 && $urandom_range(99) < stall_percent)
        ready = 1'b0;
      if (stall_mode >= 2) begin
        if (long_stall[lane] > 0) begin
          long_stall[lane]--;
          ready = 1'b0;
        end else if ($urandom_range(999) < 4) begin
          long_stall[lane] = $urandom_range(60, 20);
        end
      end
      if (hold_left > 0 && hold_mask[lane])
        ready = 1'b0;
      out_ready[lane] <= ready;
    end
  end

  // Register ring host
  logic [7:0] ring_queue [$];
  logic [47:0] sent_frames [int];
  logic [47:0] returned_frames [int];
  int frames_sent = 0;
  int frames_returned = 0;
  realtime frame_start_time [int];
  logic [47:0] receive_frame;
  int receive_count = 0;
  int ring_queue_frame [$];
  int ring_reset_edges = 0;
  int ring_reset_bytes = 0;
  int last_ring_reset_edge = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_queue.delete();
      ring_queue_frame.delete();
      ring_in <= 8'h00;
    end else if (ring_queue.size() != 0) begin
      int number;
      ring_in <= ring_queue.pop_front();
      number = ring_queue_frame.pop_front();
      if (number >= 0)
        frame_start_time[number] = $realtime;
    end else begin
      ring_in <= 8'h00;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receive_count = 0;
      ring_reset_edges++;
      if (ring_reset_edges >= quiet_edge && ring_out != 8'h00) begin
        ring_reset_bytes++;
        last_ring_reset_edge = ring_reset_edges;
      end
    end else begin
      if (ring_reset_bytes != 0)
        fail($sformatf("ring_out was not 0x00 at %0d edges from edge %0d of a ring reset, the last at edge %0d",
                       ring_reset_bytes, quiet_edge, last_ring_reset_edge));
      ring_reset_bytes = 0;
      ring_reset_edges = 0;
      if (receive_count == 0) begin
        if (ring_out[7]) begin
          receive_frame[7:0] = ring_out;
          receive_count = 1;
        end
      end else begin
        receive_frame[8 * receive_count +: 8] = ring_out;
        receive_count++;
        if (receive_count == 6) begin
          check_frame(receive_frame);
          receive_count = 0;
        end
      end
    end
  end

  // Frames that start near a ring reset may be lost
  realtime ring_reset_start = -1.0e9;
  realtime ring_reset_end = -1.0e9;

  always @(posedge ring_rst_n)
    ring_reset_end = $realtime;

  function automatic bit loss_allowed(input int number);
    if (!frame_start_time.exists(number))
      return 1'b1;
    if (frame_start_time[number] < ring_reset_start - 20.0 * ring_period_ns)
      return 1'b0;
    return ring_reset_end < ring_reset_start ||
           frame_start_time[number] < ring_reset_end + RING_SETTLE * ring_period_ns;
  endfunction

  task automatic check_frame(input logic [47:0] frame);
    logic [47:0] sent;
    int found;
    found = -1;
    for (int number = frames_returned; number < frames_sent && number < frames_returned + 8; number++) begin
      sent = sent_frames[number];
      if (frame[7:0] == sent[7:0] && frame[15:8] == sent[15:8] && frame[31:24] == sent[31:24] &&
          (sent[7:0] == 8'h80 || frame[39:32] == sent[39:32])) begin
        found = number;
        break;
      end
    end
    if (found < 0) begin
      if (loss_allowed(frames_returned))
        $display("[%0d] note: ring returns a stray frame %012x after a ring reset", cycle, frame);
      else
        fail($sformatf("ring returns a frame that was not sent: %012x", frame));
      return;
    end
    for (int number = frames_returned; number < found; number++)
      frame_lost(number);
    sent = sent_frames[found];
    if (!frame[40])
      fail($sformatf("ring frame not taken by node %0d: sent %012x, got %012x", sent[15:8], sent, frame));
    returned_frames[found] = frame;
    frames_returned = found + 1;
  endtask

  task automatic frame_lost(input int number);
    if (loss_allowed(number))
      $display("[%0d] note: ring frame %0d (%012x) lost at a ring reset", cycle, number, sent_frames[number]);
    else
      fail($sformatf("ring frame %0d (%012x) lost, started %0.1f ns after the last ring reset ended", number,
                     sent_frames[number], frame_start_time[number] - ring_reset_end));
  endtask

  // Queue one frame and return its number
  task automatic send_frame(input logic [7:0] command, input logic [7:0] node, input logic [7:0] address,
                            input logic [7:0] data, output int number);
    logic [47:0] frame;
    frame = {8'h00, data, address, 8'h00, node, command};
    number = frames_sent;
    sent_frames[number] = frame;
    frames_sent++;
    for (int index = 0; index < 6; index++) begin
      ring_queue.push_back(frame[8 * index +: 8]);
      ring_queue_frame.push_back(index == 0 ? number : -1);
    end
  endtask

  task automatic wait_frame(input int number, output bit lost);
    longint unsigned start;
    start = cycle;
    while (frames_returned <= number) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        frame_lost(number);
        frames_returned = number + 1;
      end
    end
    lost = !returned_frames.exists(number);
  endtask

  // Drop every frame in flight at a ring reset
  always @(negedge ring_rst_n) begin
    ring_reset_start = $realtime;
    for (int number = frames_returned; number < frames_sent; number++)
      frame_lost(number);
    frames_returned = frames_sent;
  end

  task automatic ring_read(input logic [7:0] node, input logic [7:0] address, output logic [7:0] data,
                           output bit lost, output int number);
    send_frame(8'h80, node, address, 8'h00, number);
    wait_frame(number, lost);
    data = lost ? 8'h00 : returned_frames[number][39:32];
  endtask

  // Resets
  int reset_plan_kind = 0;
  int reset_plan_delay = 0;
  int reset_plan_frame = -1;
  bit reset_busy = 1'b0;

  // Hold rst_n low for its minimum, 40 ns and at least 4 cycles, unless a length is given
  task automatic core_reset_pulse(input int length);
    real low_ns;
    low_ns = length != 0 ? period_ns * length : (period_ns * 4 > 40.0 ? period_ns * 4 : 40.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int length);
    ring_rst_n = 1'b0;
    #(ring_period_ns * length);
    ring_rst_n = 1'b1;
  endtask

  // Follow the lanes to the join after a core reset
  int core_reset_ends = 0;
  realtime core_reset_start_time = 0.0;
  int reset_end_position [4] = '{default: -1};

  always @(posedge rst_n) begin
    core_reset_ends++;
    for (int lane = 0; lane < 4; lane++)
      reset_end_position[lane] = position[lane];
    if (reset_seen) begin
      int next;
      next = join_after_reset();
      if (next != current_join || results_taken != 0)
        $display("[%0d] core reset ends: join %0d abandoned, join %0d is next", cycle, current_join, next);

      open_join(next);
    end
  end

  task automatic planned_reset();
    reset_busy = 1'b1;
    while (!frame_start_time.exists(reset_plan_frame))
      @(ring_clk);
    #(frame_start_time[reset_plan_frame] + reset_plan_delay * 1.0 - $realtime);
    $display("[%0d] reset %0d at %0d ns into frame %0d", cycle, reset_plan_kind, reset_plan_delay,
             reset_plan_frame);
    fork
      if (reset_plan_kind[0])
        core_reset_pulse(0);
      if (reset_plan_kind[1])
        ring_reset_pulse(4);
    join
    reset_plan_kind = 0;
    reset_busy = 1'b0;
  endtask

  // Script
  int script_file;
  string line;
  string op;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  int latency_of_bank [16];
  bit sweep_saw_new [int];
  longint unsigned op_start;
  string op_text;

  always @(posedge clk) begin
    if (cycle - op_start > OP_LIMIT) begin
      $display("watchdog: '%s' did not finish in %0d cycles", op_text, OP_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic do_write(input logic [7:0] node, input logic [7:0] address, input logic [7:0] data);
    int number;
    if (reset_plan_kind != 0) begin
      while (ring_queue.size() != 0)
        @(posedge ring_clk);
      send_frame(8'h81, node, address, data, number);
      reset_plan_frame = number;
      fork
        planned_reset();
      join_none
      #0;
    end else begin
      send_frame(8'h81, node, address, data, number);
    end
  endtask

  // Read one register, and once more if a ring reset lost the frame
  task automatic read_register(input logic [7:0] node, input logic [7:0] address, output logic [7:0] data,
                               output bit lost);
    int number;
    ring_read(node, address, data, lost, number);
    if (lost && loss_allowed(number)) begin
      $display("[%0d] note: ring read of node %0d address %02x sent within %0d ring cycles of a ring reset is lost, sent again",
               cycle, node, address, RING_SETTLE);
      ring_read(node, address, data, lost, number);
    end
  endtask

  task automatic do_check(input logic [7:0] node, input logic [7:0] address, input logic [7:0] value,
                          input logic [7:0] mask);
    logic [7:0] data;
    bit lost;
    read_register(node, address, data, lost);
    if (lost)
      fail($sformatf("ring read of node %0d address %02x lost", node, address));
    else if ((data & mask) != (value & mask))
      fail($sformatf("node %0d register %02x reads %02x, expected %02x (mask %02x)", node, address, data, value,
                     mask));
  endtask

  function automatic logic [7:0] expected_revision(input int node);
    return node == 0 ? TOP_REVISION : BANK_REVISION;
  endfunction

  // Read REVISION in every node and say what the core did meanwhile
  task automatic check_revisions();
    logic [7:0] data;
    bit lost;
    bit reset_held;
    int resets_before;
    int items_before;
    int results_before;
    string values;
    string during;
    reset_held = !rst_n;
    resets_before = core_reset_ends;
    items_before = position[0] + position[1] + position[2] + position[3];
    results_before = results_taken;
    values = "";
    for (int node = 0; node < 9; node++) begin
      read_register(node[7:0], REVISION_ADDRESS, data, lost);
      if (lost)
        fail($sformatf("ring read of node %0d REVISION lost", node), "BENCH FAIL");
      else if (data != expected_revision(node))
        fail($sformatf("node %0d REVISION reads %02x, expected %02x", node, data, expected_revision(node)),
             "BENCH FAIL");
      values = {values, $sformatf(" %02x", data)};
    end
    during = $sformatf("%0d items taken and %0d results given",
                       position[0] + position[1] + position[2] + position[3] - items_before,
                       results_taken - results_before);
    if (reset_held && !rst_n && core_reset_ends == resets_before)
      during = {during, ", rst_n low throughout"};
    $display("[%0d] REVISION of nodes 0 to 8:%s (expected %02x in node 0, %02x in the banks); %s during the reads",
             cycle, values, TOP_REVISION, BANK_REVISION, during);
  endtask

  // Write the complement of REVISION in every node, then read it back
  task automatic write_revisions();
    bit lost;
    int number;
    string statuses;
    statuses = "";
    for (int node = 0; node < 9; node++) begin
      send_frame(8'h81, node[7:0], REVISION_ADDRESS, ~expected_revision(node), number);
      wait_frame(number, lost);
      if (lost) begin
        fail($sformatf("ring write of node %0d REVISION lost", node), "BENCH FAIL");
        statuses = {statuses, " --"};
      end else begin
        if (!returned_frames[number][40])
          fail($sformatf("node %0d did not take the write to REVISION: status %02x", node,
                         returned_frames[number][47:40]), "BENCH FAIL");
        statuses = {statuses, $sformatf(" %02x", returned_frames[number][47:40])};
      end
    end
    $display("[%0d] REVISION written with its complement in nodes 0 to 8, status bytes:%s", cycle, statuses);
    check_revisions();
  endtask

  task automatic do_poll(input logic [7:0] node, input logic [7:0] address, input logic [7:0] mask);
    logic [7:0] data;
    bit lost;
    int number;
    for (int tries = 0; tries < READ_TRIES; tries++) begin
      ring_read(node, address, data, lost, number);
      if (!lost && (data & mask) == 8'h00)
        return;
    end
    fail($sformatf("node %0d register %02x stays %02x", node, address, data));
  endtask

  task automatic read_applied_seed(output logic [31:0] seed);
    logic [7:0] data;
    bit lost;
    int number;
    for (int index = 0; index < 4; index++) begin
      ring_read(8'h00, 8'h10 + index[7:0], data, lost, number);
      seed[8 * index +: 8] = data;
    end
  endtask

  task automatic do_latency(input int label, input int bound, input int lane, input int index,
                            output int latency);
    logic [175:0] entry;
    entry = lane_entry(lane, index);
    if (release_limit[lane] < index + 1) begin
      first_seen.delete(entry[31:0]);
      release_limit[lane] = index + 1;
    end
    while (position[lane] <= index || !first_seen.exists(entry[31:0]))
      @(posedge clk);
    latency = int'(first_seen[entry[31:0]] - item_cycle[lane * 65536 + index]);
    if (label < 8)
      $display("latency bank %0d: %0d cycles from the input transfer edge to the first result edge", label,
               latency);
    else
      $display("latency of row %0d on lane %0d: %0d cycles", index, lane, latency);
    if (bound != 0 && latency > bound)
      fail($sformatf("latency %0d cycles exceeds %0d", latency, bound));
  endtask

  // Check DROPPED at the last snapshot against the items of a lost join taken after the last core reset
  task automatic check_lost_join_dropped(input int join_index);
    logic [7:0] low;
    logic [7:0] high;
    bit low_lost;
    bit high_lost;
    int expected;
    int measured;
    string per_lane;
    expected = 0;
    per_lane = "";
    for (int lane = 0; lane < 4; lane++) begin
      int first;
      int limit;
      first = -1;
      limit = -1;
      for (int index = 0; index < lane_count[lane]; index++)
        if (int'(lane_entry(lane, index)[159:144]) == join_index) begin
          if (first < 0)
            first = index;
          limit = index + 1;
        end
      if (first < 0) begin
        fail($sformatf("join %0d has no items on lane %0d", join_index, lane));
        return;
      end
      if (reset_end_position[lane] <= first || reset_end_position[lane] >= limit) begin
        fail($sformatf("lane %0d had taken %0d items when rst_n rose, outside join %0d (items %0d to %0d)", lane,
                       reset_end_position[lane], join_index, first, limit - 1));
        return;
      end
      expected += limit - reset_end_position[lane];
      per_lane = {per_lane, $sformatf(" %0d", limit - reset_end_position[lane])};
    end

    read_register(8'h00, 8'h14, low, low_lost);
    read_register(8'h00, 8'h15, high, high_lost);
    if (low_lost || high_lost || $isunknown({high, low})) begin
      fail($sformatf("DROPPED not read: %s %s", low_lost ? "--" : $sformatf("%02x", low),
                     high_lost ? "--" : $sformatf("%02x", high)));
      return;
    end
    measured = int'({high, low});
    $display("[%0d] DROPPED %0d, expected %0d (lanes 0 to 3 took%s items of join %0d after rst_n rose)", cycle,
             measured, expected, per_lane, join_index);
    if (measured != (expected & 16'hFFFF))
      fail($sformatf("DROPPED reads %0d, expected %0d", measured, expected & 16'hFFFF));
  endtask

  task automatic run_script();
    string path;
    int count;
    path = {"tests/cases/", test_name, "/script.txt"};
    script_file = $fopen(path, "r");
    if (script_file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while (!$feof(script_file)) begin
      if ($fgets(line, script_file) == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (line.substr(0, 4) == "note ") begin
        $display("[%0d] %s", cycle, line.substr(5, line.len() - 2));
        continue;
      end
      a = 0;
      b = 0;
      c = 0;
      count = $sscanf(line, "%s %h %h %h", op, a, b, c);
      op_start = cycle;
      op_text = line.substr(0, line.len() - 2);
      case (op)
        "end": break;
        "release": release_limit[a] = int'(c);
        "stalls": begin
          stall_mode = int'(a);
          stall_percent = int'(b);
        end
        "hold": begin
          hold_mask = int'(a);
          hold_left = int'(c);
        end
        "wait_join":
          while (current_join <= int'(c))
            @(posedge clk);
        "wait_eob":
          while (current_join < int'(c) || (current_join == int'(c) && !after_end_build))
            @(posedge clk);
        "wait_lane":
          while (position[a] < int'(c))
            @(posedge clk);
        "wait_cycles": wait_cycles(int'(c));
        "wait_idle": begin
          wait_cycles(2);
          while (quiet_cycles < int'(c))
            @(posedge clk);
        end
        "write": do_write(a[7:0], b[7:0], c[7:0]);
        "check": do_check(a[7:0], b[7:0], c[7:0], c[15:8]);
        "poll": do_poll(a[7:0], b[7:0], c[7:0]);
        "core_reset": begin
          @(posedge clk);
          #(period_ns * 0.3);
          $display("[%0d] core reset", cycle);
          core_reset_pulse(int'(c));
        end
        "ring_reset": begin
          @(posedge ring_clk);
          #(1.0);
          $display("[%0d] ring reset", cycle);
          ring_rst_n = 1'b0;
          repeat (int'(c)) @(posedge ring_clk);
          #(1.0);
          ring_rst_n = 1'b1;
        end
        "ring_reset_start": begin
          @(posedge ring_clk);
          #(1.0);
          $display("[%0d] ring reset starts", cycle);
          ring_rst_n = 1'b0;
        end
        "ring_reset_end": begin
          @(posedge ring_clk);
          #(1.0);
          $display("[%0d] ring reset ends", cycle);
          ring_rst_n = 1'b1;
        end
        "quiet": begin
          for (int index = 0; index < int'(c); index++) begin
            @(posedge clk);
            if (out_valid != '0) begin
              fail($sformatf("result lanes %b offer a result %0d cycles into a window that must stay quiet", out_valid,
                             index));
              break;
            end
          end
        end
        "core_reset_start": begin
          @(posedge clk);
          #(period_ns * 0.3);
          $display("[%0d] core reset starts", cycle);
          core_reset_start_time = $realtime;
          rst_n = 1'b0;
        end
        "core_reset_end": begin
          @(posedge clk);
          #(period_ns * 0.3);
          if ($realtime - core_reset_start_time < 40.0 || $realtime - core_reset_start_time < period_ns * 4)
            fail("core reset held for less than its minimum length");
          $display("[%0d] core reset ends", cycle);
          rst_n = 1'b1;
        end
        "revision": check_revisions();
        "revision_write": write_revisions();
        "both_reset": begin
          @(posedge clk);
          #(period_ns * 0.3);
          $display("[%0d] core and ring reset", cycle);
          fork
            core_reset_pulse(int'(b));
            ring_reset_pulse(int'(c));
          join
        end
        "reset_plan": begin
          reset_plan_kind = int'(a);
          reset_plan_delay = int'(c);
        end
        "wait_reset": begin
          #0;
          while (reset_busy)
            @(posedge clk);
        end
        "latency": begin
          int latency;
          do_latency(int'(a), int'(b), int'(c[31:16]), int'(c[15:0]), latency);
          latency_of_bank[a] = latency;
        end
        "latency_relative": begin
          int latency;
          do_latency(int'(a), latency_of_bank[b] + 2, int'(c[31:16]), int'(c[15:0]), latency);
        end
        "latency_figure": begin
          int largest;
          largest = 0;
          for (int bank = 0; bank < 8; bank++)
            if (latency_of_bank[bank] > largest)
              largest = latency_of_bank[bank];
          $display("FIGURE latency_cycles %0d", largest);
        end
        "throughput": begin
          throughput_from = int'(b);
          throughput_to = int'(c);
          while (probe_count < int'(c))
            @(posedge clk);
          $display("probe rows %0d to %0d accepted in %0d cycles", b, c, throughput_end - throughput_start);
          $display("FIGURE probe_rows_per_kcycle %0d",
                   (longint'(c - b) * 1000) / longint'(throughput_end - throughput_start));
        end
        "span": begin
          span_count = int'(b);
          span_seen = 0;
          span_active = 1'b1;
          while (span_active)
            @(posedge clk);
          $display("%0d matched results left in %0d cycles", b, span_last - span_first + 1);
          if (span_last - span_first + 1 > c)
            fail($sformatf("%0d matched results took %0d cycles, more than %0d", b, span_last - span_first + 1,
                           c));
        end
        "lost_join_dropped": begin
          if (count != 4)
            fail({"unparsed script line: ", line});
          else
            check_lost_join_dropped(int'(c));
        end
        "seed_either": begin
          logic [31:0] seed;
          read_applied_seed(seed);
          $display("[%0d] applied seed %08x after the reset (%s)", cycle, seed,
                   seed == c ? "new" : seed == b ? "old" : "other");
          if (seed == c) begin
            sweep_saw_new[a] = 1'b1;
          end else if (seed == b) begin
            if (a != 0 && sweep_saw_new.exists(a))
              fail($sformatf("applied seed %08x is the old one after a later reset gave the new one", seed));
          end else begin
            fail($sformatf("applied seed %08x is neither %08x nor %08x", seed, b, c));
          end
        end
        default: fail({"unknown script line: ", line});
      endcase
    end
    $fclose(script_file);
  endtask

  // Run
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "join";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    verbose = $test$plusargs("verbose");

    // Bypass the reset synchronizers in test mode, so both resets act on the first edge
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      quiet_edge = 2;
    end
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    $display("test %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, period_ns, ring_period_ns);
    load_cases();
    open_join(0);
    for (int lane = 0; lane < 4; lane++)
      if (lane_count[lane] != 0)
        gap_left[lane] = int'(lane_entry(lane, 0)[167:160]);
    op_start = 0;
    op_text = "power-on reset";

    // Apply both resets at power-on
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_period_ns * 6);
    ring_rst_n = 1'b1;
    #(period_ns * 3.3);
    reset_seen = 1'b1;
    rst_n = 1'b1;
    #(ring_period_ns * 8);

    run_script();

    // Check that nothing is left over
    op_start = cycle;
    op_text = "final drain";
    wait_cycles(200);
    for (int lane = 0; lane < 4; lane++)
      if (position[lane] != lane_count[lane])
        fail($sformatf("lane %0d took %0d of %0d items", lane, position[lane], lane_count[lane]));
    if (current_join < join_total)
      fail($sformatf("join %0d of %0d never ended", current_join, join_total));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d results checked, %0d ring frames", results_taken, frames_sent);
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

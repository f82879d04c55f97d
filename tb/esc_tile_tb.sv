`timescale 1ns/1ps

module esc_tile_tb;

  localparam int PACKET_DEPTH = 16384;
  localparam int RESULT_DEPTH = 4096;
  localparam int META_WORDS = 128;
  localparam int META_SEGMENT_SIZES = 8;
  localparam int MAX_SEGMENTS = 28;
  localparam int RESET_CYCLES = 32;
  localparam longint PROGRESS_LIMIT = 5000;

  // res_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_en = 1'b0;
  logic         busy;

  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [255:0] op_data = '0;
  logic         op_last = 1'b0;

  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [191:0] res_data;
  logic         res_last;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  esc_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clk_en   (clk_en),
    .busy     (busy),
    .op_valid (op_valid),
    .op_ready (op_ready),
    .op_data  (op_data),
    .op_last  (op_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .res_last (res_last),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  string        test = "";
  logic [256:0] packet_mem [PACKET_DEPTH];
  logic [192:0] expect_mem [RESULT_DEPTH];
  logic [31:0]  meta [META_WORDS];
  int           segment_count;
  int           packet_first [MAX_SEGMENTS + 1];
  int           expect_first [MAX_SEGMENTS + 1];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test, $realtime);
    $fatal(1, "%s", reason);
  endtask

  real    clk_period = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // nothing is judged before the first reset edge, since the tile starts
  // from an unknown state
  bit armed = 1'b0;
  bit reset_before = 1'b0;

  always @(negedge clk) if (!rst_n && cycle > 0) armed = 1'b1;

  // operand driver
  int  drive_next = 0;
  int  drive_stop = 0;
  int  gap_percent = 0;
  int  packet_gap = 0;
  int  gap_left = 0;
  bit  drive_reload = 1'b0;
  bit  packet_start = 1'b1;
  int  outstanding = 0;
  int  quiet = 0;
  bit  last_priming = 1'b0;
  bit  hold_inputs = 1'b0;
  int  prime_wait_percent = 0;
  bit  prime_wait = 1'b0;

  function automatic bit waits_for_empty_tile(int beat);
    bit first = beat == 0 || packet_mem[beat - 1][256];
    return prime_wait && first && packet_mem[beat][193] && quiet <= 8;
  endfunction

  always @(posedge clk) begin
    if (op_valid && op_ready) begin
      drive_next = drive_next + 1;
      if (op_last && packet_gap > 0) gap_left = $urandom_range(packet_gap);
      if (op_last) prime_wait = $urandom_range(99) < prime_wait_percent;
    end
    if (hold_inputs) begin
      op_valid <= 1'b0;
    end
    else if (drive_reload || !op_valid || op_ready) begin
      drive_reload = 1'b0;
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        op_valid <= 1'b0;
      end
      else if (drive_next < drive_stop && waits_for_empty_tile(drive_next)) begin
        op_valid <= 1'b0;
        {op_last, op_data} <= '0;
      end
      else if (drive_next < drive_stop && $urandom_range(99) >= gap_percent) begin
        op_valid <= 1'b1;
        {op_last, op_data} <= packet_mem[drive_next];
      end
      else begin
        op_valid <= 1'b0;
        {op_last, op_data} <= '0;
      end
    end
  end

  // result checker
  int           check_next = 0;
  int           check_stop = 0;
  longint       result_cycle [RESULT_DEPTH];
  longint       last_progress = 0;
  bit           held_valid = 1'b0;
  logic [192:0] held_beat;

  always @(posedge clk) begin
    if (armed) begin
      if (!rst_n) begin
        if (op_valid && op_ready) fail("op_ready high with op_valid while rst_n was low");
        if (res_valid !== 1'b0 && res_ready) fail("res_valid high with res_ready while rst_n was low");
      end
      if (reset_before) begin
        if (busy !== 1'b0) fail("busy high after a reset edge");
        if (res_valid !== 1'b0) fail("res_valid high after a reset edge");
      end
      if (res_valid && res_ready && rst_n) begin
        last_progress = cycle;
        if (check_next >= check_stop) fail($sformatf("unexpected result beat %h (last %b)", res_data, res_last));
        if ({res_last, res_data} !== expect_mem[check_next])
          fail($sformatf("result %0d: expected last %b data %h, got last %b data %h", check_next,
                         expect_mem[check_next][192], expect_mem[check_next][191:0], res_last, res_data));
        result_cycle[check_next] = cycle;
        check_next = check_next + 1;
      end
      if (op_valid && op_ready) last_progress = cycle;
      if (held_valid && rst_n && !reset_before) begin
        if (res_valid !== 1'b1) fail("res_valid fell before the result was taken");
        if ({res_last, res_data} !== held_beat) fail("res_data or res_last changed while stalled");
      end
      held_valid = res_valid && !res_ready;
      held_beat = {res_last, res_data};

      if (check_next < check_stop && cycle - last_progress > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles with result %0d outstanding", PROGRESS_LIMIT, check_next));
    end

    // busy covers every cell from its first beat until its result is taken,
    // and a priming packet is no cell: busy stays low while one passes
    // through an empty tile
    if (armed && rst_n && !reset_before) begin
      if (outstanding > 0 && busy !== 1'b1) fail("busy low with a cell in the tile");
      if (quiet > 4 && busy !== 1'b0)
        fail(last_priming ? "busy high with only a priming packet in the tile" : "busy high with nothing in the tile");
    end
    if (!rst_n) begin
      outstanding = 0;
      packet_start = 1'b1;
      quiet = 1000;
    end
    else begin
      if (op_valid && op_ready) begin
        if (packet_start) last_priming = op_data[193];
        if (packet_start && !op_data[193]) outstanding = outstanding + 1;
        packet_start = op_last;
      end
      if (res_valid && res_ready) outstanding = outstanding - 1;
      if (outstanding == 0) quiet = quiet + 1;
      else quiet = 0;
    end
    reset_before = !rst_n && armed;
  end

  // result back-pressure
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int stall_period = 19;
  int stall_length = 1;

  always @(posedge clk) begin
    if (hold_inputs) res_ready <= 1'b0;
    else case (ready_mode)
      READY_LOW: res_ready <= 1'b0;
      READY_RANDOM: res_ready <= $urandom_range(99) < ready_percent;
      READY_PATTERN: res_ready <= (cycle % longint'(stall_period)) >= longint'(stall_length);
      default: res_ready <= 1'b1;
    endcase
  end

  real limit_us = 100.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

  task automatic read_data();
    string folder = {"tests/cases/tile/", test, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "packets.hex"}, packet_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    segment_count = meta[0];
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) fail("bad meta.hex");
    packet_first[0] = 0;
    expect_first[0] = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      packet_first[segment + 1] = packet_first[segment] + meta[META_SEGMENT_SIZES + 2 * segment];
      expect_first[segment + 1] = expect_first[segment] + meta[META_SEGMENT_SIZES + 2 * segment + 1];
    end
  endtask

  // control, from the falling edge of clk
  task automatic start(input int first, input int count);
    @(negedge clk);
    check_next = expect_first[first];
    check_stop = expect_first[first + count];
    last_progress = cycle;
    drive_next = packet_first[first];
    drive_stop = packet_first[first + count];
  endtask

  task automatic wait_results();
    while (check_next < check_stop) @(negedge clk);
  endtask

  task automatic run_segments(input int first, input int count);
    start(first, count);
    wait_results();
  endtask

  // synchronous reset in mid-stream with op_valid and res_ready high and the
  // clock gate closed, then the next segment from the first cycle after it
  task automatic reset_into(input int next);
    @(negedge clk);
    rst_n = 1'b0;
    clk_en = 1'b0;
    ready_mode = READY_HIGH;
    repeat (RESET_CYCLES) @(negedge clk);
    if (!op_valid) fail("op_valid was not held high through the reset");
    check_next = expect_first[next];
    check_stop = expect_first[next + 1];
    last_progress = cycle;
    drive_next = packet_first[next];
    drive_stop = packet_first[next + 1];
    drive_reload = 1'b1;
    gap_left = 0;
    @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b1;
  endtask

  task automatic expect_quiet(input int cycles);
    int begin_count = check_next;
    ready_mode = READY_HIGH;
    repeat (cycles) @(negedge clk);
    if (check_next != begin_count) fail("result beats after the last expected one");
    if (busy !== 1'b0) fail("busy high at the end of the run");
  endtask

  task automatic test_stalls();
    bit op_stalled = 1'b0;
    start(0, segment_count);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    gap_percent = 20;
    while (check_next < expect_first[1]) @(negedge clk);

    gap_percent = 0;
    ready_mode = READY_PATTERN;
    for (int length = 1; check_next < expect_first[2]; length = length % 12 + 1) begin
      stall_period = 18 + length;
      stall_length = length;
      repeat (4 * stall_period) @(negedge clk);
    end

    // a long stall must stop the operand link
    ready_mode = READY_HIGH;
    while (check_next < expect_first[2] + 3) @(negedge clk);
    ready_mode = READY_LOW;
    repeat (500) begin
      @(negedge clk);
      if (op_valid && !op_ready) op_stalled = 1'b1;
    end
    if (!op_stalled) fail("op_ready stayed high through a 500-cycle result stall");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    while (check_next < expect_first[3]) @(negedge clk);

    gap_percent = 50;
    packet_gap = 20;
    ready_mode = READY_PATTERN;
    stall_period = 2;
    stall_length = 1;
    wait_results();
  endtask

  task automatic test_reset();
    // in mid-pass and in mid-packet, with a beat of the packet still to come
    start(0, 1);
    while (check_next < 20 || packet_start || op_last) @(negedge clk);
    reset_into(1);
    wait_results();

    // results waiting for res_ready when the reset comes
    start(2, 1);
    while (check_next < expect_first[2] + 10) @(negedge clk);
    ready_mode = READY_LOW;
    repeat (60) @(negedge clk);
    if (!res_valid) fail("no result was waiting before the reset");
    reset_into(3);
    wait_results();
  endtask

  // the root gate is closed in mid-stream with both links idle. No register of
  // the tile may change then, so every output must hold.
  task automatic freeze(input int cycles);
    logic [195:0] outputs;
    hold_inputs = 1'b1;
    @(negedge clk);
    clk_en = 1'b0;
    outputs = {busy, op_ready, res_valid, res_last, res_data};
    repeat (cycles) begin
      @(negedge clk);
      if ({busy, op_ready, res_valid, res_last, res_data} !== outputs)
        fail("an output changed with the clock gate closed");
    end
    clk_en = 1'b1;
    hold_inputs = 1'b0;
  endtask

  task automatic test_clkgate();
    int frozen = 0;
    start(0, 1);
    while (check_next < check_stop) begin
      repeat ($urandom_range(40, 5)) @(negedge clk);
      if (check_next < check_stop && busy) begin
        freeze($urandom_range(80, 1));
        frozen = frozen + 1;
      end
    end
    if (frozen < 10) fail("too few closings of the clock gate with a cell in the tile");
    for (int segment = 1; segment < segment_count; segment++) begin
      repeat (10) @(negedge clk);
      if (busy !== 1'b0) fail("busy high with nothing in the tile");
      clk_en = 1'b0;
      repeat (300) begin
        @(negedge clk);
        if (busy !== 1'b0 || res_valid !== 1'b0) fail("busy or res_valid rose with the clock gate closed");
      end
      clk_en = 1'b1;
      run_segments(segment, 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $fatal(1, "no +test");
    end
    read_data();

    // power-up reset with the clock gate closed and an operand offered
    ready_mode = READY_HIGH;
    drive_next = 0;
    drive_stop = 1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    drive_stop = 0;
    drive_next = 0;
    drive_reload = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b1;
    @(negedge clk);
    if (!armed) fail("reset was never seen");

    case (test)
      "stress": begin
        int first;
        int last;
        run_segments(0, segment_count);
        first = expect_first[0];
        last = expect_first[1] - 1;
        $display("FIGURE tile_cell_interval %.2f",
                 real'(result_cycle[last] - result_cycle[first]) / real'(last - first));
      end
      "velocity", "narrow", "special": run_segments(0, segment_count);
      "gaps": begin
        gap_percent = 40;
        packet_gap = 30;
        prime_wait_percent = 50;
        run_segments(0, segment_count);
      end
      "stalls": test_stalls();
      "reset": test_reset();
      "clkgate": test_clkgate();
      default: fail({"unknown test ", test});
    endcase

    gap_percent = 0;
    expect_quiet(100);
    $display("BENCH PASS");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module esc_cluster_tb;

  localparam int STREAM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int ROW_DEPTH = 256;
  localparam int CAPTURE_DEPTH = 64;
  localparam int META_WORDS = 128;
  localparam int META_PARAMS = 2;
  localparam int META_SEGMENT_SIZES = 8;
  localparam int META_GROUP_SIZES = 64;
  localparam int MAX_SEGMENTS = 28;
  localparam int MAX_GROUPS = 32;
  localparam int META_PAUSES = 96;
  localparam int MAX_PAUSES = 10;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CELL_COUNT = 12'h008;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [11:0] ADDR_COMMIT = 12'h180;
  localparam logic [31:0] CLUSTER_ID = 32'h4553_4331;
  localparam int ROW_WORDS = 22;

  // status bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] INDEX_ERROR = 32'h02;
  localparam logic [31:0] COMMIT_PENDING = 32'h04;
  localparam logic [31:0] REG_ABORT = 32'h08;
  localparam logic [31:0] CORE_ABORT = 32'h10;
  localparam logic [31:0] WRITE_DROPPED = 32'h20;

  // m_axis_tready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  // reg_clk is 200 MHz with a phase that no multiple of the core period meets
  localparam real REG_HALF = 2.5;
  localparam real REG_PHASE = 1.37;
  localparam int REG_LIMIT = 4000;
  localparam longint PROGRESS_LIMIT = 20000;

  // reg_clk cycles from reg_req to reg_ack for an access that is served at once
  localparam int REG_PROMPT = 10;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;

  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  esc_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run data
  string        test = "";
  logic [257:0] stream_mem [STREAM_DEPTH];
  logic [256:0] expect_mem [EXPECT_DEPTH];
  logic [735:0] row_mem [ROW_DEPTH];
  logic [31:0]  meta [META_WORDS];
  int           segment_count;
  int           group_count;
  int           stream_first [MAX_SEGMENTS + 1];
  int           expect_first [MAX_SEGMENTS + 1];
  int           group_first [MAX_GROUPS + 1];
  int           pause_count;
  int           pause_beat [MAX_PAUSES];
  int           pause_ready [MAX_PAUSES];
  bit           pause_ready_low [MAX_PAUSES];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // clocks
  real    clk_period = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // shadows of the two-flop reset synchronizers, where bit 1 low means that
  // the domain is in reset by the documented latency; they start high so that
  // nothing is judged before the first reset has acted
  logic [1:0] core_shadow = 2'b11;
  logic [1:0] reg_shadow = 2'b11;
  bit         armed = 1'b0;
  bit         reg_armed = 1'b0;
  wire        core_in_reset = !core_shadow[1];
  wire        reg_in_reset = !reg_shadow[1];

  always @(posedge clk) core_shadow <= {core_shadow[0], rst_n};
  always @(posedge reg_clk) reg_shadow <= {reg_shadow[0], reg_rst_n};

  always @(negedge clk) if (core_in_reset) armed = 1'b1;
  always @(negedge reg_clk) if (reg_in_reset) reg_armed = 1'b1;

  // outputs held by reset
  int ready_wait = -1;

  always @(posedge clk) begin
    if (armed) begin
      if (core_in_reset) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high while the core is in reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
        ready_wait = 0;
      end
      else if (ready_wait >= 0) begin
        if (s_axis_tready === 1'b1) ready_wait = -1;
        else if (ready_wait == 7) fail("s_axis_tready did not rise within 8 cycles after reset");
        else ready_wait = ready_wait + 1;
      end
    end
  end

  // field input driver
  int     drive_next = 0;
  int     drive_stop = 0;
  int     gap_percent = 0;
  bit     drive_reload = 1'b0;
  longint offered_cycle = -1;
  longint taken_cycle = -1;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      drive_next = drive_next + 1;
      if (taken_cycle < 0) taken_cycle = cycle;
    end
    if (drive_reload || !s_axis_tvalid || s_axis_tready) begin
      drive_reload = 1'b0;
      if (drive_next < drive_stop && $urandom_range(99) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream_mem[drive_next];
        if (offered_cycle < 0) offered_cycle = cycle + 1;
      end
      else begin
        s_axis_tvalid <= 1'b0;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= '0;
      end
    end
  end

  // field output checker
  int           check_next = 0;
  int           check_stop = 0;
  bit           capture = 1'b0;
  logic [256:0] captured [CAPTURE_DEPTH];
  int           captured_count = 0;
  longint       result_cycle [EXPECT_DEPTH];
  real          result_time [EXPECT_DEPTH];
  longint       last_progress = 0;
  bit           held_valid = 1'b0;
  logic [256:0] held_beat;

  function automatic int segment_of(input int index);
    for (int segment = 0; segment < segment_count; segment++)
      if (index < expect_first[segment + 1]) return segment;
    return segment_count;
  endfunction

  // results of a pass cut by a core reset, which must never appear after it
  bit dropping = 1'b0;
  int stale_first = 0;
  int stale_stop = 0;

  function automatic string stale_text(input string reason);
    for (int index = stale_first; index < stale_stop; index++)
      if ({m_axis_tlast, m_axis_tdata} === expect_mem[index])
        return $sformatf("stale result %0d of the pass cut by the core reset: %s", index - stale_first, reason);
    return reason;
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        if (dropping) fail(stale_text("result beat while the data beats of the cut pass were offered"));
        if (capture) begin
          if (captured_count == CAPTURE_DEPTH) fail("too many result beats");
          captured[captured_count] = {m_axis_tlast, m_axis_tdata};
          captured_count = captured_count + 1;
        end
        else if (check_next >= check_stop) begin
          fail(stale_text($sformatf("unexpected result beat %h (last %b)", m_axis_tdata, m_axis_tlast)));
        end
        else begin
          if ({m_axis_tlast, m_axis_tdata} !== expect_mem[check_next])
            fail(stale_text($sformatf("result %0d (segment %0d, beat %0d): expected last %b data %h, got last %b data %h",
                           check_next, segment_of(check_next), check_next - expect_first[segment_of(check_next)],
                           expect_mem[check_next][256], expect_mem[check_next][255:0], m_axis_tlast, m_axis_tdata)));
          result_cycle[check_next] = cycle;
          result_time[check_next] = $realtime;
          check_next = check_next + 1;
        end
      end
      if (s_axis_tvalid && s_axis_tready) last_progress = cycle;
      if (held_valid && !core_in_reset) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the beat was taken");
        if ({m_axis_tlast, m_axis_tdata} !== held_beat) fail("m_axis_tdata or m_axis_tlast changed while stalled");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tdata};
      if (check_next < check_stop && cycle - last_progress > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles with result %0d outstanding (input beat %0d of %0d, s_axis_tready %b)",
                       PROGRESS_LIMIT, check_next, drive_next, drive_stop, s_axis_tready));
    end
  end

  // output back-pressure
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int stall_period = 19;
  int stall_length = 1;

  always @(posedge clk) begin
    case (ready_mode)
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= $urandom_range(99) < ready_percent;
      READY_PATTERN: m_axis_tready <= (cycle % longint'(stall_period)) >= longint'(stall_length);
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // register port protocol
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_armed && reg_in_reset && reg_ack !== 1'b0) fail("reg_ack high while the register port is in reset");
    if (reg_armed && reg_shadow == 2'b11 && reg_rst_n) begin
      if (reg_ack && !ack_before && !req_before) fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && req_before) fail("reg_ack fell while reg_req was high");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // read data held while acknowledged
  logic [31:0] acked_rdata;
  bit          read_acked = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_armed && !reg_in_reset && reg_rst_n && reg_ack === 1'b1 && !reg_we) begin
      if (read_acked && reg_rdata !== acked_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", acked_rdata, reg_rdata));
      acked_rdata = reg_rdata;
      read_acked = 1'b1;
    end
    else begin
      read_acked = 1'b0;
    end
  end

  // result beats and passes sent since the core reset, as the counters see them
  longint sent_beats = 0;
  longint sent_passes = 0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      sent_beats = 0;
      sent_passes = 0;
    end
    else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      sent_beats = sent_beats + 1;
      if (m_axis_tlast) sent_passes = sent_passes + 1;
    end
  end

  // watchdog
  real limit_us = 400.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

  // run files
  task automatic read_data();
    string folder = {"tests/cases/cluster/", test == "midreset" ? "reset" : test, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "rows.hex"}, row_mem);
    segment_count = meta[0];
    group_count = meta[1];
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) fail("bad meta.hex");
    stream_first[0] = 0;
    expect_first[0] = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      stream_first[segment + 1] = stream_first[segment] + meta[META_SEGMENT_SIZES + 2 * segment];
      expect_first[segment + 1] = expect_first[segment] + meta[META_SEGMENT_SIZES + 2 * segment + 1];
    end
    group_first[0] = 0;
    for (int group = 0; group < group_count; group++)
      group_first[group + 1] = group_first[group] + meta[META_GROUP_SIZES + group];
    pause_count = meta[META_PAUSES];
    if (pause_count > MAX_PAUSES) fail("bad meta.hex");
    for (int pause = 0; pause < pause_count; pause++) begin
      pause_beat[pause] = meta[META_PAUSES + 1 + 3 * pause];
      pause_ready[pause] = meta[META_PAUSES + 2 + 3 * pause];
      pause_ready_low[pause] = meta[META_PAUSES + 3 + 3 * pause] != 0;
    end
    if (stream_mem[0][256] !== 1'b1) fail("stream.hex does not start with a header");
  endtask

  function automatic logic [31:0] row_word(input int record, input int word);
    return row_mem[record][32 * (word + 1) +: 32];
  endfunction

  // register host
  task automatic reg_wait_ack(input int limit, output bit acked, output logic [31:0] rdata);
    acked = 1'b0;
    rdata = '0;
    for (int n = 0; n < limit && !acked; n++) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
  endtask

  task automatic reg_release();
    @(negedge reg_clk);
    reg_req = 1'b0;
    for (int n = 0; n < REG_LIMIT; n++) begin
      @(posedge reg_clk);
      if (!reg_ack) return;
    end
    fail("reg_ack did not fall after reg_req fell");
  endtask

  task automatic reg_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    reg_req = 1'b1;
  endtask

  task automatic reg_transfer_within(input int limit, input bit write, input logic [11:0] address,
                                     input logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    reg_raise(write, address, data);
    reg_wait_ack(limit, acked, rdata);
    if (!acked) fail($sformatf("no reg_ack within %0d reg_clk cycles for the access to 0x%03h", limit, address));
    reg_release();
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    reg_transfer_within(REG_LIMIT, write, address, data, rdata);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, '0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, value));
  endtask

  // accesses that must be served at once, whatever the stream does
  task automatic prompt_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer_within(REG_PROMPT, 1'b1, address, data, ignored);
  endtask

  task automatic prompt_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_transfer_within(REG_PROMPT, 1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, value));
  endtask

  task automatic write_staging(input int record);
    for (int word = 0; word < ROW_WORDS; word++)
      reg_write(ADDR_STAGE + 12'(4 * word), row_word(record, word));
  endtask

  task automatic load_group(input int group);
    for (int record = group_first[group]; record < group_first[group + 1]; record++) begin
      write_staging(record);
      reg_write(ADDR_COMMIT, row_mem[record][31:0]);
    end
  endtask

  // test sequences change the drivers' variables and the design's inputs on
  // falling edges, since Verilator lets a process resumed at a rising edge
  // race the flops that sample on that edge
  task automatic send(input int first, input int count);
    @(negedge clk);
    drive_next = stream_first[first];
    drive_stop = stream_first[first + count];
  endtask

  task automatic expect_segments(input int first, input int count);
    @(negedge clk);
    capture = 1'b0;
    check_next = expect_first[first];
    check_stop = expect_first[first + count];
    last_progress = cycle;
  endtask

  task automatic wait_results();
    while (check_next < check_stop) @(negedge clk);
  endtask

  task automatic wait_taken(input int beat);
    while (drive_next < beat) @(negedge clk);
  endtask

  task automatic run_segments(input int first, input int count);
    expect_segments(first, count);
    send(first, count);
    wait_results();
  endtask

  function automatic int passes_in(input int first, input int count);
    int passes = 0;
    for (int index = expect_first[first]; index < expect_first[first + count]; index++)
      passes += int'(expect_mem[index][256]);
    return passes;
  endfunction

  function automatic int results_in(input int first, input int count);
    return expect_first[first + count] - expect_first[first];
  endfunction

  task automatic expect_counters(input int results, input int passes);
    expect_read(ADDR_CELL_COUNT, results, "CELL_COUNT");
    expect_read(ADDR_PASS_COUNT, passes, "PASS_COUNT");
  endtask

  // a counter read while it may change returns a value it held during the transfer
  task automatic expect_counter_between(input logic [11:0] address, output logic [31:0] data,
                                        input int limit = REG_LIMIT);
    bit     acked;
    longint low;
    longint high;
    reg_raise(1'b0, address, '0);
    low = address == ADDR_CELL_COUNT ? sent_beats : sent_passes;
    reg_wait_ack(limit, acked, data);
    if (!acked) fail($sformatf("no reg_ack within %0d reg_clk cycles for the counter read at 0x%03h", limit, address));
    high = address == ADDR_CELL_COUNT ? sent_beats : sent_passes;
    reg_release();
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("counter at 0x%03h read %0d, outside %0d to %0d during the transfer", address, data, low, high));
  endtask

  task automatic expect_counters_now();
    expect_read(ADDR_CELL_COUNT, 32'(sent_beats), "CELL_COUNT against the beats sent");
    expect_read(ADDR_PASS_COUNT, 32'(sent_passes), "PASS_COUNT against the passes sent");
  endtask

  task automatic expect_quiet(input int cycles);
    int start = check_next;
    ready_mode = READY_HIGH;
    repeat (cycles) @(negedge clk);
    if (check_next != start) fail("result beats after the last expected one");
  endtask

  // resets, from any time between edges
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (8) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    @(negedge clk);
    while (core_in_reset || !rst_n || core_shadow != 2'b11) @(negedge clk);
  endtask

  task automatic wait_reg_running();
    @(negedge reg_clk);
    while (reg_in_reset || !reg_rst_n || reg_shadow != 2'b11) @(negedge reg_clk);
  endtask

  // returns at the falling edge of reg_clk before the register domain leaves
  // reset, so that the next access is raised in the first cycle after it
  task automatic wait_reg_leaving();
    while (!(reg_rst_n && reg_shadow == 2'b01) && !(reg_rst_n && reg_shadow == 2'b11)) @(negedge reg_clk);
  endtask

  // core reset in mid-stream; results of the interrupted pass are checked up
  // to the reset, and the next segment's header is offered in the first cycle
  // after the reset ends
  task automatic core_reset_into(input int next);
    fork
      core_reset_pulse();
    join_none
    while (!core_in_reset) @(negedge clk);
    ready_mode = READY_HIGH;
    capture = 1'b0;
    check_next = expect_first[next];
    check_stop = expect_first[next + 1];
    last_progress = cycle;
    while (!(rst_n && core_shadow == 2'b01)) @(negedge clk);
    drive_next = stream_first[next];
    drive_stop = stream_first[next + 1];
    drive_reload = 1'b1;
    @(negedge clk);
    if (!s_axis_tvalid || !s_axis_tuser) fail("the header was not offered in the first cycle after reset");
  endtask

  // tests

  // Cycles per step within each pass, from the first result beat of the
  // pass's first step to the first beat of its last step. A step is one cell
  // in every active row, so a schedule that loses no cycle gives exactly 18.
  task automatic pass_intervals(input int first, input int count, output real worst);
    int  beat = stream_first[first];
    int  result = expect_first[first];
    int  pass = 0;
    worst = 0.0;
    while (beat < stream_first[first + count]) begin
      logic [255:0] header = stream_mem[beat][255:0];
      bit  velocity = header[0];
      int  width = int'(header[14:8]);
      int  height = int'(header[19:16]);
      int  planes = int'(header[47:32]);
      int  words = velocity ? 56 + 80 * width : 29 + 77 * width;
      int  steps = (planes - 1) * width;
      int  last = result + (steps - 1) * height;
      real interval;
      if (stream_mem[beat][256] !== 1'b1) fail($sformatf("no header at input beat %0d", beat));
      if (expect_mem[result + steps * height - 1][256] !== 1'b1 || result + steps * height > expect_first[first + count])
        fail($sformatf("pass %0d does not end after %0d steps of %0d beats", pass, steps, height));
      if (steps > 1) begin
        interval = real'(result_cycle[last] - result_cycle[result]) / real'(steps - 1);
        $display("pass %0d (%s, W %0d, H %0d, P %0d): %0d steps, first beats at cycles %0d and %0d, %.2f cycles a step",
                 pass, velocity ? "velocity" : "stress", width, height, planes, steps,
                 result_cycle[result], result_cycle[last], interval);
        if (interval > worst) worst = interval;
      end
      beat += 1 + (planes * words + 7) / 8;
      result += steps * height;
      pass++;
    end
  endtask

  task automatic test_workload();
    int  results;
    real interval;
    load_group(0);
    run_segments(0, segment_count);
    results = results_in(0, segment_count);
    pass_intervals(0, segment_count, interval);
    $display("FIGURE pass_cell_interval %.2f", interval);
    expect_read(ADDR_STATUS, 0, "STATUS after the workload");
    expect_counters(results, passes_in(0, segment_count));
  endtask

  task automatic test_material();
    logic [31:0] data;
    bit          acked;
    int          half;
    logic [31:0] dropped_word = meta[META_PARAMS];
    int          record;

    // register map from idle
    expect_read(ADDR_ID, CLUSTER_ID, "ID");
    expect_read(ADDR_ID | 12'h003, CLUSTER_ID, "ID with address bits 1:0 set");
    expect_read(ADDR_STATUS, 0, "STATUS after reset");
    expect_counters(0, 0);
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, CLUSTER_ID, "ID after a write");
    reg_write(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 0, "unlisted address");
    expect_read(12'hFFC, 0, "unlisted address");
    expect_read(ADDR_COMMIT, 0, "COMMIT");

    // staging words read back to back, each read with a value unlike the one before
    for (int round = 0; round < 2; round++) begin
      logic [31:0] written [ROW_WORDS];
      for (int word = 0; word < ROW_WORDS; word++) begin
        written[word] = $urandom();
        reg_write(ADDR_STAGE + 12'(4 * word), written[word]);
      end
      for (int step = 0; step < ROW_WORDS; step++) begin
        int word = round == 0 ? ROW_WORDS - 1 - step : (7 * step) % ROW_WORDS;
        expect_read(ADDR_STAGE + 12'(4 * word), written[word], "staging word written before");
        if (step % 3 == 2) expect_read(ADDR_ID, CLUSTER_ID, "ID between staging reads");
      end
      for (int word = 0; word < ROW_WORDS; word += 2) begin
        reg_write(ADDR_STAGE + 12'(4 * word), ~written[word]);
        expect_read(ADDR_STAGE + 12'(4 * word), ~written[word], "staging word just rewritten");
        expect_read(ADDR_STAGE + 12'(4 * word + 4), written[word + 1], "staging word beside it");
      end
    end
    expect_read(ADDR_STATUS, 0, "STATUS after the staging reads");

    // table loaded from idle, staging row read back
    load_group(0);
    record = group_first[1] - 1;
    for (int word = 0; word < ROW_WORDS; word++)
      expect_read(ADDR_STAGE + 12'(4 * word), row_word(record, word), "staging row");
    expect_read(ADDR_STAGE + 12'h058, 0, "address after STAGE21");
    run_segments(0, 1);
    expect_read(ADDR_STATUS, 0, "STATUS after a pass with bad indices in unused slots");
    expect_counters(results_in(0, 1), 1);

    // commit in mid-pass
    half = (stream_first[2] - stream_first[1]) / 2;
    expect_segments(1, 1);
    @(negedge clk);
    drive_next = stream_first[1];
    drive_stop = stream_first[1] + half;
    wait_taken(drive_stop);
    expect_read(ADDR_STATUS, BUSY, "STATUS in mid-pass");
    record = group_first[1];
    write_staging(record);
    reg_raise(1'b1, ADDR_COMMIT, row_mem[record][31:0]);
    reg_wait_ack(20, acked, data);
    if (!acked) fail("a commit during a pass was not acknowledged at once");
    reg_release();
    expect_read(ADDR_STATUS, BUSY | COMMIT_PENDING, "STATUS with a commit pending");

    // a staging write behind the pending row is dropped
    prompt_write(ADDR_STAGE, dropped_word);
    expect_read(ADDR_STATUS, BUSY | COMMIT_PENDING | WRITE_DROPPED, "STATUS after a dropped staging write");
    expect_read(ADDR_STAGE, row_word(record, 0), "staging word 0 after a dropped write");
    drive_stop = stream_first[2];
    wait_results();
    for (int poll = 0; ; poll++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & COMMIT_PENDING) == 0) break;
      if (poll == 50) fail("COMMIT_PENDING stayed set after the pass");
    end
    if (data != WRITE_DROPPED) fail($sformatf("STATUS 0x%08h after the pass, expected 0x%08h", data, WRITE_DROPPED));
    reg_write(ADDR_STATUS, ~WRITE_DROPPED);
    expect_read(ADDR_STATUS, WRITE_DROPPED, "WRITE_DROPPED after writing 0 to it");
    reg_write(ADDR_STATUS, WRITE_DROPPED);
    expect_read(ADDR_STATUS, 0, "WRITE_DROPPED after writing 1");

    // the next pass sees the new row
    run_segments(2, 1);
    expect_read(ADDR_STAGE, row_word(record, 0), "staging word 0 after the commit");
    expect_read(ADDR_STAGE + 12'h004, row_word(record, 1), "staging word 1");

    // out-of-range indices and W1C
    run_segments(3, 1);
    expect_read(ADDR_STATUS, INDEX_ERROR, "STATUS after an out-of-range index");
    reg_write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, INDEX_ERROR, "INDEX_ERROR after writing 0");
    reg_write(ADDR_STATUS, INDEX_ERROR);
    expect_read(ADDR_STATUS, 0, "INDEX_ERROR after writing 1");

    // the clearing write is the last access before the next out-of-range index
    reg_write(ADDR_STATUS, INDEX_ERROR);
    run_segments(4, 1);
    expect_read(ADDR_STATUS, INDEX_ERROR, "STATUS after an out-of-range index behind a clearing write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 0, "STATUS after writing ones");
    expect_counters(results_in(0, 5), passes_in(0, 5));

    // counters and STATUS read back to back while a stalled pass drains
    expect_segments(5, 1);
    ready_mode = READY_PATTERN;
    stall_period = 9;
    stall_length = 8;
    send(5, 1);
    wait_taken(stream_first[5] + 1);
    expect_read(ADDR_STATUS, BUSY, "STATUS during the last pass");
    while (check_next < check_stop - 24) begin
      expect_counter_between(ADDR_CELL_COUNT, data);
      expect_counter_between(ADDR_PASS_COUNT, data);
      if (data != passes_in(0, 5)) fail("PASS_COUNT moved before the last pass ended");
      expect_read(ADDR_ID, CLUSTER_ID, "ID between counter reads");
    end
    for (int poll = 0; ; poll++) begin
      expect_counter_between(ADDR_CELL_COUNT, data);
      reg_read(ADDR_STATUS, data);
      if (data == 0 && check_next != check_stop) fail("BUSY fell before the last result beat");
      if (data == 0) break;
      if (data != BUSY) fail($sformatf("STATUS 0x%08h while the last pass drained", data));
      if (poll == 50) fail("BUSY stayed set after the last pass");
    end
    wait_results();
    expect_counters(results_in(0, segment_count), passes_in(0, segment_count));
    expect_read(ADDR_ID, CLUSTER_ID, "ID after the counters");
    expect_counters_now();
  endtask

  task automatic test_stream(input string name);
    int results;
    load_group(0);
    run_segments(0, segment_count);
    results = results_in(0, segment_count);
    if (name == "geometry") begin
      real interval;
      pass_intervals(meta[META_PARAMS], 1, interval);
      $display("FIGURE w1_step_interval %.2f", interval);
      pass_intervals(meta[META_PARAMS + 1], 1, interval);
      $display("FIGURE pass_cell_interval_h2w1 %.2f", interval);
    end
    expect_read(ADDR_STATUS, 0, "STATUS after the passes");
    expect_counters(results, passes_in(0, segment_count));
  endtask

  task automatic test_stalls();
    bit input_stalled = 1'b0;
    int held;
    load_group(0);
    expect_segments(0, segment_count);

    // random stalls on both sides
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send(0, segment_count);
    while (check_next < expect_first[1]) @(negedge clk);

    // a single low cycle that walks through the step, then longer stalls
    gap_percent = 0;
    ready_mode = READY_PATTERN;
    for (int length = 1; check_next < expect_first[2]; length = length % 12 + 1) begin
      stall_period = 18 + length;
      stall_length = length;
      repeat (4 * stall_period) @(negedge clk);
    end

    // a long stall fills every buffer
    gap_percent = 10;
    ready_mode = READY_HIGH;
    while (check_next < expect_first[2] + 10) @(negedge clk);
    ready_mode = READY_LOW;
    repeat (3000) begin
      @(negedge clk);
      if (s_axis_tvalid && !s_axis_tready) input_stalled = 1'b1;
    end
    if (!input_stalled) fail("s_axis_tready stayed high through a 3000-cycle output stall");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    while (check_next < expect_first[3]) @(negedge clk);

    // ready toggling every cycle, sparse input
    gap_percent = 60;
    ready_mode = READY_PATTERN;
    stall_period = 2;
    stall_length = 1;
    while (check_next < expect_first[4]) @(negedge clk);

    // every tile's queue fills behind a stalled output, then drains in short bursts
    gap_percent = 0;
    ready_mode = READY_HIGH;
    while (check_next < expect_first[4] + 40) @(negedge clk);
    ready_mode = READY_LOW;
    input_stalled = 1'b0;
    repeat (400) @(negedge clk);
    held = check_next;
    expect_counters_now();
    expect_read(ADDR_STATUS, BUSY, "STATUS with the output stalled");
    repeat (1600) begin
      @(negedge clk);
      if (s_axis_tvalid && !s_axis_tready) input_stalled = 1'b1;
    end
    if (!input_stalled) fail("s_axis_tready stayed high with every queue full");
    if (check_next != held) fail("result beats sent while m_axis_tready was low");
    expect_counters_now();
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    while (check_next < expect_first[5] - 300) @(negedge clk);
    ready_mode = READY_PATTERN;
    stall_period = 40;
    stall_length = 31;
    wait_results();
    gap_percent = 0;
    expect_read(ADDR_STATUS, 0, "STATUS after the passes");
    expect_counters(results_in(0, segment_count), passes_in(0, segment_count));

    // slow reader on the four-row pass, one beat in 5 to 9 cycles
    // Each row then gets a beat every 20 to 36 cycles, from just over one step
    // to two, so its tile keeps results waiting and often finishes a cell in
    // the cycle that its oldest beat is taken.
    for (int period = 5; period <= 9; period++) begin
      ready_mode = READY_PATTERN;
      stall_period = period;
      stall_length = period - 1;
      run_segments(2, 1);
    end
    ready_mode = READY_HIGH;
    expect_read(ADDR_STATUS, 0, "STATUS after the slow reader");
    expect_counters_now();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    load_group(0);

    // output and input stalled when the reset arrives
    expect_segments(0, 1);
    send(0, 1);
    while (check_next < 40) @(negedge clk);
    ready_mode = READY_LOW;
    repeat (80) @(negedge clk);
    expect_read(ADDR_STATUS, BUSY | INDEX_ERROR, "STATUS before the reset");
    @(negedge clk);
    if (!s_axis_tvalid || !m_axis_tvalid) fail("the stream did not back up before the reset");
    #(clk_period * 0.3);
    core_reset_into(1);
    wait_results();
    expect_read(ADDR_STATUS, 0, "STATUS after a core reset");
    expect_counters(results_in(1, 1), 1);
    for (int word = 0; word < ROW_WORDS; word++)
      expect_read(ADDR_STAGE + 12'(4 * word), 0, "staging row after a core reset");

    // reset just after a header
    expect_segments(2, 1);
    send(2, 1);
    wait_taken(stream_first[2] + 3);
    #(clk_period * 0.6);
    core_reset_into(3);
    wait_results();
    expect_counters(results_in(3, 1), 1);

    // reset with the whole pass taken and its last cells in flight
    expect_segments(4, 1);
    send(4, 1);
    wait_taken(stream_first[5]);
    #(clk_period * 0.2);
    core_reset_into(5);
    wait_results();
    expect_read(ADDR_STATUS, 0, "STATUS after the last reset");
    expect_counters(results_in(5, 1), 1);
  endtask

  // register port resets

  int     row_state;
  longint reset_fall_cycle;
  real    reset_fall_time;
  bit     reset_done;

  // the check passes read row 5, whose two possible contents give segments 0 and 1
  task automatic check_row(output int state);
    @(negedge clk);
    capture = 1'b1;
    captured_count = 0;
    check_next = 0;
    check_stop = 0;
    send(0, 1);
    while (captured_count < results_in(0, 1)) @(negedge clk);
    repeat (20) @(negedge clk);
    if (captured_count != results_in(0, 1)) fail("extra result beats in a check pass");
    capture = 1'b0;
    state = -1;
    for (int candidate = 0; candidate < 2 && state < 0; candidate++) begin
      bit same = 1'b1;
      for (int n = 0; n < results_in(0, 1); n++)
        if (captured[n] !== expect_mem[expect_first[candidate] + n]) same = 1'b0;
      if (same) state = candidate;
    end
    if (state < 0) fail("material row 5 holds neither its old nor its new contents");
  endtask

  // staging groups 2 and 1 hold the contents of row 5 for states 0 and 1
  function automatic int staging_record(input int state);
    return state == 0 ? group_first[2] : group_first[1];
  endfunction

  task automatic core_reset_after(input real delay);
    #(delay);
    reset_fall_cycle = cycle;
    reset_fall_time = $realtime;
    core_reset_pulse();
    reset_done = 1'b1;
  endtask

  task automatic reg_reset_after(input real delay);
    #(delay);
    reset_fall_cycle = cycle;
    reg_reset_pulse();
    reset_done = 1'b1;
  endtask

  // reg_ack as the host sees it while a reset case is watched
  bit watch_ack = 1'b0;
  bit ack_watched = 1'b0;

  always @(negedge reg_clk) if (watch_ack && reg_ack === 1'b1) ack_watched = 1'b1;

  int violations = 0;

  function automatic string seen(input bit high);
    string text = high ? "seen" : "not seen";
    return text;
  endfunction

  function automatic string written(input bit changed);
    string text = changed ? "written" : "kept";
    return text;
  endfunction

  task automatic violation(input string what);
    $display("violation: %s", what);
    violations++;
  endtask

  // A reset that falls in the reg_clk cycle before the one that takes the
  // request is sampled low once at the edge before the take, so the port's
  // synchronized reset falls at the very edge that takes it. reg_req rises
  // after the reset has fallen and is held over that edge only.
  task automatic same_edge_transfer(input logic [11:0] address, input logic [31:0] data, input string what);
    @(negedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    ack_watched = 1'b0;
    watch_ack = 1'b1;
    reg_raise(1'b1, address, data);
    if (reg_shadow != 2'b10) fail($sformatf("%s: reg_rst_n was not sampled low exactly once before the request", what));

    @(negedge reg_clk);
    if (!reg_in_reset) fail($sformatf("%s: the port did not enter reset at the edge that takes the request", what));
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;

    // a late acknowledge would rise within a commit's length after the reset
    wait_reg_leaving();
    repeat (2 * REG_PROMPT) @(negedge reg_clk);
    watch_ack = 1'b0;
    if (ack_watched) violation($sformatf("%s: reg_ack rose for a transfer taken as the port entered reset", what));
  endtask

  task automatic same_edge_cases();
    int          other = 1 - row_state;
    int          record = staging_record(other);
    int          word = 7;
    logic [11:0] address = ADDR_STAGE + 12'(4 * word);
    logic [31:0] status;
    int          state;

    // staging write
    write_staging(record);
    same_edge_transfer(address, ~row_word(record, word), "same-edge staging write");
    reg_read(ADDR_STATUS, status);
    if (status != 0) violation($sformatf("same-edge staging write: STATUS 0x%08h, expected 0", status));
    if (status != 0) reg_write(ADDR_STATUS, status);
    reg_read(address, status);
    if (status !== row_word(record, word))
      violation($sformatf("same-edge staging write: STAGE%0d reads 0x%08h, expected its old value 0x%08h",
                          word, status, row_word(record, word)));
    $display("same-edge staging write: reg_ack %s, STAGE%0d 0x%08h (old 0x%08h, new 0x%08h)",
             seen(ack_watched), word, status, row_word(record, word), ~row_word(record, word));
    reg_write(address, ~row_word(record, word));
    expect_read(address, ~row_word(record, word), "staging write after a same-edge reset");
    reg_write(address, row_word(record, word));
    expect_read(ADDR_STATUS, 0, "STATUS after the staging writes that follow a same-edge reset");

    // commit from idle
    same_edge_transfer(ADDR_COMMIT, 32'd5, "same-edge commit");
    reg_read(ADDR_STATUS, status);
    if (status != 0) violation($sformatf("same-edge commit: STATUS 0x%08h, expected 0", status));
    check_row(state);
    if (state != row_state) violation("same-edge commit: row 5 was written");
    $display("same-edge commit: reg_ack %s, STATUS 0x%08h, row 5 %s",
             seen(ack_watched), status, written(state != row_state));
    if (status != 0) reg_write(ADDR_STATUS, status);
    row_state = state;
    reg_write(ADDR_COMMIT, 32'd5);
    expect_read(ADDR_STATUS, 0, "STATUS after a commit that follows a same-edge reset");
    check_row(state);
    if (state != other) fail("a commit after a same-edge reset did not write row 5");
    row_state = state;

    if (violations != 0) fail($sformatf("%0d violations in the same-edge cases", violations));
  endtask

  // reg_rst_n falls a number of reg_clk cycles after the one that takes a
  // commit from idle. The host holds reg_req until it sees reg_ack or the
  // port is in reset, and then follows the documented rule: read STATUS,
  // clear REG_ABORT, and repeat the commit unless it was acknowledged.
  task automatic lost_ack_sweep(input int cycles);
    for (int late = 1; late <= cycles; late++) begin
      int          other = 1 - row_state;
      int          ack_edge = -1;
      int          entry_edge = -1;
      int          state;
      int          restored;
      logic [31:0] status;
      string       acknowledge;

      write_staging(staging_record(other));
      reset_done = 1'b0;
      reg_raise(1'b1, ADDR_COMMIT, 32'd5);
      fork
        begin
          #(1.3 + 2.0 * REG_HALF * late);
          reg_rst_n = 1'b0;
          repeat (8) @(posedge reg_clk);
          #1.1;
          reg_rst_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none

      // edges are counted from the one that takes the request
      for (int edge_index = 0; !reset_done; edge_index++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1 && ack_edge < 0) ack_edge = edge_index;
        if (reg_in_reset && entry_edge < 0) entry_edge = edge_index;
        if (reg_req && (ack_edge >= 0 || entry_edge >= 0)) reg_req = 1'b0;
      end
      if (entry_edge != late + 1) fail($sformatf("the port entered reset at edge %0d, not %0d", entry_edge, late + 1));
      wait_reg_leaving();

      reg_read(ADDR_STATUS, status);
      check_row(state);
      if ((status & ~REG_ABORT) != 0) violation($sformatf("reset %0d cycles late: STATUS 0x%08h", late, status));
      if ((status & REG_ABORT) != 0)
        violation($sformatf("reset %0d cycles late: REG_ABORT set by a reset that reached the core after the commit", late));
      if (state != other) violation($sformatf("reset %0d cycles late: row 5 was not written", late));
      acknowledge = ack_edge < 0 ? "lost, commit repeated" : $sformatf("high after edge %0d", ack_edge);
      $display("commit, reg_rst_n low from edge %0d (port in reset from %0d): row 5 %s, REG_ABORT %0d, reg_ack %s",
               late, entry_edge, written(state == other), int'((status & REG_ABORT) != 0), acknowledge);

      // the host's recovery
      if (status != 0) reg_write(ADDR_STATUS, status);
      restored = state;
      if (ack_edge < 0) begin
        reg_write(ADDR_COMMIT, 32'd5);
        check_row(restored);
      end
      expect_read(ADDR_STATUS, 0, "STATUS after the host's recovery from a port reset");
      if (restored != other) fail($sformatf("reset %0d cycles late: row 5 not restored by the host", late));
      row_state = restored;
    end

    if (violations != 0) fail($sformatf("%0d violations in the lost-acknowledge sweep", violations));
  endtask

  task automatic test_regreset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] marker = meta[META_PARAMS];
    logic [31:0] dropped = meta[META_PARAMS + 1];
    bit          acked;
    int          state;
    int          commit_cycles;
    int          commit_reg_cycles;
    int          read_cycles;
    int          outcomes [4] = '{0, 0, 0, 0};
    longint      start;
    longint      ack_cycle;

    load_group(0);
    check_row(row_state);
    if (row_state != 0) fail("row 5 does not hold its first contents after loading");

    // length of a commit and of a read, from reg_req rising to reg_ack falling
    write_staging(staging_record(1));
    reg_raise(1'b1, ADDR_COMMIT, 32'd5);
    start = cycle;
    reg_wait_ack(REG_LIMIT, acked, data);
    reg_release();
    commit_cycles = int'(cycle - start);
    commit_reg_cycles = commit_cycles / 5 + 1;
    reg_raise(1'b0, ADDR_ID, '0);
    start = cycle;
    reg_wait_ack(REG_LIMIT, acked, data);
    reg_release();
    read_cycles = int'(cycle - start);
    check_row(row_state);
    if (row_state != 1) fail("an idle commit did not write row 5");

    // rst_n alone in every clk cycle of a commit
    for (int offset = 0; offset <= commit_cycles + 2; offset++) begin
      int other = 1 - row_state;
      write_staging(staging_record(other));
      reset_done = 1'b0;
      reg_raise(1'b1, ADDR_COMMIT, 32'd5);
      fork
        core_reset_after(offset * clk_period + 0.37);
      join_none
      ack_cycle = -1;
      reg_wait_ack(REG_LIMIT, acked, data);
      if (!acked) fail("no reg_ack for a commit hit by a core reset");
      ack_cycle = cycle;
      reg_release();
      while (!reset_done) @(negedge clk);
      wait_core_running();
      reg_write(ADDR_STAGE, marker);
      reg_read(ADDR_STATUS, status);
      if ((status & ~CORE_ABORT) != 0) fail($sformatf("STATUS 0x%08h after a core reset", status));
      if ((status & CORE_ABORT) != 0) begin
        if (data !== 0) fail("an aborted transfer was acknowledged with nonzero reg_rdata");
        if (ack_cycle < reset_fall_cycle) fail("CORE_ABORT set for a commit acknowledged before the reset");
        reg_write(ADDR_STATUS, CORE_ABORT);
        expect_read(ADDR_STATUS, 0, "CORE_ABORT after writing 1");
      end
      check_row(state);
      if ((status & CORE_ABORT) == 0 && state != other)
        fail($sformatf("a commit acknowledged without CORE_ABORT was not performed (offset %0d)", offset));
      expect_read(ADDR_STAGE, marker, "staging word 0 after a core reset");
      expect_read(ADDR_STAGE + 12'h004, 0, "staging word 1 after a core reset");
      outcomes[2 * int'((status & CORE_ABORT) != 0) + int'(state != row_state)]++;
      row_state = state;
    end

    $display("core reset in a commit: %0d served, %0d aborted after the write, %0d aborted before it",
             outcomes[1], outcomes[3], outcomes[2]);
    outcomes = '{0, 0, 0, 0};

    // rst_n alone in every clk cycle of a read
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      reset_done = 1'b0;
      reg_raise(1'b0, ADDR_ID, '0);
      fork
        core_reset_after(offset * clk_period + 0.61);
      join_none
      reg_wait_ack(REG_LIMIT, acked, data);
      if (!acked) fail("no reg_ack for a read hit by a core reset");
      ack_cycle = cycle;
      reg_release();
      while (!reset_done) @(negedge clk);
      wait_core_running();
      reg_read(ADDR_STATUS, status);
      outcomes[int'(status != 0)]++;
      if (status == 0) begin
        if (data !== CLUSTER_ID) fail($sformatf("read of ID gave 0x%08h without CORE_ABORT", data));
      end
      else if (status == CORE_ABORT) begin
        if (data !== 0) fail("an aborted read was acknowledged with nonzero reg_rdata");
        if (ack_cycle < reset_fall_cycle) fail("CORE_ABORT set for a read acknowledged before the reset");
        reg_write(ADDR_STATUS, CORE_ABORT);
        expect_read(ADDR_STATUS, 0, "CORE_ABORT after writing 1");
      end
      else fail($sformatf("STATUS 0x%08h after a core reset during a read", status));
    end

    $display("core reset in a read: %0d served, %0d aborted", outcomes[0], outcomes[1]);
    outcomes = '{0, 0, 0, 0};

    // reg_rst_n alone in every reg_clk cycle of a commit
    for (int offset = 0; offset <= commit_reg_cycles + 2; offset++) begin
      int  other = 1 - row_state;
      bit  abandoned;
      write_staging(staging_record(other));
      reset_done = 1'b0;
      reg_raise(1'b1, ADDR_COMMIT, 32'd5);
      fork
        reg_reset_after(offset * 2.0 * REG_HALF + 1.3);
      join_none
      acked = 1'b0;
      abandoned = 1'b0;
      ack_cycle = -1;
      while (!acked && !abandoned) begin
        @(posedge reg_clk);
        if (!reg_rst_n) abandoned = 1'b1;
        else if (reg_ack) begin
          acked = 1'b1;
          ack_cycle = cycle;
        end
      end
      if (acked) begin
        @(negedge reg_clk);
        if (reg_rst_n) reg_req = 1'b0;
        while (reg_ack && reg_rst_n) @(posedge reg_clk);
      end
      while (!reset_done) @(negedge reg_clk);

      // the first cycle after the register domain leaves reset
      wait_reg_leaving();
      reg_write(ADDR_STAGE, marker);
      reg_read(ADDR_STATUS, status);
      if ((status & ~REG_ABORT) != 0) fail($sformatf("STATUS 0x%08h after a register-port reset", status));
      if ((status & REG_ABORT) != 0) begin
        reg_write(ADDR_STATUS, REG_ABORT);
        expect_read(ADDR_STATUS, 0, "REG_ABORT after writing 1");
      end
      check_row(state);
      if (acked && ack_cycle < reset_fall_cycle && state != other)
        fail($sformatf("a commit acknowledged before a register-port reset was lost (offset %0d)", offset));
      expect_read(ADDR_STAGE, marker, "staging word 0 after a register-port reset");
      expect_read(ADDR_STAGE + 12'h004, row_word(staging_record(other), 1),
                  "staging word 1 after a register-port reset");
      outcomes[2 * int'((status & REG_ABORT) != 0) + int'(state != row_state)]++;
      row_state = state;
    end

    $display("register-port reset in a commit: %0d written, %0d not written, %0d with REG_ABORT",
             outcomes[1] + outcomes[3], outcomes[0] + outcomes[2], outcomes[2] + outcomes[3]);

    // reg_rst_n falls in the reg_clk cycle in which a commit from idle is
    // taken, so the reset reaches the core one reg_clk period (five core
    // cycles) after the request, while the core waits for the SRAM write
    write_staging(staging_record(1 - row_state));
    reg_raise(1'b1, ADDR_COMMIT, 32'd5);
    #1.3;
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (7) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    wait_reg_leaving();
    expect_read(ADDR_STATUS, REG_ABORT, "STATUS after a register-port reset while a commit was served");
    reg_write(ADDR_STATUS, ~REG_ABORT);
    expect_read(ADDR_STATUS, REG_ABORT, "REG_ABORT after writing 0 to it");
    reg_write(ADDR_STATUS, REG_ABORT);
    expect_read(ADDR_STATUS, 0, "REG_ABORT after writing 1");
    check_row(state);
    if (state == row_state) fail("a commit that set REG_ABORT was not performed");
    row_state = state;

    // reg_rst_n one cycle earlier and one or more cycles later
    same_edge_cases();
    lost_ack_sweep(commit_reg_cycles);

    // both resets together in mid-commit
    write_staging(staging_record(1 - row_state));
    reg_raise(1'b1, ADDR_COMMIT, 32'd5);
    repeat (commit_cycles / 2) @(posedge clk);
    #(clk_period * 0.45);
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
    wait_core_running();
    wait_reg_leaving();
    reg_write(ADDR_STAGE, marker);
    expect_read(ADDR_STATUS, 0, "STATUS after both resets");
    expect_counters(0, 0);
    check_row(row_state);
    expect_read(ADDR_STAGE, marker, "staging word 0 after both resets");
    expect_read(ADDR_STAGE + 12'h004, 0, "staging word 1 after both resets");

    // a pending commit outlives a register-port reset that hits a dropped write
    write_staging(staging_record(1 - row_state));
    expect_segments(2, 1);
    @(negedge clk);
    drive_next = stream_first[2];
    drive_stop = stream_first[2] + 20;
    wait_taken(drive_stop);
    reg_raise(1'b1, ADDR_COMMIT, 32'd5);
    reg_wait_ack(20, acked, data);
    if (!acked) fail("a commit during a pass was not acknowledged at once");
    reg_release();
    expect_read(ADDR_STATUS, BUSY | COMMIT_PENDING, "STATUS with a commit pending");
    prompt_write(ADDR_STAGE, dropped);
    expect_read(ADDR_STATUS, BUSY | COMMIT_PENDING | WRITE_DROPPED, "STATUS after a dropped staging write");
    reg_raise(1'b1, ADDR_STAGE + 12'h004, ~dropped);
    #1.3;
    reg_reset_pulse();
    wait_reg_leaving();
    reg_read(ADDR_STATUS, status);
    if ((status & ~REG_ABORT) != (BUSY | COMMIT_PENDING | WRITE_DROPPED))
      fail($sformatf("STATUS 0x%08h after a register-port reset with a commit pending", status));
    if ((status & REG_ABORT) != 0) reg_write(ADDR_STATUS, REG_ABORT);
    drive_stop = stream_first[3];
    wait_results();
    for (int poll = 0; ; poll++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & COMMIT_PENDING) == 0) break;
      if (poll == 50) fail("COMMIT_PENDING stayed set after the pass");
    end
    if (status != WRITE_DROPPED) fail($sformatf("STATUS 0x%08h after the pass, expected 0x%08h", status, WRITE_DROPPED));
    expect_read(ADDR_STAGE, row_word(staging_record(1 - row_state), 0), "staging word 0 after a dropped write");
    expect_read(ADDR_STAGE + 12'h004, row_word(staging_record(1 - row_state), 1), "staging word 1 after a dropped write");
    check_row(state);
    if (state == row_state) fail("the pending commit was lost by a register-port reset");

    // WRITE_DROPPED is kept by a register-port reset and cleared by a core reset
    #1.3;
    reg_reset_pulse();
    wait_reg_leaving();
    expect_read(ADDR_STATUS, WRITE_DROPPED, "WRITE_DROPPED after a register-port reset");
    #(clk_period * 0.3);
    core_reset_pulse();
    wait_core_running();
    expect_read(ADDR_STATUS, 0, "WRITE_DROPPED after a core reset");
    $display("commit %0d cycles, read %0d cycles", commit_cycles, read_cycles);
  endtask

  // register accesses while the input waits in mid-pass
  task automatic test_regpause();
    logic [31:0] data;
    int          committed = group_first[1];
    int          dropped = group_first[2];
    longint      paused_from;

    load_group(0);
    expect_segments(0, 2);
    @(negedge clk);
    drive_next = stream_first[0];
    drive_stop = pause_beat[0];
    wait_taken(drive_stop);
    paused_from = cycle;
    prompt_expect(ADDR_STATUS, BUSY, "STATUS in the pause");
    expect_counter_between(ADDR_CELL_COUNT, data, REG_PROMPT);
    expect_counter_between(ADDR_PASS_COUNT, data, REG_PROMPT);

    // a row staged and committed in the pause
    for (int word = 0; word < ROW_WORDS; word++)
      prompt_write(ADDR_STAGE + 12'(4 * word), row_word(committed, word));
    prompt_write(ADDR_COMMIT, row_mem[committed][31:0]);
    prompt_expect(ADDR_STATUS, BUSY | COMMIT_PENDING, "STATUS with a commit pending in the pause");

    // another row and its commit, each write dropped and flagged on its own
    for (int word = 0; word <= ROW_WORDS; word++) begin
      logic [11:0] address = word < ROW_WORDS ? ADDR_STAGE + 12'(4 * word) : ADDR_COMMIT;
      prompt_write(address, word < ROW_WORDS ? row_word(dropped, word) : row_mem[dropped][31:0]);
      prompt_expect(ADDR_STATUS, BUSY | COMMIT_PENDING | WRITE_DROPPED, $sformatf("STATUS after a dropped write to 0x%03h", address));
      if (word < ROW_WORDS) begin
        prompt_write(ADDR_STATUS, WRITE_DROPPED);
        prompt_expect(ADDR_STATUS, BUSY | COMMIT_PENDING, "STATUS after clearing WRITE_DROPPED in the pause");
      end
    end
    for (int word = 0; word < ROW_WORDS; word++)
      prompt_expect(ADDR_STAGE + 12'(4 * word), row_word(committed, word), "staging row with a commit pending");
    expect_counter_between(ADDR_CELL_COUNT, data, REG_PROMPT);
    expect_counter_between(ADDR_PASS_COUNT, data, REG_PROMPT);
    $display("input paused for %0d cycles, %0d results sent", cycle - paused_from, check_next);

    // the rest of both passes, the second one on the committed row
    @(negedge clk);
    drive_stop = stream_first[2];
    wait_results();
    expect_read(ADDR_STATUS, WRITE_DROPPED, "STATUS after the passes");
    reg_write(ADDR_STATUS, WRITE_DROPPED);
    expect_read(ADDR_STATUS, 0, "WRITE_DROPPED after writing 1");
    for (int word = 0; word < ROW_WORDS; word++)
      expect_read(ADDR_STAGE + 12'(4 * word), row_word(committed, word), "staging row after the commit");
    expect_counters(results_in(0, 2), passes_in(0, 2));
  endtask

  // the input stops within a pass until the output has been quiet for a while
  localparam int PAUSE_CYCLES = 400;

  task automatic test_pause();
    load_group(0);
    expect_segments(0, 1);
    @(negedge clk);
    drive_next = stream_first[0];
    for (int pause = 0; pause < pause_count; pause++) begin
      int     ready = pause_ready[pause];
      bit     busy;
      int     sent;
      longint start;
      longint quiet_from;
      drive_stop = pause_beat[pause];
      wait_taken(drive_stop);
      start = cycle;
      if (pause_ready_low[pause]) begin
        ready_mode = READY_LOW;
        repeat (PAUSE_CYCLES) @(negedge clk);
        ready_mode = READY_HIGH;
      end
      quiet_from = cycle;
      sent = check_next;
      while (cycle - quiet_from < PAUSE_CYCLES) begin
        @(negedge clk);
        if (check_next != sent) begin
          sent = check_next;
          quiet_from = cycle;
        end
      end
      busy = check_next == 0 || !expect_mem[check_next - 1][256];
      expect_read(ADDR_STATUS, busy ? BUSY : 0, $sformatf("STATUS in pause %0d", pause));
      expect_counters_now();
      $display("pause %0d after beat %0d: %0d cycles, %0d results sent, operands of %0d in",
               pause, drive_stop, cycle - start, check_next, ready);
      @(negedge clk);
    end
    drive_stop = stream_first[1];
    wait_results();
    expect_read(ADDR_STATUS, 0, "STATUS after the passes");
    expect_counters(results_in(0, 1), passes_in(0, 1));
  endtask

  // Rising reg_clk edges are counted from the core's entry into reset. The
  // core's reset state reaches the register port through a two-stage
  // synchronizer and reg_ack is a register, so an acknowledge raised at the
  // first or second edge after entry cannot yet know of the reset and may be
  // a normal one; from the third edge on it must carry CORE_ABORT.
  longint reg_edges = 0;
  longint core_entry_edge = -1;
  bit     core_before = 1'b0;

  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  always @(negedge clk) begin
    if (core_in_reset && !core_before && core_entry_edge < 0) core_entry_edge = reg_edges;
    core_before = core_in_reset;
  end

  task automatic test_stagereset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] marker = meta[META_PARAMS];
    bit          acked;
    int          stage_cycles;
    int          outcomes [2] = '{0, 0};
    longint      start;

    load_group(0);

    // length of the STAGE21 write, from reg_req rising to reg_ack falling
    reg_raise(1'b1, ADDR_STAGE + 12'h054, '0);
    start = cycle;
    reg_wait_ack(REG_LIMIT, acked, data);
    reg_release();
    stage_cycles = int'(cycle - start);

    // rst_n alone in every clk cycle of the write of STAGE21, after the other 21 words
    for (int offset = 0; offset <= stage_cycles + 2; offset++) begin
      int     record = group_first[0] + offset % 2;
      bit     aborted;
      longint ack_edge = -1;
      real    ack_time;
      for (int word = 0; word < ROW_WORDS - 1; word++)
        reg_write(ADDR_STAGE + 12'(4 * word), row_word(record, word));
      reset_done = 1'b0;
      core_entry_edge = -1;
      reg_raise(1'b1, ADDR_STAGE + 12'h054, row_word(record, ROW_WORDS - 1));
      fork
        core_reset_after(offset * clk_period + 0.53);
      join_none

      // reg_ack is sampled between edges, so the edge that raised it is known
      for (int n = 0; n < REG_LIMIT && ack_edge < 0; n++) begin
        @(negedge reg_clk);
        if (reg_ack) begin
          ack_edge = reg_edges;
          ack_time = $realtime - REG_HALF;
          data = reg_rdata;
        end
      end
      if (ack_edge < 0) fail("no reg_ack for a staging write hit by a core reset");
      reg_release();
      wait (reset_done);

      // the next access is raised in the first reg_clk cycle after rst_n rises
      reg_write(ADDR_STAGE, marker);
      reg_read(ADDR_STATUS, status);
      if ((status & ~CORE_ABORT) != 0) fail($sformatf("STATUS 0x%08h after a core reset", status));
      aborted = (status & CORE_ABORT) != 0;
      if (!aborted && core_entry_edge >= 0 && ack_edge - core_entry_edge >= 3)
        fail($sformatf("a staging write was acknowledged without CORE_ABORT at reg_clk edge %0d after the core entered reset (offset %0d)",
                       ack_edge - core_entry_edge, offset));
      if (aborted) begin
        if (data !== 0) fail("an aborted staging write was acknowledged with nonzero reg_rdata");
        if (ack_time < reset_fall_time) fail("CORE_ABORT set for a staging write acknowledged before the reset");
        reg_write(ADDR_STATUS, CORE_ABORT);
        expect_read(ADDR_STATUS, 0, "CORE_ABORT after writing 1");
      end
      expect_read(ADDR_STAGE, marker, "staging word 0 written in the first cycle after a core reset");
      for (int word = 1; word < ROW_WORDS; word++)
        expect_read(ADDR_STAGE + 12'(4 * word), 0, $sformatf("staging word %0d after a core reset (offset %0d)", word, offset));
      outcomes[int'(aborted)]++;
    end
    $display("core reset in the STAGE21 write: %0d served, %0d aborted, %0d cycles", outcomes[0], outcomes[1], stage_cycles);

    // the table and the stream are unharmed
    run_segments(0, 1);
    expect_read(ADDR_STATUS, 0, "STATUS after the pass");
    expect_counters(results_in(0, 1), 1);
  endtask

  task automatic test_tworow();
    real idle_from;
    load_group(0);
    idle_from = $realtime;
    repeat (3000) @(negedge clk);
    $display("FIGURE idle_from_ns %.1f", idle_from);
    $display("FIGURE idle_to_ns %.1f", $realtime);
    offered_cycle = -1;
    taken_cycle = -1;
    run_segments(0, 1);
    $display("FIGURE wake_cycles %0d", taken_cycle - offered_cycle);
    $display("FIGURE tworow_from_ns %.1f", result_time[0]);
    $display("FIGURE tworow_to_ns %.1f", result_time[expect_first[1] - 1]);
    repeat (500) @(negedge clk);
    run_segments(1, 1);
    expect_read(ADDR_STATUS, 0, "STATUS after the passes");
    expect_counters(results_in(0, segment_count), passes_in(0, segment_count));
  endtask

  // Core reset in the field data of a pass. The source stops after a given
  // data beat, the reset falls, and once the core is in reset the source
  // offers the rest of the cut pass and then the next pass without a gap.
  // Stopping the source over the reset's two sampling edges fixes how many
  // data beats are left for after it. With keep_offering the source does not
  // stop, so beats can also be taken at those edges and then discarded. The
  // output is stalled over the last beats before the reset, so results of the
  // cut pass are held inside.
  localparam int STATUS_TAIL = 100;
  localparam int HELD_BEATS = 24;

  function automatic string pass_text(input int beat);
    logic [255:0] header = stream_mem[beat][255:0];
    string        kind = header[0] ? "velocity" : "stress";
    return $sformatf("%s %0dx%0dx%0d", kind, header[14:8], header[19:16], header[47:32]);
  endfunction

  task automatic midreset_case(input string position, input int cut, input int data_taken, input bit keep_offering);
    int          next = cut + 1;
    int          first_data = stream_first[cut] + 1;
    int          header = stream_first[next];
    int          resume = first_data + data_taken;
    int          tail;
    int          late_taken;
    int          results_before;
    int          offered = 0;
    int          stalled = 0;
    int          ready_cycles = 0;
    bit          ready_seen = 1'b0;
    bit          status_in_drop = 1'b0;
    bit          acked;
    logic [31:0] status;
    string       status_text = "not read, tail too short";
    string       beats;

    // the cut pass up to the reset
    expect_segments(cut, 1);
    send(cut, keep_offering ? 2 : 1);
    if (!keep_offering) drive_stop = resume;
    wait_taken(resume - HELD_BEATS);
    ready_mode = READY_LOW;
    wait_taken(resume);
    if (s_axis_tvalid != keep_offering) fail("the source's valid is not as planned when the reset falls");
    fork
      core_reset_pulse();
    join_none

    // from the core's entry into reset only the next pass's results are due
    while (!core_in_reset) @(negedge clk);
    results_before = check_next - expect_first[cut];
    stale_first = expect_first[cut];
    stale_stop = expect_first[next];
    check_next = expect_first[next];
    check_stop = expect_first[next + 1];
    last_progress = cycle;
    ready_mode = READY_HIGH;
    dropping = 1'b1;
    drive_stop = stream_first[next + 1];
    late_taken = drive_next - resume;
    tail = header - drive_next;
    beats = tail == 1 ? "beat" : "beats";
    if (!keep_offering && late_taken != 0) fail("a beat was taken while the source was stopped for the reset");
    if (tail < 1 || data_taken < 1) fail($sformatf("midreset %s: no data beat on either side of the reset", position));
    while (core_in_reset) @(negedge clk);

    // the cut pass's data beats where a header is due
    fork
      while (drive_next <= header) begin
        if (!ready_seen && s_axis_tready) ready_seen = 1'b1;
        if (!ready_seen) ready_cycles++;
        if (ready_seen && s_axis_tvalid && drive_next < header) begin
          if (s_axis_tuser) fail("a data beat of the cut pass was offered with s_axis_tuser high");
          offered++;
          if (!s_axis_tready) stalled++;
        end
        @(negedge clk);
      end
      if (tail >= STATUS_TAIL) begin
        reg_raise(1'b0, ADDR_STATUS, '0);
        reg_wait_ack(REG_LIMIT, acked, status);
        if (!acked) fail("no reg_ack for a STATUS read while data beats were dropped");
        status_in_drop = drive_next < header;
        reg_release();
        if (!status_in_drop) fail($sformatf("midreset %s: the STATUS read ended after the next header was taken", position));
        if (status !== 0) fail($sformatf("midreset %s: STATUS 0x%08h while data beats were dropped, expected 0", position, status));
        status_text = $sformatf("0x%08h", status);
      end
    join
    dropping = 1'b0;

    // the next pass, then nothing more
    wait_results();
    expect_read(ADDR_STATUS, 0, "STATUS after the pass that follows a core reset");
    expect_counters(results_in(next, 1), 1);
    expect_quiet(200);
    stale_first = 0;
    stale_stop = 0;

    $display("midreset %-6s reset after data beat %0d of %0d of %s (%0d of %0d results out, output stalled over the last %0d beats), %0d more taken before the core entered reset; %0d data %s offered after it, s_axis_tready high %0d cycles after reset, then all taken in %0d cycles (%0d with s_axis_tready low); STATUS meanwhile %s; %s: %0d results bit-exact, none stale",
             position, data_taken, header - first_data, pass_text(stream_first[cut]), results_before, results_in(cut, 1), HELD_BEATS,
             late_taken, tail, beats, ready_cycles, offered, stalled, status_text, pass_text(header), results_in(next, 1));
  endtask

  task automatic test_midreset();
    load_group(0);
    midreset_case("early", 0, 8, 1'b0);
    midreset_case("middle", 2, (stream_first[3] - stream_first[2] - 1) / 2, 1'b0);
    midreset_case("late", 4, stream_first[5] - stream_first[4] - 2, 1'b0);
    midreset_case("valid", 0, (stream_first[1] - stream_first[0] - 1) / 2, 1'b1);
  endtask

  // one-cell-wide velocity passes with another pass streaming in behind them

  // A run that stops moving is judged here, well before PROGRESS_LIMIT, so that
  // the message can say where each stream stopped.
  localparam int HANG_LIMIT = 2000;

  function automatic string stream_place(input int first, input int count);
    int    beat = stream_first[first];
    int    result = expect_first[first];
    string input_text = "every input beat taken";
    string output_text = "every result sent";
    for (int pass = 0; beat < stream_first[first + count]; pass++) begin
      logic [255:0] header = stream_mem[beat][255:0];
      int  words = header[0] ? 56 + 80 * int'(header[14:8]) : 29 + 77 * int'(header[14:8]);
      int  beats = 1 + (int'(header[47:32]) * words + 7) / 8;
      int  results = (int'(header[47:32]) - 1) * int'(header[14:8]) * int'(header[19:16]);
      if (drive_next >= beat && drive_next < beat + beats)
        input_text = $sformatf("%0d of %0d beats of pass %0d (%s) taken", drive_next - beat, beats, pass, pass_text(beat));
      if (check_next >= result && check_next < result + results)
        output_text = $sformatf("%0d of %0d results of pass %0d (%s) sent", check_next - result, results, pass, pass_text(beat));
      beat += beats;
      result += results;
    end
    return {output_text, ", ", input_text};
  endfunction

  task automatic wait_drained(input int first, input int count, input string what, input longint offered);
    longint      moved = cycle;
    int          sent = check_next;
    int          taken = drive_next;
    logic [31:0] status;
    while (check_next < check_stop) begin
      @(negedge clk);
      if (check_next != sent || drive_next != taken) begin
        sent = check_next;
        taken = drive_next;
        moved = cycle;
      end
      else if (cycle - moved >= HANG_LIMIT) begin
        reg_read(ADDR_STATUS, status);
        fail($sformatf("hang in %s: no transfer on either stream since cycle %0d (%0d cycles after the first header was offered); %s; s_axis_tready %b, m_axis_tvalid %b, STATUS 0x%08h",
                       what, moved, moved - offered, stream_place(first, count), s_axis_tready, m_axis_tvalid, status));
      end
    end
  endtask

  task automatic expect_idle(input string what);
    repeat (16) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready low at idle %s", what));
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid high at idle %s", what));
    end
    expect_read(ADDR_STATUS, 0, $sformatf("STATUS %s", what));
  endtask

  // offers segments from the next rising edge on, with their results due
  task automatic offer_now(input int first, input int count);
    capture = 1'b0;
    check_next = expect_first[first];
    check_stop = expect_first[first + count];
    last_progress = cycle;
    drive_next = stream_first[first];
    drive_stop = stream_first[first + count];
  endtask

  task automatic test_narrow();
    longint offered;
    load_group(0);
    @(negedge clk);
    offer_now(0, segment_count);
    offered = cycle + 1;
    wait_drained(0, segment_count, "the passes", offered);
    $display("narrow: %0d passes, %0d results from cycle %0d to %0d", passes_in(0, segment_count),
             results_in(0, segment_count), offered, result_cycle[check_stop - 1]);
    expect_idle("after the passes");
    expect_counters(results_in(0, segment_count), passes_in(0, segment_count));
  endtask

  // The offsets are idle gaps. Try k offers the pair SWEEP_SETTLE + k cycles
  // after the last result of the try before (after the material load for try
  // 0), and each try is drained and idle before the next. Note that the tile
  // clocks are gated while idle, so a gap does not move the tiles' slot counters.
  localparam int SWEEP_TRIES = 36;
  localparam int SWEEP_SETTLE = 400;

  task automatic test_narrowpair();
    longint reference;
    longint offered;
    longint longest = 0;
    load_group(0);
    reference = cycle + SWEEP_SETTLE;
    for (int offset = 0; offset < SWEEP_TRIES; offset++) begin
      @(negedge clk);
      if (cycle >= reference + offset) fail("the drained gap is shorter than the settling time");
      while (cycle < reference + offset - 1) @(negedge clk);
      offer_now(0, 1);
      offered = cycle + 1;
      wait_drained(0, 1, $sformatf("try %0d (idle gap %0d cycles)", offset, SWEEP_SETTLE + offset), offered);
      if (result_cycle[check_stop - 1] - offered > longest) longest = result_cycle[check_stop - 1] - offered;
      expect_idle($sformatf("after try %0d", offset));
      expect_counters((offset + 1) * results_in(0, 1), 2 * (offset + 1));
      reference = result_cycle[check_stop - 1] + SWEEP_SETTLE;
    end
    $display("narrowpair: %0d tries, each drained within %0d cycles of its header", SWEEP_TRIES, longest);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $fatal(1, "no +test");
    end
    read_data();

    // power-up: both resets at their minimum lengths, from an unknown state
    fork
      begin
        repeat (32) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge reg_clk);
        #1.1;
        reg_rst_n = 1'b1;
      end
    join
    wait_core_running();
    wait_reg_running();
    if (!armed || !reg_armed) fail("a domain never entered reset");

    case (test)
      "workload": test_workload();
      "material": test_material();
      "geometry", "variation", "special": test_stream(test);
      "stalls": test_stalls();
      "reset": test_reset();
      "regreset": test_regreset();
      "regpause": test_regpause();
      "pause": test_pause();
      "stagereset": test_stagereset();
      "tworow": test_tworow();
      "midreset": test_midreset();
      "narrow": test_narrow();
      "narrowpair": test_narrowpair();
      default: fail({"unknown test ", test});
    endcase

    expect_quiet(100);
    $display("BENCH PASS");
    $finish;
  end

endmodule

package esc_monitor_pkg;

  localparam int MAX_PASSES = 128;

  // The core reset reaches the gate enables through two distribution
  // registers after its synchronizer, so the gates are judged from the
  // eighth edge in reset. The register port's gates take the synchronizer's
  // output directly.
  localparam int RESET_REACH = 8;
  localparam int REG_RESET_REACH = 2;

  // cycles of quiet ports before every gate must be closed; the material
  // gate stays open three cycles after its last work and a tile enable lags
  // the tile's busy by three registers
  localparam int SETTLE = 16;
  localparam int MATERIAL_HOLD = 3;

  // wake-up, edges
  localparam int WAKE = 4;

  bit armed = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_gates_due = 1'b0;
  bit reg_gates_due = 1'b0;
  bit idle = 1'b0;
  bit [7:0] tiles_due = '0;

  // passes whose header was taken since the core domain left reset
  int pass_count = 0;
  int pass_planes [MAX_PASSES];
  int pass_width [MAX_PASSES];
  int pass_height [MAX_PASSES];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endtask

  function automatic int find(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part) return at;
    return -1;
  endfunction

endpackage

module esc_cluster_watch
  import esc_monitor_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic [255:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         s_axis_tuser,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         m_axis_tlast,
  input logic         reg_req,
  input logic         reg_ack
);

  // core reset, by the documented latency
  int core_low = 0;
  int core_high = 0;
  int core_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_high++;
      core_low = 0;
    end
    else begin
      core_low++;
      core_high = 0;
    end
    if (core_low == 2) begin
      core_in_reset = 1'b1;
      core_edges = 0;
    end
    else if (core_high == 2) begin
      core_in_reset = 1'b0;
    end
    else if (core_in_reset) begin
      core_edges++;
    end
    core_gates_due = core_in_reset && core_edges >= RESET_REACH;
  end

  // register-port reset
  int  reg_low = 0;
  int  reg_high = 0;
  int  reg_edges = 0;
  bit  reg_in_reset = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      reg_high++;
      reg_low = 0;
    end
    else begin
      reg_low++;
      reg_high = 0;
    end
    if (reg_low == 2) begin
      reg_in_reset = 1'b1;
      reg_edges = 0;
    end
    else if (reg_high == 2) begin
      reg_in_reset = 1'b0;
    end
    else if (reg_in_reset) begin
      reg_edges++;
    end
    reg_gates_due = reg_in_reset && reg_edges >= REG_RESET_REACH;
  end

  // passes on the input, framed by their length as the ingress frames them
  int  beats_left = 0;
  int  beats_taken = 0;
  int  passes_open = 0;
  int  height = 0;
  int  row_beat [8];
  int  since_alone = 0;
  int  quiet = 0;

  function automatic int group_words(input logic [255:0] header);
    int width = int'(header[14:8]);
    return header[0] ? 56 + 80 * width : 29 + 77 * width;
  endfunction

  function automatic int data_beats(input logic [255:0] header);
    return (int'(header[47:32]) * group_words(header) + 7) / 8;
  endfunction

  // data beat that carries the last old value of row y, after which the row's
  // last packet can leave
  function automatic int last_beat(input logic [255:0] header, input int y);
    int step = header[0] ? 80 : 77;
    int old_last = header[0] ? 56 + 3 * y + 2 : 29 + 6 * y + 5;
    return (int'(header[47:32]) * group_words(header) - step + old_last) / 8;
  endfunction

  always @(posedge clk) begin
    if (core_in_reset) begin
      armed = 1'b1;
      beats_left = 0;
      passes_open = 0;
      pass_count = 0;
    end
    else begin
      // where a header is due, a data beat of a pass cut by a core reset is
      // taken and dropped (Interface specification, "Header beat")
      if (s_axis_tvalid && s_axis_tready && (beats_left > 0 || s_axis_tuser)) begin
        if (beats_left == 0) begin
          if (pass_count == MAX_PASSES) fail("too many passes for the bank monitors");
          pass_planes[pass_count] = int'(s_axis_tdata[47:32]);
          pass_width[pass_count] = int'(s_axis_tdata[14:8]);
          pass_height[pass_count] = int'(s_axis_tdata[19:16]);
          pass_count++;
          passes_open++;
          beats_left = data_beats(s_axis_tdata);
          beats_taken = 0;
          height = int'(s_axis_tdata[19:16]);
          for (int y = 0; y < 8; y++) row_beat[y] = last_beat(s_axis_tdata, y);
        end
        else begin
          beats_left--;
          beats_taken++;
        end
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) passes_open--;
    end

    // A header behind an open pass may wait in the ingress, so the window
    // starts once the pass is the only one open. A row's pass is then in
    // progress at least until its last old value is in.
    since_alone = passes_open == 1 ? since_alone + 1 : 0;
    tiles_due = '0;
    if (beats_left > 0 && since_alone > WAKE)
      for (int y = 0; y < 8; y++) tiles_due[y] = y < height && beats_taken <= row_beat[y];

    // idle: both domains out of reset, no pass open and no handshake under way
    if (!armed || core_in_reset || rst_n !== 1'b1 || reg_in_reset || reg_rst_n !== 1'b1 || passes_open != 0
        || s_axis_tvalid || m_axis_tvalid || reg_req || reg_ack)
      quiet = 0;
    else if (quiet < SETTLE)
      quiet++;
    idle = quiet == SETTLE;
  end

endmodule

module esc_gate_watch
  import esc_monitor_pkg::*;
(
  input logic CLK,
  input logic GCLK
);

  string path;
  int    at;
  bit    register_port;
  bit    material;
  int    tile = -1;
  bit    passed = 1'b0;
  int    opened = 0;
  bit    opened_running = 1'b0;

  initial begin
    path = $sformatf("%m");
    register_port = find(path, "u_request_gate") >= 0 || find(path, "u_rdata_gate") >= 0;
    material = find(path, "u_material_gate") >= 0;
    at = find(path, "u_tile");
    if (at >= 0 && find(path, "u_root_gate") >= 0) tile = path.substr(at + 6, at + 6).atoi();
  end

  always @(posedge GCLK) passed = 1'b1;

  always @(negedge CLK) begin
    if (register_port ? reg_gates_due : core_gates_due) begin
      if (!passed) fail({path, ": clock gate closed while its domain is in reset"});
    end
    else if (idle && passed) begin
      fail({path, ": gated clock running while the cluster is idle"});
    end
    else if (tile >= 0 && tiles_due[tile] && !passed) begin
      fail({path, ": tile clock stopped while its row has a pass in progress"});
    end

    // The material gate holds for three cycles after its work, so every
    // opening while the core runs passes at least one working edge and the
    // three held ones.
    if (material && passed) begin
      if (opened == 0) opened_running = armed && !core_in_reset;
      if (core_in_reset) opened_running = 1'b0;
      opened++;
    end
    else if (material && opened > 0) begin
      if (opened_running && !core_in_reset && opened < MATERIAL_HOLD + 1)
        fail($sformatf("%s: material clock ran for %0d edges, less than its work and the %0d-cycle hold",
                       path, opened, MATERIAL_HOLD));
      opened = 0;
    end
    passed = 1'b0;
  end

endmodule

// In each plane after the first, a bank is read and then written at the
// address of each column, and in the first plane only written. Column 64
// lives in the halo register and corner rows above H are not stored.
module esc_bank_watch
  import esc_monitor_pkg::*;
(
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  string path;
  int    at;
  int    bank = -1;
  int    pass = 0;
  int    step = 0;

  initial begin
    path = $sformatf("%m");
    at = find(path, "u_bank");
    if (at >= 0) bank = path.substr(at + 6, at + 6).atoi();
  end

  always @(posedge clk) begin
    if (bank >= 0 && armed && core_in_reset) begin
      pass = 0;
      step = 0;
    end
    else if (bank >= 0 && armed) begin
      while (pass < pass_count && pass_height[pass] < bank) pass++;
      if (ce_in === 1'b1) begin
        int    columns;
        int    column;
        int    plane;
        bit    read_due;
        string access;
        if (pass == pass_count) fail($sformatf("bank %0d accessed with no pass to serve", bank));
        columns = pass_width[pass] < 64 ? pass_width[pass] + 1 : 64;
        plane = step < columns ? 0 : (step - columns) / (2 * columns) + 1;
        column = step < columns ? step : (step - columns) / 2 % columns;
        read_due = step >= columns && (step - columns) % 2 == 0;
        access = we_in ? "written" : "read";
        if (we_in === read_due)
          fail($sformatf("bank %0d %s out of turn in plane %0d, column %0d of pass %0d", bank, access, plane, column, pass));
        if (int'(addr_in) != column)
          fail($sformatf("bank %0d %s at %0d for column %0d of pass %0d", bank, access, addr_in, column, pass));
        step++;
        if (step == columns + 2 * columns * (pass_planes[pass] - 1)) begin
          pass++;
          step = 0;
        end
      end
    end
  end

  // every bank has finished its passes by the time the cluster is idle
  always @(negedge clk) begin
    if (bank >= 0 && idle) begin
      while (pass < pass_count && pass_height[pass] < bank) pass++;
      if (pass != pass_count || step != 0)
        fail($sformatf("bank %0d idle after %0d accesses of pass %0d of %0d", bank, step, pass, pass_count));
    end
  end

endmodule

// The monitors are bound to the top, the clock-gate cell and the SRAM macro
// because these modules are kept when the design is flattened, which the
// mutation runs do, and hierarchical names inside the top are not.
bind esc_cluster esc_cluster_watch u_watch (.*);
bind ICGx1_ASAP7_75t_R esc_gate_watch u_watch (.CLK(CLK), .GCLK(GCLK));
bind fakeram7_64x256 esc_bank_watch u_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

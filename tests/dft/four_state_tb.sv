`timescale 1ns / 1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 1000;

  logic clk;
  logic rst_n;
  int   core_edges = 0;

  // no initial value anywhere in the netlist: every register starts at X
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

`ifdef CLUSTER
  localparam int CONTROLS = 4;

  function automatic string name(int k);
    return k == 0 ? "s_axis_tready" : k == 1 ? "m_axis_tvalid" : k == 2 ? "m_axis_tlast" : "reg_ack";
  endfunction

  logic        reg_clk;
  logic        reg_rst_n;
  int          register_edges = 0;
  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [20:0]  scan_out;

  // 200 MHz, off the core clock's edges
  initial begin
    reg_clk = 1'b0;
    #0.13;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge reg_clk) begin
    register_edges <= register_edges + 1;
  end

  esc_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_axis_tdata (256'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (21'b0),
    .scan_out     (scan_out)
  );

  wire [CONTROLS-1:0] controls = {reg_ack, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  // the core outputs count from the second clk edge with rst_n low, reg_ack
  // from the second reg_clk edge with reg_rst_n low
  function automatic int edges(int k);
    return k == 3 ? register_edges : core_edges;
  endfunction

  function automatic bit checked(int k);
    return edges(k) >= 2;
  endfunction

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    // the minimum lengths, 32 clk and 8 reg_clk periods, and a quarter nanosecond
    fork
      begin
        #32.25 rst_n = 1'b1;
        $display("rst_n released after %0d clk edges", core_edges);
      end
      begin
        #40.25 reg_rst_n = 1'b1;
        $display("reg_rst_n released after %0d reg_clk edges", register_edges);
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    finish_run();
  end
`else
  localparam int CONTROLS = 4;

  function automatic string name(int k);
    return k == 0 ? "op_ready" : k == 1 ? "res_valid" : k == 2 ? "res_last" : "busy";
  endfunction

  logic        clk_en;
  wire         busy;
  wire         op_ready;
  wire         res_valid;
  wire [191:0] res_data;
  wire         res_last;
  wire [1:0]   scan_out;

  esc_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clk_en   (clk_en),
    .busy     (busy),
    .op_valid (1'b0),
    .op_ready (op_ready),
    .op_data  (256'b0),
    .op_last  (1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data (res_data),
    .res_last (res_last),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (2'b0),
    .scan_out (scan_out)
  );

  wire [CONTROLS-1:0] controls = {busy, res_last, res_valid, op_ready};

  // the tile's reset is synchronous: it counts from the first edge with rst_n low
  function automatic int edges(int k);
    return core_edges;
  endfunction

  function automatic bit checked(int k);
    return edges(k) >= 1;
  endfunction

  initial begin
    if (!$value$plusargs("clk_en=%b", clk_en)) begin
      clk_en = 1'b0;
    end
    rst_n = 1'b0;
    #32.25 rst_n = 1'b1;
    $display("rst_n released after %0d clk edges, clk_en %b", core_edges, clk_en);
    repeat (IDLE_CYCLES) @(posedge clk);
    finish_run();
  end
`endif

  int     early [CONTROLS];
  int     unknown [CONTROLS];
  int     samples [CONTROLS];
  int     first_unknown [CONTROLS];
  int     last_unknown [CONTROLS];

  initial begin
    for (int k = 0; k < CONTROLS; k++) begin
      early[k] = 0;
      unknown[k] = 0;
      samples[k] = 0;
    end
  end

  initial begin
    #0.25 sample();
  end

  // settled values only: once mid-cycle and once just before the rising edge
  always @(negedge clk) begin
    sample();
    #0.45 sample();
  end

  task automatic sample();
    for (int k = 0; k < CONTROLS; k++) begin
      if (checked(k)) begin
        samples[k]++;
        if ($isunknown(controls[k])) begin
          if (unknown[k] == 0) begin
            first_unknown[k] = edges(k);
          end
          last_unknown[k] = edges(k);
          unknown[k]++;
        end
      end
      else if ($isunknown(controls[k])) begin
        early[k]++;
      end
    end
  endtask

  task automatic finish_run();
    int failures = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] == 0 && samples[k] > 2 * IDLE_CYCLES) begin
        $display("output %s: unknown in %0d samples before reset took effect, known in all %0d after: PASS",
                 name(k), early[k], samples[k]);
      end
      else begin
        $display("output %s: unknown in %0d of %0d samples after reset took effect, after clock edges %0d to %0d: FAIL",
                 name(k), unknown[k], samples[k], first_unknown[k], last_unknown[k]);
        failures++;
      end
    end
    $display("four-state: %0d of %0d outputs failed", failures, CONTROLS);
    $finish;
  endtask

endmodule

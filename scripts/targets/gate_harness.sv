`timescale 1ns/1ps

// The cluster testbench runs unchanged inside this module, which only watches
// its signals. GATE selects the netlist names of the tiles' root clock gates.
module gate_harness;

  esc_cluster_tb bench ();

  localparam int MAX_PASSES = 8;

  // result beats by pass, and the pass type of each header taken, from the
  // first reset on, since the netlist's flops start from random values
  int  headers = 0;
  bit  header_velocity [MAX_PASSES];
  int  passes = 0;
  int  beats [MAX_PASSES];
  real first_ns [MAX_PASSES];
  real last_ns [MAX_PASSES];

  always @(posedge bench.clk) begin
    if (bench.armed) begin
      if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1 && bench.s_axis_tuser === 1'b1
          && headers < MAX_PASSES) begin
        header_velocity[headers] = bench.s_axis_tdata[0];
        headers++;
      end
      if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1 && passes < MAX_PASSES) begin
        if (beats[passes] == 0) first_ns[passes] = $realtime;
        last_ns[passes] = $realtime;
        beats[passes]++;
        if (bench.m_axis_tlast === 1'b1) passes++;
      end
    end
  end

  // first input beat and the tile clocks around it
  wire [7:0] tile_clock;

`ifdef GATE
  assign tile_clock = {bench.dut.u_tile7.\u_root_gate.u_icg .GCLK, bench.dut.u_tile6.\u_root_gate.u_icg .GCLK,
                       bench.dut.u_tile5.\u_root_gate.u_icg .GCLK, bench.dut.u_tile4.\u_root_gate.u_icg .GCLK,
                       bench.dut.u_tile3.\u_root_gate.u_icg .GCLK, bench.dut.u_tile2.\u_root_gate.u_icg .GCLK,
                       bench.dut.u_tile1.\u_root_gate.u_icg .GCLK, bench.dut.u_tile0.\u_root_gate.u_icg .GCLK};
`else
  assign tile_clock = {bench.dut.u_tile7.u_root_gate.u_icg.GCLK, bench.dut.u_tile6.u_root_gate.u_icg.GCLK,
                       bench.dut.u_tile5.u_root_gate.u_icg.GCLK, bench.dut.u_tile4.u_root_gate.u_icg.GCLK,
                       bench.dut.u_tile3.u_root_gate.u_icg.GCLK, bench.dut.u_tile2.u_root_gate.u_icg.GCLK,
                       bench.dut.u_tile1.u_root_gate.u_icg.GCLK, bench.dut.u_tile0.u_root_gate.u_icg.GCLK};
`endif

  real rise_ns = -1.0;
  real beat_ns = -1.0;
  bit  beat_ready;
  real edge_after_ns [8];
  real edge_before_ns [8];

  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      edge_after_ns[tile] = -1.0;
      edge_before_ns[tile] = -1.0;
    end
  end

  // s_axis_tvalid rises in the cycle before the beat is sampled, so an edge
  // of a tile clock is sorted against the rise without a race on the beat edge
  always @(posedge bench.s_axis_tvalid) if (rise_ns < 0.0) rise_ns = $realtime;

  always @(posedge bench.clk) begin
    if (beat_ns < 0.0 && bench.s_axis_tvalid === 1'b1) begin
      beat_ns = $realtime;
      beat_ready = bench.s_axis_tready === 1'b1;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_watch
    always @(posedge tile_clock[tile]) begin
      if (rise_ns < 0.0 || $realtime <= rise_ns) edge_before_ns[tile] = $realtime;
      else if (edge_after_ns[tile] < 0.0) edge_after_ns[tile] = $realtime;
    end
  end

  final begin
    for (int pass = 0; pass < passes; pass++)
      $display("WINDOW pass %0d %s beats %0d first_ns %.3f last_ns %.3f", pass,
               pass < headers ? (header_velocity[pass] ? "velocity" : "stress") : "unknown",
               beats[pass], first_ns[pass], last_ns[pass]);
    $display("WAKE period_ns %.3f beat_ns %.3f ready %0d", bench.clk_period, beat_ns, beat_ready);
    for (int tile = 0; tile < 8; tile++)
      $display("WAKE tile %0d edge_before_ns %.3f edge_after_ns %.3f", tile, edge_before_ns[tile],
               edge_after_ns[tile]);
  end

endmodule

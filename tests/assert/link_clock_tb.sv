`timescale 1ns/1ps

module link_clock_tb;

  esc_cluster_tb bench ();

  // +link_fault closes tile 3's clock for a few cycles in mid-pass
  localparam int FAULT_BEAT = 1200;
  localparam int FAULT_CYCLES = 24;

  initial begin
    if ($test$plusargs("link_fault")) begin
      wait (bench.drive_next >= FAULT_BEAT);
      @(negedge bench.clk);
      force bench.dut.u_ctrl.tile_clk_en[3] = 1'b0;
      repeat (FAULT_CYCLES) @(negedge bench.clk);
      release bench.dut.u_ctrl.tile_clk_en[3];
    end
  end

endmodule

`timescale 1ns/1ps

module row_one_hot_tb;

  esc_cluster_tb bench ();

  // +row_fault sets a second bit of the write-back row select in mid-pass
  localparam int FAULT_BEAT = 1200;

  initial begin
    if ($test$plusargs("row_fault")) begin
      wait (bench.drive_next >= FAULT_BEAT && bench.dut.u_writeback.pass_active);
      @(negedge bench.clk);
      force bench.dut.u_writeback.row = bench.dut.u_writeback.row | 8'h80;
      @(negedge bench.clk);
      release bench.dut.u_writeback.row;
    end
  end

endmodule

`timescale 1ns/1ps

module reset_mask_tb;

  esc_cluster_tb bench ();

  // +mask_fault (or +mask_fault=entry) holds queue 0's reset copy high over
  // the first cycle of a tile 0 reset that finds queue 0 holding a result,
  // so that the queue misses the edge at which it should reset.
  // +mask_fault=release sets tile 0's first result entry in the first cycle
  // after a reset, so that res_valid rises with the release.
  string kind = "";
  logic  tile_before = 1'b0;

  // A released variable keeps its forced value until its next assignment, so
  // each force below is released at the next rising edge and covers exactly
  // one sampling edge.
  initial begin
    if ($test$plusargs("mask_fault")) begin
      kind = "entry";
      void'($value$plusargs("mask_fault=%s", kind));
      if (kind != "entry" && kind != "release") $fatal(1, "unknown +mask_fault=%s", kind);

      // past the power-up reset
      wait (bench.dut.tile_rst_n[0] === 1'b0);
      wait (bench.dut.tile_rst_n[0] === 1'b1);

      if (kind == "entry") begin
        forever begin
          @(negedge bench.clk);
          if (tile_before && !bench.dut.tile_rst_n[0] && bench.dut.queue_valid[0]) break;
          tile_before = bench.dut.tile_rst_n[0];
        end
        force bench.dut.queue_rst_n[0] = 1'b1;
        @(posedge bench.clk);
        release bench.dut.queue_rst_n[0];
      end
      else begin
        wait (bench.dut.tile_rst_n[0] === 1'b0);
        wait (bench.dut.tile_rst_n[0] === 1'b1);
        @(negedge bench.clk);
        force bench.dut.u_tile0.u_resbuf.entry_valid[0] = 1'b1;
        @(posedge bench.clk);
        release bench.dut.u_tile0.u_resbuf.entry_valid[0];
      end
    end
  end

endmodule

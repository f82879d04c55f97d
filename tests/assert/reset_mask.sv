module reset_mask (
  input logic       clk,
  input logic [7:0] tile_rst_n,
  input logic [7:0] queue_rst_n,
  input logic [7:0] res_valid,
  input logic [7:0] res_ready,
  input logic [7:0] queue_valid
);

  for (genvar t = 0; t < 8; t++) begin : g_tile
    bit   started = 1'b0;
    bit   entered = 1'b0;
    logic tile_before;
    logic valid_before;
    int   releases = 0;
    int   entries = 0;
    int   offered = 0;

    // Signals are sampled at the rising edge, so each judgement sees the
    // cycle that the edge ends. Both reset copies start from independent
    // power-up values and are compared from the second cycle on.
    always @(posedge clk) begin
      if (started) begin
        reset_mask_copies: assert (tile_rst_n[t] === queue_rst_n[t])
          else $error("reset_mask: tile %0d reset copy is %b while its queue's copy is %b", t, tile_rst_n[t], queue_rst_n[t]);

        // queue state after the first cycle of a reset
        if (entered) begin
          reset_mask_queue: assert (queue_valid[t] === 1'b0 && res_ready[t] === 1'b1)
            else $error("reset_mask: queue %0d not in its reset state after the first cycle of the tile's reset (head valid %b, ready %b)",
                        t, queue_valid[t], res_ready[t]);
        end
        entered = 1'b0;

        // release
        if (tile_before === 1'b0 && tile_rst_n[t] === 1'b1) begin
          reset_mask_release: assert (valid_before === 1'b0 && res_valid[t] === 1'b0)
            else $error("reset_mask: tile %0d res_valid %b in the cycle before its reset release and %b in the cycle after, expected low in both",
                        t, valid_before, res_valid[t]);
          releases++;
        end

        // entry
        if (tile_before === 1'b1 && tile_rst_n[t] === 1'b0) begin
          entered = 1'b1;
          entries++;
          if (valid_before === 1'b1) offered++;
        end
      end
      started = 1'b1;
      tile_before = tile_rst_n[t];
      valid_before = res_valid[t];
    end

    final $display("reset mask: tile %0d, %0d releases, %0d entries (%0d with res_valid high before the entry)",
                   t, releases, entries, offered);
  end

endmodule

bind esc_cluster reset_mask u_reset_mask (.*);

module esc_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  output logic         busy,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [255:0] op_data,
  input  logic         op_last,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [191:0] res_data,
  output logic         res_last,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // keep the control outputs unknown until the tile's rst_n is sampled low, so
  // that the top's reset distribution is what clears them.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      {busy, op_ready, res_valid, res_last} <= 4'b0000;
    end
    else if (rst_n === 1'b1) begin
      op_ready <= 1'b1;
    end
    else begin
      {busy, op_ready, res_valid, res_last} <= 4'bxxxx;
    end
  end

  assign res_data = 'x;
  assign scan_out = 'x;

endmodule

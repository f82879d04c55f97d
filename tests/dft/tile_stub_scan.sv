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

  assign busy = 1'b0;
  assign op_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign res_last = 1'b0;
  assign scan_out = '0;

endmodule

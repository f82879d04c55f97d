module esc_fp_align (
  input  logic [23:0] mantissa,
  input  logic [7:0]  distance,
  output logic [26:0] aligned
);

  logic [25:0] shifted;
  logic        beyond;
  logic [23:0] reversed;
  logic [4:0]  trailing;
  logic        empty;
  logic        sticky;

  // the upper distance bits arrive last and only clear the result
  assign shifted = {mantissa, 2'b00} >> distance[4:0];
  assign beyond = distance[7:5] != '0;

  // sticky from the trailing zero count, in parallel with the shifter
  for (genvar index = 0; index < 24; index++) begin : g_reverse
    assign reversed[index] = mantissa[23-index];
  end

  esc_fp_lzc #(
    .LEVELS(5)
  ) u_trailing (
    .value({reversed, 8'd0}),
    .count(trailing),
    .zero(empty)
  );

  assign sticky = ({1'b0, trailing} + 6'd2) < {1'b0, distance[4:0]};

  assign aligned[26:1] = beyond ? 26'd0 : shifted;
  assign aligned[0] = beyond ? ~empty : sticky;

endmodule

module esc_lane
  import esc_sched_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   load [3],
  input  logic                   subtract [3],
  input  logic [SELECT_BITS-1:0] select_a [3],
  input  logic [SELECT_BITS-1:0] select_b [3],
  input  logic [31:0]            words [WORDS],
  output logic [31:0]            y [3]
);

  localparam int BASE = 3 + 3 * LANE;

  // operand multiplexers
  logic [31:0] choices_a [3][CHOICES];
  logic [31:0] choices_b [3][CHOICES];
  logic [31:0] a [3];
  logic [31:0] b [3];

  for (genvar n = 0; n < 3; n++) begin : g_operands
    for (genvar c = 0; c < CHOICES; c++) begin : g_choices
      assign choices_a[n][c] = words[OPERAND_A[BASE + n][c]];
      assign choices_b[n][c] = words[OPERAND_B[BASE + n][c]];
    end
    assign a[n] = choices_a[n][select_a[n]];
    assign b[n] = choices_b[n][select_b[n]];
  end

  esc_fmul u_mul (
    .clk (clk),
    .load(load[0]),
    .a   (a[0]),
    .b   (b[0]),
    .y   (y[0])
  );

  esc_fadd u_add0 (
    .clk     (clk),
    .load    (load[1]),
    .subtract(subtract[1]),
    .a       (a[1]),
    .b       (b[1]),
    .y       (y[1])
  );

  esc_fadd u_add1 (
    .clk     (clk),
    .load    (load[2]),
    .subtract(subtract[2]),
    .a       (a[2]),
    .b       (b[2]),
    .y       (y[2])
  );

endmodule

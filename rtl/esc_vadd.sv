module esc_vadd
  import esc_sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   load [3],
  input  logic                   subtract [3],
  input  logic [SELECT_BITS-1:0] select_a [3],
  input  logic [SELECT_BITS-1:0] select_b [3],
  input  logic [31:0]            words [WORDS],
  output logic [31:0]            y [3]
);

  for (genvar n = 0; n < 3; n++) begin : g_adders
    logic [31:0] choices_a [CHOICES];
    logic [31:0] choices_b [CHOICES];

    for (genvar c = 0; c < CHOICES; c++) begin : g_choices
      assign choices_a[c] = words[OPERAND_A[n][c]];
      assign choices_b[c] = words[OPERAND_B[n][c]];
    end

    esc_fadd u_add (
      .clk     (clk),
      .load    (load[n]),
      .subtract(subtract[n]),
      .a       (choices_a[select_a[n]]),
      .b       (choices_b[select_b[n]]),
      .y       (y[n])
    );
  end

endmodule

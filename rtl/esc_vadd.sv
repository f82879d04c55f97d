module esc_vadd
  import esc_sched_pkg::*;
(
  input  logic                clk,
  input  vadd_control_t [2:0] control,
  input  logic [31:0]         window_a [3],
  input  logic [31:0]         window_b [3],
  input  logic [31:0]         places [PLACES],
  output logic [31:0]         sum [3]
);

  for (genvar u = 0; u < 3; u++) begin : g_adder
    logic [31:0] a_candidate [8];
    logic [31:0] b_candidate [8];

    for (genvar i = 0; i < VADD_SOURCES; i++) begin : g_source
      assign a_candidate[i] = VADD_A_SOURCES[u][i] == WINDOW ? window_a[u] : places[VADD_A_SOURCES[u][i]];
      assign b_candidate[i] = VADD_B_SOURCES[u][i] == WINDOW ? window_b[u] : places[VADD_B_SOURCES[u][i]];
    end

    for (genvar i = VADD_SOURCES; i < 8; i++) begin : g_unused
      assign a_candidate[i] = '0;
      assign b_candidate[i] = '0;
    end

    esc_fadd u_add (
      .clk     (clk),
      .load    (control[u].load),
      .subtract(control[u].subtract),
      .a       (a_candidate[control[u].a_select]),
      .b       (b_candidate[control[u].b_select]),
      .y       (sum[u])
    );
  end

endmodule

module esc_valreg
  import esc_sched_pkg::*;
(
  input  logic                clk,
  input  vadd_control_t [2:0] control,
  input  logic [31:0]         sum [3],
  output logic [31:0]         value [3][VALUE_REGISTERS]
);

  // register j of adder u holds results of that adder only
  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      for (int j = 0; j < VALUE_REGISTERS; j++) begin
        if (control[u].value_write[j]) begin
          value[u][j] <= sum[u];
        end
      end
    end
  end

endmodule

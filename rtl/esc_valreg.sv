module esc_valreg
  import esc_sched_pkg::*;
(
  input  logic        clk,
  input  logic        velocity,
  input  logic        register_write [REGISTERS],
  input  logic [31:0] sources [SOURCES],
  output logic [31:0] registers [REGISTERS]
);

  for (genvar r = 0; r < REGISTERS; r++) begin : g_registers
    always_ff @(posedge clk) begin
      if (register_write[r]) begin
        registers[r] <= velocity ? sources[REGISTER_SOURCE[1][r]] : sources[REGISTER_SOURCE[0][r]];
      end
    end
  end

endmodule

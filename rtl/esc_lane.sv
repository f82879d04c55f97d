module esc_lane
  import esc_sched_pkg::*;
(
  input  logic          clk,
  input  lane_control_t control,
  input  logic [31:0]   coefficient [LANE_COEFFICIENTS],
  input  logic [31:0]   scale,
  input  logic [31:0]   strain [6],
  input  logic [31:0]   old [3],
  output logic [31:0]   product,
  output logic [31:0]   row_sum
);

  // own copies of the multiplier operands; in the velocity pass the scale is
  // the buoyancy and strain entries 0 to 2 hold the divergence
  logic [31:0] coefficient_copy [LANE_COEFFICIENTS];
  logic [31:0] scale_copy;
  logic [31:0] strain_copy [6];

  // partial sums of the three rows
  logic [31:0] hold;
  logic [31:0] pair [3];
  logic [31:0] row;
  logic [31:0] pair_sum;

  logic [31:0] mul_a_candidate [16];
  logic [31:0] row_a_candidate [8];
  logic [31:0] row_b_candidate [4];

  always_ff @(posedge clk) begin
    if (control.coefficient_load) begin
      coefficient_copy <= coefficient;
    end
    if (control.scale_load) begin
      scale_copy <= scale;
    end
    for (int j = 0; j < 6; j++) begin
      if (control.strain_write[j]) begin
        strain_copy[j] <= strain[j];
      end
    end
    if (control.hold_write) begin
      hold <= product;
    end
    for (int r = 0; r < 3; r++) begin
      if (control.pair_write[r]) begin
        pair[r] <= pair_sum;
      end
    end
    if (control.row_write) begin
      row <= row_sum;
    end
  end

  // operand multiplexers
  for (genvar i = 0; i < LANE_COEFFICIENTS; i++) begin : g_mul_a
    assign mul_a_candidate[i] = coefficient_copy[i];
  end
  assign mul_a_candidate[LANE_COEFFICIENTS] = scale_copy;

  for (genvar i = $size(ROW_A_SOURCES); i < 8; i++) begin : g_row_a_unused
    assign row_a_candidate[i] = '0;
  end

  for (genvar i = 0; i < $size(ROW_A_SOURCES); i++) begin : g_row_a
    if (ROW_A_SOURCES[i] == ROW) begin : g_row
      assign row_a_candidate[i] = row;
    end else if (ROW_A_SOURCES[i] == ROWSUM) begin : g_row_sum
      assign row_a_candidate[i] = row_sum;
    end else begin : g_pair
      assign row_a_candidate[i] = pair[int'(ROW_A_SOURCES[i]) - int'(PAIR0)];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row_b
    if (ROW_B_SOURCES[i] == PAIRSUM) begin : g_pair_sum
      assign row_b_candidate[i] = pair_sum;
    end else begin : g_old
      assign row_b_candidate[i] = old[int'(ROW_B_SOURCES[i]) - int'(LANEOLD0)];
    end
  end

  esc_fmul u_mul (
    .clk (clk),
    .load(control.mul_load),
    .a   (mul_a_candidate[control.mul_a_select]),
    .b   (strain_copy[control.mul_b_select]),
    .y   (product)
  );

  esc_fadd u_pair (
    .clk     (clk),
    .load    (control.pair_load),
    .subtract(1'b0),
    .a       (hold),
    .b       (product),
    .y       (pair_sum)
  );

  esc_fadd u_row (
    .clk     (clk),
    .load    (control.row_load),
    .subtract(1'b0),
    .a       (row_a_candidate[control.row_a_select]),
    .b       (row_b_candidate[control.row_b_select]),
    .y       (row_sum)
  );

endmodule

module esc_tile
  import esc_sched_pkg::*;
(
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

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // root clock gate
  logic gated_clk;

  esc_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clk_en | ~rst_n),
    .test_enable(scan_en | test_mode),
    .gated_clk  (gated_clk)
  );

  logic              start;
  logic              boundary;
  logic [STAGES-1:0] stage_valid;
  logic              velocity;
  logic              cell_last;
  control_t          control;
  logic              packet_ready;
  logic              packet_velocity;
  logic              packet_last;
  logic              result_space;
  logic              store_pending;
  logic              result_pending;

  logic [31:0]       window_a [3];
  logic [31:0]       window_b [3];
  logic [31:0]       old [OLD_STAGES][6];
  logic [31:0]       coefficient [21];
  logic [31:0]       sum [3];
  logic [31:0]       value [3][VALUE_REGISTERS];
  logic [31:0]       product [2];
  logic [31:0]       row_sum [2];
  logic [31:0]       places [PLACES];

  esc_opstore u_opstore (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .op_last        (op_last),
    .packet_ready   (packet_ready),
    .packet_velocity(packet_velocity),
    .packet_last    (packet_last),
    .pending        (store_pending),
    .start          (start),
    .boundary       (boundary),
    .stage_valid    (stage_valid),
    .vadd_control   (control.vadd),
    .window_a       (window_a),
    .window_b       (window_b),
    .old            (old),
    .coefficient    (coefficient)
  );

  esc_sched u_sched (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .packet_ready   (packet_ready),
    .packet_velocity(packet_velocity),
    .packet_last    (packet_last),
    .result_space   (result_space),
    .start          (start),
    .boundary       (boundary),
    .stage_valid    (stage_valid),
    .velocity       (velocity),
    .cell_last      (cell_last),
    .control        (control)
  );

  // operands shared by the adders of esc_vadd
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      places[p] = '0;
    end
    for (int u = 0; u < 3; u++) begin
      places[int'(SUM0) + u] = sum[u];
      for (int j = 0; j < VALUE_REGISTERS; j++) begin
        places[int'(R0_0) + VALUE_REGISTERS * u + j] = value[u][j];
      end
    end
    places[PRODUCT0] = product[0];
    for (int s = 0; s < OLD_STAGES; s++) begin
      for (int w = 0; w < 6; w++) begin
        places[int'(OLD0_0) + 6 * s + w] = old[s][w];
      end
    end
  end

  esc_vadd u_vadd (
    .clk     (gated_clk),
    .control (control.vadd),
    .window_a(window_a),
    .window_b(window_b),
    .places  (places),
    .sum     (sum)
  );

  esc_valreg u_valreg (
    .clk    (gated_clk),
    .control(control.vadd),
    .sum    (sum),
    .value  (value)
  );

  for (genvar l = 0; l < esc_pkg::LANES; l++) begin : g_lane
    logic [31:0] lane_coefficient [LANE_COEFFICIENTS];
    logic [31:0] lane_strain [6];
    logic [31:0] lane_old [3];

    for (genvar i = 0; i < LANE_COEFFICIENTS; i++) begin : g_coefficient
      assign lane_coefficient[i] = coefficient[int'(LANE_COEFFICIENT_SOURCES[l][i]) - int'(C0)];
    end
    for (genvar j = 0; j < 6; j++) begin : g_strain
      assign lane_strain[j] = sum[int'(STRAIN_UNITS[j]) - int'(VADD0)];
    end
    for (genvar r = 0; r < 3; r++) begin : g_old
      assign lane_old[r] = old[LANE_OLD_STAGE][3 * l + r];
    end

    esc_lane u_lane (
      .clk        (gated_clk),
      .control    (control.lane[l]),
      .coefficient(lane_coefficient),
      .scale      (places[SCALE_SOURCE]),
      .strain     (lane_strain),
      .old        (lane_old),
      .product    (product[l]),
      .row_sum    (row_sum[l])
    );
  end

  esc_resbuf u_resbuf (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .start       (start),
    .velocity    (velocity),
    .cell_last   (cell_last),
    .result_write(control.result_write),
    .sum         (sum),
    .row_sum     (row_sum),
    .result_space(result_space),
    .pending     (result_pending),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= store_pending || result_pending;
    end
  end

endmodule

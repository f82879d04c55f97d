module esc_sched
  import esc_pkg::*;
  import esc_sched_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              packet_ready,
  input  logic              packet_velocity,
  input  logic              packet_last,
  input  logic              result_space,

  output logic              start,
  output logic              boundary,
  output logic [STAGES-1:0] stage_valid,
  output logic              velocity,
  output logic              cell_last,
  output control_t          control
);

  // stress pass
  localparam step_t STRESS_STEPS [110] = '{
    // body diagonals
    '{ 1, VADD0,      SUB,  X3_0,     M0_0,     R0_2},
    '{ 1, VADD1,      SUB,  X3_1,     M0_1,     R1_2},
    '{ 1, VADD2,      SUB,  X3_2,     M0_2,     R2_0},
    '{ 2, VADD0,      SUB,  X1_0,     M2_0,     R0_4},
    '{ 2, VADD1,      SUB,  X1_1,     M2_1,     R1_3},
    '{ 2, VADD2,      SUB,  X1_2,     M2_2,     R2_4},
    '{ 3, VADD0,      SUB,  X2_0,     M1_0,     R0_2},
    '{ 3, VADD1,      SUB,  X2_1,     M1_1,     R1_2},
    '{ 3, VADD2,      SUB,  X2_2,     M1_2,     R2_0},
    '{ 4, VADD0,      SUB,  M3_0,     X0_0,     NONE},
    '{ 4, VADD1,      SUB,  M3_1,     X0_1,     NONE},
    '{ 4, VADD2,      SUB,  M3_2,     X0_2,     NONE},
    // pairings
    '{ 6, VADD0,      ADD,  R0_2,     SUM0,     R0_2},
    '{ 6, VADD1,      ADD,  R1_2,     SUM1,     R1_2},
    '{ 6, VADD2,      ADD,  R2_0,     SUM2,     R2_3},
    '{ 7, VADD0,      SUB,  R0_2,     R0_4,     R0_1},
    '{ 7, VADD1,      SUB,  R1_2,     R1_3,     R1_1},
    '{ 7, VADD2,      SUB,  R2_0,     R2_4,     R2_1},
    '{ 8, VADD0,      SUB,  R0_2,     SUM0,     R0_4},
    '{ 8, VADD1,      SUB,  R1_2,     SUM1,     R1_0},
    '{ 8, VADD2,      SUB,  R2_0,     SUM2,     R2_4},
    '{ 9, VADD0,      ADD,  R0_2,     SUM0,     NONE},
    '{ 9, VADD1,      ADD,  R1_2,     SUM1,     NONE},
    '{ 9, VADD2,      ADD,  R2_0,     SUM2,     NONE},
    // derivatives
    '{12, VADD0,      ADD,  R0_2,     SUM0,     STRAIN0},
    '{12, VADD1,      SUB,  R1_2,     SUM1,     STRAIN1},
    '{12, VADD2,      ADD,  R2_3,     SUM2,     R2_3},
    '{13, VADD0,      ADD,  SUM0,     R0_1,     NONE},
    '{13, VADD1,      ADD,  R1_1,     SUM1,     R1_4},
    '{13, VADD2,      ADD,  SUM2,     R2_1,     STRAIN2},
    '{14, VADD0,      SUB,  R0_2,     R0_4,     NONE},
    '{14, VADD1,      ADD,  R1_2,     R1_0,     NONE},
    '{14, VADD2,      SUB,  R2_3,     R2_4,     NONE},
    // shear strain rates
    '{17, VADD0,      ADD,  R2_3,     SUM0,     STRAIN4},
    '{18, VADD1,      ADD,  SUM0,     SUM1,     STRAIN5},
    '{18, VADD2,      ADD,  SUM2,     R1_4,     STRAIN3},
    // coefficient copies
    '{16, LANE0_COPY, MOVE, CC,       NONE,     COEFFICIENTS},
    '{16, LANE1_COPY, MOVE, CC,       NONE,     COEFFICIENTS},
    // products
    '{17, LANE0_MUL,  MUL,  C0,       STRAIN0,  HOLD},
    '{17, LANE1_MUL,  MUL,  C3,       STRAIN0,  HOLD},
    '{18, LANE0_MUL,  MUL,  C1,       STRAIN1,  NONE},
    '{18, LANE1_MUL,  MUL,  C8,       STRAIN1,  NONE},
    '{19, LANE0_MUL,  MUL,  C1,       STRAIN0,  HOLD},
    '{19, LANE1_MUL,  MUL,  C4,       STRAIN0,  HOLD},
    '{20, LANE0_MUL,  MUL,  C6,       STRAIN1,  NONE},
    '{20, LANE1_MUL,  MUL,  C9,       STRAIN1,  NONE},
    '{21, LANE0_MUL,  MUL,  C2,       STRAIN0,  HOLD},
    '{21, LANE1_MUL,  MUL,  C5,       STRAIN0,  HOLD},
    '{22, LANE0_MUL,  MUL,  C7,       STRAIN1,  NONE},
    '{22, LANE1_MUL,  MUL,  C10,      STRAIN1,  NONE},
    '{23, LANE0_MUL,  MUL,  C2,       STRAIN2,  HOLD},
    '{23, LANE1_MUL,  MUL,  C12,      STRAIN2,  HOLD},
    '{24, LANE0_MUL,  MUL,  C3,       STRAIN3,  NONE},
    '{24, LANE1_MUL,  MUL,  C15,      STRAIN3,  NONE},
    '{25, LANE0_MUL,  MUL,  C7,       STRAIN2,  HOLD},
    '{25, LANE1_MUL,  MUL,  C13,      STRAIN2,  HOLD},
    '{26, LANE0_MUL,  MUL,  C8,       STRAIN3,  NONE},
    '{26, LANE1_MUL,  MUL,  C16,      STRAIN3,  NONE},
    '{27, LANE0_MUL,  MUL,  C11,      STRAIN2,  HOLD},
    '{27, LANE1_MUL,  MUL,  C14,      STRAIN2,  HOLD},
    '{28, LANE0_MUL,  MUL,  C12,      STRAIN3,  NONE},
    '{28, LANE1_MUL,  MUL,  C17,      STRAIN3,  NONE},
    '{29, LANE0_MUL,  MUL,  C4,       STRAIN4,  HOLD},
    '{29, LANE1_MUL,  MUL,  C16,      STRAIN4,  HOLD},
    '{30, LANE0_MUL,  MUL,  C5,       STRAIN5,  NONE},
    '{30, LANE1_MUL,  MUL,  C17,      STRAIN5,  NONE},
    '{31, LANE0_MUL,  MUL,  C9,       STRAIN4,  HOLD},
    '{31, LANE1_MUL,  MUL,  C18,      STRAIN4,  HOLD},
    '{32, LANE0_MUL,  MUL,  C10,      STRAIN5,  NONE},
    '{32, LANE1_MUL,  MUL,  C19,      STRAIN5,  NONE},
    '{33, LANE0_MUL,  MUL,  C13,      STRAIN4,  HOLD},
    '{33, LANE1_MUL,  MUL,  C19,      STRAIN4,  HOLD},
    '{34, LANE0_MUL,  MUL,  C14,      STRAIN5,  NONE},
    '{34, LANE1_MUL,  MUL,  C20,      STRAIN5,  NONE},
    // pair sums
    '{23, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  PAIR0},
    '{23, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  PAIR0},
    '{25, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  PAIR1},
    '{25, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  PAIR1},
    '{27, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  PAIR2},
    '{27, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  PAIR2},
    '{29, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{29, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{31, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{31, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{33, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{33, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{35, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{35, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{37, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{37, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{39, LANE0_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    '{39, LANE1_PAIR, ADD,  HOLD,     PRODUCT,  NONE},
    // row sums
    '{33, LANE0_ROW,  ADD,  PAIR0,    PAIRSUM,  ROW},
    '{33, LANE1_ROW,  ADD,  PAIR0,    PAIRSUM,  ROW},
    '{35, LANE0_ROW,  ADD,  PAIR1,    PAIRSUM,  ROW},
    '{35, LANE1_ROW,  ADD,  PAIR1,    PAIRSUM,  ROW},
    '{37, LANE0_ROW,  ADD,  PAIR2,    PAIRSUM,  ROW},
    '{37, LANE1_ROW,  ADD,  PAIR2,    PAIRSUM,  ROW},
    '{39, LANE0_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    '{39, LANE1_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    '{41, LANE0_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    '{41, LANE1_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    '{43, LANE0_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    '{43, LANE1_ROW,  ADD,  ROW,      PAIRSUM,  NONE},
    // updates
    '{44, LANE0_ROW,  ADD,  ROWSUM,   LANEOLD0, RESULT0},
    '{44, LANE1_ROW,  ADD,  ROWSUM,   LANEOLD0, RESULT3},
    '{45, LANE0_ROW,  ADD,  ROWSUM,   LANEOLD1, RESULT1},
    '{45, LANE1_ROW,  ADD,  ROWSUM,   LANEOLD1, RESULT4},
    '{47, LANE0_ROW,  ADD,  ROWSUM,   LANEOLD2, RESULT2},
    '{47, LANE1_ROW,  ADD,  ROWSUM,   LANEOLD2, RESULT5}
  };

  // velocity pass
  localparam step_t VELOCITY_STEPS [58] = '{
    // body diagonals
    '{ 1, VADD0,      SUB,  M3_3,     X0_3,     R0_1},
    '{ 1, VADD1,      SUB,  X3_4,     M0_4,     R1_1},
    '{ 2, VADD0,      SUB,  X2_3,     M1_3,     R0_4},
    '{ 2, VADD1,      SUB,  X2_4,     M1_4,     R1_3},
    '{ 2, VADD2,      SUB,  X1_5,     M2_5,     R2_4},
    '{ 3, VADD0,      SUB,  X3_3,     M0_3,     NONE},
    '{ 3, VADD1,      SUB,  X1_4,     M2_4,     R1_1},
    '{ 3, VADD2,      SUB,  X2_2,     M1_2,     R2_0},
    '{ 4, VADD0,      SUB,  X1_0,     M2_0,     R0_1},
    '{ 4, VADD1,      SUB,  M3_1,     X0_1,     R1_0},
    '{ 4, VADD2,      SUB,  M3_2,     X0_2,     R2_1},
    '{ 5, VADD0,      SUB,  X1_3,     M2_3,     R0_2},
    '{ 5, VADD1,      SUB,  X1_1,     M2_1,     R1_3},
    '{ 6, VADD0,      SUB,  M3_0,     X0_0,     R0_3},
    '{ 6, VADD1,      SUB,  M3_4,     X0_4,     NONE},
    '{ 6, VADD2,      SUB,  X3_5,     M0_5,     R2_3},
    '{ 7, VADD2,      SUB,  M3_5,     X0_5,     R2_4},
    '{ 8, VADD1,      SUB,  X3_1,     M0_1,     R1_2},
    '{ 8, VADD2,      SUB,  X2_5,     M1_5,     NONE},
    '{ 9, VADD0,      SUB,  X2_0,     M1_0,     NONE},
    '{ 9, VADD1,      SUB,  X2_1,     M1_1,     NONE},
    '{ 9, VADD2,      SUB,  X3_2,     M0_2,     R2_0},
    '{10, VADD0,      SUB,  X3_0,     M0_0,     NONE},
    '{10, VADD2,      SUB,  X1_2,     M2_2,     NONE},
    // pairings
    '{ 7, VADD0,      ADD,  SUM0,     R0_1,     R0_2},
    '{ 7, VADD1,      ADD,  R1_1,     R1_3,     R1_1},
    '{10, VADD1,      SUB,  R1_1,     SUM1,     R1_0},
    '{11, VADD0,      SUB,  R0_2,     R0_4,     R0_3},
    '{11, VADD2,      ADD,  R2_3,     R2_4,     R2_0},
    '{12, VADD2,      SUB,  SUM2,     R2_4,     R2_4},
    '{13, VADD0,      SUB,  SUM0,     R0_3,     R0_1},
    '{13, VADD1,      SUB,  SUM1,     R1_0,     R1_0},
    '{13, VADD2,      ADD,  R2_0,     R2_1,     R2_1},
    '{14, VADD0,      ADD,  SUM0,     R0_1,     NONE},
    '{14, VADD1,      ADD,  R1_2,     R1_3,     NONE},
    '{14, VADD2,      SUB,  R2_0,     SUM2,     NONE},
    // derivatives
    '{15, VADD0,      ADD,  R0_2,     SUM0,     NONE},
    '{15, VADD1,      ADD,  R1_1,     R1_0,     NONE},
    '{16, VADD1,      SUB,  R1_1,     R1_0,     R1_4},
    '{16, VADD2,      SUB,  R2_0,     SUM2,     R2_3},
    '{17, VADD0,      SUB,  R0_2,     R0_3,     R0_0},
    '{17, VADD2,      ADD,  R2_0,     R2_4,     R2_2},
    '{18, VADD0,      ADD,  SUM0,     R0_1,     R0_3},
    '{18, VADD1,      SUB,  SUM1,     R1_0,     R1_2},
    '{18, VADD2,      ADD,  SUM2,     R2_1,     R2_0},
    // divergence
    '{19, VADD2,      ADD,  SUM0,     SUM1,     NONE},
    '{23, VADD2,      ADD,  R2_0,     SUM2,     STRAIN2},
    '{26, VADD0,      ADD,  R2_3,     R0_3,     R0_4},
    '{30, VADD1,      ADD,  R1_2,     R2_2,     R1_2},
    '{34, VADD0,      ADD,  R1_4,     R0_4,     STRAIN0},
    '{35, VADD1,      ADD,  R1_2,     R0_0,     STRAIN1},
    // buoyancy
    '{26, LANE0_COPY, MOVE, OLD1_3,   NONE,     SCALE},
    // products
    '{28, LANE0_MUL,  MUL,  SCALE,    STRAIN2,  NONE},
    '{42, LANE0_MUL,  MUL,  SCALE,    STRAIN1,  NONE},
    '{43, LANE0_MUL,  MUL,  SCALE,    STRAIN0,  NONE},
    // updates
    '{33, VADD2,      ADD,  PRODUCT0, OLD1_2,   RESULT2},
    '{47, VADD1,      ADD,  OLD2_1,   PRODUCT0, RESULT1},
    '{48, VADD0,      ADD,  OLD2_0,   PRODUCT0, RESULT0}
  };

  function automatic int latency(unit_e unit);
    case (unit)
      LANE0_MUL, LANE1_MUL: return MUL_LATENCY;
      LANE0_COPY, LANE1_COPY: return 0;
      default: return ADD_LATENCY;
    endcase
  endfunction

  function automatic int lane_of(unit_e unit);
    return unit >= LANE1_MUL ? 1 : 0;
  endfunction

  function automatic logic is_corner(place_e place);
    return place >= X0_0 && place <= M3_5;
  endfunction

  function automatic logic [2:0] vadd_select(int unit, logic side_b, place_e place);
    place_e wanted;
    wanted = is_corner(place) ? WINDOW : place;
    for (int i = 0; i < VADD_SOURCES; i++) begin
      if ((side_b ? VADD_B_SOURCES[unit][i] : VADD_A_SOURCES[unit][i]) == wanted) begin
        return 3'(i);
      end
    end
    return '0;
  endfunction

  function automatic logic [2:0] window_select(int unit, logic side_b, place_e place);
    for (int i = 0; i < WINDOW_SOURCES; i++) begin
      if ((side_b ? WINDOW_B_SOURCES[unit][i] : WINDOW_A_SOURCES[unit][i]) == place) begin
        return 3'(i);
      end
    end
    return '0;
  endfunction

  function automatic logic [3:0] mul_select(int lane, place_e place);
    for (int i = 0; i < LANE_COEFFICIENTS; i++) begin
      if (LANE_COEFFICIENT_SOURCES[lane][i] == place) begin
        return 4'(i);
      end
    end
    return 4'(LANE_COEFFICIENTS);
  endfunction

  function automatic logic [2:0] row_a_select(place_e place);
    for (int i = 0; i < $size(ROW_A_SOURCES); i++) begin
      if (ROW_A_SOURCES[i] == place) begin
        return 3'(i);
      end
    end
    return '0;
  endfunction

  function automatic logic [1:0] row_b_select(place_e place);
    for (int i = 0; i < $size(ROW_B_SOURCES); i++) begin
      if (ROW_B_SOURCES[i] == place) begin
        return 2'(i);
      end
    end
    return '0;
  endfunction

  // controls of one cycle: the steps issued in it, the window ports loaded a
  // cycle before each difference and the results leaving their units
  function automatic control_t decode(control_t decoded, step_t step, int slot,
                                      logic [STAGES-1:0] valid, logic in_velocity);
    int issue;
    int fetch;
    int done;
    int unit;
    int lane;

    issue = int'(step.offset);
    fetch = issue - 1;
    done = issue + latency(step.unit);
    unit = int'(step.unit);
    lane = lane_of(step.unit);

    if (issue / INTERVAL < STAGES && issue % INTERVAL == slot && valid[issue / INTERVAL]) begin
      case (step.unit)
        VADD0, VADD1, VADD2: begin
          decoded.vadd[unit].load = 1'b1;
          decoded.vadd[unit].subtract = step.operation == SUB;
          decoded.vadd[unit].a_select = vadd_select(unit, 1'b0, step.a);
          decoded.vadd[unit].b_select = vadd_select(unit, 1'b1, step.b);
        end
        LANE0_MUL, LANE1_MUL: begin
          decoded.lane[lane].mul_load = 1'b1;
          decoded.lane[lane].mul_a_select = mul_select(lane, step.a);
          decoded.lane[lane].mul_b_select = 3'(int'(step.b) - int'(STRAIN0));
        end
        LANE0_PAIR, LANE1_PAIR: begin
          decoded.lane[lane].pair_load = 1'b1;
        end
        LANE0_ROW, LANE1_ROW: begin
          decoded.lane[lane].row_load = 1'b1;
          decoded.lane[lane].row_a_select = row_a_select(step.a);
          decoded.lane[lane].row_b_select = row_b_select(step.b);
        end
        default: begin
          if (step.result == SCALE) begin
            decoded.lane[lane].scale_load = 1'b1;
          end else begin
            decoded.lane[lane].coefficient_load = 1'b1;
          end
        end
      endcase
    end

    if (unit <= int'(VADD2) && is_corner(step.a) && fetch >= 0) begin
      if (fetch % INTERVAL == slot && valid[fetch / INTERVAL]) begin
        decoded.vadd[unit].window_load = 1'b1;
        decoded.vadd[unit].window_a_select = window_select(unit, 1'b0, step.a);
        decoded.vadd[unit].window_b_select = window_select(unit, 1'b1, step.b);
      end
    end

    if (step.unit != LANE0_COPY && step.unit != LANE1_COPY && done / INTERVAL < STAGES) begin
      if (done % INTERVAL == slot && valid[done / INTERVAL]) begin
        if (step.result >= R0_0 && step.result <= R2_4) begin
          decoded.vadd[(int'(step.result) - int'(R0_0)) / VALUE_REGISTERS]
            .value_write[(int'(step.result) - int'(R0_0)) % VALUE_REGISTERS] = 1'b1;
        end
        if (step.result >= STRAIN0 && step.result <= STRAIN5) begin
          // lane 1 is idle in the velocity pass and its copy stays untouched
          decoded.lane[0].strain_write[int'(step.result) - int'(STRAIN0)] = 1'b1;
          if (!in_velocity) begin
            decoded.lane[1].strain_write[int'(step.result) - int'(STRAIN0)] = 1'b1;
          end
        end
        if (step.result == HOLD) begin
          decoded.lane[lane].hold_write = 1'b1;
        end
        if (step.result >= PAIR0 && step.result <= PAIR2) begin
          decoded.lane[lane].pair_write[int'(step.result) - int'(PAIR0)] = 1'b1;
        end
        if (step.result == ROW) begin
          decoded.lane[lane].row_write = 1'b1;
        end
        if (step.result >= RESULT0 && step.result <= RESULT5) begin
          decoded.result_write[int'(step.result) - int'(RESULT0)] = 1'b1;
        end
      end
    end

    return decoded;
  endfunction

  // slot counter and cell ages
  logic [4:0]        slot;
  logic [STAGES-1:0] stage_last;
  logic [4:0]        next_slot;
  logic [STAGES-1:0] next_valid;
  logic              next_velocity;
  control_t          next_control;

  assign boundary = slot == 5'(INTERVAL - 1);

  // a cell of the other pass waits until the cells before it have finished
  assign start = boundary && packet_ready && result_space &&
                 (packet_velocity == velocity || stage_valid[STAGES-2:0] == '0);

  assign next_slot = boundary ? '0 : slot + 5'd1;
  assign next_valid = boundary ? {stage_valid[STAGES-2:0], start} : stage_valid;
  assign next_velocity = start ? packet_velocity : velocity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      stage_valid <= '0;
      stage_last <= '0;
      velocity <= 1'b0;
    end else begin
      slot <= next_slot;
      stage_valid <= next_valid;
      velocity <= next_velocity;
      if (boundary) begin
        stage_last <= {stage_last[STAGES-2:0], packet_last};
      end
    end
  end

  assign cell_last = stage_last[STAGES-1];

  // table lookup, registered one cycle ahead of use
  always_comb begin
    next_control = '0;
    if (next_velocity) begin
      for (int i = 0; i < $size(VELOCITY_STEPS); i++) begin
        next_control = decode(next_control, VELOCITY_STEPS[i], int'(next_slot), next_valid, 1'b1);
      end
    end else begin
      for (int i = 0; i < $size(STRESS_STEPS); i++) begin
        next_control = decode(next_control, STRESS_STEPS[i], int'(next_slot), next_valid, 1'b0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= next_control;
    end
  end

endmodule

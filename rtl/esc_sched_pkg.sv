package esc_sched_pkg;

  localparam int STAGES = 3;
  localparam int OLD_STAGES = 3;
  localparam int RESULT_PLACES = 4;
  localparam int VALUE_REGISTERS = 5;
  localparam int VADD_SOURCES = 7;
  localparam int WINDOW_SOURCES = 8;
  localparam int LANE_COEFFICIENTS = 15;
  localparam int LANE_OLD_STAGE = 2;

  typedef enum logic [7:0] {
    // nothing
    NONE,
    // window, corner k word w of the current (X) and previous (M) column
    X0_0, X0_1, X0_2, X0_3, X0_4, X0_5,
    X1_0, X1_1, X1_2, X1_3, X1_4, X1_5,
    X2_0, X2_1, X2_2, X2_3, X2_4, X2_5,
    X3_0, X3_1, X3_2, X3_3, X3_4, X3_5,
    M0_0, M0_1, M0_2, M0_3, M0_4, M0_5,
    M1_0, M1_1, M1_2, M1_3, M1_4, M1_5,
    M2_0, M2_1, M2_2, M2_3, M2_4, M2_5,
    M3_0, M3_1, M3_2, M3_3, M3_4, M3_5,
    // an adder's window port
    WINDOW,
    // adder outputs of esc_vadd
    SUM0, SUM1, SUM2,
    // value registers, adder u register j
    R0_0, R0_1, R0_2, R0_3, R0_4,
    R1_0, R1_1, R1_2, R1_3, R1_4,
    R2_0, R2_1, R2_2, R2_3, R2_4,
    // lane 0 multiplier output
    PRODUCT0,
    // old values by cell age
    OLD0_0, OLD0_1, OLD0_2, OLD0_3, OLD0_4, OLD0_5,
    OLD1_0, OLD1_1, OLD1_2, OLD1_3, OLD1_4, OLD1_5,
    OLD2_0, OLD2_1, OLD2_2, OLD2_3, OLD2_4, OLD2_5,
    // coefficient buffer
    CC,
    // lane coefficient copy by coefficient number
    C0, C1, C2, C3, C4, C5, C6,
    C7, C8, C9, C10, C11, C12, C13,
    C14, C15, C16, C17, C18, C19, C20,
    // lane registers
    SCALE, STRAIN0, STRAIN1, STRAIN2, STRAIN3, STRAIN4, STRAIN5,
    HOLD, PAIR0, PAIR1, PAIR2, ROW,
    // lane unit outputs and old values
    PRODUCT, PAIRSUM, ROWSUM, LANEOLD0, LANEOLD1, LANEOLD2,
    // destinations only
    RESULT0, RESULT1, RESULT2, RESULT3, RESULT4, RESULT5, COEFFICIENTS
  } place_e;

  localparam int PLACES = int'(COEFFICIENTS) + 1;

  typedef enum logic [3:0] {
    VADD0, VADD1, VADD2,
    LANE0_MUL, LANE0_PAIR, LANE0_ROW, LANE0_COPY,
    LANE1_MUL, LANE1_PAIR, LANE1_ROW, LANE1_COPY
  } unit_e;

  typedef enum logic [1:0] {
    ADD, SUB, MUL, MOVE
  } operation_e;

  // one operation of a cell: issued at offset cycles after the cell starts,
  // its result written to result when it leaves the unit
  typedef struct packed {
    logic [5:0] offset;
    unit_e      unit;
    operation_e operation;
    place_e     a;
    place_e     b;
    place_e     result;
  } step_t;

  // operand multiplexers
  localparam place_e VADD_A_SOURCES [3][VADD_SOURCES] = '{
    '{WINDOW, SUM0, R0_2, R1_4, R2_3, OLD2_0, NONE},
    '{WINDOW, SUM0, SUM1, R1_1, R1_2, OLD2_1, NONE},
    '{WINDOW, SUM0, SUM2, R2_0, R2_3, PRODUCT0, NONE}
  };
  localparam place_e VADD_B_SOURCES [3][VADD_SOURCES] = '{
    '{WINDOW, SUM0, R0_1, R0_3, R0_4, PRODUCT0, NONE},
    '{WINDOW, SUM1, R0_0, R1_0, R1_3, R2_2, PRODUCT0},
    '{WINDOW, SUM1, SUM2, R1_4, R2_1, R2_4, OLD1_2}
  };

  // window ports: the corner words that each adder subtracts
  localparam place_e WINDOW_A_SOURCES [3][WINDOW_SOURCES] = '{
    '{X3_0, X1_0, X2_0, M3_0, X3_3, X1_3, X2_3, M3_3},
    '{X3_1, X1_1, X2_1, M3_1, X3_4, X1_4, X2_4, M3_4},
    '{X3_2, X1_2, X2_2, M3_2, X3_5, X1_5, X2_5, M3_5}
  };
  localparam place_e WINDOW_B_SOURCES [3][WINDOW_SOURCES] = '{
    '{M0_0, M2_0, M1_0, X0_0, M0_3, M2_3, M1_3, X0_3},
    '{M0_1, M2_1, M1_1, X0_1, M0_4, M2_4, M1_4, X0_4},
    '{M0_2, M2_2, M1_2, X0_2, M0_5, M2_5, M1_5, X0_5}
  };

  // coefficient number held in each entry of a lane's copy
  localparam place_e LANE_COEFFICIENT_SOURCES [2][LANE_COEFFICIENTS] = '{
    '{C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14},
    '{C3, C4, C5, C8, C9, C10, C12, C13, C14, C15, C16, C17, C18, C19, C20}
  };
  localparam place_e ROW_A_SOURCES [5] = '{PAIR0, PAIR1, PAIR2, ROW, ROWSUM};
  localparam place_e ROW_B_SOURCES [4] = '{PAIRSUM, LANEOLD0, LANEOLD1, LANEOLD2};

  // fixed wiring: the adder that writes each strain entry, the buoyancy source
  localparam unit_e STRAIN_UNITS [6] = '{VADD0, VADD1, VADD2, VADD2, VADD0, VADD1};
  localparam place_e SCALE_SOURCE = OLD1_3;

  typedef struct packed {
    logic                       load;
    logic                       subtract;
    logic [2:0]                 a_select;
    logic [2:0]                 b_select;
    logic                       window_load;
    logic [2:0]                 window_a_select;
    logic [2:0]                 window_b_select;
    logic [VALUE_REGISTERS-1:0] value_write;
  } vadd_control_t;

  typedef struct packed {
    logic       mul_load;
    logic [3:0] mul_a_select;
    logic [2:0] mul_b_select;
    logic       pair_load;
    logic       row_load;
    logic [2:0] row_a_select;
    logic [1:0] row_b_select;
    logic       hold_write;
    logic [2:0] pair_write;
    logic       row_write;
    logic       coefficient_load;
    logic       scale_load;
    logic [5:0] strain_write;
  } lane_control_t;

  typedef struct packed {
    vadd_control_t [2:0] vadd;
    lane_control_t [1:0] lane;
    logic [5:0]          result_write;
  } control_t;

endpackage

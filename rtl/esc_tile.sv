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

  localparam int BUFFER_BITS = $clog2(BUFFERS);
  localparam int ENTRY_BITS = $clog2(RESULTS);

  assign scan_out = 2'b00;

  // root clock gate
  logic gated_clk;

  esc_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clk_en | ~rst_n),
    .test_enable(scan_en | test_mode),
    .gated_clk  (gated_clk)
  );

  // operand store
  logic                   start;
  logic                   velocity;
  logic                   buffer_free;
  logic                   result_pop;
  logic                   pending;
  logic                   pending_velocity;
  logic                   pending_last;
  logic                   holding;
  logic [BUFFER_BITS-1:0] start_buffer;
  logic [BUFFER_BITS-1:0] stage_buffer [STAGES];
  logic [31:0]            views [STAGES][FIELDS];

  esc_opstore u_opstore (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .op_last         (op_last),
    .start           (start),
    .buffer_free     (buffer_free),
    .result_pop      (result_pop),
    .stage_buffer    (stage_buffer),
    .pending         (pending),
    .pending_velocity(pending_velocity),
    .pending_last    (pending_last),
    .start_buffer    (start_buffer),
    .holding         (holding),
    .views           (views)
  );

  // schedule
  logic [ENTRY_BITS-1:0]  allocate_entry;
  logic                   unit_load [UNITS];
  logic                   unit_subtract [UNITS];
  logic [SELECT_BITS-1:0] unit_select_a [UNITS];
  logic [SELECT_BITS-1:0] unit_select_b [UNITS];
  logic                   register_write [REGISTERS];
  logic                   result_write [RESULT_WORDS];
  logic [ENTRY_BITS-1:0]  result_entry [RESULT_WORDS];
  logic                   result_done;

  esc_sched u_sched (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .pending         (pending),
    .pending_velocity(pending_velocity),
    .start_buffer    (start_buffer),
    .allocate_entry  (allocate_entry),
    .start           (start),
    .velocity        (velocity),
    .stage_buffer    (stage_buffer),
    .unit_load       (unit_load),
    .unit_subtract   (unit_subtract),
    .unit_select_a   (unit_select_a),
    .unit_select_b   (unit_select_b),
    .register_write  (register_write),
    .result_write    (result_write),
    .result_entry    (result_entry),
    .result_done     (result_done),
    .buffer_free     (buffer_free)
  );

  // value registers and the buses around them
  logic [31:0] unit_y [UNITS];
  logic [31:0] registers [REGISTERS];
  logic [31:0] sources [SOURCES];
  logic [31:0] words [WORDS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_sources
    assign sources[u] = unit_y[u];
  end

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register_words
    assign words[r] = registers[r];
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_view_stages
    for (genvar f = 0; f < FIELDS; f++) begin : g_view_fields
      assign sources[UNITS + k*FIELDS + f] = views[k][f];
      assign words[REGISTERS + k*FIELDS + f] = views[k][f];
    end
  end

  esc_valreg u_valreg (
    .clk           (gated_clk),
    .velocity      (velocity),
    .register_write(register_write),
    .sources       (sources),
    .registers     (registers)
  );

  // arithmetic
  esc_vadd u_vadd (
    .clk     (gated_clk),
    .load    (unit_load[0:2]),
    .subtract(unit_subtract[0:2]),
    .select_a(unit_select_a[0:2]),
    .select_b(unit_select_b[0:2]),
    .words   (words),
    .y       (unit_y[0:2])
  );

  esc_lane #(.LANE(0)) u_lane0 (
    .clk     (gated_clk),
    .load    (unit_load[3:5]),
    .subtract(unit_subtract[3:5]),
    .select_a(unit_select_a[3:5]),
    .select_b(unit_select_b[3:5]),
    .words   (words),
    .y       (unit_y[3:5])
  );

  esc_lane #(.LANE(1)) u_lane1 (
    .clk     (gated_clk),
    .load    (unit_load[6:8]),
    .subtract(unit_subtract[6:8]),
    .select_a(unit_select_a[6:8]),
    .select_b(unit_select_b[6:8]),
    .words   (words),
    .y       (unit_y[6:8])
  );

  // results
  esc_resbuf u_resbuf (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (start),
    .start_velocity(pending_velocity),
    .start_last    (pending_last),
    .allocate_entry(allocate_entry),
    .velocity      (velocity),
    .result_write  (result_write),
    .result_entry  (result_entry),
    .result_done   (result_done),
    .unit_y        (unit_y),
    .result_pop    (result_pop),
    .holding       (holding),
    .busy          (busy),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last)
  );

endmodule

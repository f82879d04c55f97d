module esc_sched
  import esc_sched_pkg::*;
#(
  parameter int BUFFER_BITS = $clog2(BUFFERS),
  parameter int ENTRY_BITS = $clog2(RESULTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pending,
  input  logic                   pending_velocity,
  input  logic [BUFFER_BITS-1:0] start_buffer,
  input  logic [ENTRY_BITS-1:0]  allocate_entry,

  output logic                   start,
  output logic                   velocity,
  output logic [BUFFER_BITS-1:0] stage_buffer [STAGES],

  output logic                   unit_load [UNITS],
  output logic                   unit_subtract [UNITS],
  output logic [SELECT_BITS-1:0] unit_select_a [UNITS],
  output logic [SELECT_BITS-1:0] unit_select_b [UNITS],

  output logic                   register_write [REGISTERS],
  output logic                   result_write [RESULT_WORDS],
  output logic [ENTRY_BITS-1:0]  result_entry [RESULT_WORDS],
  output logic                   result_done,
  output logic                   buffer_free
);

  // slot counter
  logic [SLOT_BITS-1:0] slot;
  logic                 period_end;

  assign period_end = slot == SLOT_BITS'(INTERVAL - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= period_end ? '0 : slot + 1'b1;
    end
  end

  // cells in flight, one per stage
  logic [STAGES-1:0]     valid;
  logic [STAGES-1:0][ENTRY_BITS-1:0] entry;
  logic                  draining;

  // a pass change waits until every cell of the old pass has left, because the
  // decode tables are selected by one pass bit for all stages
  assign draining = valid[STAGES-2:0] != '0;
  assign start = period_end & pending & (pending_velocity == velocity | ~draining);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      velocity <= 1'b0;
    end else if (period_end) begin
      valid <= {valid[STAGES-2:0], start};
      if (start) begin
        velocity <= pending_velocity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (period_end) begin
      stage_buffer[0] <= start_buffer;
      entry[0] <= allocate_entry;
      for (int k = 1; k < STAGES; k++) begin
        stage_buffer[k] <= stage_buffer[k-1];
        entry[k] <= entry[k-1];
      end
    end
  end

  `include "esc_sched_decode.svh"

endmodule

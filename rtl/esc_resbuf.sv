module esc_resbuf
  import esc_sched_pkg::*;
#(
  parameter int ENTRY_BITS = $clog2(RESULTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  start_velocity,
  input  logic                  start_last,
  output logic [ENTRY_BITS-1:0] allocate_entry,

  input  logic                  velocity,
  input  logic                  result_write [RESULT_WORDS],
  input  logic [ENTRY_BITS-1:0] result_entry [RESULT_WORDS],
  input  logic                  result_done,
  input  logic [31:0]           unit_y [UNITS],
  output logic                  result_pop,

  input  logic                  holding,
  output logic                  busy,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [191:0]          res_data,
  output logic                  res_last
);

  logic [RESULTS-1:0][RESULT_WORDS-1:0][31:0] entries;
  logic [RESULTS-1:0]                         entry_velocity;
  logic [RESULTS-1:0]                         entry_last;

  for (genvar e = 0; e < RESULTS; e++) begin : g_entries
    // allocation at cell start
    always_ff @(posedge clk) begin
      if (start & allocate_entry == ENTRY_BITS'(e)) begin
        entry_velocity[e] <= start_velocity;
        entry_last[e] <= start_last;
      end
    end

    for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_words
      always_ff @(posedge clk) begin
        if (result_write[w] & result_entry[w] == ENTRY_BITS'(e)) begin
          entries[e][w] <= velocity ? unit_y[RESULT_SOURCE[1][w]] : unit_y[RESULT_SOURCE[0][w]];
        end
      end
    end
  end

  // completed entries and the output register
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS:0]   done_count;
  logic                  res_valid_next;

  assign result_pop = (done_count != '0) & (~res_valid | res_ready);
  assign res_valid_next = result_pop | (res_valid & ~res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_entry <= '0;
      read_entry <= '0;
      done_count <= '0;
      res_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        allocate_entry <= allocate_entry == ENTRY_BITS'(RESULTS - 1) ? '0 : allocate_entry + 1'b1;
      end
      if (result_pop) begin
        read_entry <= read_entry == ENTRY_BITS'(RESULTS - 1) ? '0 : read_entry + 1'b1;
      end
      done_count <= done_count + (ENTRY_BITS+1)'(result_done) - (ENTRY_BITS+1)'(result_pop);
      res_valid <= res_valid_next;
      busy <= holding | res_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      res_data[95:0] <= {entries[read_entry][2], entries[read_entry][1], entries[read_entry][0]};
      res_data[191:96] <= entry_velocity[read_entry] ? 96'd0 : {entries[read_entry][5], entries[read_entry][4], entries[read_entry][3]};
      res_last <= entry_last[read_entry];
    end
  end

endmodule

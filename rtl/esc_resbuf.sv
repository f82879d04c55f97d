module esc_resbuf
  import esc_sched_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic          velocity,
  input  logic          cell_last,
  input  logic [5:0]    result_write,
  input  logic [31:0]   sum [3],
  input  logic [31:0]   row_sum [2],
  output logic          result_space,
  output logic          pending,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [191:0]  res_data,
  output logic          res_last
);

  localparam int ENTRIES = RESULT_PLACES - 1;

  // collection of the cell at its result stage
  logic [31:0]  collect [6];
  logic [5:0]   collected;
  logic         collect_velocity;
  logic         collect_last;
  logic         complete;
  logic [191:0] collect_data;

  // queue of finished cells, entry 0 drives the link
  logic         entry_valid [ENTRIES];
  logic [191:0] entry_data [ENTRIES];
  logic         entry_last [ENTRIES];

  logic [2:0]   reserved;
  logic [2:0]   reserved_next;
  logic [1:0]   count;
  logic [1:0]   remaining;
  logic         pop;
  logic         push;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 6; w++) begin
      if (result_write[w]) begin
        collect[w] <= velocity && w < 3 ? sum[w] : row_sum[w / 3];
      end
    end
    if (result_write != '0) begin
      collect_velocity <= velocity;
      collect_last <= cell_last;
    end
  end

  assign complete = collected == (collect_velocity ? 6'b000111 : 6'b111111);

  // a velocity beat carries zeros above its three words
  for (genvar w = 0; w < 6; w++) begin : g_collect
    assign collect_data[32 * w +: 32] = collect_velocity && w >= 3 ? '0 : collect[w];
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + 2'(entry_valid[i]);
    end
  end

  assign pop = res_valid && res_ready;
  assign remaining = count - 2'(pop);
  assign push = complete && int'(remaining) < ENTRIES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
        entry_last[i] <= 1'b0;
      end
    end else begin
      collected <= (push ? 6'b0 : collected) | result_write;
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && int'(remaining) == i) begin
          entry_valid[i] <= 1'b1;
          entry_last[i] <= collect_last;
        end else if (pop) begin
          entry_valid[i] <= i + 1 < ENTRIES ? entry_valid[i + 1] : 1'b0;
          entry_last[i] <= i + 1 < ENTRIES ? entry_last[i + 1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && int'(remaining) == i) begin
        entry_data[i] <= collect_data;
      end else if (pop && i + 1 < ENTRIES) begin
        entry_data[i] <= entry_data[i + 1];
      end
    end
  end

  // masked in the first cycle of a reset, as op_ready is
  assign res_valid = entry_valid[0] && rst_n;
  assign res_data = entry_data[0];
  assign res_last = entry_last[0];

  // every started cell holds a place until its beat is taken
  assign reserved_next = reserved + 3'(start) - 3'(pop);
  assign pending = reserved_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      result_space <= 1'b0;
    end else begin
      reserved <= reserved_next;
      result_space <= int'(reserved_next) < RESULT_PLACES;
    end
  end

endmodule

module esc_writeback (
  input  logic              clk,
  input  logic              output_clk,
  input  logic              rst_n,
  input  logic [7:0]        queue_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // result links
  input  logic [7:0]        res_valid,
  output logic [7:0]        res_ready,
  input  logic [7:0][191:0] res_data,
  input  logic [7:0]        res_last,

  // pass descriptors
  input  logic              pass_valid,
  output logic              pass_ready,
  input  logic [3:0]        pass_height,

  // output stream, ready already qualified by the core reset
  output logic              out_valid,
  input  logic              out_ready,
  output logic [191:0]      out_data,
  output logic              out_last,

  // state seen by the clock and status control
  output logic [7:0]        queue_valid,
  output logic              skid_valid,
  output logic              pass_active
);

  logic [7:0][1:0]        head_select;
  logic [7:0][1:0][192:0] entry;
  logic [7:0]             pop;
  logic [15:0][192:0]     selected;

  logic [7:0]             row;
  logic [7:0]             last_row;
  logic                   row_is_last;
  logic                   candidate_valid;
  logic [192:0]           candidate;
  logic                   candidate_last;
  logic                   advance;

  logic                   skid_clk;
  logic [191:0]           skid_data;
  logic                   skid_last;
  logic                   main_free;

  // one queue per tile, each reset by its own copy of the write-back reset
  for (genvar y = 0; y < 8; y++) begin : gen_queue
    esc_result_queue #(
      .WIDTH(193),
      .DEPTH(2)
    ) u_queue (
      .clk        (clk),
      .rst_n      (queue_rst_n[y]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .push_valid (res_valid[y]),
      .push_ready (res_ready[y]),
      .push_data  ({res_last[y], res_data[y]}),
      .head_valid (queue_valid[y]),
      .head_select(head_select[y]),
      .entry      (entry[y]),
      .pop        (pop[y])
    );
  end

  // row order within a column, row and last_row one-hot, so that the head of
  // the current row is picked by a flat and-or over every queue entry
  for (genvar y = 0; y < 8; y++) begin : gen_select
    for (genvar i = 0; i < 2; i++) begin : gen_entry
      assign selected[2 * y + i] = {193{row[y] && head_select[y][i]}} & entry[y][i];
    end
  end

  always_comb begin
    candidate = '0;
    for (int n = 0; n < 16; n++) begin
      candidate = candidate | selected[n];
    end
  end

  assign row_is_last = (row & last_row) != '0;
  assign candidate_valid = pass_active && (row & queue_valid) != '0;
  assign candidate_last = candidate[192] && row_is_last;
  assign advance = candidate_valid && !skid_valid;

  // Row is one-hot, so the current row's own head_valid decides its pop.
  // Each queue then waits only for the selector's registers, and the OR over
  // every queue along the column stays out of the pop path.
  assign pop = pass_active && !skid_valid ? row & queue_valid : '0;

  row_one_hot: assert property (@(posedge output_clk) disable iff (!rst_n) pass_active |-> $onehot(row))
    else $error("write-back row select is not one-hot during a pass");
  assign pass_ready = !pass_active;

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      row <= 8'd1;
    end
    else if (!pass_active) begin
      pass_active <= pass_valid;
    end
    else if (advance) begin
      if (row_is_last) begin
        row <= 8'd1;
      end
      else begin
        row <= row << 1;
      end
      if (candidate_last) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (!pass_active && pass_valid) begin
      last_row <= 8'd1 << (pass_height - 4'd1);
    end
  end

  // output register with a skid entry, so that m_axis_tready reaches only
  // the output register enables and never the queues
  assign main_free = out_ready || !out_valid;

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (main_free) begin
      out_valid <= skid_valid || advance;
      skid_valid <= 1'b0;
    end
    else if (advance) begin
      skid_valid <= 1'b1;
    end
  end

  esc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en || test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= candidate[191:0];
    skid_last <= candidate_last;
  end

  always_ff @(posedge output_clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end
      else begin
        out_data <= candidate[191:0];
      end
    end
  end

  // tlast is held low while no beat is offered, so that it is known from reset on
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end
    else if (main_free) begin
      if (skid_valid) begin
        out_last <= skid_last;
      end
      else begin
        out_last <= advance && candidate_last;
      end
    end
  end

endmodule

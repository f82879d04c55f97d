module esc_result_queue #(
  parameter int WIDTH = 193,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        push_valid,
  output logic                        push_ready,
  input  logic [WIDTH-1:0]            push_data,
  output logic                        head_valid,
  output logic [DEPTH-1:0]            head_select,
  output logic [DEPTH-1:0][WIDTH-1:0] entry,
  input  logic                        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    control_clk;
  logic                    test_enable;
  logic                    push;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  assign test_enable = scan_en || test_mode;
  assign push = push_valid && push_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and fill state
  esc_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (push_valid || head_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_select <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
      push_ready <= 1'b1;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      count <= count_next;
      head_valid <= count_next != '0;
      push_ready <= count_next < COUNT_BITS'(DEPTH);
    end
  end

  // each entry is clocked only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    esc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

endmodule

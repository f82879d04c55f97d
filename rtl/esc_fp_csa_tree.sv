module esc_fp_csa_tree #(
  parameter int WIDTH = 48,
  parameter int INPUTS = 24,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  function automatic int height(int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (height(level) > OUTPUTS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  // one row of 3:2 compressors per level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = height(level);
    logic [ROWS-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_inputs
      assign row = rows;
    end else begin : g_compress
      localparam int ABOVE = height(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        // the carry out of the top bit is dropped, as the product fits the width
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
            | (first[WIDTH-2:0] & third[WIDTH-2:0])
            | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[rest-GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sums = g_level[LEVELS].row;

endmodule

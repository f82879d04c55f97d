module esc_fp_lzc #(
  parameter int LEVELS = 5
) (
  input  logic [2**LEVELS-1:0] value,
  output logic [LEVELS-1:0]    count,
  output logic                 zero
);

  // pairs of bits
  logic [2**(LEVELS-1)-1:0]      pair_found;
  logic [2**(LEVELS-1)-1:0][0:0] pair_count;

  for (genvar node = 0; node < 2**(LEVELS-1); node++) begin : g_pair
    assign pair_found[node] = value[2*node+1] | value[2*node];
    assign pair_count[node] = ~value[2*node+1];
  end

  // binary tree, upper half first
  for (genvar level = 2; level <= LEVELS; level++) begin : g_level
    localparam int NODES = 2**(LEVELS-level);
    logic [NODES-1:0]            found;
    logic [NODES-1:0][level-1:0] partial;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic             upper_found;
      logic             lower_found;
      logic [level-2:0] upper_count;
      logic [level-2:0] lower_count;

      if (level == 2) begin : g_from_pairs
        assign upper_found = pair_found[2*node+1];
        assign lower_found = pair_found[2*node];
        assign upper_count = pair_count[2*node+1];
        assign lower_count = pair_count[2*node];
      end else begin : g_from_level
        assign upper_found = g_level[level-1].found[2*node+1];
        assign lower_found = g_level[level-1].found[2*node];
        assign upper_count = g_level[level-1].partial[2*node+1];
        assign lower_count = g_level[level-1].partial[2*node];
      end

      assign found[node] = upper_found | lower_found;
      assign partial[node] = upper_found ? {1'b0, upper_count} : {1'b1, lower_count};
    end
  end

  assign count = g_level[LEVELS].partial[0];
  assign zero = ~g_level[LEVELS].found[0];

endmodule

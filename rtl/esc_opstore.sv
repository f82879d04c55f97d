module esc_opstore
  import esc_sched_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                op_valid,
  output logic                op_ready,
  input  logic [255:0]        op_data,
  input  logic                op_last,

  output logic                packet_ready,
  output logic                packet_velocity,
  output logic                packet_last,
  output logic                pending,
  input  logic                start,
  input  logic                boundary,
  input  logic [STAGES-1:0]   stage_valid,
  input  vadd_control_t [2:0] vadd_control,

  output logic [31:0]         window_a [3],
  output logic [31:0]         window_b [3],
  output logic [31:0]         old [OLD_STAGES][6],
  output logic [31:0]         coefficient [21]
);

  // link register
  logic         link_valid;
  logic         link_last;
  logic         link_cell;
  logic [255:0] link_data;
  logic         link_first;
  logic         link_packet_cell;
  logic [31:0]  link_word [8];

  // staging buffer, one region per beat of a packet
  logic [2:0]   staged;
  logic         staged_full;
  logic         staged_velocity;
  logic         staged_priming;
  logic         staged_last;
  logic         staged_cell;
  logic [31:0]  region [6][8];

  // corner window, current column x and previous column m; a priming
  // column waits in primer until the first cell of its plane starts
  logic [31:0]  arranged [4][6];
  logic [31:0]  x [4][6];
  logic [31:0]  m [4][6];
  logic [31:0]  primer [4][6];
  logic         primed;
  logic         prime;
  logic [31:0]  corner_word [48];

  logic ready;
  logic accept;
  logic drain;
  logic consume;
  logic link_valid_next;
  logic link_cell_next;
  logic staged_full_next;
  logic staged_cell_next;

  // the reset is synchronous, so the registered ready is masked in the first
  // cycle of a reset, when no beat may be taken
  assign op_ready = ready && rst_n;

  assign accept = op_valid && op_ready;
  assign drain = link_valid && !staged_full;

  assign prime = staged_full && staged_priming && !primed;
  assign consume = start || prime;

  assign link_valid_next = accept || (link_valid && !drain);
  assign staged_full_next = (staged_full && !consume) || (drain && link_last);

  always_comb begin
    link_cell_next = 1'b0;
    if (accept) begin
      link_cell_next = link_first ? !op_data[193] : link_packet_cell;
    end else if (link_valid && !drain) begin
      link_cell_next = link_cell;
    end
  end

  assign staged_cell_next = !consume && (staged_cell || (drain && link_cell));

  assign pending = (link_valid_next && link_cell_next) || staged_cell_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_cell <= 1'b0;
      link_first <= 1'b1;
      link_packet_cell <= 1'b0;
      ready <= 1'b0;
      staged <= '0;
      staged_full <= 1'b0;
      staged_cell <= 1'b0;
      primed <= 1'b0;
    end else begin
      link_valid <= link_valid_next;
      link_cell <= link_cell_next;
      ready <= !link_valid_next || !staged_full_next;
      staged_full <= staged_full_next;
      staged_cell <= staged_cell_next;
      if (prime) begin
        primed <= 1'b1;
      end else if (start) begin
        primed <= 1'b0;
      end
      if (accept) begin
        link_first <= op_last;
        if (link_first) begin
          link_packet_cell <= !op_data[193];
        end
      end
      if (consume) begin
        staged <= '0;
      end else if (drain) begin
        staged <= staged + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      link_data <= op_data;
      link_last <= op_last;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_link_word
    assign link_word[i] = link_data[32 * i +: 32];
  end

  // beat regions; words that no beat carries are never read
  always_ff @(posedge clk) begin
    if (drain) begin
      region[staged] <= link_word;
    end
    if (drain && staged == '0) begin
      staged_velocity <= link_data[192];
      staged_priming <= link_data[193];
      staged_last <= link_data[194];
    end
  end

  assign packet_ready = staged_full && !staged_priming;
  assign packet_velocity = staged_velocity;
  assign packet_last = staged_last;

  // a stress packet carries two corners per beat, a velocity packet one, so
  // the first three words of corners 1 to 3 depend on the pass
  always_comb begin
    for (int w = 0; w < 6; w++) begin
      arranged[0][w] = region[0][w];
      arranged[1][w] = region[1][w];
      arranged[2][w] = region[2][w];
      arranged[3][w] = region[3][w];
    end
    if (!staged_velocity) begin
      for (int w = 0; w < 3; w++) begin
        arranged[1][w] = region[0][w + 3];
        arranged[2][w] = region[1][w];
        arranged[3][w] = region[1][w + 3];
      end
    end
  end

  // the upper three words exist in the velocity pass only
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 6; w++) begin
        if (w < 3 || staged_velocity) begin
          if (prime) begin
            primer[k][w] <= arranged[k][w];
          end
          if (start) begin
            x[k][w] <= arranged[k][w];
            m[k][w] <= primed ? primer[k][w] : x[k][w];
          end
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_corner
    for (genvar w = 0; w < 6; w++) begin : g_word
      assign corner_word[6 * k + w] = x[k][w];
      assign corner_word[24 + 6 * k + w] = m[k][w];
    end
  end

  // window ports, loaded the cycle before each difference
  for (genvar u = 0; u < 3; u++) begin : g_port
    logic [31:0] a_candidate [WINDOW_SOURCES];
    logic [31:0] b_candidate [WINDOW_SOURCES];

    for (genvar i = 0; i < WINDOW_SOURCES; i++) begin : g_source
      assign a_candidate[i] = corner_word[int'(WINDOW_A_SOURCES[u][i]) - int'(X0_0)];
      assign b_candidate[i] = corner_word[int'(WINDOW_B_SOURCES[u][i]) - int'(X0_0)];
    end

    always_ff @(posedge clk) begin
      if (vadd_control[u].window_load) begin
        window_a[u] <= a_candidate[vadd_control[u].window_a_select];
        window_b[u] <= b_candidate[vadd_control[u].window_b_select];
      end
    end
  end

  // old values travel with their cell, one stage per interval
  always_ff @(posedge clk) begin
    if (start) begin
      for (int w = 0; w < 4; w++) begin
        old[0][w] <= staged_velocity ? region[4][w] : region[2][w];
      end
      old[0][4] <= region[2][4];
      old[0][5] <= region[2][5];
    end
    if (boundary) begin
      for (int s = 1; s < OLD_STAGES; s++) begin
        if (stage_valid[s - 1]) begin
          old[s] <= old[s - 1];
        end
      end
    end
  end

  // coefficients of the starting cell, copied into the lanes in its first interval
  always_ff @(posedge clk) begin
    if (start && !staged_velocity) begin
      for (int i = 0; i < 8; i++) begin
        coefficient[i] <= region[3][i];
        coefficient[8 + i] <= region[4][i];
      end
      for (int i = 0; i < 5; i++) begin
        coefficient[16 + i] <= region[5][i];
      end
    end
  end

endmodule

module esc_opstore
  import esc_sched_pkg::*;
#(
  parameter int BUFFER_BITS = $clog2(BUFFERS),
  parameter int CLAIM_BITS = $clog2(RESULTS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [255:0]           op_data,
  input  logic                   op_last,

  input  logic                   start,
  input  logic                   buffer_free,
  input  logic                   result_pop,
  input  logic [BUFFER_BITS-1:0] stage_buffer [STAGES],

  output logic                   pending,
  output logic                   pending_velocity,
  output logic                   pending_last,
  output logic [BUFFER_BITS-1:0] start_buffer,
  output logic                   holding,
  output logic [31:0]            views [STAGES][FIELDS]
);

  logic [31:0] beat_words [8];

  for (genvar w = 0; w < 8; w++) begin : g_words
    assign beat_words[w] = op_data[32*w +: 32];
  end

  // packet framing
  logic [2:0] beat;
  logic       packet_velocity;
  logic       packet_priming;
  logic       packet_last;
  logic       accept;
  logic       first;
  logic       velocity;
  logic       priming;
  logic       last_cell;
  logic       cell_done;
  logic [2:0] beat_next;

  assign accept = op_valid & op_ready;
  assign first = beat == 3'd0;
  assign velocity = first ? op_data[192] : packet_velocity;
  assign priming = first ? op_data[193] : packet_priming;
  assign last_cell = first ? op_data[194] : packet_last;
  assign cell_done = accept & op_last & ~priming;

  always_comb begin
    beat_next = beat;
    if (accept) begin
      beat_next = op_last ? 3'd0 : beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & first) begin
      packet_velocity <= op_data[192];
      packet_priming <= op_data[193];
      packet_last <= op_data[194];
    end
  end

  // corners of the previous column
  logic [3:0][5:0][31:0] last_corners;

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int n = 0; n < 4; n++) begin
        for (int w = 0; w < 6; w++) begin
          if (velocity & beat == 3'(n)) begin
            last_corners[n][w] <= beat_words[w];
          end
          if (~velocity & beat == 3'(n / 2) & w < 3) begin
            last_corners[n][w] <= beat_words[3 * (n % 2) + w];
          end
        end
      end
    end
  end

  // fields carried by the current beat
  logic [FIELDS-1:0]        field_write;
  logic [FIELDS-1:0][31:0]  field_data;

  always_comb begin
    field_write = '0;
    field_data = '0;
    if (velocity) begin
      for (int n = 0; n < 4; n++) begin
        if (beat == 3'(n)) begin
          for (int w = 0; w < 6; w++) begin
            field_write[24 + 6*n + w] = 1'b1;
            field_data[24 + 6*n + w] = beat_words[w];
            field_write[6*n + w] = 1'b1;
            field_data[6*n + w] = last_corners[n][w];
          end
        end
      end
      if (beat == 3'd4) begin
        for (int w = 0; w < 3; w++) begin
          field_write[OLD_FIELD + w] = 1'b1;
          field_data[OLD_FIELD + w] = beat_words[w];
        end
        field_write[COEF_FIELD + 21] = 1'b1;
        field_data[COEF_FIELD + 21] = beat_words[3];
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (beat == 3'(n / 2)) begin
          for (int w = 0; w < 3; w++) begin
            field_write[24 + 6*n + w] = 1'b1;
            field_data[24 + 6*n + w] = beat_words[3 * (n % 2) + w];
            field_write[6*n + w] = 1'b1;
            field_data[6*n + w] = last_corners[n][w];
          end
        end
      end
      if (beat == 3'd2) begin
        for (int w = 0; w < 6; w++) begin
          field_write[OLD_FIELD + w] = 1'b1;
          field_data[OLD_FIELD + w] = beat_words[w];
        end
      end
      for (int n = 0; n < 3; n++) begin
        if (beat == 3'(n + 3)) begin
          for (int w = 0; w < 8; w++) begin
            if (8*n + w < 22) begin
              field_write[COEF_FIELD + 8*n + w] = 1'b1;
              field_data[COEF_FIELD + 8*n + w] = beat_words[w];
            end
          end
        end
      end
    end
  end

  // operand buffers
  logic [BUFFERS-1:0][FIELDS-1:0][31:0] store;
  logic [BUFFERS-1:0]                   store_velocity;
  logic [BUFFERS-1:0]                   store_last;
  logic [BUFFER_BITS-1:0]               write_pointer;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffers
    logic selected;

    assign selected = accept & ~priming & (write_pointer == BUFFER_BITS'(b));

    for (genvar f = 0; f < FIELDS; f++) begin : g_fields
      always_ff @(posedge clk) begin
        if (selected & field_write[f]) begin
          store[b][f] <= field_data[f];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected & op_last) begin
        store_velocity[b] <= velocity;
        store_last[b] <= last_cell;
      end
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_views
    for (genvar f = 0; f < FIELDS; f++) begin : g_fields
      assign views[k][f] = store[stage_buffer[k]][f];
    end
  end

  // buffer and result accounting
  logic [BUFFER_BITS-1:0] start_pointer;
  logic [BUFFER_BITS:0]   buffer_count;
  logic [BUFFER_BITS:0]   buffer_count_next;
  logic [BUFFER_BITS:0]   pending_count;
  logic [CLAIM_BITS-1:0]  claims;
  logic [CLAIM_BITS-1:0]  claims_next;

  assign buffer_count_next = buffer_count + (BUFFER_BITS+1)'(cell_done) - (BUFFER_BITS+1)'(buffer_free);
  assign claims_next = claims + CLAIM_BITS'(cell_done) - CLAIM_BITS'(result_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      start_pointer <= '0;
      buffer_count <= '0;
      pending_count <= '0;
      claims <= '0;
      op_ready <= 1'b0;
    end else begin
      if (cell_done) begin
        write_pointer <= write_pointer == BUFFER_BITS'(BUFFERS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (start) begin
        start_pointer <= start_pointer == BUFFER_BITS'(BUFFERS - 1) ? '0 : start_pointer + 1'b1;
      end
      buffer_count <= buffer_count_next;
      pending_count <= pending_count + (BUFFER_BITS+1)'(cell_done) - (BUFFER_BITS+1)'(start);
      claims <= claims_next;
      op_ready <= (buffer_count_next < (BUFFER_BITS+1)'(BUFFERS)) & (claims_next < CLAIM_BITS'(RESULTS));
    end
  end

  assign pending = pending_count != '0;
  assign pending_velocity = store_velocity[start_pointer];
  assign pending_last = store_last[start_pointer];
  assign start_buffer = start_pointer;
  assign holding = (beat_next != 3'd0) | (claims_next != '0);

endmodule

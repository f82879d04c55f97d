module esc_ingress
  import esc_feeder_pkg::*;
(
  input  logic         clk,
  input  logic         stream_clk,
  input  logic         rst_n,

  // field input
  input  logic [255:0] s_data,
  input  logic         s_valid,
  input  logic         s_user,
  output logic         s_ready,

  // accepted headers
  input  logic         header_room,
  output logic         header_valid,
  output logic [3:0]   header_height,

  // pass descriptors
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic         pass_velocity,
  output logic [6:0]   pass_width,
  output logic [3:0]   pass_height,
  output logic [15:0]  pass_planes,

  // column bus, one copy for each half of the column and one tag for each slice and packer
  output logic         south_valid,
  output logic [255:0] south_data,
  output logic         north_valid,
  output logic [255:0] north_data,
  output column_tag_t [8:0] slice_tag,
  output column_tag_t [7:0] packer_tag,

  // destinations freed downstream
  input  logic [8:0]   corner_release,
  input  logic [7:0]   old_release,

  output logic         stream_enable,
  output logic         stream_busy
);

  typedef struct packed {
    logic       last_beat;
    logic       short_beat;
    logic [8:0] corner_first;
    logic [7:0] old_first;
    logic       south_touch;
    logic       north_touch;
  } beat_flags_t;

  // input register and buffer
  logic [255:0]       input_data;
  logic               input_user;
  logic               input_valid;
  logic               input_occupied;
  logic [1:0]         fill;
  logic [1:0]         fill_next;
  logic [255:0]       head_data;
  logic               head_user;
  logic [255:0]       second_data;
  logic               second_user;
  logic               head_valid;
  logic               move;
  logic               pop;

  // pass state
  logic               active;
  logic               active_next;
  logic [1:0]         warmup;
  logic               velocity;
  logic [6:0]         width;
  logic [3:0]         height;
  logic [15:0]        planes;
  logic [1:0]         pass_number;
  logic [1:0]         header_count;
  logic [15:0]        plane;
  logic [6:0]         column;
  logic [3:0]         beat;
  logic [1:0]         linger;

  // descriptor queue
  logic [1:0]         queue_valid;
  logic [1:0][27:0]   queue_data;
  logic               queue_push;
  logic               queue_pop;

  // alignment
  logic [255:0]       carry;
  logic               carry_valid;
  logic [2:0]         offset;
  logic [3:0]         available;
  logic [3:0]         needed;
  logic               use_head;
  logic [3:0]         rest;
  logic [3:0]         consumed;
  logic [2:0]         rotation;
  logic [7:0][31:0]   merged;
  logic [7:0][31:0]   rotated;
  logic               priming;
  logic               first_plane;
  logic               last_beat;
  logic               last_column;
  logic               last_cell;
  logic               last_plane;
  logic               pass_end;
  beat_flags_t        flags;

  // destinations
  logic [8:0]         corner_busy;
  logic [7:0]         old_busy;
  logic [8:0]         corner_seen;
  logic [7:0]         old_seen;
  logic [8:0]         corner_first;
  logic [7:0]         old_first;
  logic               destination_free;
  logic               south_touch;
  logic               north_touch;

  logic               header_take;
  logic               header_drop;
  logic               emit;
  column_tag_t        tag;

  // The port is registered ahead of the buffer, so that its input delay ends
  // at a register. The input register loads on s_ready alone, and s_ready is
  // set only while the buffer has room for the beat already in it, so a beat
  // waits there only while s_ready is low.
  always_ff @(posedge clk) begin
    if (s_ready) begin
      input_data <= s_data;
      input_user <= s_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else if (s_ready) begin
      input_valid <= s_valid;
    end
    else if (move) begin
      input_valid <= 1'b0;
    end
  end

  assign head_valid = fill != 2'd0;
  assign move = input_valid && (fill != 2'd2 || pop);

  always_comb begin
    fill_next = fill;
    if (move && !pop) begin
      fill_next = fill + 2'd1;
    end
    else if (pop && !move) begin
      fill_next = fill - 2'd1;
    end
  end

  // the input register may hold a beat after this edge
  assign input_occupied = s_ready || (input_valid && !move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      s_ready <= 1'b0;
    end
    else begin
      fill <= fill_next;
      s_ready <= fill_next != 2'd2 || !input_occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (fill == 2'd2) begin
        head_data <= second_data;
        head_user <= second_user;
      end
      else begin
        head_data <= input_data;
        head_user <= input_user;
      end
    end
    else if (move && fill == 2'd0) begin
      head_data <= input_data;
      head_user <= input_user;
    end
  end

  always_ff @(posedge clk) begin
    if (move && (pop ? fill == 2'd2 : fill == 2'd1)) begin
      second_data <= input_data;
      second_user <= input_user;
    end
  end

  // a beat without tuser where a header is due is dropped
  assign header_take = !active && head_valid && head_user && !queue_valid[1] && header_room;
  assign header_drop = !active && head_valid && !head_user;

  // decodes of the next beat, registered with the beat counter
  function automatic beat_flags_t beat_flags(logic velocity, logic [3:0] height, logic [3:0] beat, logic priming,
                                             logic first_plane);
    beat_flags_t result;
    if (velocity) begin
      result.last_beat = priming ? beat == 4'd6 : beat == 4'd9;
    end
    else begin
      result.last_beat = priming ? beat == 4'd3 : beat == 4'd9;
    end
    result.short_beat = !velocity && result.last_beat;
    result.corner_first = '0;
    result.old_first = '0;
    result.south_touch = 1'b0;
    result.north_touch = 1'b0;
    for (int k = 0; k < 9; k++) begin
      if (k <= int'(height) && int'(beat) == corner_word(velocity, k, 0) / 8) begin
        result.corner_first[k] = 1'b1;
      end
      if (k <= int'(height) && int'(beat) >= corner_word(velocity, k, 0) / 8 && int'(beat) <= index_word(velocity, 0) / 8) begin
        if (k < 5) begin
          result.south_touch = 1'b1;
        end
        else begin
          result.north_touch = 1'b1;
        end
      end
    end
    for (int y = 0; y < 8; y++) begin
      if (y < int'(height) && !priming && !first_plane) begin
        if (int'(beat) == old_word(velocity, y, 0) / 8) begin
          result.old_first[y] = 1'b1;
        end
        if (int'(beat) >= old_word(velocity, y, 0) / 8 && int'(beat) <= old_word(velocity, y, velocity ? 2 : 5) / 8) begin
          if (y < 4) begin
            result.south_touch = 1'b1;
          end
          else begin
            result.north_touch = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  assign last_beat = flags.last_beat;
  assign needed = flags.short_beat ? 4'd5 : 4'd8;
  assign corner_first = flags.corner_first;
  assign old_first = flags.old_first;
  assign south_touch = flags.south_touch;
  assign north_touch = flags.north_touch;

  assign pass_end = last_beat && last_column && last_plane;

  // merge the unread carry words with the head beat, then rotate
  assign available = carry_valid ? 4'd8 - {1'b0, offset} : 4'd0;
  assign use_head = !carry_valid || (flags.short_beat ? offset[2] : offset != 3'd0);
  assign rest = needed - available;
  assign consumed = {1'b0, offset} + needed;
  assign rotation = carry_valid ? offset : 3'd0;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[j] = (carry_valid && j >= offset) ? carry[32 * j +: 32] : head_data[32 * j +: 32];
    end
    for (int i = 0; i < 8; i++) begin
      rotated[i] = merged[3'(rotation + 3'(i))];
    end
  end

  assign destination_free = (corner_first & corner_busy & ~corner_seen) == '0 && (old_first & old_busy & ~old_seen) == '0;
  assign emit = active && warmup == 2'd0 && (!use_head || head_valid) && destination_free;
  assign pop = header_take || header_drop || (emit && use_head);

  // pass control
  assign active_next = header_take || (active && !(emit && pass_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      warmup <= '0;
      header_count <= '0;
      header_valid <= 1'b0;
      linger <= '0;
      stream_enable <= 1'b0;
    end
    else begin
      active <= active_next;
      header_valid <= header_take;
      if (header_take) begin
        header_count <= header_count + 2'd1;
        warmup <= 2'd3;
      end
      else if (warmup != 2'd0) begin
        warmup <= warmup - 2'd1;
      end
      if (active_next) begin
        linger <= 2'd3;
      end
      else if (linger != 2'd0) begin
        linger <= linger - 2'd1;
      end
      stream_enable <= active_next || linger != 2'd0 || corner_busy != '0 || old_busy != '0;
    end
  end

  // column and plane flags, updated with the counters
  always_ff @(posedge clk) begin
    if (header_take) begin
      flags <= beat_flags(head_data[0], head_data[19:16], 4'd0, 1'b1, 1'b1);
      priming <= 1'b1;
      first_plane <= 1'b1;
      last_column <= 1'b0;
      last_cell <= head_data[14:8] == 7'd1;
      last_plane <= head_data[47:32] == 16'd1;
    end
    else if (emit) begin
      if (last_beat) begin
        flags <= beat_flags(velocity, height, 4'd0, last_column, first_plane && !last_column);
        if (last_column) begin
          priming <= 1'b1;
          first_plane <= 1'b0;
          last_column <= 1'b0;
          last_cell <= width == 7'd1;
          last_plane <= plane + 16'd2 == planes;
        end
        else begin
          priming <= 1'b0;
          last_column <= column + 7'd1 == width;
          last_cell <= column + 7'd2 == width;
        end
      end
      else begin
        flags <= beat_flags(velocity, height, beat + 4'd1, priming, first_plane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      velocity <= head_data[0];
      width <= head_data[14:8];
      height <= head_data[19:16];
      planes <= head_data[47:32];
      pass_number <= header_count;
      header_height <= head_data[19:16];
      plane <= '0;
      column <= '0;
      beat <= '0;
    end
    else if (emit) begin
      if (last_beat) begin
        beat <= '0;
        if (last_column) begin
          column <= '0;
          plane <= plane + 16'd1;
        end
        else begin
          column <= column + 7'd1;
        end
      end
      else begin
        beat <= beat + 4'd1;
      end
    end
  end

  // descriptor queue
  assign queue_push = header_take;
  assign queue_pop = queue_valid[0] && pass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end
    else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] || queue_push;
        queue_valid[1] <= queue_valid[1] && queue_push;
      end
      else if (queue_push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_valid[1] ? queue_data[1] : {head_data[0], head_data[14:8], head_data[19:16], head_data[47:32]};
      queue_data[1] <= {head_data[0], head_data[14:8], head_data[19:16], head_data[47:32]};
    end
    else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_data[1] <= {head_data[0], head_data[14:8], head_data[19:16], head_data[47:32]};
      end
      else begin
        queue_data[0] <= {head_data[0], head_data[14:8], head_data[19:16], head_data[47:32]};
      end
    end
  end

  assign pass_valid = queue_valid[0];
  assign {pass_velocity, pass_width, pass_height, pass_planes} = queue_data[0];

  // destination state, free-running so that no release is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_seen <= '0;
      old_seen <= '0;
      corner_busy <= '0;
      old_busy <= '0;
    end
    else begin
      corner_seen <= corner_release;
      old_seen <= old_release;
      corner_busy <= (corner_busy & ~corner_seen) | (emit ? corner_first : 9'd0);
      old_busy <= (old_busy & ~old_seen) | (emit ? old_first : 8'd0);
    end
  end

  // aligner and bus registers
  always_comb begin
    tag.velocity = velocity;
    tag.beat = beat;
    tag.priming = priming;
    tag.first_plane = first_plane;
    tag.last_plane = last_plane;
    tag.last_column = last_column;
    tag.last_cell = last_cell;
    tag.column = column;
    tag.height = height;
    tag.pass = pass_number;
  end

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      offset <= '0;
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end
    else begin
      south_valid <= emit && south_touch;
      north_valid <= emit && north_touch;
      if (emit) begin
        if (use_head) begin
          carry_valid <= rest != 4'd8 && !pass_end;
          offset <= rest[2:0];
        end
        else begin
          carry_valid <= consumed != 4'd8 && !pass_end;
          offset <= consumed[2:0];
        end
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (emit && use_head) begin
      carry <= head_data;
    end
  end

  // The bus data loads on the touch flag alone, which keeps emit and the destination
  // checks off its enable. Consumers sample it only with the valid bit.
  always_ff @(posedge stream_clk) begin
    if (south_touch) begin
      south_data <= rotated;
    end
    if (north_touch) begin
      north_data <= rotated;
    end
  end

  // One tag register for each slice and packer, to be placed beside its pickup
  // decode. Without keep, synthesis merges the copies of each half.
  for (genvar k = 0; k < 9; k++) begin : g_slice_tag
    (* keep *) always_ff @(posedge stream_clk) begin
      if (k < 5 ? south_touch : north_touch) begin
        slice_tag[k] <= tag;
      end
    end
  end

  for (genvar y = 0; y < 8; y++) begin : g_packer_tag
    (* keep *) always_ff @(posedge stream_clk) begin
      if (y < 4 ? south_touch : north_touch) begin
        packer_tag[y] <= tag;
      end
    end
  end

  assign stream_busy = active || input_valid || head_valid || corner_busy != '0 || old_busy != '0;

  input_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(s_ready && input_valid && !move))
    else $error("input register loaded over a beat that had no room in the buffer");

  header_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
      !(header_take && carry_valid))
    else $error("header taken with words left in the carry register");

endmodule

module esc_packer
  import esc_feeder_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // bank outputs of slices ROW (lower) and ROW+1 (upper), previous plane first, then the new one
  input  logic [191:0] lower_corner,
  input  logic [191:0] upper_corner,
  input  column_tag_t  prev_tag,
  input  logic         prev_lower_pending,
  input  logic         prev_upper_pending,
  output logic         prev_lower_take,
  output logic         prev_upper_take,

  input  logic         new_lower_pending,
  input  logic         new_upper_pending,
  output logic         new_lower_take,
  output logic         new_upper_take,

  // column bus, for the old values
  input  logic         bus_valid,
  input  column_tag_t  bus_tag,
  input  logic [255:0] bus_data,
  output logic         old_release,

  // material words of this half of the column
  input  logic         material_valid,
  input  logic [2:0]   material_row,
  input  logic         material_velocity,
  input  logic [703:0] material_data,
  output logic         material_final,
  output logic         buoyancy_room,

  // operand link
  output logic         link_room,
  output logic         op_valid,
  input  logic         op_ready,
  output logic [255:0] op_data,
  output logic         op_last,

  output logic         pass_done,
  output logic         busy
);

  localparam int STRESS_OLD_LAST = old_word(1'b0, ROW, 5) / 8;
  localparam int VELOCITY_OLD_LAST = old_word(1'b1, ROW, 2) / 8;

  logic [2:0]   beat;
  logic [2:0]   beat_next;
  logic         velocity;
  logic         priming;
  logic         last_cell;
  logic         op_pass_last;

  logic [191:0] old_value;
  logic         old_pending;
  logic         old_pending_next;
  logic         old_range;
  (* keep *) logic       due_old_last;
  (* keep *) logic [5:0] due_old_word;
  logic         old_done;

  logic         packet_velocity;
  logic         packet_priming;
  logic         material_mine;
  logic         buoyancy_take;
  logic [31:0]  buoyancy;
  logic [2:0]   control;
  logic         available;
  logic         load;
  logic [2:0]   beat_step;
  logic         old_keep;
  logic         old_step;
  logic         final_keep;
  logic         final_step;
  logic [255:0] next_data;
  logic         next_last;

  // one-hot beat and the word selects of the next beat
  logic [5:0]   phase;
  logic         pick_lower_low;
  logic         pick_lower_high;
  logic         pick_upper_down;
  logic         pick_upper;
  logic         pick_old_low;
  logic         pick_old_high;
  logic         pick_buoyancy;
  logic         pick_material_low;
  logic         pick_material_high;

  logic [1:0][255:0] queue_data;
  logic [1:0]   queue_last;
  logic [1:0]   queue_pass_last;
  logic [1:0]   queue_written;
  logic [1:0]   queue_read;
  logic         queue_filled;
  logic         send;

  // Old values. The tag is decoded on its own, and the valid bit, which comes from
  // mid-height, enters last. Keep stops synthesis from merging the two again.
  assign old_range = ROW < int'(bus_tag.height) && !bus_tag.priming && !bus_tag.first_plane;
  assign due_old_last = old_range && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_OLD_LAST : STRESS_OLD_LAST);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (bus_tag.velocity) begin
        due_old_word[j] = old_range && j < 3 && int'(bus_tag.beat) == old_word(1'b1, ROW, j) / 8;
      end
      else begin
        due_old_word[j] = old_range && int'(bus_tag.beat) == old_word(1'b0, ROW, j) / 8;
      end
    end
  end

  assign old_done = bus_valid && due_old_last;

  // before beat 0 the packet kind comes from the lower slice's column
  assign packet_velocity = beat == 3'd0 ? prev_tag.velocity : velocity;
  assign packet_priming = beat == 3'd0 ? prev_tag.priming : priming;
  assign material_mine = material_valid && material_row == 3'(ROW);
  assign buoyancy_take = material_mine && material_velocity && buoyancy_room;
  assign control = {prev_tag.last_plane && prev_tag.last_column && !prev_tag.priming, prev_tag.priming, prev_tag.velocity};

  always_comb begin
    available = 1'b0;
    next_last = 1'b0;
    if (!packet_velocity) begin
      case (beat)
        3'd0: begin
          available = prev_lower_pending && prev_upper_pending;
        end
        3'd1: begin
          available = new_lower_pending && new_upper_pending;
          next_last = packet_priming;
        end
        3'd2: begin
          available = old_pending;
        end
        3'd3: begin
          available = material_mine;
        end
        3'd4: begin
          available = material_mine;
        end
        default: begin
          available = 1'b1;
          next_last = 1'b1;
        end
      endcase
    end
    else begin
      case (beat)
        3'd0: begin
          available = prev_lower_pending;
        end
        3'd1: begin
          available = prev_upper_pending;
        end
        3'd2: begin
          available = new_lower_pending;
        end
        3'd3: begin
          available = new_upper_pending;
          next_last = packet_priming;
        end
        default: begin
          available = old_pending && !buoyancy_room;
          next_last = 1'b1;
        end
      endcase
    end
  end

  // The beat multiplexer is one AND-OR level over the sources, selected from the
  // one-hot beat. Only the upper half of beat 0 depends on the lower slice's column.
  assign pick_lower_low = phase[0] || (phase[1] && !velocity) || (phase[2] && velocity);
  assign pick_lower_high = (phase[0] && prev_tag.velocity) || (phase[2] && velocity);
  assign pick_upper_down = (phase[0] && !prev_tag.velocity) || (phase[1] && !velocity);
  assign pick_upper = (phase[1] || phase[3]) && velocity;
  assign pick_old_low = ((phase[2] || phase[5]) && !velocity) || (phase[4] && velocity);
  assign pick_old_high = (phase[2] || phase[5]) && !velocity;
  assign pick_buoyancy = phase[4] && velocity;
  assign pick_material_low = phase[3] && !velocity;
  assign pick_material_high = phase[4] && !velocity;

  assign next_data[95:0] = ({96{pick_lower_low}} & lower_corner[95:0]) | ({96{pick_upper}} & upper_corner[95:0])
                         | ({96{pick_old_low}} & old_value[95:0]) | ({96{pick_material_low}} & material_data[95:0])
                         | ({96{pick_material_high}} & material_data[351:256]);
  assign next_data[191:96] = ({96{pick_lower_high}} & lower_corner[191:96]) | ({96{pick_upper_down}} & upper_corner[95:0])
                           | ({96{pick_upper}} & upper_corner[191:96]) | ({96{pick_old_high}} & old_value[191:96])
                           | {64'd0, {32{pick_buoyancy}} & buoyancy} | ({96{pick_material_low}} & material_data[191:96])
                           | ({96{pick_material_high}} & material_data[447:352]);
  assign next_data[255:192] = ({64{phase[0]}} & {61'd0, control}) | ({64{pick_material_low}} & material_data[255:192])
                            | ({64{pick_material_high}} & material_data[511:448]);

  // Beats go through a two-entry queue in front of the link register. op_ready comes late
  // from the tile, so it only moves the queue head into the link register, and the packet
  // logic waits on registered queue room alone. Writes and reads keep separate counters so
  // that no register depends on both op_ready and the packet logic.
  assign link_room = queue_written - queue_read != 2'd2;
  assign queue_filled = queue_written != queue_read;
  assign load = available && link_room;
  assign send = queue_filled && (!op_valid || op_ready);
  assign beat_step = next_last ? 3'd0 : beat + 3'd1;
  assign beat_next = load ? beat_step : beat;

  // flags for both outcomes of the load
  assign old_keep = old_done || old_pending;
  assign old_step = old_done || (old_pending && !((!packet_velocity && beat == 3'd2) || (packet_velocity && beat == 3'd4)));
  assign old_pending_next = load ? old_step : old_keep;
  assign final_keep = beat == 3'd4 && !priming && !velocity;
  assign final_step = beat_step == 3'd4 && !priming && !velocity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      phase <= 6'd1;
      op_valid <= 1'b0;
      queue_written <= '0;
      queue_read <= '0;
      old_pending <= 1'b0;
      prev_lower_take <= 1'b0;
      prev_upper_take <= 1'b0;
      new_lower_take <= 1'b0;
      new_upper_take <= 1'b0;
      old_release <= 1'b0;
      material_final <= 1'b0;
      buoyancy_room <= 1'b1;
      pass_done <= 1'b0;
    end
    else begin
      beat <= beat_next;
      if (load) begin
        phase <= next_last ? 6'd1 : phase << 1;
      end
      old_pending <= old_pending_next;
      if (send) begin
        op_valid <= 1'b1;
      end
      else if (op_ready) begin
        op_valid <= 1'b0;
      end
      if (load) begin
        queue_written <= queue_written + 2'd1;
      end
      if (send) begin
        queue_read <= queue_read + 2'd1;
      end
      prev_lower_take <= load && beat == 3'd0;
      prev_upper_take <= load && (packet_velocity ? beat == 3'd1 : beat == 3'd0);
      new_lower_take <= load && (packet_velocity ? beat == 3'd2 : beat == 3'd1);
      new_upper_take <= load && (packet_velocity ? beat == 3'd3 : beat == 3'd1);
      old_release <= load && !packet_priming && (packet_velocity ? beat == 3'd4 : beat == 3'd5);
      material_final <= load ? final_step : final_keep;
      if (buoyancy_take) begin
        buoyancy_room <= 1'b0;
      end
      else if (load && packet_velocity && beat == 3'd4) begin
        buoyancy_room <= 1'b1;
      end
      pass_done <= op_valid && op_ready && op_last && op_pass_last;
    end
  end

  // The free entry takes the next beat in every cycle with room, and load only moves
  // the write counter. An entry is read only once it has been counted, so this keeps
  // the late load off the 256 enables.
  always_ff @(posedge clk) begin
    if (link_room) begin
      queue_data[queue_written[0]] <= next_data;
      queue_last[queue_written[0]] <= next_last;
      queue_pass_last[queue_written[0]] <= next_last && (beat == 3'd0 ? control[2] : last_cell);
    end
    if (send) begin
      op_data <= queue_data[queue_read[0]];
      op_last <= queue_last[queue_read[0]];
      op_pass_last <= queue_pass_last[queue_read[0]];
    end
    // the buoyancy word is copied as soon as the relay shows it, which frees the relay
    // without waiting for the link
    if (buoyancy_take) begin
      buoyancy <= material_data[703:672];
    end
    if (load && beat == 3'd0) begin
      velocity <= prev_tag.velocity;
      priming <= prev_tag.priming;
      last_cell <= control[2];
    end
    for (int j = 0; j < 6; j++) begin
      if (bus_valid && due_old_word[j]) begin
        if (bus_tag.velocity) begin
          old_value[32 * j +: 32] <= bus_data[32 * (old_word(1'b1, ROW, j) % 8) +: 32];
        end
        else begin
          old_value[32 * j +: 32] <= bus_data[32 * (old_word(1'b0, ROW, j) % 8) +: 32];
        end
      end
    end
    // the old value has gone out with beat 2, so its register keeps words 16 to 21 for
    // beat 5 and the material relay is free one beat earlier
    if (load && !packet_velocity && beat == 3'd3) begin
      old_value <= material_data[703:512];
    end
  end

  assign busy = op_valid || queue_filled || beat != 3'd0 || old_pending || !buoyancy_room || prev_lower_take || prev_upper_take
             || new_lower_take || new_upper_take || old_release || pass_done;

endmodule

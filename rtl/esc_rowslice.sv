module esc_rowslice
  import esc_feeder_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         halo_clk,
  input  logic         echo_clk,
  input  logic         rst_n,

  // column bus
  input  logic         bus_valid,
  input  column_tag_t  bus_tag,
  input  logic [255:0] bus_data,

  // bank port
  output logic         bank_enable,
  output logic         bank_write,
  output logic [5:0]   bank_address,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,

  // corner on the bank output, to row SLICE (lower) and row SLICE-1 (upper)
  output logic [191:0] corner,
  output column_tag_t  corner_tag,
  output logic         prev_lower_pending,
  output logic         prev_upper_pending,
  input  logic         prev_lower_take,
  input  logic         prev_upper_take,
  output logic         new_lower_pending,
  output logic         new_upper_pending,
  input  logic         new_lower_take,
  input  logic         new_upper_take,
  output logic         corner_release,
  output logic         halo_load,
  output logic         echo_load,

  // material index read with the previous plane
  output logic         index_valid,
  output logic [7:0]   index_value,
  output logic [1:0]   index_pass,
  output logic         index_velocity,
  output logic         index_last,
  output logic [3:0]   index_height,
  input  logic         index_pop,

  output logic         busy
);

  localparam int STRESS_FIRST = corner_word(1'b0, SLICE, 0) / 8;
  localparam int STRESS_COMPLETE = corner_word(1'b0, SLICE, 2) / 8;
  localparam int VELOCITY_FIRST = corner_word(1'b1, SLICE, 0) / 8;
  localparam int VELOCITY_COMPLETE = corner_word(1'b1, SLICE, 5) / 8;
  localparam int STRESS_INDEX = index_word(1'b0, SLICE);
  localparam int VELOCITY_INDEX = index_word(1'b1, SLICE);
  localparam int STRESS_GROUP = index_word(1'b0, 0) / 8;
  localparam int VELOCITY_GROUP = index_word(1'b1, 0) / 8;
  localparam int BYTE = SLICE % 4;

  logic         in_range;
  logic         first_touch;
  logic         complete;
  logic         group_beat;
  logic         index_beat;
  (* keep *) logic       due_first;
  (* keep *) logic       due_complete;
  (* keep *) logic       due_group;
  (* keep *) logic [5:0] due_word;

  // column held for the write
  logic [191:0] new_corner;
  logic [7:0]   new_index;
  column_tag_t  new_tag;
  logic         new_lower;
  logic         new_upper;
  logic         new_needs_index;
  logic         new_halo;
  logic         column_busy;
  logic         corner_complete;
  logic         group_done;
  logic         read_due;
  logic         write_due;

  // column on the output
  logic         read_sent;
  logic         prev_ready;
  logic         echo_full;
  logic         echo_due;
  logic         output_new;
  logic         output_halo;
  logic         output_new_next;
  logic         output_halo_next;
  logic [1:0]   pick_echo;
  logic [1:0]   pick_halo;
  logic [1:0]   pick_bank;
  logic         output_lower;
  logic         output_upper;
  logic         output_needs_index;
  logic [191:0] echo;
  logic [191:0] halo;
  logic [199:0] output_word;

  // index path
  logic [1:0]   credit;
  logic         pop_seen;
  logic         capture;

  logic         prev_done;
  logic         new_done;
  logic         show_prev;
  logic         show_new;
  logic         do_read;
  logic         do_write;
  logic         write_ready;
  (* keep *) logic write_idle;
  (* keep *) logic write_beat;

  // Bus pickup. The tag is decoded on its own, and the valid bit, which comes from
  // mid-height, enters last. Keep stops synthesis from merging the two again.
  assign in_range = SLICE <= int'(bus_tag.height);
  assign due_first = in_range && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_FIRST : STRESS_FIRST);
  assign due_complete = in_range && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_COMPLETE : STRESS_COMPLETE);
  assign due_group = in_range && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_GROUP : STRESS_GROUP);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (bus_tag.velocity) begin
        due_word[j] = in_range && int'(bus_tag.beat) == corner_word(1'b1, SLICE, j) / 8;
      end
      else begin
        due_word[j] = in_range && j < 3 && int'(bus_tag.beat) == corner_word(1'b0, SLICE, j) / 8;
      end
    end
  end

  assign first_touch = bus_valid && due_first;
  assign complete = bus_valid && due_complete;
  assign group_beat = bus_valid && due_group;
  assign index_beat = group_beat && SLICE < 8;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (bus_valid && due_word[j]) begin
        if (bus_tag.velocity) begin
          new_corner[32 * j +: 32] <= bus_data[32 * (corner_word(1'b1, SLICE, j) % 8) +: 32];
        end
        else begin
          new_corner[32 * j +: 32] <= bus_data[32 * (corner_word(1'b0, SLICE, j) % 8) +: 32];
        end
      end
    end
    if (index_beat) begin
      if (bus_tag.velocity) begin
        new_index <= bus_data[32 * (VELOCITY_INDEX % 8) + 8 * BYTE +: 8];
      end
      else begin
        new_index <= bus_data[32 * (STRESS_INDEX % 8) + 8 * BYTE +: 8];
      end
    end
  end

  // row SLICE uses this corner row as its lower one and row SLICE-1 as its upper one
  always_ff @(posedge clk) begin
    if (first_touch) begin
      new_tag <= bus_tag;
      new_lower <= SLICE < 8 && SLICE < int'(bus_tag.height) && !bus_tag.first_plane;
      new_upper <= SLICE >= 1 && !bus_tag.first_plane;
      new_needs_index <= SLICE < 8 && SLICE < int'(bus_tag.height) && !bus_tag.first_plane && !bus_tag.last_column;
      new_halo <= bus_tag.column == 7'd64;
    end
  end

  // Per column the previous plane is read and the new one written, and the packets get
  // the previous corner from the bank output and then the new one from the echo
  // register. The bank answers two cycles after the read, so the next column's read
  // waits only until the previous corner has been taken.
  assign prev_done = !read_sent && !prev_ready && (!prev_lower_pending || prev_lower_take)
                  && (!prev_upper_pending || prev_upper_take);
  assign new_done = (!new_lower_pending || new_lower_take) && (!new_upper_pending || new_upper_take);
  assign show_prev = prev_ready && new_done;
  assign show_new = echo_full && prev_done;
  assign do_read = read_due && prev_done && (credit != 2'd0 || !new_needs_index);

  // the write with and without a bus beat, picked by the valid bit
  assign write_ready = write_due && !read_due && (!echo_due || (!echo_full && new_done)) && (!new_halo || prev_done);
  assign write_idle = write_ready && corner_complete && group_done;
  assign write_beat = write_ready && (corner_complete || due_complete) && (group_done || due_group);
  assign do_write = bus_valid ? write_beat : write_idle;

  // The release is registered here and again in the ingress, so the wire along the
  // column runs between two registers. The write may start on the column's last
  // beat, which keeps the round trip as short as with one register. The next beat
  // for this slice reaches the pickup three edges after the write, by which time
  // the bank and the echo register have taken the new corner.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_release <= 1'b0;
    end
    else begin
      corner_release <= do_write;
    end
  end

  // Bank port registers, kept apart from corner_release, which has the input of
  // bank_write. They sit beside the bank and the release goes up the column.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end
    else begin
      bank_enable <= (do_read || do_write) && !new_halo;
      bank_write <= do_write;
    end
    bank_address <= new_tag.column[5:0];
  end

  assign bank_wdata = {56'd0, new_index, new_corner};

  // column 64 has no bank entry and waits in the halo register. It is always the last
  // column, so no index is kept with it.
  always_ff @(posedge halo_clk) begin
    halo <= new_corner;
  end

  // the echo register loads one edge later, as the halo does, and is shown no earlier
  always_ff @(posedge echo_clk) begin
    echo <= new_corner;
  end

  assign output_word = output_halo ? {8'd0, halo} : bank_rdata[199:0];

  // The corner goes out through a single AND-OR level, with its own one-hot select
  // register for each half of the word.
  assign output_new_next = show_new || (output_new && !show_prev);
  assign output_halo_next = do_read ? new_halo : output_halo;

  for (genvar h = 0; h < 2; h++) begin : g_pick
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_echo[h] <= 1'b0;
        pick_halo[h] <= 1'b0;
        pick_bank[h] <= 1'b1;
      end
      else begin
        pick_echo[h] <= output_new_next;
        pick_halo[h] <= !output_new_next && output_halo_next;
        pick_bank[h] <= !output_new_next && !output_halo_next;
      end
    end

    assign corner[96 * h +: 96] = ({96{pick_echo[h]}} & echo[96 * h +: 96]) | ({96{pick_halo[h]}} & halo[96 * h +: 96])
                                | ({96{pick_bank[h]}} & bank_rdata[96 * h +: 96]);
  end

  // column state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_busy <= 1'b0;
      corner_complete <= 1'b0;
      group_done <= 1'b0;
      read_due <= 1'b0;
      write_due <= 1'b0;
      read_sent <= 1'b0;
      prev_ready <= 1'b0;
      echo_full <= 1'b0;
      echo_due <= 1'b0;
      output_new <= 1'b0;
      output_halo <= 1'b0;
      new_lower_pending <= 1'b0;
      new_upper_pending <= 1'b0;
      prev_lower_pending <= 1'b0;
      prev_upper_pending <= 1'b0;
      halo_load <= 1'b0;
      echo_load <= 1'b0;
      credit <= 2'd2;
      pop_seen <= 1'b0;
      capture <= 1'b0;
      index_valid <= 1'b0;
    end
    else begin
      halo_load <= do_write && new_halo;
      echo_load <= do_write && echo_due;
      pop_seen <= index_pop;
      read_sent <= do_read;

      if (first_touch) begin
        column_busy <= 1'b1;
        corner_complete <= 1'b0;
        group_done <= 1'b0;
        write_due <= 1'b1;
        read_due <= !bus_tag.first_plane;
      end
      if (complete) begin
        corner_complete <= 1'b1;
      end
      if (group_beat) begin
        group_done <= 1'b1;
      end

      if (prev_lower_take) begin
        prev_lower_pending <= 1'b0;
      end
      if (prev_upper_take) begin
        prev_upper_pending <= 1'b0;
      end
      if (new_lower_take) begin
        new_lower_pending <= 1'b0;
      end
      if (new_upper_take) begin
        new_upper_pending <= 1'b0;
      end

      if (do_read) begin
        read_due <= 1'b0;
        echo_due <= 1'b1;
        output_halo <= new_halo;
      end
      if (read_sent) begin
        prev_ready <= 1'b1;
      end
      if (show_prev) begin
        prev_ready <= 1'b0;
        output_new <= 1'b0;
        prev_lower_pending <= output_lower;
        prev_upper_pending <= output_upper;
      end

      // Only a column that was read has packets waiting for its new corner, and
      // it loads the echo register. A column that was not read (the first plane
      // of a pass) leaves a corner still waiting there to be shown.
      if (do_write) begin
        write_due <= 1'b0;
        column_busy <= 1'b0;
        corner_complete <= 1'b0;
        group_done <= 1'b0;
        echo_full <= echo_full || echo_due;
        echo_due <= 1'b0;
      end
      if (show_new) begin
        echo_full <= 1'b0;
        output_new <= 1'b1;
        new_lower_pending <= output_lower;
        new_upper_pending <= output_upper;
      end

      // index credit towards the material lookup
      capture <= read_sent && output_needs_index;
      index_valid <= capture;
      if (do_read && new_needs_index && !pop_seen) begin
        credit <= credit - 2'd1;
      end
      else if (pop_seen && !(do_read && new_needs_index)) begin
        credit <= credit + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      corner_tag <= new_tag;
      output_lower <= new_lower;
      output_upper <= new_upper;
      output_needs_index <= new_needs_index;
    end
    if (capture) begin
      index_value <= output_word[199:192];
      index_pass <= corner_tag.pass;
      index_velocity <= corner_tag.velocity;
      index_last <= corner_tag.last_plane && corner_tag.last_cell;
      index_height <= corner_tag.height;
    end
  end

  assign busy = column_busy || read_sent || prev_ready || echo_full || prev_lower_pending || prev_upper_pending
             || new_lower_pending || new_upper_pending || credit != 2'd2 || capture || index_valid
             || corner_release || halo_load || echo_load || pop_seen;

  column_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(first_touch && column_busy))
    else $error("slice %0d: new column before the last one was written", SLICE);

endmodule

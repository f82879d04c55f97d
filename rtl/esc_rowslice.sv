module esc_rowslice
  import esc_feeder_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         halo_clk,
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

  // material index read with the previous plane
  output logic         index_valid,
  output logic [7:0]   index_value,
  output logic [1:0]   index_pass,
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

  logic         participating;
  logic         first_touch;
  logic         complete;
  logic         group_beat;
  logic         index_beat;

  // column held for the write
  logic [191:0] new_corner;
  logic [7:0]   new_index;
  column_tag_t  new_tag;
  column_tag_t  column_tag;
  logic         column_busy;
  logic         corner_complete;
  logic         group_done;
  logic         read_due;
  logic         write_due;

  // column on the bank output
  logic         output_halo;
  logic         output_written;
  logic         reread_due;
  logic [191:0] halo;
  logic [199:0] output_word;

  // index path
  logic [1:0]   credit;
  logic         pop_seen;
  logic         capture;

  logic         lower_consumer;
  logic         upper_consumer;
  logic         output_lower;
  logic         output_upper;
  logic         needs_index;
  logic         halo_column;
  logic         read_pending;
  logic         prev_done;
  logic         new_done;
  logic         output_free;
  logic         do_read;
  logic         do_write;
  logic         do_reread;

  // bus pickup
  assign participating = bus_valid && SLICE <= int'(bus_tag.height);
  assign first_touch = participating && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_FIRST : STRESS_FIRST);
  assign complete = participating && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_COMPLETE : STRESS_COMPLETE);
  assign group_beat = participating && int'(bus_tag.beat) == (bus_tag.velocity ? VELOCITY_GROUP : STRESS_GROUP);
  assign index_beat = group_beat && SLICE < 8;

  always_ff @(negedge clk) begin
    if (participating) begin
      for (int j = 0; j < 6; j++) begin
        if (bus_tag.velocity) begin
          if (int'(bus_tag.beat) == corner_word(1'b1, SLICE, j) / 8) begin
            new_corner[32 * j +: 32] <= bus_data[32 * (corner_word(1'b1, SLICE, j) % 8) +: 32];
          end
        end
        else if (j < 3) begin
          if (int'(bus_tag.beat) == corner_word(1'b0, SLICE, j) / 8) begin
            new_corner[32 * j +: 32] <= bus_data[32 * (corner_word(1'b0, SLICE, j) % 8) +: 32];
          end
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
  assign column_tag = first_touch ? bus_tag : new_tag;
  assign lower_consumer = SLICE < 8 && SLICE < int'(column_tag.height) && !column_tag.first_plane;
  assign upper_consumer = SLICE >= 1 && SLICE <= int'(column_tag.height) && !column_tag.first_plane;
  assign output_lower = SLICE < 8 && SLICE < int'(corner_tag.height);
  assign output_upper = SLICE >= 1 && SLICE <= int'(corner_tag.height);
  assign needs_index = lower_consumer && !column_tag.last_column;
  assign halo_column = column_tag.column == 7'd64;

  // per column the previous plane is read, the new one written and then read back for
  // the packets, so the new corner register is free as soon as it is written
  assign read_pending = read_due || (first_touch && !bus_tag.first_plane);
  assign prev_done = (!prev_lower_pending || prev_lower_take) && (!prev_upper_pending || prev_upper_take);
  assign do_read = read_pending && output_free && (credit != 2'd0 || !needs_index);
  assign new_done = (!new_lower_pending || new_lower_take) && (!new_upper_pending || new_upper_take);
  assign output_free = prev_done && new_done && !reread_due;
  assign do_write = write_due && !read_due && (corner_complete || complete) && (group_done || group_beat)
                 && !(reread_due && output_written)
                 && (!halo_column || (prev_done && new_done));
  assign do_reread = reread_due && output_written && prev_done;

  always_ff @(negedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end
    else begin
      bank_enable <= ((do_read || do_write) && !halo_column) || (do_reread && !output_halo);
      bank_write <= do_write;
    end
    if (do_reread) begin
      bank_address <= corner_tag.column[5:0];
    end
    else begin
      bank_address <= column_tag.column[5:0];
    end
  end

  assign bank_wdata = {56'd0, new_index, new_corner};

  // column 64 has no bank entry and waits in the halo register. It is always the last
  // column, so no index is kept with it.
  always_ff @(posedge halo_clk) begin
    halo <= new_corner;
  end

  assign output_word = output_halo ? {8'd0, halo} : bank_rdata[199:0];
  assign corner = output_word[191:0];

  // column state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_busy <= 1'b0;
      corner_complete <= 1'b0;
      group_done <= 1'b0;
      read_due <= 1'b0;
      write_due <= 1'b0;
      reread_due <= 1'b0;
      output_written <= 1'b0;
      output_halo <= 1'b0;
      new_lower_pending <= 1'b0;
      new_upper_pending <= 1'b0;
      prev_lower_pending <= 1'b0;
      prev_upper_pending <= 1'b0;
      corner_release <= 1'b0;
      halo_load <= 1'b0;
      credit <= 2'd2;
      pop_seen <= 1'b0;
      capture <= 1'b0;
      index_valid <= 1'b0;
    end
    else begin
      corner_release <= 1'b0;
      halo_load <= do_write && halo_column;
      pop_seen <= index_pop;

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
        reread_due <= 1'b1;
        output_written <= 1'b0;
        output_halo <= halo_column;
        prev_lower_pending <= lower_consumer;
        prev_upper_pending <= upper_consumer;
      end

      if (do_write) begin
        write_due <= 1'b0;
        column_busy <= 1'b0;
        corner_complete <= 1'b0;
        group_done <= 1'b0;
        corner_release <= 1'b1;
        if (reread_due) begin
          output_written <= 1'b1;
        end
      end

      if (do_reread) begin
        reread_due <= 1'b0;
        new_lower_pending <= output_lower;
        new_upper_pending <= output_upper;
      end

      // index credit towards the material lookup
      capture <= do_read && needs_index;
      index_valid <= capture;
      if (do_read && needs_index && !pop_seen) begin
        credit <= credit - 2'd1;
      end
      else if (pop_seen && !(do_read && needs_index)) begin
        credit <= credit + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_touch) begin
      new_tag <= bus_tag;
    end
    if (do_read) begin
      corner_tag <= column_tag;
    end
    if (capture) begin
      index_value <= output_word[199:192];
      index_pass <= corner_tag.pass;
      index_last <= corner_tag.last_plane && corner_tag.last_cell;
      index_height <= corner_tag.height;
    end
  end

  assign busy = column_busy || reread_due || prev_lower_pending || prev_upper_pending
             || new_lower_pending || new_upper_pending || credit != 2'd2 || capture || index_valid
             || corner_release || halo_load || pop_seen;

  column_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(first_touch && column_busy))
    else $error("slice %0d: new column before the last one was written", SLICE);

endmodule

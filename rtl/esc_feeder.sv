module esc_feeder
  import esc_feeder_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // field input
  input  logic [255:0]      s_data,
  input  logic              s_valid,
  input  logic              s_user,
  output logic              s_ready,

  // operand links
  output logic [7:0]        op_valid,
  input  logic [7:0]        op_ready,
  output logic [7:0][255:0] op_data,
  output logic [7:0]        op_last,

  // pass descriptors
  output logic              pass_valid,
  input  logic              pass_ready,
  output logic              pass_velocity,
  output logic [6:0]        pass_width,
  output logic [3:0]        pass_height,
  output logic [15:0]       pass_planes,

  // staging row and commit
  input  logic              stage_write,
  input  logic [4:0]        stage_index,
  input  logic [31:0]       stage_wdata,
  output logic [31:0]       stage_rdata,
  input  logic              commit_valid,
  input  logic [5:0]        commit_row,
  output logic              commit_done,
  output logic              table_in_use,

  // status and clock control
  output logic              index_error,
  output logic [7:0]        row_active,
  output logic              feeder_busy
);

  logic              test_enable;

  // clocks
  logic              stream_clk;
  logic              stream_enable;
  logic              material_clk;
  logic              material_enable;
  logic [8:0]        slice_clk;
  logic [8:0]        slice_enable;
  logic [8:0]        halo_clk;
  logic [8:0]        halo_load;
  logic [8:0]        echo_clk;
  logic [8:0]        echo_load;
  logic [7:0]        packer_clk;
  logic [7:0]        packer_enable;

  // ingress
  logic              header_valid;
  logic [3:0]        header_height;
  logic              header_room;
  logic              stream_busy;
  logic              south_valid;
  logic [255:0]      south_data;
  logic              north_valid;
  logic [255:0]      north_data;
  column_tag_t [8:0] slice_tag;
  column_tag_t [7:0] packer_tag;

  // banks
  logic [8:0]        bank_enable;
  logic [8:0]        bank_write;
  logic [8:0][5:0]   bank_address;
  logic [8:0][255:0] bank_wdata;
  logic [8:0][255:0] bank_rdata;

  // slices
  logic [8:0][191:0] corner;
  column_tag_t [8:0] corner_tag;
  logic [8:0]        prev_lower_pending;
  logic [8:0]        prev_upper_pending;
  logic [8:0]        new_lower_pending;
  logic [8:0]        new_upper_pending;
  logic [8:0]        corner_release;
  logic [8:0]        slice_busy;
  logic [8:0]        index_valid;
  logic [8:0][7:0]   index_value;
  logic [8:0][1:0]   index_pass;
  logic [8:0]        index_velocity;
  logic [8:0]        index_last;
  logic [8:0][3:0]   index_height;
  logic [7:0]        index_pop;

  // packet builders
  logic [7:0]        prev_lower_take;
  logic [7:0]        prev_upper_take;
  logic [7:0]        new_lower_take;
  logic [7:0]        new_upper_take;
  logic [7:0]        old_release;
  logic [7:0]        material_final;
  logic [7:0]        buoyancy_room;
  logic [7:0]        link_room;
  logic [7:0]        pass_done;
  logic [7:0]        packer_busy;

  // material words
  logic              material_south_valid;
  logic [2:0]        material_south_row;
  logic              material_south_velocity;
  logic [703:0]      material_south_data;
  logic              material_north_valid;
  logic [2:0]        material_north_row;
  logic              material_north_velocity;
  logic [703:0]      material_north_data;

  assign test_enable = scan_en || test_mode;

  esc_clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (stream_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (stream_clk)
  );

  esc_clock_gate u_material_gate (
    .clk        (clk),
    .enable     (material_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (material_clk)
  );

  esc_ingress u_ingress (
    .clk           (clk),
    .stream_clk    (stream_clk),
    .rst_n         (rst_n),
    .s_data        (s_data),
    .s_valid       (s_valid),
    .s_user        (s_user),
    .s_ready       (s_ready),
    .header_room   (header_room),
    .header_valid  (header_valid),
    .header_height (header_height),
    .pass_valid    (pass_valid),
    .pass_ready    (pass_ready),
    .pass_velocity (pass_velocity),
    .pass_width    (pass_width),
    .pass_height   (pass_height),
    .pass_planes   (pass_planes),
    .south_valid   (south_valid),
    .south_data    (south_data),
    .north_valid   (north_valid),
    .north_data    (north_data),
    .slice_tag     (slice_tag),
    .packer_tag    (packer_tag),
    .corner_release(corner_release),
    .old_release   (old_release),
    .stream_enable (stream_enable),
    .stream_busy   (stream_busy)
  );

  // row slices, 0 to 4 on the south copy of the column bus
  for (genvar k = 0; k < 9; k++) begin : gen_slice
    esc_clock_gate u_gate (
      .clk        (clk),
      .enable     (slice_enable[k] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (slice_clk[k])
    );

    esc_clock_gate u_halo_gate (
      .clk        (clk),
      .enable     (halo_load[k] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (halo_clk[k])
    );

    esc_clock_gate u_echo_gate (
      .clk        (clk),
      .enable     (echo_load[k] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (echo_clk[k])
    );

    esc_rowslice #(
      .SLICE(k)
    ) u_slice (
      .clk               (slice_clk[k]),
      .halo_clk          (halo_clk[k]),
      .echo_clk          (echo_clk[k]),
      .rst_n             (rst_n),
      .bus_valid         (k < 5 ? south_valid : north_valid),
      .bus_tag           (slice_tag[k]),
      .bus_data          (k < 5 ? south_data : north_data),
      .bank_enable       (bank_enable[k]),
      .bank_write        (bank_write[k]),
      .bank_address      (bank_address[k]),
      .bank_wdata        (bank_wdata[k]),
      .bank_rdata        (bank_rdata[k]),
      .corner            (corner[k]),
      .corner_tag        (corner_tag[k]),
      .prev_lower_pending(prev_lower_pending[k]),
      .prev_upper_pending(prev_upper_pending[k]),
      .prev_lower_take   (k < 8 ? prev_lower_take[k % 8] : 1'b0),
      .prev_upper_take   (k > 0 ? prev_upper_take[(k + 7) % 8] : 1'b0),
      .new_lower_pending (new_lower_pending[k]),
      .new_upper_pending (new_upper_pending[k]),
      .new_lower_take    (k < 8 ? new_lower_take[k % 8] : 1'b0),
      .new_upper_take    (k > 0 ? new_upper_take[(k + 7) % 8] : 1'b0),
      .corner_release    (corner_release[k]),
      .halo_load         (halo_load[k]),
      .echo_load         (echo_load[k]),
      .index_valid       (index_valid[k]),
      .index_value       (index_value[k]),
      .index_pass        (index_pass[k]),
      .index_velocity    (index_velocity[k]),
      .index_last        (index_last[k]),
      .index_height      (index_height[k]),
      .index_pop         (k < 8 ? index_pop[k % 8] : 1'b0),
      .busy              (slice_busy[k])
    );
  end

  // banks, one per corner row
  esc_sram u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_wdata[0]),
    .read_data (bank_rdata[0])
  );

  esc_sram u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_wdata[1]),
    .read_data (bank_rdata[1])
  );

  esc_sram u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_wdata[2]),
    .read_data (bank_rdata[2])
  );

  esc_sram u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_wdata[3]),
    .read_data (bank_rdata[3])
  );

  esc_sram u_bank4 (
    .clk       (clk),
    .enable    (bank_enable[4]),
    .write     (bank_write[4]),
    .address   (bank_address[4]),
    .write_data(bank_wdata[4]),
    .read_data (bank_rdata[4])
  );

  esc_sram u_bank5 (
    .clk       (clk),
    .enable    (bank_enable[5]),
    .write     (bank_write[5]),
    .address   (bank_address[5]),
    .write_data(bank_wdata[5]),
    .read_data (bank_rdata[5])
  );

  esc_sram u_bank6 (
    .clk       (clk),
    .enable    (bank_enable[6]),
    .write     (bank_write[6]),
    .address   (bank_address[6]),
    .write_data(bank_wdata[6]),
    .read_data (bank_rdata[6])
  );

  esc_sram u_bank7 (
    .clk       (clk),
    .enable    (bank_enable[7]),
    .write     (bank_write[7]),
    .address   (bank_address[7]),
    .write_data(bank_wdata[7]),
    .read_data (bank_rdata[7])
  );

  esc_sram u_bank8 (
    .clk       (clk),
    .enable    (bank_enable[8]),
    .write     (bank_write[8]),
    .address   (bank_address[8]),
    .write_data(bank_wdata[8]),
    .read_data (bank_rdata[8])
  );

  esc_matlookup u_matlookup (
    .clk             (clk),
    .material_clk    (material_clk),
    .rst_n           (rst_n),
    .header_valid    (header_valid),
    .header_room     (header_room),
    .index_valid     (index_valid[7:0]),
    .index_value     (index_value[7:0]),
    .index_pass      (index_pass[7:0]),
    .index_velocity  (index_velocity[7:0]),
    .index_last      (index_last[7:0]),
    .index_height    (index_height[7:0]),
    .index_pop       (index_pop),
    .south_valid     (material_south_valid),
    .south_row       (material_south_row),
    .south_velocity  (material_south_velocity),
    .south_data      (material_south_data),
    .north_valid     (material_north_valid),
    .north_row       (material_north_row),
    .north_velocity  (material_north_velocity),
    .north_data      (material_north_data),
    .material_final  (material_final),
    .buoyancy_room   (buoyancy_room),
    .link_room       (link_room),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_wdata     (stage_wdata),
    .stage_rdata     (stage_rdata),
    .commit_valid    (commit_valid),
    .commit_row      (commit_row),
    .commit_done     (commit_done),
    .table_in_use    (table_in_use),
    .index_error     (index_error),
    .material_enable (material_enable)
  );

  // packet builders, rows 0 to 3 on the south copies
  for (genvar y = 0; y < 8; y++) begin : gen_packer
    esc_clock_gate u_gate (
      .clk        (clk),
      .enable     (packer_enable[y] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (packer_clk[y])
    );

    esc_packer #(
      .ROW(y)
    ) u_packer (
      .clk               (packer_clk[y]),
      .rst_n             (rst_n),
      .lower_corner      (corner[y]),
      .upper_corner      (corner[y + 1]),
      .prev_tag          (corner_tag[y]),
      .prev_lower_pending(prev_lower_pending[y]),
      .prev_upper_pending(prev_upper_pending[y + 1]),
      .prev_lower_take   (prev_lower_take[y]),
      .prev_upper_take   (prev_upper_take[y]),
      .new_lower_pending (new_lower_pending[y]),
      .new_upper_pending (new_upper_pending[y + 1]),
      .new_lower_take    (new_lower_take[y]),
      .new_upper_take    (new_upper_take[y]),
      .bus_valid         (y < 4 ? south_valid : north_valid),
      .bus_tag           (packer_tag[y]),
      .bus_data          (y < 4 ? south_data : north_data),
      .old_release       (old_release[y]),
      .material_valid    (y < 4 ? material_south_valid : material_north_valid),
      .material_row      (y < 4 ? material_south_row : material_north_row),
      .material_velocity (y < 4 ? material_south_velocity : material_north_velocity),
      .material_data     (y < 4 ? material_south_data : material_north_data),
      .material_final    (material_final[y]),
      .buoyancy_room     (buoyancy_room[y]),
      .link_room         (link_room[y]),
      .op_valid          (op_valid[y]),
      .op_ready          (op_ready[y]),
      .op_data           (op_data[y]),
      .op_last           (op_last[y]),
      .pass_done         (pass_done[y]),
      .busy              (packer_busy[y])
    );
  end

  esc_activity u_activity (
    .clk          (clk),
    .rst_n        (rst_n),
    .header_valid (header_valid),
    .header_height(header_height),
    .pass_done    (pass_done),
    .stream_busy  (stream_busy),
    .table_in_use (table_in_use),
    .packer_busy  (packer_busy),
    .slice_busy   (slice_busy),
    .row_active   (row_active),
    .packer_enable(packer_enable),
    .slice_enable (slice_enable),
    .feeder_busy  (feeder_busy)
  );

endmodule

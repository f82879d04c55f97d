module esc_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // field input
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // field output
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // resets
  logic              core_run;
  logic              reg_run;
  logic              core_run_reg;
  logic              reg_run_core;
  logic              feeder_rst_n;
  logic              writeback_rst_n;
  logic [7:0]        queue_rst_n;
  logic              regfile_rst_n;
  logic [7:0]        tile_rst_n;

  // clocks
  logic [7:0]        tile_clk_en;
  logic              output_clk;
  logic              regfile_clk;
  logic              request_clk;
  logic              rdata_clk;

  // ingress
  logic              ingress_open;
  logic              s_ready;

  // tile links
  logic [7:0]        op_valid;
  logic [7:0]        op_ready;
  logic [7:0][255:0] op_data;
  logic [7:0]        op_last;
  logic [7:0]        res_valid;
  logic [7:0]        res_ready;
  logic [7:0][191:0] res_data;
  logic [7:0]        res_last;
  logic [7:0]        tile_busy;
  logic [7:0]        row_active;

  // pass descriptors
  logic              pass_valid;
  logic              pass_ready;
  logic [3:0]        pass_height;

  // write-back
  logic              out_valid;
  logic [191:0]      out_data;
  logic              out_last;
  logic [7:0]        queue_valid;
  logic              skid_valid;
  logic              pass_active;

  // register access
  logic              request;
  logic              request_write;
  logic [9:0]        request_address;
  logic [31:0]       request_wdata;
  logic              request_load;
  logic              rdata_load;
  logic              acknowledge;
  logic [31:0]       read_data;
  logic              host_ack;
  logic              request_seen;
  logic              clock_hold;

  // status, staging and commit
  logic              busy;
  logic              beat_sent;
  logic              pass_sent;
  logic              index_error;
  logic              stage_write;
  logic [4:0]        stage_index;
  logic [31:0]       stage_wdata;
  logic [31:0]       stage_rdata;
  logic              commit_valid;
  logic [5:0]        commit_row;
  logic              commit_done;
  logic              table_in_use;

  // port handshakes held low by the reset synchronizers; the ingress also
  // waits for the feeder's own reset register, which is two cycles later
  assign ingress_open = core_run && feeder_rst_n;
  assign s_axis_tready = s_ready && ingress_open;
  assign m_axis_tvalid = out_valid && core_run;
  assign m_axis_tdata = {64'd0, out_data};
  assign m_axis_tlast = out_last && core_run;
  assign reg_ack = host_ack && reg_run;

  // the top's own chains are stitched by the flow
  assign scan_out[20:16] = '0;

  esc_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .core_run       (core_run),
    .reg_run        (reg_run),
    .core_run_reg   (core_run_reg),
    .reg_run_core   (reg_run_core),
    .feeder_rst_n   (feeder_rst_n),
    .writeback_rst_n(writeback_rst_n),
    .queue_rst_n    (queue_rst_n),
    .regfile_rst_n  (regfile_rst_n),
    .tile_rst_n     (tile_rst_n),
    .s_valid        (s_axis_tvalid),
    .row_active     (row_active),
    .tile_busy      (tile_busy),
    .tile_clk_en    (tile_clk_en),
    .queue_valid    (queue_valid),
    .pass_valid     (pass_valid),
    .out_valid      (out_valid),
    .skid_valid     (skid_valid),
    .output_clk     (output_clk),
    .request_seen   (request_seen),
    .clock_hold     (clock_hold),
    .index_error    (index_error),
    .m_ready        (m_axis_tready),
    .out_last       (out_last),
    .beat_sent      (beat_sent),
    .pass_sent      (pass_sent),
    .regfile_clk    (regfile_clk),
    .request_load   (request_load),
    .rdata_load     (rdata_load),
    .request_clk    (request_clk),
    .rdata_clk      (rdata_clk),
    .table_in_use   (table_in_use),
    .pass_active    (pass_active),
    .busy           (busy)
  );

  esc_feeder u_feeder (
    .clk          (clk),
    .rst_n        (feeder_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .s_data       (s_axis_tdata),
    .s_valid      (s_axis_tvalid && ingress_open),
    .s_user       (s_axis_tuser),
    .s_ready      (s_ready),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_data      (op_data),
    .op_last      (op_last),
    .pass_valid   (pass_valid),
    .pass_ready   (pass_ready),
    .pass_velocity(),
    .pass_width   (),
    .pass_height  (pass_height),
    .pass_planes  (),
    .stage_write  (stage_write),
    .stage_index  (stage_index),
    .stage_wdata  (stage_wdata),
    .stage_rdata  (stage_rdata),
    .commit_valid (commit_valid),
    .commit_row   (commit_row),
    .commit_done  (commit_done),
    .table_in_use (table_in_use),
    .index_error  (index_error),
    .row_active   (row_active),
    .feeder_busy  ()
  );

  esc_tile u_tile0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .clk_en   (tile_clk_en[0]),
    .busy     (tile_busy[0]),
    .op_valid (op_valid[0]),
    .op_ready (op_ready[0]),
    .op_data  (op_data[0]),
    .op_last  (op_last[0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_data (res_data[0]),
    .res_last (res_last[0]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[1:0]),
    .scan_out (scan_out[1:0])
  );

  esc_tile u_tile1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .clk_en   (tile_clk_en[1]),
    .busy     (tile_busy[1]),
    .op_valid (op_valid[1]),
    .op_ready (op_ready[1]),
    .op_data  (op_data[1]),
    .op_last  (op_last[1]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_data (res_data[1]),
    .res_last (res_last[1]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[3:2]),
    .scan_out (scan_out[3:2])
  );

  esc_tile u_tile2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .clk_en   (tile_clk_en[2]),
    .busy     (tile_busy[2]),
    .op_valid (op_valid[2]),
    .op_ready (op_ready[2]),
    .op_data  (op_data[2]),
    .op_last  (op_last[2]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_data (res_data[2]),
    .res_last (res_last[2]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4])
  );

  esc_tile u_tile3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .clk_en   (tile_clk_en[3]),
    .busy     (tile_busy[3]),
    .op_valid (op_valid[3]),
    .op_ready (op_ready[3]),
    .op_data  (op_data[3]),
    .op_last  (op_last[3]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_data (res_data[3]),
    .res_last (res_last[3]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[7:6]),
    .scan_out (scan_out[7:6])
  );

  esc_tile u_tile4 (
    .clk      (clk),
    .rst_n    (tile_rst_n[4]),
    .clk_en   (tile_clk_en[4]),
    .busy     (tile_busy[4]),
    .op_valid (op_valid[4]),
    .op_ready (op_ready[4]),
    .op_data  (op_data[4]),
    .op_last  (op_last[4]),
    .res_valid(res_valid[4]),
    .res_ready(res_ready[4]),
    .res_data (res_data[4]),
    .res_last (res_last[4]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[9:8]),
    .scan_out (scan_out[9:8])
  );

  esc_tile u_tile5 (
    .clk      (clk),
    .rst_n    (tile_rst_n[5]),
    .clk_en   (tile_clk_en[5]),
    .busy     (tile_busy[5]),
    .op_valid (op_valid[5]),
    .op_ready (op_ready[5]),
    .op_data  (op_data[5]),
    .op_last  (op_last[5]),
    .res_valid(res_valid[5]),
    .res_ready(res_ready[5]),
    .res_data (res_data[5]),
    .res_last (res_last[5]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[11:10]),
    .scan_out (scan_out[11:10])
  );

  esc_tile u_tile6 (
    .clk      (clk),
    .rst_n    (tile_rst_n[6]),
    .clk_en   (tile_clk_en[6]),
    .busy     (tile_busy[6]),
    .op_valid (op_valid[6]),
    .op_ready (op_ready[6]),
    .op_data  (op_data[6]),
    .op_last  (op_last[6]),
    .res_valid(res_valid[6]),
    .res_ready(res_ready[6]),
    .res_data (res_data[6]),
    .res_last (res_last[6]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[13:12]),
    .scan_out (scan_out[13:12])
  );

  esc_tile u_tile7 (
    .clk      (clk),
    .rst_n    (tile_rst_n[7]),
    .clk_en   (tile_clk_en[7]),
    .busy     (tile_busy[7]),
    .op_valid (op_valid[7]),
    .op_ready (op_ready[7]),
    .op_data  (op_data[7]),
    .op_last  (op_last[7]),
    .res_valid(res_valid[7]),
    .res_ready(res_ready[7]),
    .res_data (res_data[7]),
    .res_last (res_last[7]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[15:14]),
    .scan_out (scan_out[15:14])
  );

  esc_writeback u_writeback (
    .clk        (clk),
    .output_clk (output_clk),
    .rst_n      (writeback_rst_n),
    .queue_rst_n(queue_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .pass_valid (pass_valid),
    .pass_ready (pass_ready),
    .pass_height(pass_height),
    .out_valid  (out_valid),
    .out_ready  (m_axis_tready && core_run),
    .out_data   (out_data),
    .out_last   (out_last),
    .queue_valid(queue_valid),
    .skid_valid (skid_valid),
    .pass_active(pass_active)
  );

  esc_regport u_regport (
    .reg_clk        (reg_clk),
    .request_clk    (request_clk),
    .rdata_clk      (rdata_clk),
    .reg_run        (reg_run),
    .core_run       (core_run_reg),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .host_ack       (host_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .request_load   (request_load),
    .rdata_load     (rdata_load)
  );

  esc_regfile u_regfile (
    .clk            (clk),
    .gated_clk      (regfile_clk),
    .rst_n          (regfile_rst_n),
    .reg_run        (reg_run_core),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .request_seen   (request_seen),
    .clock_hold     (clock_hold),
    .busy           (busy),
    .index_error    (index_error),
    .beat_sent      (beat_sent),
    .pass_sent      (pass_sent),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_wdata    (stage_wdata),
    .stage_rdata    (stage_rdata),
    .commit_valid   (commit_valid),
    .commit_row     (commit_row),
    .commit_done    (commit_done),
    .table_in_use   (table_in_use)
  );

  // The functional constraints give scan_en and test_mode ten cycles, so a
  // change must follow the previous one by at least ten cycles.
  test_pins_settle: assert property (@(posedge clk)
      {scan_en, test_mode} != $past({scan_en, test_mode}, 1) |->
      $past({scan_en, test_mode}, 1) == $past({scan_en, test_mode}, 2)
      && $past({scan_en, test_mode}, 2) == $past({scan_en, test_mode}, 3)
      && $past({scan_en, test_mode}, 3) == $past({scan_en, test_mode}, 4)
      && $past({scan_en, test_mode}, 4) == $past({scan_en, test_mode}, 5)
      && $past({scan_en, test_mode}, 5) == $past({scan_en, test_mode}, 6)
      && $past({scan_en, test_mode}, 6) == $past({scan_en, test_mode}, 7)
      && $past({scan_en, test_mode}, 7) == $past({scan_en, test_mode}, 8)
      && $past({scan_en, test_mode}, 8) == $past({scan_en, test_mode}, 9)
      && $past({scan_en, test_mode}, 9) == $past({scan_en, test_mode}, 10))
    else $error("scan_en or test_mode changed within ten cycles of its last change");

  // A stopped tile holds op_ready and res_valid, so a transfer seen by the
  // top in a cycle without a tile clock edge would be lost or repeated.
  for (genvar t = 0; t < 8; t++) begin : g_link_check
    link_clock_open: assert property (@(posedge clk)
        (op_valid[t] && op_ready[t]) || (res_valid[t] && res_ready[t]) |->
        tile_clk_en[t] || !tile_rst_n[t] || scan_en || test_mode)
      else $error("tile %0d link transfer while its clock is stopped", t);
  end

endmodule

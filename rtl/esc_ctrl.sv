module esc_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  // reset state and distribution
  output logic       core_run,
  output logic       reg_run,
  output logic       core_run_reg,
  output logic       reg_run_core,
  output logic       feeder_rst_n,
  output logic       writeback_rst_n,
  output logic [7:0] queue_rst_n,
  output logic       regfile_rst_n,
  output logic [7:0] tile_rst_n,

  // tile clocks
  input  logic       s_valid,
  input  logic [7:0] row_active,
  input  logic [7:0] tile_busy,
  output logic [7:0] tile_clk_en,

  // write-back output clock
  input  logic [7:0] queue_valid,
  input  logic       pass_valid,
  input  logic       out_valid,
  input  logic       skid_valid,
  output logic       output_clk,

  // register file clock and counter events
  input  logic       request_seen,
  input  logic       clock_hold,
  input  logic       index_error,
  input  logic       m_ready,
  input  logic       out_last,
  output logic       beat_sent,
  output logic       pass_sent,
  output logic       regfile_clk,

  // register port clocks
  input  logic       request_load,
  input  logic       rdata_load,
  output logic       request_clk,
  output logic       rdata_clk,

  // status
  input  logic       table_in_use,
  input  logic       pass_active,
  output logic       busy
);

  logic       reset_root;
  logic       valid_seen;
  logic       asleep;
  logic [1:0] wake_count;
  logic       wake_start;
  logic       wake;
  logic [7:0] clk_en_next;
  logic [7:0] busy_seen;
  logic       test_enable;

  // reset synchronizers
  esc_sync u_core_reset (
    .clk(clk),
    .d  (rst_n),
    .q  (core_run)
  );

  esc_sync u_reg_reset (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_run)
  );

  // The register port takes the core reset from the synchronizer itself, two
  // cycles ahead of the register file, so that it knows of the reset before
  // an acknowledge that the reset has made void can reach it.
  esc_sync u_core_to_reg (
    .clk(reg_clk),
    .d  (core_run),
    .q  (core_run_reg)
  );

  esc_sync u_reg_to_core (
    .clk(clk),
    .d  (reg_run),
    .q  (reg_run_core)
  );

  // reset distribution, one stage from the synchronizer to mid-height and
  // one beside each consumer
  always_ff @(posedge clk) begin
    reset_root <= core_run;
  end

  // Without keep, synthesis merged these three into tile 0's reset copy,
  // which then served the whole feeder and write-back from mid-height.
  (* keep *) always_ff @(posedge clk) begin
    feeder_rst_n <= reset_root;
  end

  (* keep *) always_ff @(posedge clk) begin
    writeback_rst_n <= reset_root;
  end

  (* keep *) always_ff @(posedge clk) begin
    regfile_rst_n <= reset_root;
  end

  // Synthesis merges registers of equal input, which left one flop driving
  // every tile across the die. Each tile keeps its own, placed beside it.
  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n[t] <= reset_root;
    end
  end

  // The same holds for the write-back queues, one beside each tile: a single
  // reset register at mid-height fed the clock-gate enables of every queue,
  // up to 400 um away. Each copy equals writeback_rst_n in every cycle.
  for (genvar t = 0; t < 8; t++) begin : g_queue_reset
    (* keep *) always_ff @(posedge clk) begin
      queue_rst_n[t] <= reset_root;
    end
  end

  // Each tile's busy is registered beside the tile, because the pin is
  // late (600 ps budget) and the enables and the wake detector are far off.
  // The extra cycle only delays a closing enable: busy rises while the row
  // is active and falls after it.
  for (genvar t = 0; t < 8; t++) begin : g_tile_busy
    (* keep *) always_ff @(posedge clk) begin
      busy_seen[t] <= tile_busy[t];
    end
  end

  // The port's valid is registered before the wake detector, so that the
  // input delay ends at this register and not at the tile enables along the
  // column. This costs one cycle of the wake-up.
  always_ff @(posedge clk) begin
    valid_seen <= s_valid;
  end

  // wake detector and tile clock enables; a wake holds every tile clock for
  // four cycles, by which time the feeder's row_active has taken over
  assign wake_start = valid_seen && asleep;
  assign wake = wake_start || wake_count != 2'd0;
  assign clk_en_next = row_active | busy_seen | {8{wake}};

  // An enable clears with its tile's own reset register, which opens the
  // tile's gate in the same cycle. Clearing it with the synchronizer's output
  // would stop the tile for two cycles while the links still run.
  for (genvar t = 0; t < 8; t++) begin : g_tile_clk_en
    always_ff @(posedge clk) begin
      if (!tile_rst_n[t]) begin
        tile_clk_en[t] <= 1'b0;
      end
      else begin
        tile_clk_en[t] <= clk_en_next[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      asleep <= 1'b1;
      wake_count <= '0;
    end
    else begin
      asleep <= clk_en_next == '0;
      if (wake_start) begin
        wake_count <= 2'd3;
      end
      else if (wake_count != 2'd0) begin
        wake_count <= wake_count - 2'd1;
      end
    end
  end

  // a tile in reset has its gate open whatever its enable
  wake_up: assert property (@(posedge clk) disable iff (!core_run)
      !($past(core_run && s_valid && tile_clk_en == '0, 2)
        && !$past(tile_clk_en[0] || !tile_rst_n[0]) && !(tile_clk_en[0] || !tile_rst_n[0])))
    else $error("tile 0 clock gate not opened within 2 cycles of a valid input beat from idle");

  // status and counter events
  always_ff @(posedge clk) begin
    if (!core_run) begin
      busy <= 1'b0;
      beat_sent <= 1'b0;
      pass_sent <= 1'b0;
    end
    else begin
      busy <= table_in_use || pass_valid || pass_active || out_valid || skid_valid;
      beat_sent <= out_valid && m_ready;
      pass_sent <= out_valid && m_ready && out_last;
    end
  end

  // clock gates of the output stage, the register file and the register port
  assign test_enable = scan_en || test_mode;

  esc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pass_valid || queue_valid != '0 || out_valid || skid_valid || !writeback_rst_n),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  esc_clock_gate u_regfile_gate (
    .clk        (clk),
    .enable     (request_seen || clock_hold || index_error || beat_sent || !regfile_rst_n),
    .test_enable(test_enable),
    .gated_clk  (regfile_clk)
  );

  esc_clock_gate u_request_gate (
    .clk        (reg_clk),
    .enable     (request_load || !reg_run),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  esc_clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     (rdata_load || !reg_run),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

endmodule

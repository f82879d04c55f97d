`timescale 1ns/1ps

module bench_faults_tb;

  esc_cluster_tb bench ();

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STAGE = 12'h100;
  localparam logic [11:0] ADDR_STAGE21 = 12'h154;
  localparam logic [11:0] ADDR_COMMIT = 12'h180;
  localparam int ROW_WORDS = 22;

  string fault = "";

  initial void'($value$plusargs("fault=%s", fault));

  // what the register port has returned and been given so far
  bit          pending = 1'b0;
  bit          dropped = 1'b0;
  bit          after_core_reset = 1'b0;
  bit          core_reset_dropped = 1'b0;
  bit          reg_reset_dropped = 1'b0;
  bit          first_status = 1'b0;
  bit          wrote_zero = 1'b0;
  bit          wrote_one = 1'b0;
  bit          committed = 1'b0;
  bit          index_cleared = 1'b0;
  logic [31:0] stage21 = '0;
  logic [31:0] landed [ROW_WORDS];
  bit          landed_valid [ROW_WORDS];

  always @(negedge bench.rst_n) begin
    core_reset_dropped = dropped;
    after_core_reset = 1'b0;
  end

  always @(posedge bench.rst_n) begin
    after_core_reset = 1'b1;
    first_status = 1'b1;
  end

  always @(negedge bench.reg_rst_n) reg_reset_dropped = dropped;

  // A fault gives the bench a wrong view of one transfer. It is chosen when
  // the request is first seen and held until reg_req falls.
  localparam int NONE = -1;
  localparam int WORD = 32;

  bit          req_before = 1'b0;
  int          forced = NONE;
  logic [11:0] address;
  logic [31:0] wdata;
  bit          write;
  int          word;

  task automatic hold_bit(input int index, input bit value);
    case (index)
      0: force bench.reg_rdata[0] = value;
      1: force bench.reg_rdata[1] = value;
      4: force bench.reg_rdata[4] = value;
      5: force bench.reg_rdata[5] = value;
      default: $fatal(1, "no force for bit %0d", index);
    endcase
    forced = index;
  endtask

  task automatic hold_word(input logic [31:0] value);
    force bench.reg_rdata = value;
    forced = WORD;
  endtask

  task automatic release_all();
    case (forced)
      0: release bench.reg_rdata[0];
      1: release bench.reg_rdata[1];
      4: release bench.reg_rdata[4];
      5: release bench.reg_rdata[5];
      WORD: release bench.reg_rdata;
      default: ;
    endcase
    forced = NONE;
  endtask

  always @(posedge bench.reg_clk) begin
    if (bench.reg_req && !req_before) begin
      address = {bench.reg_addr[11:2], 2'b00};
      write = bench.reg_we;
      wdata = bench.reg_wdata;
      if (!write && address == ADDR_STATUS) begin
        case (fault)
          "dropped_missing": hold_bit(5, 1'b0);
          "w0_clears": if (wrote_zero) hold_bit(5, 1'b0);
          "w1_ignored": if (wrote_one) hold_bit(5, 1'b1);
          "reg_reset_clears": if (reg_reset_dropped) hold_bit(5, 1'b0);
          "core_reset_keeps": if (core_reset_dropped && after_core_reset) hold_bit(5, 1'b1);
          "pause_idle": hold_bit(0, 1'b0);
          "abort_early": if (first_status) hold_bit(4, 1'b1);
          "commit_unflagged": if (committed && pending) hold_bit(5, 1'b0);
          "index_lost": if (index_cleared) hold_bit(1, 1'b0);
          default: ;
        endcase
        first_status = 1'b0;
      end
      word = (int'(address) - int'(ADDR_STAGE)) / 4;
      if (!write && address >= ADDR_STAGE && address <= ADDR_STAGE21) begin
        if (fault == "dropped_lands" && landed_valid[word]) hold_word(landed[word]);
        if (fault == "stage_kept" && address == ADDR_STAGE21 && after_core_reset) hold_word(stage21);
        if (fault == "marker_lost" && word == 0) hold_word('0);
      end
      committed = write && address == ADDR_COMMIT;
      index_cleared = write && address == ADDR_STATUS && wdata == 32'h2;
      if (write) begin
        if (address == ADDR_STATUS && wdata == 32'h20) wrote_one = 1'b1;
        if (address == ADDR_STATUS && wdata == ~32'h20) wrote_zero = 1'b1;
        if (address == ADDR_STAGE21) stage21 = wdata;
        if (pending && address >= ADDR_STAGE && address <= ADDR_STAGE21) begin
          landed[word] = wdata;
          landed_valid[word] = 1'b1;
        end
        if (fault == "abort_rdata") hold_word(32'h1);
      end
      if (fault == "late_ack" && bench.test == "regpause" && bench.drive_next == bench.pause_beat[0]
          && bench.drive_stop == bench.pause_beat[0]) begin
        force bench.reg_ack = 1'b0;
        repeat (11) @(posedge bench.reg_clk);
        release bench.reg_ack;
      end
    end

    // STATUS as the port returned it, from transfers left alone
    if (bench.reg_ack && bench.reg_req && !write && address == ADDR_STATUS && forced == NONE) begin
      pending = bench.reg_rdata[2];
      dropped = bench.reg_rdata[5];
    end
    if (!bench.reg_req && req_before) release_all();
    req_before = bench.reg_req;
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic reset_level;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef CLUSTER
  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  // every clock on the one shift clock
  esc_cluster dut (
    .clk          (clk),
    .rst_n        (reset_level),
    .reg_clk      (clk),
    .reg_rst_n    (reset_level),
    .s_axis_tdata (256'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire         busy;
  wire         op_ready;
  wire         res_valid;
  wire [191:0] res_data;
  wire         res_last;

  esc_tile dut (
    .clk      (clk),
    .rst_n    (reset_level),
    .clk_en   (1'b0),
    .busy     (busy),
    .op_valid (1'b0),
    .op_ready (op_ready),
    .op_data  (256'b0),
    .op_last  (1'b0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data (res_data),
    .res_last (res_last),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // runs of 1 to 16 cycles, and now and then 40 to 103, from one LFSR a chain
  logic [31:0] lfsr [SIMULATED];
  int          run [SIMULATED];
  logic        level [SIMULATED];
  logic        sent [SIMULATED][CYCLES];
  int          compared [SIMULATED];
  int          mismatches [SIMULATED];

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic logic next_bit(int k);
    if (run[k] == 0) begin
      for (int i = 0; i < 8; i++) begin
        lfsr[k] = advance(lfsr[k]);
      end
      level[k] = ~level[k];
      run[k] = lfsr[k][7:4] == 4'hf ? 40 + int'(lfsr[k][5:0]) : 1 + int'(lfsr[k][3:0]);
    end
    run[k]--;
    return level[k];
  endfunction

  initial begin
    if (!$value$plusargs("reset_level=%b", reset_level)) begin
      reset_level = 1'b1;
    end
    $display("resets held at %b", reset_level);
    for (int k = 0; k < SIMULATED; k++) begin
      lfsr[k] = 32'h1 + 32'(CHAIN[k]) * 32'h9e3779b9;
      run[k] = 0;
      level[k] = 1'b0;
      compared[k] = 0;
      mismatches[k] = 0;
    end

    // drive just after the rising edge, strobe just before the next
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #2;
      for (int k = 0; k < SIMULATED; k++) begin
        sent[k][cycle] = next_bit(k);
        scan_in[CHAIN[k]] = sent[k][cycle];
      end
      #7;
      for (int k = 0; k < SIMULATED; k++) begin
        if (cycle >= DELAY[k]) begin
          compared[k]++;
          if (scan_out[CHAIN[k]] !== (sent[k][cycle - DELAY[k]] ^ INVERT[k])) begin
            if (mismatches[k] < 3) begin
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", CHAIN[k], cycle,
                       scan_out[CHAIN[k]], sent[k][cycle - DELAY[k]] ^ INVERT[k]);
            end
            mismatches[k]++;
          end
        end
      end
    end

    for (int k = 0; k < SIMULATED; k++) begin
      $display("chain %0d: simulated: %0d registers, delay %0d cycles, inversion %0d, %0d bits compared, %0d mismatches: %s",
               CHAIN[k], LENGTH[k], DELAY[k], INVERT[k], compared[k], mismatches[k],
               mismatches[k] == 0 && compared[k] > LENGTH[k] ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule

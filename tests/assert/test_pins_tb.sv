module test_pins_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axis_tready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [20:0]  scan_out;
  int           gap;

  esc_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_axis_tdata ('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #0.5 clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  // scan_en pulses high for +gap cycles, twice
  initial begin
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 10;
    end
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    repeat (2) begin
      scan_en <= 1'b1;
      repeat (gap) @(posedge clk);
      scan_en <= 1'b0;
      repeat (gap) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule

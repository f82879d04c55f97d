module esc_activity (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       header_valid,
  input  logic [3:0] header_height,
  input  logic [7:0] pass_done,

  input  logic       stream_busy,
  input  logic       table_in_use,
  input  logic [7:0] packer_busy,
  input  logic [8:0] slice_busy,

  output logic [7:0] row_active,
  output logic [7:0] packer_enable,
  output logic [8:0] slice_enable,
  output logic       feeder_busy
);

  logic [7:0][2:0] passes;
  logic [7:0][2:0] passes_next;
  logic [7:0]      active_next;

  // passes still to send packets to each row
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      passes_next[y] = passes[y];
      if (header_valid && y < int'(header_height) && !pass_done[y]) begin
        passes_next[y] = passes[y] + 3'd1;
      end
      else if (pass_done[y] && !(header_valid && y < int'(header_height))) begin
        passes_next[y] = passes[y] - 3'd1;
      end
      active_next[y] = passes_next[y] != 3'd0;
    end
  end

  // gate enables, each slice serves its own row and the row below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes <= '0;
      row_active <= '0;
      packer_enable <= '0;
      slice_enable <= '0;
      feeder_busy <= 1'b0;
    end
    else begin
      passes <= passes_next;
      row_active <= active_next;
      packer_enable <= active_next | packer_busy;
      slice_enable <= {1'b0, active_next} | {active_next, 1'b0} | slice_busy;
      feeder_busy <= stream_busy || table_in_use || active_next != '0;
    end
  end

endmodule

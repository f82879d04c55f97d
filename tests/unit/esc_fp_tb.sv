module esc_fp_tb;

  localparam int DEPTH = 8192;
  localparam int UNITS = 2;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic running = 1'b1;

  // the clock stops at the end, so the simulation ends without a $finish message
  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  // vectors, op_a_b_result
  logic [99:0] add_vectors[DEPTH];
  logic [99:0] mul_vectors[DEPTH];
  int          counts[UNITS];
  string       names[UNITS] = '{"fadd", "fmul"};
  int          latencies[UNITS] = '{esc_pkg::ADD_LATENCY, esc_pkg::MUL_LATENCY};

  function automatic logic [99:0] vector(int unit, int index);
    return (unit == 0) ? add_vectors[index] : mul_vectors[index];
  endfunction

  // units under test
  logic [UNITS-1:0]       load = '0;
  logic                   subtract = 1'b0;
  logic [UNITS-1:0][31:0] operand_a = '0;
  logic [UNITS-1:0][31:0] operand_b = '0;
  logic [UNITS-1:0][31:0] result;

  esc_fadd u_fadd (
    .clk(clk),
    .load(load[0]),
    .subtract(subtract),
    .a(operand_a[0]),
    .b(operand_b[0]),
    .y(result[0])
  );

  esc_fmul u_fmul (
    .clk(clk),
    .load(load[1]),
    .a(operand_a[1]),
    .b(operand_b[1]),
    .y(result[1])
  );

  int               passed = 0;
  int               failed = 0;
  int               reported = 0;
  logic [UNITS-1:0] done = '0;
  logic             started = 1'b0;

  task automatic report(string message);
    failed++;
    if (reported < REPORT_LIMIT) begin
      $display("FAIL %s", message);
    end
    reported++;
  endtask

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    localparam int LATENCY = (unit == 0) ? esc_pkg::ADD_LATENCY : esc_pkg::MUL_LATENCY;

    int                 issued = 0;
    int                 arrived = 0;
    logic [31:0]        expected;
    logic [31:0]        held;
    logic               holding = 1'b0;
    logic [LATENCY-1:0] line_valid = '0;
    int                 line_index[LATENCY];

    // pipeline reference
    always @(posedge clk) begin
      line_valid <= {line_valid[LATENCY-2:0], load[unit]};
      line_index[0] <= issued;
      for (int stage = 1; stage < LATENCY; stage++) begin
        line_index[stage] <= line_index[stage-1];
      end
      if (load[unit]) begin
        issued <= issued + 1;
      end
    end

    // check, then drive the next cycle
    always @(negedge clk) begin
      if (started) begin
        if (line_valid[LATENCY-1]) begin
          logic [99:0] entry;
          entry = vector(unit, line_index[LATENCY-1]);
          expected = entry[31:0];
          held = result[unit];
          holding = 1'b1;
          arrived++;
          if (result[unit] === expected) begin
            passed++;
          end else begin
            report($sformatf("%s vector %0d: op %0h a %08h b %08h gave %08h, expected %08h",
                             names[unit], line_index[LATENCY-1] + 1, entry[99:96],
                             entry[95:64], entry[63:32], result[unit], expected));
          end
        end else if (holding && result[unit] !== held) begin
          report($sformatf("%s at %0t: output changed from %08h to %08h without new operands",
                           names[unit], $time, held, result[unit]));
          held = result[unit];
        end

        // back to back for the first half, then random gaps with junk operands
        if (issued < counts[unit] && (issued < counts[unit] / 2 || $urandom_range(9) < 6)) begin
          logic [99:0] entry;
          entry = vector(unit, issued);
          load[unit] = 1'b1;
          operand_a[unit] = entry[95:64];
          operand_b[unit] = entry[63:32];
          if (unit == 0) begin
            subtract = entry[99:96] == 4'h2;
          end
          if ((unit == 0) ? !(entry[99:96] inside {4'h1, 4'h2}) : entry[99:96] != 4'h3) begin
            report($sformatf("%s vector %0d: bad op %0h", names[unit], issued + 1, entry[99:96]));
          end
        end else begin
          load[unit] = 1'b0;
          operand_a[unit] = $urandom;
          operand_b[unit] = $urandom;
          if (unit == 0) begin
            subtract = $urandom_range(1) == 1;
          end
        end

        if (arrived == counts[unit] && issued == counts[unit]) begin
          done[unit] = 1'b1;
        end
      end
    end
  end

  initial begin
    for (int index = 0; index < DEPTH; index++) begin
      add_vectors[index] = '0;
      mul_vectors[index] = '0;
    end
    $readmemh("tests/cases/fp/fadd.hex", add_vectors);
    $readmemh("tests/cases/fp/fmul.hex", mul_vectors);

    for (int unit = 0; unit < UNITS; unit++) begin
      counts[unit] = 0;
      while (counts[unit] < DEPTH && vector(unit, counts[unit]) != '0) begin
        counts[unit]++;
      end
      if (counts[unit] == 0 || counts[unit] == DEPTH) begin
        report($sformatf("%s: %0d vectors read, expected 1 to %0d", names[unit], counts[unit], DEPTH - 1));
      end else begin
        $display("%s: %0d vectors, latency %0d", names[unit], counts[unit], latencies[unit]);
      end
    end

    if (failed == 0) begin
      started = 1'b1;
      wait (done == '1);
      // idle cycles must keep the last results
      repeat (20) @(posedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    // a verilator $finish always exits with status 0
    if (failed != 0) begin
      $c("std::exit(1);");
    end
    running = 1'b0;
  end

endmodule

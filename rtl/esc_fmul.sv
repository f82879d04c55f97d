module esc_fmul (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // input register
  logic [31:0] a_in;
  logic [31:0] b_in;

  always_ff @(posedge clk) begin
    if (load) begin
      a_in <= a;
      b_in <= b;
    end
  end

  // operand classes
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       infinite_a;
  logic       infinite_b;
  logic       nan_a;
  logic       nan_b;

  assign exponent_a = a_in[30:23];
  assign exponent_b = b_in[30:23];
  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign infinite_a = (exponent_a == 8'hFF) & (a_in[22:0] == '0);
  assign infinite_b = (exponent_b == 8'hFF) & (b_in[22:0] == '0);
  assign nan_a = (exponent_a == 8'hFF) & (a_in[22:0] != '0);
  assign nan_b = (exponent_b == 8'hFF) & (b_in[22:0] != '0);

  // partial products
  logic [23:0]       mantissa_a;
  logic [23:0]       mantissa_b;
  logic [23:0][47:0] partial;
  logic [1:0][47:0]  reduced;

  assign mantissa_a = {1'b1, a_in[22:0]};
  assign mantissa_b = {1'b1, b_in[22:0]};

  for (genvar row = 0; row < 24; row++) begin : g_partial
    assign partial[row] = {24'd0, mantissa_a & {24{mantissa_b[row]}}} << row;
  end

  esc_fp_csa_tree #(
    .WIDTH(48),
    .INPUTS(24),
    .OUTPUTS(2)
  ) u_tree (
    .rows(partial),
    .sums(reduced)
  );

  // stage 1, product in carry-save form
  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic        s1_sign;
  logic [9:0]  s1_exponent;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_sum <= reduced[0];
    s1_carry <= reduced[1];
    s1_sign <= a_in[31] ^ b_in[31];
    s1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
    s1_nan <= nan_a | nan_b | (infinite_a & zero_b) | (zero_a & infinite_b);
    s1_infinite <= infinite_a | infinite_b;
    s1_zero <= zero_a | zero_b;
  end

  // carry-propagate add
  logic [47:0] product;

  assign product = s1_sum + s1_carry;

  // stage 2
  logic [25:0] s2_product;
  logic        s2_sticky;
  logic        s2_sign;
  logic [9:0]  s2_exponent;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_product <= product[47:22];
    s2_sticky <= product[21:0] != '0;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_zero <= s1_zero;
  end

  // normalize and round
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    if (s2_product[25]) begin
      fraction = s2_product[24:2];
      guard = s2_product[1];
      sticky = s2_product[0] | s2_sticky;
      exponent = s2_exponent + 10'd1;
    end else begin
      fraction = s2_product[23:1];
      guard = s2_product[0];
      sticky = s2_sticky;
      exponent = s2_exponent;
    end
  end

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);

  // stage 3
  logic        s3_sign;
  logic [9:0]  s3_exponent;
  logic [22:0] s3_fraction;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_zero;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_exponent <= exponent + 10'(rounded[23]);
    s3_fraction <= rounded[22:0];
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_zero <= s2_zero;
  end

  // exceptions and packing
  logic overflow;
  logic underflow;

  assign overflow = ~s3_exponent[9] & (s3_exponent[8:0] >= 9'd255);
  assign underflow = s3_exponent[9] | (s3_exponent == 10'd0);

  always_ff @(posedge clk) begin
    if (s3_nan) begin
      y <= esc_pkg::CANONICAL_NAN;
    end else if (s3_infinite | (overflow & ~s3_zero)) begin
      y <= {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero | underflow) begin
      y <= {s3_sign, 31'd0};
    end else begin
      y <= {s3_sign, s3_exponent[7:0], s3_fraction};
    end
  end

endmodule

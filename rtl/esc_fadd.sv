module esc_fadd (
  input  logic        clk,
  input  logic        load,
  input  logic        subtract,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // input register
  logic [31:0] a_in;
  logic [31:0] b_in;
  logic        subtract_in;

  always_ff @(posedge clk) begin
    if (load) begin
      a_in <= a;
      b_in <= b;
      subtract_in <= subtract;
    end
  end

  // operand classes
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       infinite_a;
  logic       infinite_b;
  logic       nan_a;
  logic       nan_b;

  assign sign_a = a_in[31];
  assign sign_b = b_in[31] ^ subtract_in;
  assign exponent_a = a_in[30:23];
  assign exponent_b = b_in[30:23];
  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign infinite_a = (exponent_a == 8'hFF) & (a_in[22:0] == '0);
  assign infinite_b = (exponent_b == 8'hFF) & (b_in[22:0] == '0);
  assign nan_a = (exponent_a == 8'hFF) & (a_in[22:0] != '0);
  assign nan_b = (exponent_b == 8'hFF) & (b_in[22:0] != '0);

  // align both operands, then order by magnitude
  logic        swap;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;

  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a_in[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b_in[22:0]};

  esc_fp_align u_align_a (
    .mantissa(mantissa_a),
    .distance(exponent_b - exponent_a),
    .aligned(aligned_a)
  );

  esc_fp_align u_align_b (
    .mantissa(mantissa_b),
    .distance(exponent_a - exponent_b),
    .aligned(aligned_b)
  );

  assign swap = b_in[30:0] > a_in[30:0];

  // stage 1
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [26:0] s1_small;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? sign_b : sign_a;
    s1_exponent <= swap ? exponent_b : exponent_a;
    s1_large <= swap ? mantissa_b : mantissa_a;
    s1_small <= swap ? aligned_a : aligned_b;
    s1_subtract <= sign_a ^ sign_b;
    s1_nan <= nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
    s1_infinite <= infinite_a | infinite_b;
    s1_zero_sign <= zero_a & zero_b & sign_a & sign_b;
  end

  // add or subtract magnitudes
  logic [27:0] sum;
  logic        carry_out;

  assign {carry_out, sum[26:0]} = {1'b0, s1_large, 3'b000} + {1'b0, s1_small ^ {27{s1_subtract}}} + 28'(s1_subtract);

  // a difference always carries out, since the larger magnitude comes first
  assign sum[27] = carry_out ^ s1_subtract;

  // stage 2
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_sum <= sum;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_zero_sign <= s1_zero_sign;
  end

  // rounding path, shifts of at most one place
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        round_up;
  logic        carry;
  logic [22:0] rounded;
  logic [9:0]  exponent_up;
  logic        overflow;
  logic        underflow;

  always_comb begin
    if (s2_sum[27]) begin
      fraction = s2_sum[26:4];
      guard = s2_sum[3];
      sticky = s2_sum[2:0] != '0;
      exponent = {2'b00, s2_exponent} + 10'd1;
    end else if (s2_sum[26]) begin
      fraction = s2_sum[25:3];
      guard = s2_sum[2];
      sticky = s2_sum[1:0] != '0;
      exponent = {2'b00, s2_exponent};
    end else begin
      fraction = s2_sum[24:2];
      guard = s2_sum[1];
      sticky = s2_sum[0];
      exponent = {2'b00, s2_exponent} - 10'd1;
    end
  end

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = fraction + 23'(round_up);

  // both exponents and their range checks are ready before the rounding carry
  assign carry = round_up & (fraction == '1);
  assign exponent_up = exponent + 10'd1;
  assign overflow = ~exponent[9] & (carry ? (exponent[8:0] >= 9'd254) : (exponent[8:0] >= 9'd255));
  assign underflow = carry ? (exponent_up[9] | (exponent_up == 10'd0)) : (exponent[9] | (exponent == 10'd0));

  // cancellation path, exact after a shift of two or more places
  logic [4:0]  count;
  logic        cancelled;
  logic [22:0] normalized;
  logic [9:0]  exponent_cancelled;
  logic        underflow_cancelled;
  logic        near;

  esc_fp_lzc #(
    .LEVELS(5)
  ) u_lzc (
    .value({s2_sum[26:0], 5'b00000}),
    .count(count),
    .zero(cancelled)
  );

  assign normalized = 23'((s2_sum[25:0] << count) >> 3);
  assign exponent_cancelled = {2'b00, s2_exponent} - {5'd0, count};
  assign underflow_cancelled = exponent_cancelled[9] | (exponent_cancelled == 10'd0);
  assign near = s2_sum[27:25] == 3'b000;

  // stage 3
  always_ff @(posedge clk) begin
    if (s2_nan) begin
      y <= esc_pkg::CANONICAL_NAN;
    end else if (s2_infinite) begin
      y <= {s2_sign, 8'hFF, 23'd0};
    end else if (near) begin
      if (cancelled) begin
        y <= {s2_zero_sign, 31'd0};
      end else if (underflow_cancelled) begin
        y <= {s2_sign, 31'd0};
      end else begin
        y <= {s2_sign, exponent_cancelled[7:0], normalized};
      end
    end else if (overflow) begin
      y <= {s2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      y <= {s2_sign, 31'd0};
    end else begin
      y <= {s2_sign, carry ? exponent_up[7:0] : exponent[7:0], rounded};
    end
  end

endmodule

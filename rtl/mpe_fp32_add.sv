// Two-stage FP32 adder with round to nearest even and flush to zero.
module mpe_fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // OPERAND CLASSES
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'h00);
  assign b_zero = (b_exponent == 8'h00);
  assign a_inf = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_mantissa = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mantissa = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // ORDER
  // Each mantissa is aligned against the other in parallel, so the shifters do not wait for the
  // exponent compare.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_above;
  logic        subtract;
  logic        near;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = b_exponent - a_exponent;
  assign b_above = a_minus_b[8];
  assign subtract = a[31] ^ b[31];
  assign near = (a_exponent == b_exponent) && subtract && !a_zero;

  // NEAR SUBTRACT
  // A subtraction with equal exponents cancels the hidden bits. Both differences of the fractions
  // are formed and the borrow of one picks the positive one, so no negation follows the adder.
  logic [23:0] a_minus_b_fraction;
  logic [22:0] b_minus_a_fraction;
  logic        near_b_larger;
  logic [22:0] near_difference;

  assign a_minus_b_fraction = {1'b0, a[22:0]} - {1'b0, b[22:0]};
  assign b_minus_a_fraction = b[22:0] - a[22:0];
  assign near_b_larger = a_minus_b_fraction[23];
  assign near_difference = near_b_larger ? b_minus_a_fraction : a_minus_b_fraction[22:0];

  // ALIGN
  // A distance of 26 or more leaves nothing above the round bit. The near case empties the
  // window too, because its result already sits in the first operand.
  // For a subtraction the mantissa is inverted before the shifter and ones are shifted in, which
  // gives the inverted window without a gate between the shifter and the adder.
  logic        a_far;
  logic        b_far;
  logic [56:0] a_extended;
  logic [56:0] b_extended;
  logic [25:0] a_shifted;
  logic [25:0] b_shifted;
  logic [25:0] a_window;       // mantissa, guard, round, inverted for a subtraction
  logic [25:0] b_window;
  logic [23:0] a_sticky_mask;
  logic [23:0] b_sticky_mask;
  logic        a_sticky;
  logic        b_sticky;

  assign a_far = (b_minus_a[7:5] != 3'd0);
  assign b_far = (a_minus_b[7:5] != 3'd0);
  assign a_extended = {{31{subtract}}, {a_mantissa, 2'b00} ^ {26{subtract}}};
  assign b_extended = {{31{subtract}}, {b_mantissa, 2'b00} ^ {26{subtract}}};
  assign a_shifted = 26'(a_extended >> b_minus_a[4:0]);
  assign b_shifted = 26'(b_extended >> a_minus_b[4:0]);
  assign a_window = (a_far || near) ? {26{subtract}} : a_shifted;
  assign b_window = (b_far || near) ? {26{subtract}} : b_shifted;

  // The sticky bits come from masks on the unshifted mantissas so that they do not wait for the shifters.
  always_comb begin
    for (int p = 0; p < 24; p++) begin
      a_sticky_mask[p] = a_far || (b_minus_a[4:0] > 5'(p + 2));
      b_sticky_mask[p] = b_far || (a_minus_b[4:0] > 5'(p + 2));
    end
  end

  assign a_sticky = ((a_mantissa & a_sticky_mask) != 24'd0) ^ subtract;
  assign b_sticky = ((b_mantissa & b_sticky_mask) != 24'd0) ^ subtract;

  // ADD
  logic [26:0] first;
  logic [26:0] second;
  logic        large_sign;
  logic [7:0]  large_exponent;

  always_comb begin
    if (near) begin
      first = {1'b0, near_difference, 3'd0};
    end else if (b_above) begin
      first = {b_mantissa, 3'd0};
    end else begin
      first = {a_mantissa, 3'd0};
    end
  end

  assign second = b_above ? {a_window, a_sticky} : {b_window, b_sticky};

  // The add is split at bit 14, and both upper sums are kept so that stage 2 picks one by the
  // lower carry. This moves the last carry level out of the longer stage.
  // A carry-in c is written as an extra low bit c on both operands, so each sum maps to one adder.
  logic [14:0] low_sum;      // carry out and bits 13:0
  logic [13:0] high_sum;     // bits 27:14 for a lower carry of 0
  logic [13:0] high_sum_up;  // bits 27:14 for a lower carry of 1

  assign low_sum = 15'(({1'b0, first[13:0], subtract} + {1'b0, second[13:0], subtract}) >> 1);
  assign high_sum = {1'b0, first[26:14]} + {subtract, second[26:14]};
  assign high_sum_up = 14'(({1'b0, first[26:14], 1'b1} + {subtract, second[26:14], 1'b1}) >> 1);
  assign large_sign = (b_above || (near && near_b_larger)) ? b[31] : a[31];
  assign large_exponent = b_above ? b_exponent : a_exponent;

  // SPECIAL CASES
  logic nan_in;
  logic inf_in;
  logic inf_sign;

  assign nan_in = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign inf_in = a_inf || b_inf;
  assign inf_sign = a_inf ? a[31] : b[31];

  // STAGE 1 REGISTER
  // The wide fields carry no reset, to keep the reset gate off the add path. Only the flags are cleared.
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;  // an exact zero is -0 only for -0 + -0
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [14:0] s1_low_sum;
  logic [13:0] s1_high_sum;
  logic [13:0] s1_high_sum_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_nan <= 1'b0;
      s1_inf <= 1'b0;
      s1_inf_sign <= 1'b0;
      s1_zero_sign <= 1'b0;
      s1_sign <= 1'b0;
    end else if (en) begin
      s1_nan <= nan_in;
      s1_inf <= inf_in;
      s1_inf_sign <= inf_sign;
      s1_zero_sign <= a[31] & b[31];
      s1_sign <= large_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s1_exponent <= large_exponent;
      s1_low_sum <= low_sum;
      s1_high_sum <= high_sum;
      s1_high_sum_up <= high_sum_up;
    end
  end

  // SUM
  logic [27:0] s1_sum;

  assign s1_sum = {s1_low_sum[14] ? s1_high_sum_up : s1_high_sum, s1_low_sum[13:0]};

  // NEAR RESULTS
  // The sum's top bit weighs twice the large operand's hidden bit. A sum that needs rounding has its
  // leading one in bit 27, 26 or 25, so the three cases are rounded in parallel and picked by those bits.
  // A finite large exponent is at most 254, so overflow is decided on it alone.
  logic [22:0] near_fraction [3];
  logic        near_guard [3];
  logic        near_rest [3];
  logic [23:0] near_rounded [3];
  logic [7:0]  near_exponent [3];
  logic [7:0]  near_exponent_up [3];
  logic [7:0]  near_final [3];
  logic        near_overflow [2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      near_fraction[k] = s1_sum[26 - k -: 23];
      near_guard[k] = s1_sum[3 - k];
      near_rest[k] = ((s1_sum[2:0] << k) & 3'b111) != 3'd0;
      near_rounded[k] = {1'b0, near_fraction[k]} + {23'd0, near_guard[k] && (near_rest[k] || near_fraction[k][0])};
      near_exponent[k] = s1_exponent + 8'd1 - 8'(k);
      near_exponent_up[k] = s1_exponent + 8'd2 - 8'(k);
      near_final[k] = near_rounded[k][23] ? near_exponent_up[k] : near_exponent[k];
    end
    near_overflow[0] = (s1_exponent == 8'd254) || ((s1_exponent == 8'd253) && near_rounded[0][23]);
    near_overflow[1] = (s1_exponent == 8'd254) && near_rounded[1][23];
  end

  // FAR RESULTS
  // A leading one below bit 25 only follows a cancellation of near-equal operands, which is exact.
  // Binary tree count over 32 bits: each level merges pairs of groups and takes the upper count when it holds a one.
  logic [31:0] lzc_in;
  logic [15:0] valid_2;
  logic [0:0]  count_2 [16];
  logic [7:0]  valid_4;
  logic [1:0]  count_4 [8];
  logic [3:0]  valid_8;
  logic [2:0]  count_8 [4];
  logic [3:0]  count_16 [2];
  logic        upper_valid;
  logic [4:0]  leading_zeros;

  assign lzc_in = {s1_sum[24:0], 7'b1111111};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      valid_2[i] = lzc_in[2 * i + 1] | lzc_in[2 * i];
      count_2[i] = !lzc_in[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      valid_4[i] = valid_2[2 * i + 1] | valid_2[2 * i];
      count_4[i] = valid_2[2 * i + 1] ? {1'b0, count_2[2 * i + 1]} : {1'b1, count_2[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      valid_8[i] = valid_4[2 * i + 1] | valid_4[2 * i];
      count_8[i] = valid_4[2 * i + 1] ? {1'b0, count_4[2 * i + 1]} : {1'b1, count_4[2 * i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = valid_8[2 * i + 1] ? {1'b0, count_8[2 * i + 1]} : {1'b1, count_8[2 * i]};
    end
    upper_valid = valid_8[3] | valid_8[2];
    leading_zeros = upper_valid ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  end

  // The far exponent is the large exponent less two less the count, and it underflows when the
  // count reaches the large exponent less two (formed beside the count).
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic [8:0]  far_limit;
  logic        far_underflow;
  logic        far_zero;

  assign far_fraction = s1_sum[23:1] << leading_zeros;
  assign far_exponent = s1_exponent - 8'd2 - {3'd0, leading_zeros};
  assign far_limit = {1'b0, s1_exponent} - 9'd2;
  assign far_underflow = far_limit[8] || (far_limit[7:5] == 3'd0 && far_limit[4:0] <= leading_zeros);
  assign far_zero = (s1_sum[24:0] == 25'd0);

  // RESULT
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = 32'h7FC0_0000;
    end else if (s1_inf) begin
      result = {s1_inf_sign, 8'hFF, 23'd0};
    end else if (s1_sum[27]) begin
      if (near_overflow[0]) begin
        result = {s1_sign, 8'hFF, 23'd0};
      end else begin
        result = {s1_sign, near_final[0], near_rounded[0][22:0]};
      end
    end else if (s1_sum[26]) begin
      if (near_overflow[1]) begin
        result = {s1_sign, 8'hFF, 23'd0};
      end else begin
        result = {s1_sign, near_final[1], near_rounded[1][22:0]};
      end
    end else if (s1_sum[25]) begin
      if (s1_exponent == 8'd1) begin
        result = {s1_sign, 31'd0};
      end else begin
        result = {s1_sign, near_final[2], near_rounded[2][22:0]};
      end
    end else if (far_zero) begin
      result = {s1_zero_sign, 31'd0};
    end else if (far_underflow) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, far_exponent, far_fraction};
    end
  end

  // STAGE 2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= 32'd0;
    end else if (en) begin
      sum <= result;
    end
  end

endmodule

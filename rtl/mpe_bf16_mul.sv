// BF16 by BF16 multiply with the exact product in FP32.
module mpe_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] p
);

  // OPERAND CLASSES
  logic       sign;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  assign sign = a[15] ^ b[15];
  assign a_zero = (a[14:7] == 8'h00);
  assign b_zero = (b[14:7] == 8'h00);
  assign a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 7'd0);
  assign b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
  assign a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'd0);
  assign b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);

  // MANTISSA PRODUCT
  logic [15:0] product;

  assign product = {1'b1, a[6:0]} * {1'b1, b[6:0]};

  // EXPONENT
  // Both candidates are formed beside the multiplier, and the product's top bit picks one.
  logic [9:0] exponent_low;   // biased exponent for a product in [1,2)
  logic [9:0] exponent_high;  // biased exponent for a product in [2,4)
  logic [9:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_low = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  assign exponent_high = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd126;
  assign exponent = product[15] ? exponent_high : exponent_low;
  assign overflow = !exponent[9] && (exponent[8:0] >= 9'd255);
  assign underflow = exponent[9] || (exponent == 10'd0);

  // FRACTION
  logic [22:0] fraction;

  assign fraction = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};

  // RESULT
  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero)) begin
      p = 32'h7FC0_0000;
    end else if (a_inf || b_inf) begin
      p = {sign, 8'hFF, 23'd0};
    end else if (a_zero || b_zero) begin
      p = {sign, 31'd0};
    end else if (overflow) begin
      p = {sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      p = {sign, 31'd0};
    end else begin
      p = {sign, exponent[7:0], fraction};
    end
  end

endmodule

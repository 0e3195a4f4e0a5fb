// One MAC lane of the node update engine.
module mpe_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        product_en,  // a row and feature are in the operand registers
  input  logic [15:0] weight,
  input  logic [15:0] feature,
  input  logic        add_en,
  input  logic        restart,     // the operand at the adder is the first term of its output
  output logic [15:0] result       // ReLU and BF16 rounding of the adder output
);

  // PRODUCT
  logic [31:0] product_next;
  logic [31:0] product;

  mpe_bf16_mul u_mul (
    .a (weight),
    .b (feature),
    .p (product_next)
  );

  always_ff @(posedge clk) begin
    if (product_en) begin
      product <= product_next;
    end
  end

  // ACCUMULATE
  // The adder output is the running sum of the output two items back, which is the same
  // output because the lane alternates between two. The first term adds to +0.
  logic [31:0] sum;
  logic [31:0] addend;

  assign addend = restart ? 32'd0 : sum;

  mpe_fp32_add u_add (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (add_en),
    .a     (addend),
    .b     (product),
    .sum   (sum)
  );

  // RELU AND ROUNDING
  // Any value with the sign bit set becomes +0. The canonical NaN is positive and passes.
  logic [31:0] rectified;

  assign rectified = sum[31] ? 32'd0 : sum;

  mpe_bf16_round u_round (
    .value   (rectified),
    .rounded (result)
  );

endmodule

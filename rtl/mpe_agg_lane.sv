// One feature lane: edge product, accumulate operand and FP32 add.
module mpe_agg_lane (
  input  logic        clk,
  input  logic        rst_n,

  // P0 and P1
  input  logic [15:0] head_feature,
  input  logic [15:0] head_coef,
  input  logic        p1_load,

  // stage enables
  input  logic        p2_load,
  input  logic        p3_load,
  input  logic        p4_load,
  input  logic        adder_en,

  // P3 operand
  input  logic        use_first,
  input  logic        use_sum,
  input  logic        use_buffer,
  input  logic        use_bank,
  input  logic [31:0] buffer_word,
  input  logic [31:0] bank_word,

  // P4 operand
  input  logic        p3_forward,

  // P6
  output logic [31:0] sum
);

  // -0 is the additive identity for every FP32 value, +0 and -0 included.
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // P1 MULTIPLY
  // Every lane registers its own coefficient and forward select, so that each fans out to one
  // lane only. The copies stay apart because the flow keeps the lane hierarchy.
  logic [15:0] p1_feature;
  logic [15:0] p1_coef;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_feature <= head_feature;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_coef <= head_coef;
    end
  end

  mpe_bf16_mul u_mul (
    .a (p1_coef),
    .b (p1_feature),
    .p (product)
  );

  // PRODUCT PIPELINE
  logic [31:0] p2_product;
  logic [31:0] p3_product;
  logic [31:0] p4_product;

  always_ff @(posedge clk) begin
    if (p2_load) begin
      p2_product <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_load) begin
      p3_product <= p2_product;
    end
  end

  // P3 OPERAND SELECT
  logic [31:0] operand;
  logic [31:0] p4_operand;

  assign operand = ({32{use_first}} & NEGATIVE_ZERO)
                 | ({32{use_sum}} & sum)
                 | ({32{use_buffer}} & buffer_word)
                 | ({32{use_bank}} & bank_word);

  always_ff @(posedge clk) begin
    if (p4_load) begin
      p4_product <= p3_product;
      p4_operand <= operand;
    end
  end

  // P4 AND P5 ADD
  // The sum of the edge two ahead is in the adder's output register while this edge is in P4.
  // The operand register holds zero then, so the select needs no inversion.
  logic        p4_forward;
  logic [31:0] addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_forward <= 1'b0;
    end else if (p4_load) begin
      p4_forward <= p3_forward;
    end
  end

  assign addend = p4_operand | ({32{p4_forward}} & sum);

  mpe_fp32_add u_add (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (adder_en),
    .a     (addend),
    .b     (p4_product),
    .sum   (sum)
  );

endmodule

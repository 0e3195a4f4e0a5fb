module lane_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] head_feature,
  input logic [15:0] head_coef,
  input logic        p1_load,
  input logic        p2_load,
  input logic        p3_load,
  input logic        p4_load,
  input logic        use_first,
  input logic        use_sum,
  input logic        use_buffer,
  input logic        use_bank,
  input logic [31:0] buffer_word,
  input logic [31:0] bank_word,
  input logic        p3_forward
);

  // PARTITION STAGES
  // Valid bits of P4 to P6 as mpe_agg_control keeps them. The adder enable is tied to them here,
  // and the two rules on use_sum and p3_forward are the ones that agg_contract.sv proves.
  logic p4_valid = 1'b0;
  logic p5_valid = 1'b0;
  logic p6_valid = 1'b0;
  logic started = 1'b0;
  logic adder_en;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    p4_valid <= rst_n & p4_load;
    p5_valid <= rst_n & p4_valid;
    p6_valid <= rst_n & p5_valid;
  end

  assign adder_en = p4_valid | p5_valid;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (p4_load && use_sum) begin
      assume (p6_valid);
    end
    if (p4_load && p3_forward) begin
      assume (p5_valid);
    end
  end

  // LANES
  logic [31:0] gold_sum;
  logic [31:0] gate_sum;

  mpe_agg_lane gold (
    .clk, .rst_n, .head_feature, .head_coef, .p1_load, .p2_load, .p3_load, .p4_load, .adder_en,
    .use_first, .use_sum, .use_buffer, .use_bank, .buffer_word, .bank_word, .p3_forward,
    .sum (gold_sum)
  );

  mpe_agg_lane_mutant gate (
    .clk, .rst_n, .head_feature, .head_coef, .p1_load, .p2_load, .p3_load, .p4_load, .adder_en,
    .use_first, .use_sum, .use_buffer, .use_bank, .buffer_word, .bank_word, .p3_forward,
    .sum (gate_sum)
  );

  // START
  // Both copies power up alike. Registers with a reset need no assumption.
  always_comb begin
    if (!started) begin
      assume (gold.p1_feature == gate.p1_feature);
      assume (gold.p1_coef == gate.p1_coef);
      assume (gold.p2_product == gate.p2_product);
      assume (gold.p3_product == gate.p3_product);
      assume (gold.p4_product == gate.p4_product);
      assume (gold.p4_operand == gate.p4_operand);
      assume (gold.u_add.s1_exponent == gate.u_add.s1_exponent);
      assume (gold.u_add.s1_low_sum == gate.u_add.s1_low_sum);
      assume (gold.u_add.s1_high_sum == gate.u_add.s1_high_sum);
      assume (gold.u_add.s1_high_sum_up == gate.u_add.s1_high_sum_up);
    end
  end

  // RESULT
  // The partition reads a lane's sum only for an edge in P6, so that is the miter's output.
  always_comb begin
    if (started && p6_valid) begin
      assert (gold_sum == gate_sum);
    end
  end

  // INVARIANTS
  always_comb begin
    if (started) begin
      assert (gold.p1_feature == gate.p1_feature);
      assert (gold.p1_coef == gate.p1_coef);
      assert (gold.p2_product == gate.p2_product);
      assert (gold.p3_product == gate.p3_product);
      assert (gold.p4_operand == gate.p4_operand);
      assert (gold.p4_forward == gate.p4_forward);
      assert (!(p4_valid && gold.p4_forward) || p6_valid);
      if (p4_valid) begin
        assert (gold.p4_product == gate.p4_product);
      end
      if (p5_valid) begin
        assert (gold.u_add.s1_nan == gate.u_add.s1_nan);
        assert (gold.u_add.s1_inf == gate.u_add.s1_inf);
        assert (gold.u_add.s1_inf_sign == gate.u_add.s1_inf_sign);
        assert (gold.u_add.s1_zero_sign == gate.u_add.s1_zero_sign);
        assert (gold.u_add.s1_sign == gate.u_add.s1_sign);
        assert (gold.u_add.s1_exponent == gate.u_add.s1_exponent);
        assert (gold.u_add.s1_low_sum == gate.u_add.s1_low_sum);
        assert (gold.u_add.s1_high_sum == gate.u_add.s1_high_sum);
        assert (gold.u_add.s1_high_sum_up == gate.u_add.s1_high_sum_up);
      end
    end
  end

endmodule

module agg_contract (
  input logic        clk,
  input logic        rst_n,
  input logic        edge_valid,
  input logic        edge_first,
  input logic [9:0]  edge_node,
  input logic [15:0] edge_coef,
  input logic [63:0] edge_feat,
  input logic        rb_valid,
  input logic [9:0]  rb_node
);

  logic         edge_credit;
  logic         edge_done;
  logic         rb_data_valid;
  logic [127:0] rb_data;
  logic [3:0]   scan_out;

  mpe_agg dut (
    .clk, .rst_n, .edge_valid, .edge_first, .edge_node, .edge_coef, .edge_feat,
    .edge_credit, .edge_done, .rb_valid, .rb_node, .rb_data_valid, .rb_data,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out
  );

  // RESET
  // The partition registers its reset pin, so the stage registers clear one cycle after rst_n.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (!rst_n);
    end
  end

  // STAGE VALIDS
  // The lane miter models P4 to P6 with registers of its own, which must match these.
  logic p4_shadow;
  logic p5_shadow;
  logic p6_shadow;

  always_ff @(posedge clk) begin
    p4_shadow <= dut.reset_n & dut.p4_load;
    p5_shadow <= dut.reset_n & dut.stage_valid[4];
    p6_shadow <= dut.reset_n & dut.stage_valid[5];
  end

  always_comb begin
    if (age >= 2'd2) begin
      assert (dut.stage_valid[4] == p4_shadow);
      assert (dut.stage_valid[5] == p5_shadow);
      assert (dut.stage_valid[6] == p6_shadow);
    end
  end

  // LANE SUM READS
  // Inputs stay free, so this holds for any traffic, read-backs of nodes in flight included.
  always_comb begin
    if (age >= 2'd2) begin
      assert (dut.adder_en == (dut.stage_valid[4] | dut.stage_valid[5]));
      assert (!(dut.p4_load && dut.use_sum) || dut.stage_valid[6]);
      assert (!(dut.p4_load && dut.u_control.p3_forward) || dut.stage_valid[5]);
      assert (!dut.p6_answered || dut.stage_valid[6]);
      assert (!dut.p6_granted || dut.stage_valid[6]);
    end
  end

endmodule

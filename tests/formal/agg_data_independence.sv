module agg_data_independence (
  input logic        clk,
  input logic        rst_n,
  input logic        edge_valid,
  input logic        edge_first,
  input logic [9:0]  edge_node,
  input logic [15:0] edge_coef_a,
  input logic [63:0] edge_feat_a,
  input logic [15:0] edge_coef_b,
  input logic [63:0] edge_feat_b,
  input logic        rb_valid,
  input logic [9:0]  rb_node
);

  // Two partitions on one edge and read-back stream, each with its own coefficients and features.
  logic         edge_credit_a;
  logic         edge_credit_b;
  logic         edge_done_a;
  logic         edge_done_b;
  logic         rb_data_valid_a;
  logic         rb_data_valid_b;
  logic [127:0] rb_data_a;
  logic [127:0] rb_data_b;
  logic [3:0]   scan_out_a;
  logic [3:0]   scan_out_b;

  mpe_agg copy_a (
    .clk, .rst_n, .edge_valid, .edge_first, .edge_node, .edge_coef (edge_coef_a), .edge_feat (edge_feat_a),
    .edge_credit (edge_credit_a), .edge_done (edge_done_a), .rb_valid, .rb_node,
    .rb_data_valid (rb_data_valid_a), .rb_data (rb_data_a),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out (scan_out_a)
  );

  mpe_agg copy_b (
    .clk, .rst_n, .edge_valid, .edge_first, .edge_node, .edge_coef (edge_coef_b), .edge_feat (edge_feat_b),
    .edge_credit (edge_credit_b), .edge_done (edge_done_b), .rb_valid, .rb_node,
    .rb_data_valid (rb_data_valid_b), .rb_data (rb_data_b),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out (scan_out_b)
  );

  // RESET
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

  // EDGE CREDITS
  // The top sends at most six edges more than the credits returned since reset, and none in
  // the first two cycles after a reset, which the count walk covers. A pulse from before the
  // partition's own reset is not counted.
  logic [3:0] credits;
  logic [1:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd6;
      released <= 2'd0;
    end else begin
      credits <= credits - 4'(edge_valid) + 4'(edge_credit_a & copy_a.reset_n);
      if (released != 2'd3) begin
        released <= released + 2'd1;
      end
    end
  end

  always_comb begin
    if (edge_valid) begin
      assume (rst_n && released >= 2'd2 && credits != 4'd0);
    end
  end

  // CONTROL STATE
  // Written out, so that the step of the induction needs one cycle. Only the node and first
  // fields of FIFO words that hold an edge are compared.
  logic [4:0] slot_held;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      slot_held[k] = 3'((k + 5 - copy_a.u_fifo.read_pointer) % 5) < copy_a.u_fifo.stored;
    end
  end

  always_comb begin
    if (age >= 2'd2) begin
      assert (copy_a.reset_n == copy_b.reset_n);
      assert (copy_a.in_valid == copy_b.in_valid);
      assert (copy_a.rb1_valid == copy_b.rb1_valid);
      assert (copy_a.in_first == copy_b.in_first);
      assert (copy_a.in_node == copy_b.in_node);
      assert (copy_a.rb1_node == copy_b.rb1_node);

      if (released >= 2'd2) begin
        assert (copy_a.u_fifo.read_pointer < 3'd5);
        assert (copy_a.u_fifo.write_pointer < 3'd5);
        assert (copy_a.u_fifo.stored <= 3'd5);
        assert (copy_a.u_fifo.write_pointer == 3'((copy_a.u_fifo.read_pointer + copy_a.u_fifo.stored) % 5));
        assert (credits <= 4'd6);
        assert (4'd6 - credits == 4'(copy_a.in_valid) + 4'(copy_a.u_fifo.held) + 4'(copy_a.u_fifo.stored) + 4'(edge_credit_a));
        assert (copy_a.u_fifo.held || copy_a.u_fifo.stored == 3'd0);
      end
      assert (copy_a.u_fifo.held == copy_b.u_fifo.held);
      assert (copy_a.u_fifo.read_pointer == copy_b.u_fifo.read_pointer);
      assert (copy_a.u_fifo.write_pointer == copy_b.u_fifo.write_pointer);
      assert (copy_a.u_fifo.stored == copy_b.u_fifo.stored);
      if (copy_a.u_fifo.held) begin
        assert (copy_a.u_fifo.held_word[90:80] == copy_b.u_fifo.held_word[90:80]);
      end
      for (int k = 0; k < 5; k++) begin
        if (slot_held[k]) begin
          assert (copy_a.u_fifo.slot[k][90:80] == copy_b.u_fifo.slot[k][90:80]);
        end
      end

      assert (copy_a.u_control.p1_valid == copy_b.u_control.p1_valid);
      assert (copy_a.u_control.p1_node == copy_b.u_control.p1_node);
      assert (copy_a.u_control.p1_first == copy_b.u_control.p1_first);
      assert (copy_a.u_control.p2_valid == copy_b.u_control.p2_valid);
      assert (copy_a.u_control.p2_node == copy_b.u_control.p2_node);
      assert (copy_a.u_control.p2_first == copy_b.u_control.p2_first);
      assert (copy_a.u_control.p2_needs_bank == copy_b.u_control.p2_needs_bank);
      assert (copy_a.u_control.p3_valid == copy_b.u_control.p3_valid);
      assert (copy_a.u_control.p3_node == copy_b.u_control.p3_node);
      assert (copy_a.u_control.p3_first == copy_b.u_control.p3_first);
      assert (copy_a.u_control.p3_wait == copy_b.u_control.p3_wait);
      assert (copy_a.u_control.p3_forward == copy_b.u_control.p3_forward);
      assert (copy_a.u_control.p3_sum == copy_b.u_control.p3_sum);
      assert (copy_a.u_control.p3_buffer == copy_b.u_control.p3_buffer);
      assert (copy_a.u_control.p4_valid == copy_b.u_control.p4_valid);
      assert (copy_a.u_control.p4_node == copy_b.u_control.p4_node);
      assert (copy_a.u_control.p5_valid == copy_b.u_control.p5_valid);
      assert (copy_a.u_control.p5_node == copy_b.u_control.p5_node);
      assert (copy_a.u_control.p6_valid == copy_b.u_control.p6_valid);
      assert (copy_a.u_control.p6_node == copy_b.u_control.p6_node);
      assert (copy_a.u_control.p6_keep == copy_b.u_control.p6_keep);

      assert (copy_a.u_buffer.entry_valid == copy_b.u_buffer.entry_valid);
      assert (copy_a.u_buffer.entry_tag == copy_b.u_buffer.entry_tag);
      assert (copy_a.u_buffer.pinned == copy_b.u_buffer.pinned);
      assert (copy_a.u_buffer.p6_hit == copy_b.u_buffer.p6_hit);
      assert (copy_a.u_buffer.rb2_match == copy_b.u_buffer.rb2_match);

      assert (copy_a.u_readback.rb2_valid == copy_b.u_readback.rb2_valid);
      assert (copy_a.u_readback.rb2_deferred == copy_b.u_readback.rb2_deferred);
      assert (copy_a.u_readback.rb2_node == copy_b.u_readback.rb2_node);
      assert (copy_a.u_readback.rb2_p6 == copy_b.u_readback.rb2_p6);
      assert (copy_a.u_readback.answer_valid == copy_b.u_readback.answer_valid);
    end
  end

  // CONTROL OUTPUTS
  always_comb begin
    if (age >= 2'd2) begin
      assert (edge_done_a == edge_done_b);
      assert (edge_credit_a == edge_credit_b);
      assert (rb_data_valid_a == rb_data_valid_b);
    end
  end

endmodule

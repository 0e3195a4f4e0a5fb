module agg_bank_contract (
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
  // The same rule as in agg_data_independence.sv.
  logic [3:0] credits;
  logic [1:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd6;
      released <= 2'd0;
    end else begin
      credits <= credits - 4'(edge_valid) + 4'(edge_credit & dut.reset_n);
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

  // NODE IN FLIGHT
  // From the pin register until the edge leaves P6, the cycle before its edge_done pulse.
  logic [4:0][2:0] slot_index;
  logic            edge_node_in_flight;
  logic            rb_node_in_flight;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      slot_index[j] = 3'((dut.u_fifo.read_pointer + j) % 5);
    end
  end

  always_comb begin
    edge_node_in_flight = dut.in_valid && dut.in_node == edge_node;
    rb_node_in_flight = dut.in_valid && dut.in_node == rb_node;
    if (dut.u_fifo.held && dut.u_fifo.held_word[89:80] == edge_node) begin
      edge_node_in_flight = 1'b1;
    end
    if (dut.u_fifo.held && dut.u_fifo.held_word[89:80] == rb_node) begin
      rb_node_in_flight = 1'b1;
    end
    for (int j = 0; j < 5; j++) begin
      if (3'(j) < dut.u_fifo.stored && dut.u_fifo.slot[slot_index[j]][89:80] == edge_node) begin
        edge_node_in_flight = 1'b1;
      end
      if (3'(j) < dut.u_fifo.stored && dut.u_fifo.slot[slot_index[j]][89:80] == rb_node) begin
        rb_node_in_flight = 1'b1;
      end
    end
    for (int s = 1; s < 7; s++) begin
      if (dut.stage_valid[s] && dut.stage_node[s] == edge_node) begin
        edge_node_in_flight = 1'b1;
      end
      if (dut.stage_valid[s] && dut.stage_node[s] == rb_node) begin
        rb_node_in_flight = 1'b1;
      end
    end
  end

  // READ-BACK RULE
  // One read-back at a time, never in consecutive cycles. A read-back is sent only for a node
  // with no edge in flight, and no edge of the node follows until the answer is at the pins.
  logic [3:0]      pending_valid = 4'd0;
  logic [3:0][9:0] pending_node;

  always_ff @(posedge clk) begin
    pending_valid <= {pending_valid[2:0], rb_valid};
    pending_node <= {pending_node[2:0], rb_node};
  end

  always_comb begin
    if (age >= 2'd1 && rb_valid) begin
      assume (!pending_valid[0]);
      assume (!rb_node_in_flight);
      assume (!(edge_valid && edge_node == rb_node));
    end
    for (int k = 0; k < 4; k++) begin
      if (age >= 2'd1 && pending_valid[k] && edge_valid) begin
        assume (edge_node != pending_node[k]);
      end
    end
  end

  // ROUND START
  // The first edge of a round waits at the ingress until the previous round is read back, so
  // no edge of its node is in flight then.
  always_comb begin
    if (age >= 2'd1 && edge_valid && edge_first) begin
      assume (!edge_node_in_flight);
    end
  end

  // BANK DATA READS
  // Each reader of a bank's data takes it in the cycle after a read of that bank.
  logic [3:0] read_last;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_last[b] <= dut.bank_ce[b] & !dut.bank_we[b];
    end
  end

  always_comb begin
    if (age >= 2'd2) begin
      if (dut.p4_load && dut.use_bank) begin
        assert (read_last[dut.stage_node[3][1:0]]);
      end
      if (dut.u_readback.rb2_valid && !dut.u_readback.rb2_p6 && !dut.rb2_hit && !dut.rb2_deferred) begin
        assert (read_last[dut.rb2_node[1:0]]);
      end
      if (dut.answer_valid && dut.u_readback.rb3_late) begin
        assert (read_last[dut.u_readback.rb3_bank]);
      end
    end
  end

  // INVARIANTS
  // The reserve, one entry per node, no edge of a round ahead of its first edge, the operand
  // source of P2, and no edge of a node in its read-back window.
  `include "agg_round_invariants.svh"

  // operand source of P2
  logic [7:0] p2_entry;
  logic       p2_older;

  always_comb begin
    p2_older = 1'b0;
    for (int t = 3; t < 7; t++) begin
      if (valid[t] && node[t] == node[2]) begin
        p2_older = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      p2_entry[i] = dut.u_buffer.entry_valid[i] && dut.u_buffer.entry_tag[i] == node[2];
    end
  end

  always_comb begin
    if (age >= 2'd2) begin
      if (valid[2] && dut.u_control.p2_needs_bank) begin
        assert (!p2_older);
        assert (p2_entry == 8'd0);
        assert (!dut.u_control.p2_first);
      end
      if (valid[2] && !dut.u_control.p2_needs_bank && !dut.u_control.p2_first) begin
        assert (p2_older || p2_entry != 8'd0);
      end
      for (int i = 0; i < 8; i++) begin
        for (int t = 1; t < 7; t++) begin
          if (dut.u_buffer.entry_valid[i] && valid[t] && node[t] == dut.u_buffer.entry_tag[i]) begin
            assert (dut.u_buffer.pinned[i]);
          end
        end
      end
    end
  end

  // read-back window
  logic [3:0] pending_in_flight;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pending_in_flight[k] = dut.in_valid && dut.in_node == pending_node[k];
      if (dut.u_fifo.held && dut.u_fifo.held_word[89:80] == pending_node[k]) begin
        pending_in_flight[k] = 1'b1;
      end
      for (int j = 0; j < 5; j++) begin
        if (3'(j) < dut.u_fifo.stored && dut.u_fifo.slot[slot_index[j]][89:80] == pending_node[k]) begin
          pending_in_flight[k] = 1'b1;
        end
      end
      for (int t = 1; t < 7; t++) begin
        if (valid[t] && node[t] == pending_node[k]) begin
          pending_in_flight[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (age >= 2'd2) begin
      for (int k = 0; k < 4; k++) begin
        if (pending_valid[k]) begin
          assert (!pending_in_flight[k]);
        end
      end
      if (dut.rb1_valid) begin
        assert (pending_valid[0]);
        assert (dut.rb1_node == pending_node[0]);
      end
      if (dut.u_readback.rb2_valid) begin
        assert (pending_valid[1]);
        assert (dut.rb2_node == pending_node[1]);
      end
    end
  end

endmodule

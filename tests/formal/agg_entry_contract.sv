module agg_entry_contract (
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

  // READ-BACK SPACING
  // The top never sends read-backs in consecutive cycles (readback_contract.sv).
  logic rb_last = 1'b0;

  always_ff @(posedge clk) begin
    rb_last <= rb_valid;
  end

  always_comb begin
    if (rb_valid) begin
      assume (!rb_last);
    end
  end

  // NODE IN FLIGHT
  // From the pin register until the edge leaves P6, the cycle before its edge_done pulse.
  logic [4:0][2:0] slot_index;
  logic            edge_node_in_flight;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      slot_index[j] = 3'((dut.u_fifo.read_pointer + j) % 5);
    end
  end

  always_comb begin
    edge_node_in_flight = dut.in_valid && dut.in_node == edge_node;
    if (dut.u_fifo.held && dut.u_fifo.held_word[89:80] == edge_node) begin
      edge_node_in_flight = 1'b1;
    end
    for (int j = 0; j < 5; j++) begin
      if (3'(j) < dut.u_fifo.stored && dut.u_fifo.slot[slot_index[j]][89:80] == edge_node) begin
        edge_node_in_flight = 1'b1;
      end
    end
    for (int s = 1; s < 7; s++) begin
      if (dut.stage_valid[s] && dut.stage_node[s] == edge_node) begin
        edge_node_in_flight = 1'b1;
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

  // ENTRY 7
  always_comb begin
    if (age >= 2'd2) begin
      assert (!dut.u_buffer.entry_valid[7]);
      assert (!(dut.u_buffer.p6_new && dut.u_buffer.alloc[7]));
    end
  end

  // INVARIANTS
  // The reserve, one entry per node, and no edge of a round ahead of its first edge.
  `include "agg_round_invariants.svh"

endmodule

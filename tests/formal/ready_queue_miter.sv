module ready_queue_miter
  import mpe_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 push,
  input logic [NODE_BITS-1:0] push_node,
  input logic [7:0]           push_tag,
  input logic [7:0]           done_value,
  input logic                 vec_free,
  input logic                 capture,
  input logic                 pop,
  input logic                 head_valid_next,
  input logic [NODE_BITS-1:0] head_node_next
);

  // The four partitions take one edge stream, so their done counts are equal (agg_data_independence.sv).
  logic [7:0] done_count [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      done_count[p] = done_value;
    end
  end

  logic                 gold_launch;
  logic                 gate_launch;
  logic [NODE_BITS-1:0] gold_launch_node;
  logic [NODE_BITS-1:0] gate_launch_node;
  logic                 gold_queue_match;
  logic                 gate_queue_match;
  logic                 gold_queue_room;
  logic                 gate_queue_room;

  mpe_ready_queue gold (
    .clk, .rst_n, .push, .push_node, .push_tag, .done_count, .vec_free,
    .launch (gold_launch), .launch_node (gold_launch_node), .capture, .pop, .head_valid_next, .head_node_next,
    .queue_match (gold_queue_match), .queue_room (gold_queue_room)
  );

  mpe_ready_queue_mutant gate (
    .clk, .rst_n, .push, .push_node, .push_tag, .done_count, .vec_free,
    .launch (gate_launch), .launch_node (gate_launch_node), .capture, .pop, .head_valid_next, .head_node_next,
    .queue_match (gate_queue_match), .queue_room (gate_queue_room)
  );

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  // The read-back register takes launch_node only with launch.
  always_comb begin
    if (started) begin
      assert (gold_launch == gate_launch);
      assert (gold_queue_match == gate_queue_match);
      assert (gold_queue_room == gate_queue_room);
      if (gold_launch) begin
        assert (gold_launch_node == gate_launch_node);
      end
    end
  end

  // INVARIANTS
  // Entry 5 of the mutant may flag partition 1 early, but never later than the original.
  always_comb begin
    if (started) begin
      assert (gold.valid == gate.valid);
      assert (gold.head_select == gate.head_select);
      assert (gold.tail_select == gate.tail_select);
      assert (gold.count == gate.count);
      assert (gold.launched == gate.launched);
      for (int i = 0; i < 16; i++) begin
        if (gold.valid[i]) begin
          assert (gold.node[i] == gate.node[i]);
          assert (gold.tag[i] == gate.tag[i]);
        end
        assert (gold.written[i] == {PARTITIONS{gold.written[i][0]}});
        for (int p = 0; p < PARTITIONS; p++) begin
          if (i != 5 || p != 1) begin
            assert (gold.written[i][p] == gate.written[i][p]);
          end
        end
      end
      assert (!gold.written[5][0] || gate.written[5][1]);
    end
  end

endmodule

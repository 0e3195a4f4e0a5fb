module readback_contract
  import mpe_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 ready,
  input logic                 push,
  input logic [NODE_BITS-1:0] push_node,
  input logic [7:0]           push_tag,
  input logic [7:0]           done_value [PARTITIONS],
  input logic                 vec_free,
  input logic                 pop,
  input logic                 head_valid_next,
  input logic [NODE_BITS-1:0] head_node_next,
  input logic [PARTITIONS-1:0] rb_data_valid
);

  // READY QUEUE AND READ-BACK
  // Joined as in mpe_tile. The partitions' answers and the done counts are left free.
  logic                   launch;
  logic [NODE_BITS-1:0]   launch_node;
  logic                   capture;
  logic                   queue_match;
  logic                   queue_room;
  logic                   rb_valid;
  logic [NODE_BITS-1:0]   rb_node;
  logic [32*SLICE-1:0]    rb_data [PARTITIONS];
  logic                   vec_reserve;
  logic                   vec_valid;
  logic [NODE_BITS-1:0]   vec_node;
  logic [32*FEATURES-1:0] vec_sums;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rb_data[p] = '0;
    end
  end

  mpe_ready_queue u_ready_queue (
    .clk, .rst_n, .push, .push_node, .push_tag, .done_count (done_value), .vec_free,
    .launch, .launch_node, .capture, .pop, .head_valid_next, .head_node_next,
    .queue_match, .queue_room
  );

  mpe_readback u_readback (
    .clk, .rst_n, .ready, .launch, .launch_node, .capture, .rb_valid, .rb_node,
    .rb_data_valid, .rb_data, .vec_reserve, .vec_valid, .vec_node, .vec_sums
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

  // REQUEST SPACING
  logic rb_last = 1'b0;

  always_ff @(posedge clk) begin
    rb_last <= rb_valid;
  end

  always_comb begin
    if (started) begin
      assert (!(rb_valid && rb_last));
    end
  end

endmodule

module count_contract
  import mpe_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                in_valid,
  input logic [IN_WIDTH-1:0] in_data,
  input logic                queue_match,
  input logic                queue_room,
  input logic                credit_ok,
  input logic                cnt_req,
  input logic                cnt_we,
  input logic [NODE_BITS-1:0] cnt_node,
  input logic [15:0]         cnt_wdata
);

  // INGRESS AND COUNT UNIT
  // Joined as in mpe_tile. The other inputs of the ingress are left free.
  logic                 in_credit;
  logic                 pop;
  logic [25+16*FEATURES:0] stage_data;
  logic                 head_valid_next;
  logic [NODE_BITS-1:0] head_node_next;
  logic                 register_slot;
  logic                 count_ready;
  logic [NODE_BITS-1:0] count_node;
  logic                 count_send;
  logic                 count_first;
  logic                 count_done;
  logic                 cnt_ack;
  logic [31:0]          cnt_rdata;
  logic                 cnt_drop;

  mpe_ingress u_ingress (
    .clk, .rst_n, .in_valid, .in_data, .in_credit,
    .ready (count_ready), .queue_match, .queue_room, .credit_ok, .register_slot,
    .pop, .stage_data, .head_valid_next, .head_node_next
  );

  mpe_count u_count (
    .clk, .rst_n, .pop, .head_valid_next, .head_node_next, .register_slot,
    .count_node, .count_send, .count_first, .count_done,
    .cnt_req, .cnt_we, .cnt_node, .cnt_wdata, .cnt_ack, .cnt_rdata,
    .cnt_ready (count_ready), .cnt_drop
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

  // POP
  logic head_seen;

  always_ff @(posedge clk) begin
    head_seen <= head_valid_next;
  end

  always_comb begin
    if (started && pop) begin
      assert (count_ready);
      assert (!register_slot);
      assert (head_seen);
    end
  end

endmodule

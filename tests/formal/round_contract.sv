module round_contract
  import mpe_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  in_valid,
  input logic [IN_WIDTH-1:0]   in_data,
  input logic                  cnt_req,
  input logic                  cnt_we,
  input logic [NODE_BITS-1:0]  cnt_node,
  input logic [15:0]           cnt_wdata,
  input logic                  vec_free,
  input logic [PARTITIONS-1:0] edge_credit,
  input logic [PARTITIONS-1:0] edge_done,
  input logic [PARTITIONS-1:0] rb_data_valid,
  input logic [NODE_BITS-1:0]  watched
);

  localparam int MESSAGE_BITS = 26 + 16 * FEATURES;
  localparam int QUEUE_ENTRIES = 16;

  // TOP UNITS
  // Joined as in mpe_tile, with rst_n taken after its synchronizer. The partitions' outputs, the
  // register port's count accesses and the update engine's free vector are left free, so the
  // done counts may run in any way.
  logic                    in_credit;
  logic                    pop;
  logic [MESSAGE_BITS-1:0] stage_data;
  logic                    head_valid_next;
  logic [NODE_BITS-1:0]    head_node_next;
  logic                    queue_match;
  logic                    queue_room;
  logic                    credit_ok;
  logic                    register_slot;
  logic                    count_ready;
  logic [NODE_BITS-1:0]    count_node;
  logic                    count_send;
  logic                    count_first;
  logic                    count_done;
  logic                    cnt_ack;
  logic [31:0]             cnt_rdata;
  logic                    cnt_drop;
  logic [7:0]              next_tag;
  logic [7:0]              done_count [PARTITIONS];
  logic                    edge_valid;
  logic                    edge_first;
  logic [NODE_BITS-1:0]    edge_node;
  logic [15:0]             edge_coef;
  logic [16*SLICE-1:0]     edge_feat [PARTITIONS];
  logic                    launch;
  logic [NODE_BITS-1:0]    launch_node;
  logic                    capture;
  logic                    rb_valid;
  logic [NODE_BITS-1:0]    rb_node;
  logic [32*SLICE-1:0]     rb_data [PARTITIONS];
  logic                    vec_reserve;
  logic                    vec_valid;
  logic [NODE_BITS-1:0]    vec_node;
  logic [32*FEATURES-1:0]  vec_sums;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rb_data[p] = '0;
    end
  end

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

  mpe_broadcast u_broadcast (
    .clk, .rst_n, .ready (count_ready), .pop, .stage_data, .count_send, .count_first,
    .count_drop (cnt_drop), .credit_ok, .next_tag, .done_count,
    .edge_valid, .edge_first, .edge_node, .edge_coef, .edge_feat, .edge_credit, .edge_done
  );

  mpe_ready_queue u_ready_queue (
    .clk, .rst_n, .push (count_done), .push_node (count_node), .push_tag (next_tag), .done_count,
    .vec_free, .launch, .launch_node, .capture, .pop, .head_valid_next, .head_node_next,
    .queue_match, .queue_room
  );

  mpe_readback u_readback (
    .clk, .rst_n, .ready (count_ready), .launch, .launch_node, .capture, .rb_valid, .rb_node,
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

  `include "watched_node.svh"

  // READ-BACKS PENDING
  logic [3:0]                pending_valid = 4'd0;
  logic [3:0][NODE_BITS-1:0] pending_node;

  always_ff @(posedge clk) begin
    pending_valid <= {pending_valid[2:0], rb_valid};
    pending_node <= {pending_node[2:0], rb_node};
  end

  // RULES
  // A first edge or a read-back for the watched node goes out only once every done count has
  // met the tag of its last edge (edge_contract.sv shows that no edge of it is then in flight).
  // Read-backs never come in consecutive cycles, and no edge of the node goes out with its
  // read-back or in the four cycles after.
  always_comb begin
    if (started) begin
      if (edge_valid && edge_first && edge_node == watched) begin
        assert (count_ready && reported == '1);
      end
      if (rb_valid) begin
        assert (!pending_valid[0]);
      end
      if (rb_valid && rb_node == watched) begin
        assert (count_ready && reported == '1);
        assert (!watched_sent);
      end
      for (int k = 0; k < 4; k++) begin
        if (pending_valid[k] && pending_node[k] == watched) begin
          assert (!watched_sent);
        end
      end
    end
  end

  // WATCHED COUNT
  // The count macros are cut. A read of the watched node's row returns its arrived field as last
  // written, and the rest of the word stays free.
  logic [1:0]  watched_macro;
  logic [6:0]  watched_row;
  logic        field_written;
  logic [15:0] arrived_copy;
  logic [15:0] arrived_now;
  logic        field_read = 1'b0;
  logic [15:0] read_copy;
  logic [15:0] read_field;

  assign watched_macro = watched[1:0];
  assign watched_row = watched[9:3];
  assign field_written = u_count.write_enable[watched_macro] && u_count.write_node[9:3] == watched_row
    && u_count.write_fields[{watched[2], 1'b1}];
  assign arrived_now = field_written ? u_count.write_arrived : arrived_copy;
  assign read_field = watched[2] ? u_count.read_data[watched_macro][63:48]
    : u_count.read_data[watched_macro][31:16];

  always_ff @(posedge clk) begin
    if (field_written) begin
      arrived_copy <= u_count.write_arrived;
    end
    field_read <= u_count.read_enable[watched_macro] && u_count.read_node[9:3] == watched_row;
    read_copy <= arrived_copy;
  end

  always_comb begin
    if (field_read) begin
      assume (read_field == read_copy);
    end
  end

  // INVARIANTS
  logic [NODE_BITS-1:0] older_node;
  logic [2:0]           read_index;
  logic                 in_queue;
  logic [3:0]           head_index;
  logic [4:0]           queue_count;
  logic [QUEUE_ENTRIES-1:0] match_head;

  always_ff @(posedge clk) begin
    older_node <= u_count.write_node;
  end

  always_comb begin
    read_index = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      if (u_ingress.read_select[i]) begin
        read_index = 3'(i);
      end
    end
    in_queue = 1'b0;
    head_index = '0;
    queue_count = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (u_ready_queue.valid[i] && u_ready_queue.node[i] == watched) begin
        in_queue = 1'b1;
      end
      if (u_ready_queue.head_select[i]) begin
        head_index = 4'(i);
      end
      queue_count = queue_count + 5'(u_ready_queue.valid[i]);
      match_head[i] = u_ready_queue.node[i] == u_ingress.head_node;
    end
  end

  // ingress buffer
  always_comb begin
    if (started) begin
      assert (u_ingress.read_select == 8'(1) << read_index);
      assert (u_ingress.next_select == {u_ingress.read_select[6:0], u_ingress.read_select[7]});
      assert (u_ingress.count <= 4'd8);
      assert (u_ingress.write_pointer == read_index + u_ingress.count[2:0]);
      assert (u_ingress.head_valid == (u_ingress.count != 4'd0));
      assert (u_ingress.holds_one == (u_ingress.count == 4'd1));
      if (u_ingress.head_valid) begin
        assert (u_ingress.head_node == u_ingress.entry[read_index][9:0]);
      end
      if (u_count.stage_message) begin
        assert (u_ingress.stage_select == {u_ingress.read_select[0], u_ingress.read_select[7:1]});
        assert (u_broadcast.load);
        assert (stage_data[9:0] == count_node);
      end else begin
        assert (u_ingress.stage_select == '0);
      end
      assert (u_ingress.count_match == (u_count.stage_message && u_ingress.head_node == count_node));
    end
  end

  // count stage
  always_comb begin
    if (started) begin
      if (count_ready && !register_slot) begin
        assert (u_count.read_node == u_ingress.head_node);
        if (u_ingress.head_valid) begin
          assert (u_count.read_enable == 4'(1) << u_count.read_node[1:0]);
        end
      end
      if (count_ready) begin
        assert (u_count.stage_near == (count_node == u_count.write_node));
      end
      assert (u_count.stage_far == (count_node == older_node));
      assert (u_count.stage_field == 8'(1) << count_node[2:0]);
      if (u_count.write_has_arrived) begin
        assert (u_count.write_enable == 4'(1) << u_count.write_node[1:0]);
        assert (u_count.write_fields == (u_count.write_node[2] ? 4'b1000 : 4'b0010));
      end
      if (u_count.older_has_arrived && older_node == watched) begin
        assert (arrived_copy == u_count.older_arrived);
      end
      if (u_count.stage_message && count_node == watched) begin
        assert (field_read);
        assert (u_count.arrived == arrived_now);
      end
      if (edge_valid) begin
        assert (edge_node == u_count.write_node);
      end
    end
  end

  // count walk
  always_comb begin
    if (started) begin
      if (u_count.walking) begin
        assert (!count_ready);
        if (u_count.walk_row != 7'd0) begin
          assert (u_count.write_enable == 4'b1111);
          assert (u_count.write_node == {u_count.walk_row - 7'd1, 3'b000});
          assert (u_count.write_fields == 4'b1010);
          assert (u_count.write_arrived == 16'd0);
        end
        if (u_count.walk_row > watched_row + 7'd1 && watched_row != 7'd127) begin
          assert (arrived_copy == 16'd0);
        end
        for (int k = 0; k < 4; k++) begin
          if (7'(k) < u_count.walk_row) begin
            assert (!pending_valid[k]);
          end
        end
      end else if (!count_ready) begin
        assert (u_count.walk_row == 7'd0);
        assert (u_count.write_enable == 4'b1111);
        assert (u_count.write_node == {7'd127, 3'b000});
        assert (u_count.write_fields == 4'b1010);
        assert (u_count.write_arrived == 16'd0);
        if (watched_row != 7'd127) begin
          assert (arrived_copy == 16'd0);
        end
        assert (pending_valid == '0);
      end
      if (!count_ready) begin
        assert (!u_count.stage_message);
        assert (!u_count.write_has_arrived);
        assert (!edge_valid);
        assert (!register_slot);
        assert (u_ingress.count == 4'd0);
        assert (u_ready_queue.valid == '0);
        assert (!u_ready_queue.launched);
        assert (reported == '1);
      end
    end
  end

  // ready queue
  always_comb begin
    if (started) begin
      assert (u_ready_queue.head_select == 16'(1) << head_index);
      assert (u_ready_queue.tail_select == 16'(1) << 4'(head_index + u_ready_queue.count[3:0]));
      assert (u_ready_queue.count == queue_count);
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        assert (u_ready_queue.valid[i] == (4'(i - head_index) < u_ready_queue.count[3:0]
          || u_ready_queue.count == 5'd16));
      end
      assert (u_ready_queue.queue_room == (u_ready_queue.count + 5'(u_count.stage_message) <= 5'd15));
      assert (u_ready_queue.count + 5'(u_count.stage_message) <= 5'd16);
      assert (queue_match == (u_ingress.head_valid && (|(u_ready_queue.valid & match_head))));
    end
  end

  // read-back
  logic [5:0] rb_stages;

  assign rb_stages = {vec_valid, u_readback.pending, rb_valid};

  always_comb begin
    if (started) begin
      assert ((rb_stages & (rb_stages - 6'd1)) == '0);
      assert (u_ready_queue.launched == (rb_stages != '0));
      if (u_ready_queue.launched) begin
        assert (u_ready_queue.valid[head_index]);
        assert (u_ready_queue.written[head_index] == '1);
        assert (rb_node == launch_node);
      end
      for (int k = 0; k < 4; k++) begin
        if (pending_valid[k] && count_ready) begin
          assert (u_readback.pending[k + 1]);
          assert (pending_node[k] == rb_node);
        end
      end
    end
  end

  // watched node's round
  // A zero arrived count means that the node waits in the ready queue, or that every done count
  // has met the tag of its last edge.
  always_comb begin
    if (started) begin
      if (in_queue) begin
        assert (arrived_now == 16'd0);
        assert (!(u_count.stage_message && count_node == watched));
      end
      if (count_ready && arrived_now == 16'd0 && !in_queue) begin
        assert (reported == '1);
      end
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (u_ready_queue.valid[i] && u_ready_queue.node[i] == watched) begin
          if (watched_sent) begin
            assert (u_ready_queue.tag[i] == next_tag - 8'd1);
            assert (u_ready_queue.written[i] == '0);
          end else begin
            assert (u_ready_queue.tag[i] == watched_tag);
          end
          for (int p = 0; p < PARTITIONS; p++) begin
            if (u_ready_queue.written[i][p]) begin
              assert (reported[p]);
            end
          end
        end
      end
    end
  end

endmodule

module edge_contract
  import mpe_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  in_valid,
  input logic [IN_WIDTH-1:0]   in_data,
  input logic                  queue_match,
  input logic                  queue_room,
  input logic                  cnt_req,
  input logic                  cnt_we,
  input logic [NODE_BITS-1:0]  cnt_node,
  input logic [15:0]           cnt_wdata,
  input logic                  rb_valid,
  input logic [NODE_BITS-1:0]  rb_node,
  input logic [NODE_BITS-1:0]  watched
);

  localparam int MESSAGE_BITS = 26 + 16 * FEATURES;

  // TOP UNITS
  // Joined as in mpe_tile, with rst_n taken after its synchronizer. The ready queue's holds, the
  // read-backs and the register port's count accesses are left free.
  logic                    in_credit;
  logic                    pop;
  logic [MESSAGE_BITS-1:0] stage_data;
  logic                    head_valid_next;
  logic [NODE_BITS-1:0]    head_node_next;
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
  logic [PARTITIONS-1:0]   edge_credit;
  logic [PARTITIONS-1:0]   edge_done;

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

  // TOP INVARIANTS
  always_comb begin
    if (started) begin
      if (u_count.walking) begin
        assert (!count_ready);
      end
      if (!count_ready) begin
        assert (!u_count.stage_message);
        assert (!edge_valid);
        assert (!cnt_drop);
        assert (next_tag == 8'd1);
        assert (reported == '1);
        assert (edges_since == '1);
      end
      if (count_ready) begin
        assert (u_count.walk_row == 7'd0);
      end
      if (edges_since != '1) begin
        assert (next_tag - 8'd1 - watched_tag == 8'(edges_since) + 8'(edge_valid));
      end
    end
  end

  // PARTITIONS
  // Each partition keeps its pins, input FIFO, stage control and output registers. The rest is
  // cut, so that its holds, entry reserve and read-back answers take any value in any cycle.
  logic [PARTITIONS-1:0] agg_rst_n;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_agg
    logic [3:0]   scan_out;
    logic         rb_data_valid;
    logic [127:0] rb_data;

    always_ff @(posedge clk) begin
      agg_rst_n[p] <= rst_n;
    end

    mpe_agg u_agg (
      .clk, .rst_n (agg_rst_n[p]), .edge_valid, .edge_first, .edge_node, .edge_coef,
      .edge_feat (edge_feat[p]), .edge_credit (edge_credit[p]), .edge_done (edge_done[p]),
      .rb_valid, .rb_node, .rb_data_valid, .rb_data,
      .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out
    );

    // EDGE CREDITS
    // The rule of agg_entry_contract.sv and agg_bank_contract.sv.
    logic [3:0] credits;
    logic [1:0] released;

    always_ff @(posedge clk) begin
      if (!agg_rst_n[p]) begin
        credits <= 4'd6;
        released <= 2'd0;
      end else begin
        credits <= credits - 4'(edge_valid) + 4'(edge_credit[p] & u_agg.reset_n);
        if (released != 2'd3) begin
          released <= released + 2'd1;
        end
      end
    end

    always_comb begin
      if (started && edge_valid) begin
        assert (agg_rst_n[p] && released >= 2'd2 && credits != 4'd0);
      end
    end

    // WATCHED NODE IN FLIGHT
    // As the partition proofs define it. Once the done count has met the tag of the node's last
    // edge, no edge of the node is in flight.
    logic [4:0][2:0] slot_index;
    logic            watched_in_flight;
    logic [4:0]      edges_held;
    logic [4:0]      edges_out;

    always_comb begin
      for (int j = 0; j < 5; j++) begin
        slot_index[j] = 3'((u_agg.u_fifo.read_pointer + j) % 5);
      end
    end

    always_comb begin
      watched_in_flight = u_agg.in_valid && u_agg.in_node == watched;
      if (u_agg.u_fifo.held && u_agg.u_fifo.held_word[89:80] == watched) begin
        watched_in_flight = 1'b1;
      end
      for (int j = 0; j < 5; j++) begin
        if (3'(j) < u_agg.u_fifo.stored && u_agg.u_fifo.slot[slot_index[j]][89:80] == watched) begin
          watched_in_flight = 1'b1;
        end
      end
      for (int s = 1; s < 7; s++) begin
        if (u_agg.stage_valid[s] && u_agg.stage_node[s] == watched) begin
          watched_in_flight = 1'b1;
        end
      end
    end

    always_comb begin
      edges_held = 5'(u_agg.in_valid) + 5'(u_agg.u_fifo.held) + 5'(u_agg.u_fifo.stored);
      edges_out = 5'(edge_valid) + edges_held + 5'(u_agg.edge_done) + 5'(u_broadcast.done_in[p]);
      for (int s = 1; s < 7; s++) begin
        edges_out = edges_out + 5'(u_agg.stage_valid[s]);
      end
    end

    always_comb begin
      if (started && count_ready && reported[p]) begin
        assert (!watched_in_flight);
      end
    end

    // PARTITION INVARIANTS
    logic [4:0] behind;

    always_comb begin
      if (started) begin
        if (u_count.walking && u_count.walk_row == 7'd0) begin
          assert (!agg_rst_n[p]);
        end
        if (u_count.walking && u_count.walk_row == 7'd1) begin
          assert (agg_rst_n[p]);
          assert (!u_agg.reset_n);
          assert (!u_agg.in_valid);
          assert (credits == 4'd6);
          assert (released == 2'd0);
        end
        if (u_count.walking && u_count.walk_row == 7'd2) begin
          assert (agg_rst_n[p]);
          assert (u_agg.reset_n);
          assert (released == 2'd1);
        end
        if (u_count.walking && u_count.walk_row >= 7'd2 || !u_count.walking && !count_ready) begin
          assert (credits == 4'd6);
          assert (!u_agg.in_valid);
          assert (!u_agg.u_fifo.held);
          assert (u_agg.u_fifo.stored == 3'd0);
          assert (u_agg.stage_valid[6:1] == '0);
          assert (!edge_done[p]);
          assert (!edge_credit[p]);
        end
        if (u_count.walking && u_count.walk_row >= 7'd3 || !u_count.walking) begin
          assert (agg_rst_n[p]);
          assert (u_agg.reset_n);
          assert (released >= 2'd2);
        end
        if (!count_ready) begin
          assert (u_broadcast.credits[p] == 3'd6);
          assert (!u_broadcast.credit_in[p]);
          assert (!u_broadcast.done_in[p]);
          assert (done_count[p] == 8'd0);
          assert (u_broadcast.credit_ok);
        end

        // input FIFO, from its first reset on
        if (!(u_count.walking && u_count.walk_row < 7'd2)) begin
          assert (u_agg.u_fifo.read_pointer < 3'd5);
          assert (u_agg.u_fifo.write_pointer < 3'd5);
          assert (u_agg.u_fifo.stored <= 3'd5);
          assert (u_agg.u_fifo.write_pointer == 3'((u_agg.u_fifo.read_pointer + u_agg.u_fifo.stored) % 5));
          assert (u_agg.u_fifo.held || u_agg.u_fifo.stored == 3'd0);
        end

        if (count_ready) begin
          // credits
          assert (credits <= 4'd6);
          assert (4'd6 - credits == 4'(edges_held) + 4'(edge_credit[p]));
          assert (credits == 4'(u_broadcast.credits[p]) + 4'(u_count.stage_message) + 4'(edge_valid)
            + 4'(cnt_drop) + 4'(u_broadcast.credit_in[p]));
          assert (u_broadcast.credit_ok == (u_broadcast.credits[0] != 3'd0 && u_broadcast.credits[1] != 3'd0
            && u_broadcast.credits[2] != 3'd0 && u_broadcast.credits[3] != 3'd0));

          // done count
          assert (next_tag - 8'd1 - done_count[p] == 8'(edges_out));
          if (reported[p]) begin
            assert (6'(edges_since) + 6'(edge_valid) >= 6'(edges_out));
          end

          // edges behind each place of the watched node
          // The partition keeps edge order, so at least the edges sent after the node's last
          // edge are behind any place that holds the node. Once the done count has met that
          // edge's tag, fewer edges than that are out.
          if (u_agg.in_valid && u_agg.in_node == watched) begin
            assert (edges_since == 5'd0);
          end
          for (int j = 0; j < 5; j++) begin
            if (3'(j) < u_agg.u_fifo.stored && u_agg.u_fifo.slot[slot_index[j]][89:80] == watched) begin
              assert (5'(u_agg.in_valid) + 5'(u_agg.u_fifo.stored) - 5'd1 - 5'(j) >= edges_since);
            end
          end
          if (u_agg.u_fifo.held && u_agg.u_fifo.held_word[89:80] == watched) begin
            assert (5'(u_agg.in_valid) + 5'(u_agg.u_fifo.stored) >= edges_since);
          end
          behind = edges_held;
          for (int s = 1; s < 7; s++) begin
            if (u_agg.stage_valid[s] && u_agg.stage_node[s] == watched) begin
              assert (behind >= edges_since);
            end
            behind = behind + 5'(u_agg.stage_valid[s]);
          end
        end
      end
    end
  end

endmodule

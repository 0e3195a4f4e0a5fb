  // WATCHED NODE
  // Any node, the same in every cycle of a trace.
  logic [NODE_BITS-1:0] watched_last;

  always_ff @(posedge clk) begin
    watched_last <= watched;
  end

  always_comb begin
    if (started) begin
      assume (watched == watched_last);
    end
  end

  // LAST EDGE TO IT
  // The tag of the watched node's last edge at the pins, whether each partition's done count has
  // equalled that tag since (compared as the ready queue's written flags compare it), and how
  // many edges have followed that edge, saturating at 31.
  logic                  watched_sent;
  logic [7:0]            watched_tag;
  logic [PARTITIONS-1:0] reported;
  logic [4:0]            edges_since;

  assign watched_sent = edge_valid && edge_node == watched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '1;
      edges_since <= '1;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (watched_sent) begin
          reported[p] <= (done_count[p] == next_tag - 8'd1);
        end else if (done_count[p] == watched_tag) begin
          reported[p] <= 1'b1;
        end
      end
      if (watched_sent) begin
        edges_since <= '0;
      end else if (edge_valid && edges_since != '1) begin
        edges_since <= edges_since + 5'd1;
      end
    end
    if (watched_sent) begin
      watched_tag <= next_tag - 8'd1;
    end
  end

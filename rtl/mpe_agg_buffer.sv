// Eight-entry combining buffer for sums that wait for their bank or that a later edge hits.
module mpe_agg_buffer (
  input  logic              clk,
  input  logic              rst_n,

  // compares
  input  logic [6:0][6:0]   same,
  input  logic [6:0][7:0]   hit,
  input  logic [9:0]        p6_node,

  // P6 sum
  input  logic              p6_valid,
  input  logic              p6_store,
  input  logic [127:0]      p6_sum,
  output logic [7:0]        p6_slot,

  // P3 operand
  input  logic [7:0]        p3_entry,
  output logic [127:0]      p3_word,

  // write-back, one candidate per bank
  output logic [3:0]        writeback_valid,
  output logic [3:0][7:0]   writeback_row,
  output logic [3:0][127:0] writeback_word,
  input  logic [3:0]        writeback_go,

  // read-back
  input  logic              rb1_valid,
  input  logic [9:0]        rb1_node,
  output logic              rb2_hit,
  output logic [127:0]      rb2_word,

  // entry state
  output logic [7:0]        entry_valid,
  output logic [7:0][9:0]   entry_tag
);

  logic [127:0]    entry_word [8];
  logic [7:0][7:0] entry_row;
  logic [7:0]      pinned;   // an edge in P1..P6 has the entry's node

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign entry_row[i] = entry_tag[i][9:2];
  end

  // ALLOCATION
  // The reserve at P1 leaves a free entry at the start of every cycle in which P6 needs one.
  logic [7:0] alloc;
  logic [7:0] p6_hit;       // entry of the P6 node, found while the edge was in P5
  logic       p6_has_entry;
  logic       p6_new;

  always_comb begin
    alloc = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc = 8'd1 << i;
      end
    end
  end

  assign p6_has_entry = |p6_hit;
  assign p6_slot = p6_has_entry ? p6_hit : alloc;
  assign p6_new = p6_store & !p6_has_entry;

  // Two edges to one node are never next to each other in P4..P6, since P3 waits between
  // them, so the entry found in P5 is the one that the edge meets in P6.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_hit <= 8'd0;
    end else begin
      p6_hit <= hit[5];
    end
  end

  // WRITE-BACK CANDIDATES
  logic [3:0][7:0] written;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]   eligible;
    logic [7:0]   chosen;
    logic [7:0]   row;
    logic [127:0] word;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      assign eligible[i] = entry_valid[i] & !pinned[i] & (entry_tag[i][1:0] == 2'(b));
    end

    always_comb begin
      chosen = 8'd0;
      for (int i = 7; i >= 0; i--) begin
        if (eligible[i]) begin
          chosen = 8'd1 << i;
        end
      end
    end

    always_comb begin
      row = 8'd0;
      word = 128'd0;
      for (int i = 0; i < 8; i++) begin
        row = row | ({8{chosen[i]}} & entry_row[i]);
        word = word | ({128{chosen[i]}} & entry_word[i]);
      end
    end

    assign writeback_valid[b] = |eligible;
    assign writeback_row[b] = row;
    assign writeback_word[b] = word;
    assign written[b] = chosen & {8{writeback_go[b]}};
  end

  // READ PORTS
  // The read-back compare is made in the request's first cycle. No edge of the node is in
  // flight then, so the entry found stays as it is for the capture cycle, which frees it.
  logic [7:0] rb2_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        rb2_match[i] <= 1'b0;
      end else begin
        rb2_match[i] <= rb1_valid & entry_valid[i] & (entry_tag[i] == rb1_node);
      end
    end
  end

  always_comb begin
    p3_word = 128'd0;
    rb2_word = 128'd0;
    for (int i = 0; i < 8; i++) begin
      p3_word = p3_word | ({128{p3_entry[i]}} & entry_word[i]);
      rb2_word = rb2_word | ({128{rb2_match[i]}} & entry_word[i]);
    end
  end

  assign rb2_hit = |rb2_match;

  // ENTRY STATE
  // Write-back and read-back free an entry, P6 takes one. The pin for the next cycle is
  // taken from P0..P5 now, a superset of what P1..P6 will hold.
  logic [7:0] freed;
  logic [7:0] pin_next;
  logic       new_pinned;

  assign freed = rb2_match | written[0] | written[1] | written[2] | written[3];
  assign pin_next = hit[0] | hit[1] | hit[2] | hit[3] | hit[4] | hit[5];
  assign new_pinned = same[0][6] | same[1][6] | same[2][6] | same[3][6] | same[4][6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      entry_tag <= '0;
      pinned <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (p6_new & alloc[i]) begin
          entry_valid[i] <= 1'b1;
          entry_tag[i] <= p6_node;
          pinned[i] <= new_pinned;
        end else begin
          entry_valid[i] <= entry_valid[i] & !freed[i];
          pinned[i] <= pin_next[i];
        end
      end
    end
  end

  // The sum is written to its slot even when it goes to the bank or is answered, since the
  // slot is then a free entry or one freed in this cycle. The wide enables so wait for no grant.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (p6_valid & p6_slot[i]) begin
        entry_word[i] <= p6_sum;
      end
    end
  end

endmodule

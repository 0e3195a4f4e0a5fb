module buffer_miter (
  input logic              clk,
  input logic              rst_n,
  input logic [6:0]        stage_valid,
  input logic [6:0][9:0]   stage_node,
  input logic              p6_store,
  input logic [127:0]      p6_sum,
  input logic [7:0]        p3_entry,
  input logic [3:0]        writeback_go,
  input logic              rb1_valid,
  input logic [9:0]        rb1_node
);

  // COMPARES AND BUFFERS
  logic [6:0][6:0]   gold_same;
  logic [6:0][6:0]   gate_same;
  logic [6:0][7:0]   gold_hit;
  logic [6:0][7:0]   gate_hit;
  logic [7:0]        gold_entry_valid;
  logic [7:0]        gate_entry_valid;
  logic [7:0][9:0]   gold_entry_tag;
  logic [7:0][9:0]   gate_entry_tag;
  logic [7:0]        gold_p6_slot;
  logic [7:0]        gate_p6_slot;
  logic [127:0]      gold_p3_word;
  logic [127:0]      gate_p3_word;
  logic [3:0]        gold_writeback_valid;
  logic [3:0]        gate_writeback_valid;
  logic [3:0][7:0]   gold_writeback_row;
  logic [3:0][7:0]   gate_writeback_row;
  logic [3:0][127:0] gold_writeback_word;
  logic [3:0][127:0] gate_writeback_word;
  logic              gold_rb2_hit;
  logic              gate_rb2_hit;
  logic [127:0]      gold_rb2_word;
  logic [127:0]      gate_rb2_word;

  mpe_agg_tags gold_tags (
    .stage_valid, .stage_node, .entry_valid (gold_entry_valid), .entry_tag (gold_entry_tag),
    .same (gold_same), .hit (gold_hit)
  );

  mpe_agg_tags_mutant gate_tags (
    .stage_valid, .stage_node, .entry_valid (gate_entry_valid), .entry_tag (gate_entry_tag),
    .same (gate_same), .hit (gate_hit)
  );

  mpe_agg_buffer gold (
    .clk, .rst_n, .same (gold_same), .hit (gold_hit), .p6_node (stage_node[6]),
    .p6_valid (stage_valid[6]), .p6_store, .p6_sum, .p6_slot (gold_p6_slot),
    .p3_entry, .p3_word (gold_p3_word),
    .writeback_valid (gold_writeback_valid), .writeback_row (gold_writeback_row),
    .writeback_word (gold_writeback_word), .writeback_go,
    .rb1_valid, .rb1_node, .rb2_hit (gold_rb2_hit), .rb2_word (gold_rb2_word),
    .entry_valid (gold_entry_valid), .entry_tag (gold_entry_tag)
  );

  mpe_agg_buffer gate (
    .clk, .rst_n, .same (gate_same), .hit (gate_hit), .p6_node (stage_node[6]),
    .p6_valid (stage_valid[6]), .p6_store, .p6_sum, .p6_slot (gate_p6_slot),
    .p3_entry, .p3_word (gate_p3_word),
    .writeback_valid (gate_writeback_valid), .writeback_row (gate_writeback_row),
    .writeback_word (gate_writeback_word), .writeback_go,
    .rb1_valid, .rb1_node, .rb2_hit (gate_rb2_hit), .rb2_word (gate_rb2_word),
    .entry_valid (gate_entry_valid), .entry_tag (gate_entry_tag)
  );

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both copies power up alike. The reset acts at the first edge, so the registers that it
  // clears must also match before it.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (gold.entry_valid == gate.entry_valid);
      assume (gold.entry_tag == gate.entry_tag);
      assume (gold.pinned == gate.pinned);
      assume (gold.p6_hit == gate.p6_hit);
      assume (gold.rb2_match == gate.rb2_match);
      for (int i = 0; i < 8; i++) begin
        assume (gold.entry_word[i] == gate.entry_word[i]);
      end
    end
  end

  // ENTRY 7
  // The partition never takes entry 7 under the top's read-back rule (agg_entry_contract.sv).
  always_comb begin
    assume (!(gold.p6_new && gold.alloc[7]));
  end

  // OUTPUTS
  // The control unit reads the hits of P1, P2 and P5 only. Those of P4 stay in the buffer.
  always_comb begin
    if (started) begin
      assert (gate_same == gold_same);
      for (int s = 0; s < 7; s++) begin
        if (s != 4) begin
          assert (gate_hit[s] == gold_hit[s]);
        end
      end
      assert (gate_entry_valid == gold_entry_valid);
      assert (gate_entry_tag == gold_entry_tag);
      assert (gate_p6_slot == gold_p6_slot);
      assert (gate_p3_word == gold_p3_word);
      assert (gate_writeback_valid == gold_writeback_valid);
      assert (gate_writeback_row == gold_writeback_row);
      assert (gate_writeback_word == gold_writeback_word);
      assert (gate_rb2_hit == gold_rb2_hit);
      assert (gate_rb2_word == gold_rb2_word);
    end
  end

  // INVARIANTS
  // The mutant pins entry 7, which stays free.
  always_comb begin
    if (started) begin
      assert (!gold.entry_valid[7]);
      assert (gate.entry_valid == gold.entry_valid);
      assert (gate.entry_tag == gold.entry_tag);
      assert (gate.pinned[6:0] == gold.pinned[6:0]);
      assert (gate.p6_hit == gold.p6_hit);
      assert (gate.rb2_match == gold.rb2_match);
      for (int i = 0; i < 8; i++) begin
        assert (gate.entry_word[i] == gold.entry_word[i]);
      end
    end
  end

endmodule

// Stage control of the accumulate pipeline: holds, operand choice and the entry reserve.
module mpe_agg_control (
  input  logic            clk,
  input  logic            rst_n,

  // FIFO head (P0)
  input  logic            head_valid,
  input  logic            head_first,
  input  logic [9:0]      head_node,
  output logic            pop,

  // compares
  input  logic [6:0][6:0] same,
  input  logic [6:0][7:0] hit,

  // combining buffer
  input  logic [7:0]      entry_valid,
  input  logic [7:0]      p6_slot,
  input  logic [3:0]      writeback_valid,

  // bank arbitration
  input  logic            p2_blocked,
  input  logic            p6_granted,
  input  logic [3:0]      bank_read,

  // read-back
  input  logic            p6_answered,

  // stage state
  output logic [6:0]      stage_valid,
  output logic [6:0][9:0] stage_node,

  // bank requests
  output logic            p2_need,
  output logic            p2_read_request,
  output logic            p6_bank_request,
  output logic            p6_store,

  // P3 operand
  output logic            use_first,
  output logic            use_sum,
  output logic            use_buffer,
  output logic            use_bank,
  output logic [7:0]      p3_entry,

  // P4 operand
  output logic            p3_forward,     // the edge two ahead has the node

  // datapath enables
  output logic            p1_load,
  output logic            p2_load,
  output logic            p3_load,
  output logic            p4_load,
  output logic            adder_en
);

  // STAGE REGISTERS
  logic       p1_valid;
  logic [9:0] p1_node;
  logic       p1_first;

  logic       p2_valid;
  logic [9:0] p2_node;
  logic       p2_first;
  logic       p2_needs_bank;  // no older edge or entry holds the node

  logic       p3_valid;
  logic [9:0] p3_node;
  logic       p3_first;
  logic       p3_wait;        // the edge one ahead has the node
  logic       p3_sum;         // the edge three ahead has the node
  logic [7:0] p3_buffer;

  logic       p4_valid;
  logic [9:0] p4_node;

  logic       p5_valid;
  logic [9:0] p5_node;

  logic       p6_valid;
  logic [9:0] p6_node;
  logic       p6_keep;        // must go to the buffer, never straight to its bank

  assign stage_valid = {p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, p1_valid, head_valid};
  assign stage_node = {p6_node, p5_node, p4_node, p3_node, p2_node, p1_node, head_node};

  // HOLDS
  // P4 to P6 never hold. P3 holds one cycle behind an edge to its node, P2 behind P3 or
  // when a read-back takes its bank, P1 behind P2.
  logic p3_hold;
  logic p2_hold;
  logic p1_hold;

  assign p3_hold = p3_valid & p3_wait;
  assign p2_hold = p2_valid & (p3_hold | p2_blocked);
  assign p1_hold = p1_valid & p2_hold;

  // ENTRY RESERVE
  // A new edge enters P1 only if the free entries exceed the edges in P1..P6, so that every
  // edge in flight can still take an entry at P6. With exactly as many, one write-back
  // candidate whose bank no read takes is enough, because it is written back now or the P6
  // sum takes its bank and needs no entry. At full rate one entry is in use, so without the
  // second case a read-back on the bank of that entry would cost an edge. The counts come
  // from flops, and only the candidate test waits for the bank requests.
  logic [3:0] free_entries;
  logic [3:0] edges_in_flight;
  logic       spare;
  logic       leaving;
  logic       room;

  always_comb begin
    free_entries = 4'd0;
    for (int i = 0; i < 8; i++) begin
      free_entries = free_entries + {3'd0, !entry_valid[i]};
    end
    edges_in_flight = 4'd0;
    for (int s = 1; s < 7; s++) begin
      edges_in_flight = edges_in_flight + {3'd0, stage_valid[s]};
    end
  end

  assign spare = (free_entries > edges_in_flight);
  assign leaving = (free_entries == edges_in_flight) & (|(writeback_valid & ~bank_read));
  assign room = spare | leaving;
  assign pop = head_valid & !p1_hold & room;

  // P1 TAG COMPARE
  logic p1_needs_bank;

  assign p1_needs_bank = !p1_first & !(same[1][2] | same[1][3] | same[1][4] | same[1][5] | same[1][6]) & !(|hit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_node <= 10'd0;
      p1_first <= 1'b0;
    end else if (!p1_hold) begin
      p1_valid <= pop;
      if (pop) begin
        p1_node <= head_node;
        p1_first <= head_first;
      end
    end
  end

  // P2 OPERAND SOURCE
  // Found for the cycle the edge spends in P3, when P3..P5 have moved on by one stage.
  // An edge of P6 with the node goes to its entry, because this edge is younger.
  logic       p2_wait;
  logic       p2_forward;
  logic       p2_sum;
  logic [7:0] p2_buffer;

  assign p2_wait = !p2_first & same[2][3];
  assign p2_forward = !p2_first & same[2][4];
  assign p2_sum = !p2_first & same[2][5];
  assign p2_buffer = p2_first ? 8'd0 : (hit[2] | (same[2][6] ? p6_slot : 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_node <= 10'd0;
      p2_first <= 1'b0;
      p2_needs_bank <= 1'b0;
    end else if (!p2_hold) begin
      p2_valid <= p1_valid;
      if (p1_valid) begin
        p2_node <= p1_node;
        p2_first <= p1_first;
        p2_needs_bank <= p1_needs_bank;
      end
    end
  end

  assign p2_need = p2_valid & p2_needs_bank;
  assign p2_read_request = p2_need & !p3_hold;

  // P3 OPERAND SELECT
  // After its wait the edge one ahead is two ahead, so the operand comes from the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_node <= 10'd0;
      p3_first <= 1'b0;
      p3_wait <= 1'b0;
      p3_forward <= 1'b0;
      p3_sum <= 1'b0;
      p3_buffer <= 8'd0;
    end else if (p3_hold) begin
      p3_wait <= 1'b0;
      p3_forward <= 1'b1;
    end else begin
      p3_valid <= p2_valid & !p2_hold;
      if (p2_valid & !p2_hold) begin
        p3_node <= p2_node;
        p3_first <= p2_first;
        p3_wait <= p2_wait;
        p3_forward <= p2_forward;
        p3_sum <= p2_sum;
        p3_buffer <= p2_buffer;
      end
    end
  end

  // The operand is zero while the edge takes the sum of the edge two ahead at P4.
  logic p3_select;

  assign p3_select = !p3_first & !p3_forward;
  assign use_first = p3_first;
  assign use_sum = p3_select & p3_sum;
  assign use_buffer = p3_select & !p3_sum & (|p3_buffer);
  assign use_bank = p3_select & !p3_sum & !(|p3_buffer);
  assign p3_entry = p3_buffer;

  // P4 AND P5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_node <= 10'd0;
      p5_valid <= 1'b0;
      p5_node <= 10'd0;
    end else begin
      p4_valid <= p3_valid & !p3_hold;
      p4_node <= p3_node;
      p5_valid <= p4_valid;
      p5_node <= p4_node;
    end
  end

  // P6 DESTINATION
  // Decided one stage early to keep the bank request shallow. P0 stands in for the edge
  // that may enter P1 in the same cycle. P4 never holds the node of P5, since P3 waits.
  logic p5_keep;

  assign p5_keep = (|hit[5]) | same[0][5] | same[1][5] | same[2][5] | same[3][5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_node <= 10'd0;
      p6_keep <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p6_node <= p5_node;
      p6_keep <= p5_keep;
    end
  end

  assign p6_bank_request = p6_valid & !p6_keep & !p6_answered;
  assign p6_store = p6_valid & !p6_answered & !p6_granted;

  // DATAPATH ENABLES
  assign p1_load = pop;
  assign p2_load = p1_valid & !p2_hold;
  assign p3_load = p2_valid & !p2_hold;
  assign p4_load = p3_valid & !p3_hold;
  assign adder_en = p4_valid | p5_valid;

endmodule

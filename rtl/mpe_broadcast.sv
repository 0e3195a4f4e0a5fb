// Edge broadcast to the four partitions, with their credits and done counts.
module mpe_broadcast
  import mpe_pkg::*;
#(
  localparam int MESSAGE_BITS = 26 + 16 * FEATURES,
  localparam int SLICE_BITS = 16 * SLICE
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ready,          // count walk done
  input  logic                    pop,
  input  logic [MESSAGE_BITS-1:0] stage_data,
  input  logic                    count_send,
  input  logic                    count_first,
  input  logic                    count_drop,     // returns the credit of a dropped message
  output logic                    credit_ok,

  output logic [7:0]              next_tag,       // sequence number of the edge in the count stage
  output logic [7:0]              done_count [PARTITIONS],

  output logic                    edge_valid,
  output logic                    edge_first,
  output logic [NODE_BITS-1:0]    edge_node,
  output logic [15:0]             edge_coef,
  output logic [SLICE_BITS-1:0]   edge_feat [PARTITIONS],
  input  logic [PARTITIONS-1:0]   edge_credit,
  input  logic [PARTITIONS-1:0]   edge_done
);

  // BROADCAST REGISTER
  // Nothing sits between these flops and the partition pins, because the wire takes the cycle.
  // The payload loads on every message and only the valid bit waits for the count. Its load
  // enable has a flop of its own, so the wide fanout stays off the count stage's done path.
  logic load;

  always_ff @(posedge clk) begin
    load <= pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= count_send;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      edge_first <= count_first;
      edge_node <= stage_data[NODE_BITS-1:0];
      edge_coef <= stage_data[25:10];
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slice
    always_ff @(posedge clk) begin
      if (load) begin
        edge_feat[p] <= stage_data[26 + SLICE_BITS*p +: SLICE_BITS];
      end
    end
  end

  // SEQUENCE
  // The tag of an edge is the number of edges sent up to and including it, modulo 256.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 8'd1;
    end else if (count_send) begin
      next_tag <= next_tag + 8'd1;
    end
  end

  // PARTITION CREDITS AND DONE COUNTS
  // A credit is taken when the ingress pops, one cycle before the count stage decides to send,
  // and a dropped message gives it back. The counts stay at their reset values during the walk,
  // because a partition leaves reset later and may still pulse from before a short core reset.
  logic [PARTITIONS-1:0] credit_in;
  logic [PARTITIONS-1:0] done_in;
  logic [2:0]            credits [PARTITIONS];
  logic [2:0]            credits_next [PARTITIONS];
  logic [PARTITIONS-1:0] has_credit_next;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credits_next[p] = credits[p] + {2'b00, credit_in[p]} + {2'b00, count_drop} - {2'b00, pop};
      has_credit_next[p] = (credits_next[p] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      credit_in <= '0;
      done_in <= '0;
      credit_ok <= 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        credits[p] <= 3'(AGG_FIFO_DEPTH);
        done_count[p] <= '0;
      end
    end else begin
      credit_in <= edge_credit;
      done_in <= edge_done;
      credit_ok <= &has_credit_next;
      for (int p = 0; p < PARTITIONS; p++) begin
        credits[p] <= credits_next[p];
        done_count[p] <= done_count[p] + {7'd0, done_in[p]};
      end
    end
  end

  // CHECKS
  // Simulation only. The flag is set by the first reset, so a random start is not judged.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    logic [2:0] held;

    assign held = credits[p];

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) held <= 3'(AGG_FIFO_DEPTH))
      else $error("partition %0d returned more credits than it holds", p);
  end

endmodule

// Ready queue of completed nodes waiting for read-back.
module mpe_ready_queue
  import mpe_pkg::*;
#(
  localparam int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [NODE_BITS-1:0] push_node,
  input  logic [7:0]           push_tag,
  input  logic [7:0]           done_count [PARTITIONS],

  input  logic                 vec_free,
  output logic                 launch,
  output logic [NODE_BITS-1:0] launch_node,
  input  logic                 capture,         // head read back, leaves the queue

  input  logic                 pop,             // ingress head enters the count stage
  input  logic                 head_valid_next,
  input  logic [NODE_BITS-1:0] head_node_next,
  output logic                 queue_match,
  output logic                 queue_room
);

  localparam int COUNT_BITS = $clog2(ENTRIES) + 1;

  // ENTRIES
  logic [ENTRIES-1:0]    valid;
  logic [NODE_BITS-1:0]  node [ENTRIES];
  logic [7:0]            tag [ENTRIES];
  logic [PARTITIONS-1:0] written [ENTRIES];
  logic [ENTRIES-1:0]    head_select;     // one-hot
  logic [ENTRIES-1:0]    tail_select;     // one-hot
  logic [COUNT_BITS-1:0] count;
  logic                  launched;        // head read-back in flight

  logic [ENTRIES-1:0]    leave;
  logic [ENTRIES-1:0]    enter;

  assign leave = capture ? head_select : '0;
  assign enter = push ? tail_select : '0;

  // WRITTEN FLAGS
  // A flag is set once the partition's done count reaches the tag and stays set until the
  // read-back, so a node can wait any time in the queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (enter[i]) begin
        node[i] <= push_node;
        tag[i] <= push_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        written[i] <= '0;
      end
    end else begin
      valid <= (valid & ~leave) | enter;
      for (int i = 0; i < ENTRIES; i++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (enter[i]) begin
            written[i][p] <= 1'b0;
          end else if (valid[i] && (done_count[p] == tag[i])) begin
            written[i][p] <= 1'b1;
          end
        end
      end
    end
  end

  // HEAD AND TAIL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      tail_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      count <= '0;
      launched <= 1'b0;
    end else begin
      if (capture) begin
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      if (push) begin
        tail_select <= {tail_select[ENTRIES-2:0], tail_select[ENTRIES-1]};
      end
      count <= count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, capture};
      if (launch) begin
        launched <= 1'b1;
      end else if (capture) begin
        launched <= 1'b0;
      end
    end
  end

  // READ-BACK START
  logic [ENTRIES-1:0] complete;
  logic               head_complete;

  always_comb begin
    launch_node = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      complete[i] = valid[i] && (&written[i]);
      launch_node = launch_node | (node[i] & {NODE_BITS{head_select[i]}});
    end
  end

  assign head_complete = |(complete & head_select);
  assign launch = head_complete && !launched && vec_free;

  // INGRESS CHECKS
  // Both flags are formed for the next cycle from the next head node and the next queue, so
  // the ingress hold reads registers only. The push arrives late and selects at the end.
  logic [ENTRIES-1:0]    stay;
  logic [ENTRIES-1:0]    stay_match;
  logic                  push_match;
  logic [COUNT_BITS-1:0] count_kept;
  logic                  room_without_push;
  logic                  room_with_push;

  assign stay = valid & ~leave;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stay_match[i] = stay[i] && (node[i] == head_node_next);
    end
  end

  assign push_match = (push_node == head_node_next);

  // Room is needed for the head and for a message that enters the count stage now.
  assign count_kept = count - {{(COUNT_BITS-1){1'b0}}, capture};
  assign room_without_push = pop ? (count_kept <= COUNT_BITS'(ENTRIES - 2)) : (count_kept <= COUNT_BITS'(ENTRIES - 1));
  assign room_with_push = pop ? (count_kept <= COUNT_BITS'(ENTRIES - 3)) : (count_kept <= COUNT_BITS'(ENTRIES - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_match <= 1'b0;
      queue_room <= 1'b1;
    end else begin
      queue_match <= head_valid_next && ((|stay_match) || (push && push_match));
      queue_room <= push ? room_with_push : room_without_push;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || !(&valid))
    else $error("ready queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !capture || (launched && |(valid & head_select)))
    else $error("read-back capture without a request");

endmodule

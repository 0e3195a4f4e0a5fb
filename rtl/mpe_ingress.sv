// Input link: pin register, eight-entry message buffer, credits and head hold.
module mpe_ingress
  import mpe_pkg::*;
#(
  localparam int MESSAGE_BITS = 26 + 16 * FEATURES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [IN_WIDTH-1:0]   in_data,
  output logic                  in_credit,

  input  logic                  ready,          // count walk done
  input  logic                  queue_match,    // head node in the ready queue
  input  logic                  queue_room,     // room for the head and the count stage
  input  logic                  credit_ok,      // every partition holds a credit
  input  logic                  register_slot,  // count macros taken by a register access

  output logic                  pop,
  output logic [MESSAGE_BITS-1:0] stage_data,     // message popped last cycle
  output logic                  head_valid_next,
  output logic [NODE_BITS-1:0]  head_node_next
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);

  // PIN REGISTER
  logic                    pin_valid;
  logic [MESSAGE_BITS-1:0] pin_data;
  logic                    write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pin_data <= in_data[MESSAGE_BITS-1:0];
    end
  end

  // BUFFER
  logic [MESSAGE_BITS-1:0]  entry [INGRESS_DEPTH];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [INGRESS_DEPTH-1:0] read_select;       // one-hot read pointer
  logic [INGRESS_DEPTH-1:0] next_select;       // one-hot read pointer plus one
  logic [INGRESS_DEPTH-1:0] stage_select;      // entry popped last cycle
  logic [POINTER_BITS:0]    count;
  logic [POINTER_BITS:0]    count_next;
  logic                     full;
  logic                     head_valid;
  logic                     holds_one;         // exactly one entry

  // A message that finds all entries held came without a credit. It is dropped, because the
  // write pointer then points at the head, which may also be leaving for the count stage.
  assign full = (count == (POINTER_BITS+1)'(INGRESS_DEPTH));
  assign write = pin_valid && ready && !full;

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= pin_data;
    end
  end

  // A popped entry is read once more in the count stage. Its credit cannot bring a new message
  // into the entry before the end of that cycle, so the count stage carries no copy.
  always_comb begin
    stage_data = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      stage_data = stage_data | (entry[i] & {MESSAGE_BITS{stage_select[i]}});
    end
  end

  // HEAD NODE
  logic [NODE_BITS-1:0] head_node;
  logic [NODE_BITS-1:0] following_node;     // node behind the head
  logic [NODE_BITS-1:0] successor_node;     // head node after a pop

  always_comb begin
    following_node = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      following_node = following_node | (entry[i][NODE_BITS-1:0] & {NODE_BITS{next_select[i]}});
    end
  end

  assign successor_node = holds_one ? pin_data[NODE_BITS-1:0] : following_node;

  always_comb begin
    if (pop) begin
      head_node_next = successor_node;
    end else if (head_valid) begin
      head_node_next = head_node;
    end else begin
      head_node_next = pin_data[NODE_BITS-1:0];
    end
  end

  // HOLD
  // Every term is a register, so the pop is a few gates deep.
  logic count_match;   // head node is in the count stage

  assign pop = head_valid && ready && !count_match && !queue_match && queue_room && credit_ok && !register_slot;

  assign count_next = count + {{POINTER_BITS{1'b0}}, write} - {{POINTER_BITS{1'b0}}, pop};
  assign head_valid_next = (count_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= {{(INGRESS_DEPTH-1){1'b0}}, 1'b1};
      next_select <= {{(INGRESS_DEPTH-2){1'b0}}, 2'b10};
      stage_select <= '0;
      count <= '0;
      head_valid <= 1'b0;
      holds_one <= 1'b0;
      count_match <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      stage_select <= pop ? read_select : '0;
      if (pop) begin
        read_select <= {read_select[INGRESS_DEPTH-2:0], read_select[INGRESS_DEPTH-1]};
        next_select <= {next_select[INGRESS_DEPTH-2:0], next_select[INGRESS_DEPTH-1]};
      end
      count <= count_next;
      head_valid <= head_valid_next;
      holds_one <= (count_next == 1);
      count_match <= pop && (successor_node == head_node);
    end
  end

  always_ff @(posedge clk) begin
    head_node <= head_node_next;
  end

  // CREDITS
  // Eight credits are owed after the walk, and every pop adds one. A pop that finds nothing owed
  // sends its credit at once, so the loop keeps its three cycles in the tile.
  logic [POINTER_BITS:0] owed;
  logic                  credit_next;

  assign credit_next = ready && (pop || (owed != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= (POINTER_BITS+1)'(INGRESS_DEPTH);
      in_credit <= 1'b0;
    end else begin
      owed <= owed + {{POINTER_BITS{1'b0}}, pop} - {{POINTER_BITS{1'b0}}, credit_next};
      in_credit <= credit_next;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count <= (POINTER_BITS+1)'(INGRESS_DEPTH))
    else $error("ingress entry count %0d out of range", count);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write && pop && read_select[write_pointer]))
    else $error("ingress entry overwritten as it leaves for the count stage");

endmodule

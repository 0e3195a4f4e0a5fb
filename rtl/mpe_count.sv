// Edge counting: expected and arrived counts per node, walk, done and first.
module mpe_count
  import mpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pop,
  input  logic                 head_valid_next,
  input  logic [NODE_BITS-1:0] head_node_next,
  output logic                 register_slot,

  output logic [NODE_BITS-1:0] count_node,
  output logic                 count_send,     // broadcast it
  output logic                 count_first,
  output logic                 count_done,     // last edge of its node

  input  logic                 cnt_req,
  input  logic                 cnt_we,
  input  logic [NODE_BITS-1:0] cnt_node,
  input  logic [15:0]          cnt_wdata,
  output logic                 cnt_ack,
  output logic [31:0]          cnt_rdata,
  output logic                 cnt_ready,
  output logic                 cnt_drop
);

  localparam int MACROS = 4;
  localparam int ROWS = 128;

  // Node n sits in macro n[1:0], row n[9:3], half n[2]. A half holds the expected count in
  // [15:0] and the arrived count in [31:16].
  function automatic logic [MACROS-1:0] macro_select(input logic [1:0] macro);
    macro_select = MACROS'(1) << macro;
  endfunction

  // WALK
  logic       ready;
  logic       walking;
  logic [6:0] walk_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_row <= '0;
      ready <= 1'b0;
    end else begin
      if (walking) begin
        walk_row <= walk_row + 1'b1;
      end
      if (walk_row == 7'(ROWS - 1)) begin
        walking <= 1'b0;
      end
      ready <= !walking;
    end
  end

  assign cnt_ready = ready;

  // REGISTER ACCESS
  // An access holds its request until acknowledged and then drops it, so a new access starts
  // only after the request has been seen low.
  logic busy;
  logic slot_next;
  logic acknowledged;

  assign slot_next = ready && cnt_req && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      if (slot_next) begin
        busy <= 1'b1;
      end else if (acknowledged && !cnt_req) begin
        busy <= 1'b0;
      end
      if (slot_next) begin
        acknowledged <= 1'b0;
      end else if (cnt_ack) begin
        acknowledged <= 1'b1;
      end
    end
  end

  // READ STAGE
  // The read address comes straight from this register: the node that enters the count stage
  // at the end of the cycle, which is the ingress head unless a register access takes the slot.
  logic [NODE_BITS-1:0] read_node;
  logic [MACROS-1:0]    read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_slot <= 1'b0;
      read_enable <= '0;
    end else begin
      register_slot <= slot_next;
      if (slot_next) begin
        read_enable <= macro_select(cnt_node[1:0]);
      end else if (head_valid_next) begin
        read_enable <= macro_select(head_node_next[1:0]);
      end else begin
        read_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_node <= slot_next ? cnt_node : head_node_next;
  end

  // WRITE STAGE REGISTERS
  logic [MACROS-1:0]    write_enable;
  logic [NODE_BITS-1:0] write_node;
  logic [3:0]           write_fields;       // {arrived 1, expected 1, arrived 0, expected 0}
  logic [15:0]          write_arrived;
  logic [15:0]          write_expected;
  logic                 write_has_arrived;  // message write, forwarded
  logic                 write_has_expected; // register write, forwarded

  logic [15:0]          older_arrived;
  logic [15:0]          older_expected;
  logic                 older_has_arrived;
  logic                 older_has_expected;

  // COUNT STAGE REGISTERS
  logic                 stage_message;
  logic                 stage_access;
  logic                 stage_write;
  logic [15:0]          stage_wdata;
  logic [NODE_BITS-1:0] stage_node;
  logic [2*MACROS-1:0]  stage_field;        // one-hot {half, macro}
  logic                 stage_near;         // same node as the write stage
  logic                 stage_far;          // same node as the older write

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_message <= 1'b0;
      stage_access <= 1'b0;
    end else begin
      stage_message <= pop;
      stage_access <= register_slot;
    end
  end

  always_ff @(posedge clk) begin
    stage_node <= read_node;
    stage_field <= (2*MACROS)'(1) << read_node[2:0];
    stage_near <= (read_node == stage_node);
    stage_far <= (read_node == write_node);
    if (register_slot) begin
      stage_write <= cnt_we;
      stage_wdata <= cnt_wdata;
    end
  end

  // MACROS
  logic [63:0] read_data [MACROS];
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {write_arrived, write_expected, write_arrived, write_expected};
  assign write_mask = {{16{write_fields[3]}}, {16{write_fields[2]}}, {16{write_fields[1]}}, {16{write_fields[0]}}};

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    mpe_count_ram u_ram (
      .clk   (clk),
      .ren   (read_enable[m]),
      .raddr (read_node[9:3]),
      .rdata (read_data[m]),
      .wen   (write_enable[m]),
      .waddr (write_node[9:3]),
      .wdata (write_data),
      .wmask (write_mask)
    );
  end

  // COUNT STAGE
  // The read of this cycle's node was started last cycle, while the write stage and the older
  // write were still ahead of it, so both are forwarded by field.
  logic [31:0] stored;
  logic        near_arrived;
  logic        far_arrived;
  logic        near_expected;
  logic        far_expected;
  logic [15:0] arrived;
  logic [15:0] expected;
  logic [15:0] arrived_next;
  logic        first;
  logic        drop;
  logic        done;

  always_comb begin
    stored = '0;
    for (int m = 0; m < MACROS; m++) begin
      stored = stored | (read_data[m][31:0] & {32{stage_field[m]}});
      stored = stored | (read_data[m][63:32] & {32{stage_field[MACROS+m]}});
    end
  end

  assign near_arrived = stage_near && write_has_arrived;
  assign far_arrived = stage_far && older_has_arrived;
  assign near_expected = stage_near && write_has_expected;
  assign far_expected = stage_far && older_has_expected;

  always_comb begin
    if (near_arrived) begin
      arrived = write_arrived;
    end else if (far_arrived) begin
      arrived = older_arrived;
    end else begin
      arrived = stored[31:16];
    end
  end

  always_comb begin
    if (near_expected) begin
      expected = write_expected;
    end else if (far_expected) begin
      expected = older_expected;
    end else begin
      expected = stored[15:0];
    end
  end

  assign first = (arrived == 16'd0);
  assign drop = (expected == 16'd0);
  assign done = ({1'b0, arrived} + 17'd1 >= {1'b0, expected});

  // A dropped message writes its arrived count back unchanged, so the write enable does not wait
  // for the expected count.
  always_comb begin
    if (drop) begin
      arrived_next = arrived;
    end else if (done) begin
      arrived_next = 16'd0;
    end else begin
      arrived_next = arrived + 16'd1;
    end
  end

  assign count_node = stage_node;
  assign count_send = stage_message && !drop;
  assign count_first = first;
  assign count_done = stage_message && !drop && done;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_fields <= '0;
      write_has_arrived <= 1'b0;
      write_has_expected <= 1'b0;
      older_has_arrived <= 1'b0;
      older_has_expected <= 1'b0;
    end else begin
      if (walking) begin
        write_enable <= '1;
        write_fields <= 4'b1010;
      end else if (stage_message) begin
        write_enable <= macro_select(stage_node[1:0]);
        write_fields <= stage_node[2] ? 4'b1000 : 4'b0010;
      end else if (stage_access && stage_write) begin
        write_enable <= macro_select(stage_node[1:0]);
        write_fields <= stage_node[2] ? 4'b0100 : 4'b0001;
      end else begin
        write_enable <= '0;
        write_fields <= '0;
      end
      write_has_arrived <= stage_message && !walking;
      write_has_expected <= stage_access && stage_write && !walking;
      older_has_arrived <= write_has_arrived;
      older_has_expected <= write_has_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (walking) begin
      write_node <= {walk_row, 3'b000};
      write_arrived <= 16'd0;
    end else begin
      write_node <= stage_node;
      write_arrived <= arrived_next;
    end
    write_expected <= stage_wdata;
    older_arrived <= write_arrived;
    older_expected <= write_expected;
  end

  // REGISTER ACCESS RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ack <= 1'b0;
      cnt_drop <= 1'b0;
    end else begin
      cnt_ack <= stage_access;
      cnt_drop <= stage_message && drop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_access) begin
      cnt_rdata <= {arrived, expected};
    end
  end

endmodule

module count_miter
  import mpe_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 pop,
  input logic                 head_valid_next,
  input logic [NODE_BITS-1:0] head_node_next,
  input logic                 cnt_req,
  input logic                 cnt_we,
  input logic [NODE_BITS-1:0] cnt_node,
  input logic [15:0]          cnt_wdata
);

  // COUNT UNITS
  logic                 gold_register_slot;
  logic                 gate_register_slot;
  logic [NODE_BITS-1:0] gold_count_node;
  logic [NODE_BITS-1:0] gate_count_node;
  logic                 gold_count_send;
  logic                 gate_count_send;
  logic                 gold_count_first;
  logic                 gate_count_first;
  logic                 gold_count_done;
  logic                 gate_count_done;
  logic                 gold_cnt_ack;
  logic                 gate_cnt_ack;
  logic [31:0]          gold_cnt_rdata;
  logic [31:0]          gate_cnt_rdata;
  logic                 gold_cnt_ready;
  logic                 gate_cnt_ready;
  logic                 gold_cnt_drop;
  logic                 gate_cnt_drop;

  mpe_count gold (
    .clk, .rst_n, .pop, .head_valid_next, .head_node_next,
    .register_slot (gold_register_slot),
    .count_node (gold_count_node), .count_send (gold_count_send), .count_first (gold_count_first),
    .count_done (gold_count_done),
    .cnt_req, .cnt_we, .cnt_node, .cnt_wdata,
    .cnt_ack (gold_cnt_ack), .cnt_rdata (gold_cnt_rdata), .cnt_ready (gold_cnt_ready),
    .cnt_drop (gold_cnt_drop)
  );

  mpe_count_mutant gate (
    .clk, .rst_n, .pop, .head_valid_next, .head_node_next,
    .register_slot (gate_register_slot),
    .count_node (gate_count_node), .count_send (gate_count_send), .count_first (gate_count_first),
    .count_done (gate_count_done),
    .cnt_req, .cnt_we, .cnt_node, .cnt_wdata,
    .cnt_ack (gate_cnt_ack), .cnt_rdata (gate_cnt_rdata), .cnt_ready (gate_cnt_ready),
    .cnt_drop (gate_cnt_drop)
  );

  // POP
  // A pop follows a cycle with a head, and never comes in the walk or in a register slot, so
  // the popped node was read at the edge that starts the count stage (count_contract.sv).
  logic head_seen;

  always_ff @(posedge clk) begin
    head_seen <= head_valid_next;
  end

  always_comb begin
    if (pop) begin
      assume (gold_cnt_ready && !gold_register_slot && head_seen);
    end
  end

  // START
  // Both copies power up alike.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (gold.ready == gate.ready);
      assume (gold.walking == gate.walking);
      assume (gold.walk_row == gate.walk_row);
      assume (gold.busy == gate.busy);
      assume (gold.acknowledged == gate.acknowledged);
      assume (gold.register_slot == gate.register_slot);
      assume (gold.read_enable == gate.read_enable);
      assume (gold.read_node == gate.read_node);
      assume (gold.write_enable == gate.write_enable);
      assume (gold.write_node == gate.write_node);
      assume (gold.write_fields == gate.write_fields);
      assume (gold.write_arrived == gate.write_arrived);
      assume (gold.write_expected == gate.write_expected);
      assume (gold.write_has_arrived == gate.write_has_arrived);
      assume (gold.write_has_expected == gate.write_has_expected);
      assume (gold.older_arrived == gate.older_arrived);
      assume (gold.older_expected == gate.older_expected);
      assume (gold.older_has_arrived == gate.older_has_arrived);
      assume (gold.older_has_expected == gate.older_has_expected);
      assume (gold.stage_message == gate.stage_message);
      assume (gold.stage_access == gate.stage_access);
      assume (gold.stage_write == gate.stage_write);
      assume (gold.stage_wdata == gate.stage_wdata);
      assume (gold.stage_node == gate.stage_node);
      assume (gold.stage_field == gate.stage_field);
      assume (gold.stage_near == gate.stage_near);
      assume (gold.stage_far == gate.stage_far);
      assume (gold.cnt_ack == gate.cnt_ack);
      assume (gold.cnt_drop == gate.cnt_drop);
      assume (gold.cnt_rdata == gate.cnt_rdata);
    end
  end

  // MACRO READ DATA
  // The macros are cut, so their read data is free. While both copies drive the same pins,
  // macros 0, 2 and 3 return the same data, and macro 1 of the mutant differs only as
  // count_ram_miter.sv proves: in the written field of a read that met a write to its row.
  logic        pins_alike = 1'b1;
  logic        read_wen = 1'b0;
  logic [6:0]  read_row;
  logic [6:0]  read_waddr;
  logic [63:0] read_wdata;
  logic [63:0] read_wmask;

  always_ff @(posedge clk) begin
    if (gold.read_enable != gate.read_enable || gold.write_enable != gate.write_enable) begin
      pins_alike <= 1'b0;
    end
    if (gold.read_enable != 4'd0 && gold.read_node[9:3] != gate.read_node[9:3]) begin
      pins_alike <= 1'b0;
    end
    if (gold.write_enable != 4'd0 && (gold.write_node[9:3] != gate.write_node[9:3]
        || gold.write_mask != gate.write_mask
        || (gold.write_data & gold.write_mask) != (gate.write_data & gate.write_mask))) begin
      pins_alike <= 1'b0;
    end
    if (gold.read_enable[1]) begin
      read_row <= gold.read_node[9:3];
      read_wen <= gold.write_enable[1];
      read_waddr <= gold.write_node[9:3];
      read_wdata <= gold.write_data;
      read_wmask <= gold.write_mask;
    end
  end

  always_comb begin
    if (pins_alike) begin
      assume (gate.read_data[0] == gold.read_data[0]);
      assume (gate.read_data[2] == gold.read_data[2]);
      assume (gate.read_data[3] == gold.read_data[3]);
      if (read_wen && read_waddr == read_row) begin
        assume (gate.read_data[1] == ((gold.read_data[1] & ~read_wmask) | (read_wdata & read_wmask)));
      end else begin
        assume (gate.read_data[1] == gold.read_data[1]);
      end
    end
  end

  // OUTPUTS
  // The broadcast takes count_first only for a message in the count stage.
  always_comb begin
    assert (gold_register_slot == gate_register_slot);
    assert (gold_count_node == gate_count_node);
    assert (gold_count_send == gate_count_send);
    assert (gold_count_done == gate_count_done);
    assert (gold_cnt_ack == gate_cnt_ack);
    assert (gold_cnt_rdata == gate_cnt_rdata);
    assert (gold_cnt_ready == gate_cnt_ready);
    assert (gold_cnt_drop == gate_cnt_drop);
    if (gold.stage_message) begin
      assert (gold_count_first == gate_count_first);
    end
  end

  // INVARIANTS
  always_comb begin
    assert (pins_alike);
    assert (gold.ready == gate.ready);
    assert (gold.walking == gate.walking);
    assert (gold.walk_row == gate.walk_row);
    assert (gold.busy == gate.busy);
    assert (gold.acknowledged == gate.acknowledged);
    assert (gold.register_slot == gate.register_slot);
    assert (gold.read_enable == gate.read_enable);
    assert (gold.read_node == gate.read_node);
    assert (gold.write_enable == gate.write_enable);
    assert (gold.write_node == gate.write_node);
    assert (gold.write_fields == gate.write_fields);
    assert (gold.write_expected == gate.write_expected);
    assert (gold.write_has_arrived == gate.write_has_arrived);
    assert (gold.write_has_expected == gate.write_has_expected);
    assert (gold.older_expected == gate.older_expected);
    assert (gold.older_has_arrived == gate.older_has_arrived);
    assert (gold.older_has_expected == gate.older_has_expected);
    assert (gold.stage_message == gate.stage_message);
    assert (gold.stage_access == gate.stage_access);
    assert (gold.stage_write == gate.stage_write);
    assert (gold.stage_wdata == gate.stage_wdata);
    assert (gold.stage_node == gate.stage_node);
    assert (gold.stage_field == gate.stage_field);
    assert (gold.stage_near == gate.stage_near);
    assert (gold.stage_far == gate.stage_far);
    assert (gold.cnt_ack == gate.cnt_ack);
    assert (gold.cnt_drop == gate.cnt_drop);
    assert (gold.cnt_rdata == gate.cnt_rdata);
    if (gold.write_fields[3] || gold.write_fields[1]) begin
      assert (gold.write_arrived == gate.write_arrived);
    end
    if (gold.older_has_arrived) begin
      assert (gold.older_arrived == gate.older_arrived);
    end
    if (started) begin
      assert (!gold.ready || !gold.walking);
    end
  end

endmodule

module bank_miter (
  input logic              clk,
  input logic              rb1_valid,
  input logic [9:0]        rb1_node,
  input logic              rb2_deferred,
  input logic [9:0]        rb2_node,
  input logic              p2_need,
  input logic              p2_read_request,
  input logic [9:0]        p2_node,
  input logic              p6_bank_request,
  input logic [9:0]        p6_node,
  input logic [127:0]      p6_sum,
  input logic [3:0]        writeback_valid,
  input logic [3:0][7:0]   writeback_row,
  input logic [3:0][127:0] writeback_word
);

  // ARBITERS
  logic              gold_rb1_deferred;
  logic              gate_rb1_deferred;
  logic              gold_p2_blocked;
  logic              gate_p2_blocked;
  logic              gold_p6_granted;
  logic              gate_p6_granted;
  logic [3:0]        gold_writeback_go;
  logic [3:0]        gate_writeback_go;
  logic [3:0]        gold_bank_read;
  logic [3:0]        gate_bank_read;
  logic [3:0]        gold_ce;
  logic [3:0]        gate_ce;
  logic [3:0]        gold_we;
  logic [3:0]        gate_we;
  logic [3:0][7:0]   gold_addr;
  logic [3:0][7:0]   gate_addr;
  logic [3:0][127:0] gold_wdata;
  logic [3:0][127:0] gate_wdata;

  mpe_agg_arbiter gold (
    .rb1_valid, .rb1_node, .rb1_deferred (gold_rb1_deferred), .rb2_deferred, .rb2_node,
    .p2_need, .p2_read_request, .p2_node, .p2_blocked (gold_p2_blocked),
    .p6_bank_request, .p6_node, .p6_sum, .p6_granted (gold_p6_granted),
    .writeback_valid, .writeback_row, .writeback_word, .writeback_go (gold_writeback_go),
    .bank_read (gold_bank_read),
    .bank_ce (gold_ce), .bank_we (gold_we), .bank_addr (gold_addr), .bank_wdata (gold_wdata)
  );

  mpe_agg_arbiter_mutant gate (
    .rb1_valid, .rb1_node, .rb1_deferred (gate_rb1_deferred), .rb2_deferred, .rb2_node,
    .p2_need, .p2_read_request, .p2_node, .p2_blocked (gate_p2_blocked),
    .p6_bank_request, .p6_node, .p6_sum, .p6_granted (gate_p6_granted),
    .writeback_valid, .writeback_row, .writeback_word, .writeback_go (gate_writeback_go),
    .bank_read (gate_bank_read),
    .bank_ce (gate_ce), .bank_we (gate_we), .bank_addr (gate_addr), .bank_wdata (gate_wdata)
  );

  // WATCHED ROW
  // Any one row, fixed for the run, so one invariant covers every row of every bank.
  logic [9:0] watch_node;
  logic [7:0] watch;

  free_node u_watch (
    .node (watch_node)
  );

  assign watch = watch_node[9:2];

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // LAST READ
  // Row and cycle of the original's last read of each bank.
  logic [3:0]      read_seen = 4'd0;
  logic [3:0]      read_last = 4'd0;
  logic [3:0][7:0] read_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_last[b] <= gold_ce[b] & !gold_we[b];
      if (gold_ce[b] && !gold_we[b]) begin
        read_seen[b] <= 1'b1;
        read_row[b] <= gold_addr[b];
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [127:0] gold_rdata;
    logic [127:0] gate_rdata;

    mpe_bank_ram gold_ram (
      .clk, .ce (gold_ce[b]), .we (gold_we[b]), .addr (gold_addr[b]), .wdata (gold_wdata[b]),
      .rdata (gold_rdata)
    );

    mpe_bank_ram gate_ram (
      .clk, .ce (gate_ce[b]), .we (gate_we[b]), .addr (gate_addr[b]), .wdata (gate_wdata[b]),
      .rdata (gate_rdata)
    );

    always_comb begin
      if (!started) begin
        assume (gold_rdata == gate_rdata);
        assume (gold_ram.u_ram.memory[watch] == gate_ram.u_ram.memory[watch]);
      end
    end

    // READ DATA
    // Bank 0 of the mutant reads on every idle cycle, so its data matches only in the cycle
    // after a read that the original makes too. The other banks match until their next read.
    always_comb begin
      if (b == 0) begin
        if (read_last[b] && read_row[b] == watch) begin
          assert (gate_rdata == gold_rdata);
        end
      end else if (!read_seen[b] || read_row[b] == watch) begin
        assert (gate_rdata == gold_rdata);
      end
    end

    // INVARIANT
    always_comb begin
      assert (gate_ram.u_ram.memory[watch] == gold_ram.u_ram.memory[watch]);
    end
  end

  // ARBITER OUTPUTS
  // The mutant may enable bank 0 where the original does not, but never to write.
  always_comb begin
    assert (gate_rb1_deferred == gold_rb1_deferred);
    assert (gate_p2_blocked == gold_p2_blocked);
    assert (gate_p6_granted == gold_p6_granted);
    assert (gate_writeback_go == gold_writeback_go);
    assert (gate_bank_read == gold_bank_read);
    assert (gate_we == gold_we);
    assert (gate_ce[3:1] == gold_ce[3:1]);
    assert (gate_ce[0] || !gold_ce[0]);
    for (int b = 0; b < 4; b++) begin
      if (gold_ce[b]) begin
        assert (gate_addr[b] == gold_addr[b]);
      end
      if (gold_ce[b] && gold_we[b]) begin
        assert (gate_wdata[b] == gold_wdata[b]);
      end
    end
  end

endmodule

// Bank arbitration: second-cycle read-back, P2 edge read, first-cycle read-back, P6 write, then buffer write-back.
module mpe_agg_arbiter (
  // read-back read, first and second window cycle
  input  logic              rb1_valid,
  input  logic [9:0]        rb1_node,
  output logic              rb1_deferred,
  input  logic              rb2_deferred,
  input  logic [9:0]        rb2_node,

  // P2 edge read
  input  logic              p2_need,
  input  logic              p2_read_request,
  input  logic [9:0]        p2_node,
  output logic              p2_blocked,

  // P6 write
  input  logic              p6_bank_request,
  input  logic [9:0]        p6_node,
  input  logic [127:0]      p6_sum,
  output logic              p6_granted,

  // buffer write-back
  input  logic [3:0]        writeback_valid,
  input  logic [3:0][7:0]   writeback_row,
  input  logic [3:0][127:0] writeback_word,
  output logic [3:0]        writeback_go,
  output logic [3:0]        bank_read,      // a read takes the bank

  // bank ports
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][127:0] bank_wdata
);

  logic [3:0] rb_late;
  logic [3:0] rb_first;
  logic [3:0] p2_want;
  logic [3:0] rb_early;
  logic [3:0] rb_take;
  logic [3:0] p2_read;
  logic [3:0] p6_write;

  // GRANTS
  // A read-back reads its bank in its first cycle unless the P2 edge read wants that bank, and
  // then in its second cycle, where it wins unconditionally. Only the second cycle holds P2.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rb_late[b] = rb2_deferred & (rb2_node[1:0] == 2'(b));
      rb_first[b] = rb1_valid & (rb1_node[1:0] == 2'(b));
      p2_want[b] = p2_read_request & (p2_node[1:0] == 2'(b));
      p2_read[b] = p2_want[b] & !rb_late[b];
      rb_early[b] = rb_first[b] & !rb_late[b] & !p2_want[b];
      rb_take[b] = rb_late[b] | rb_early[b];
      p6_write[b] = p6_bank_request & (p6_node[1:0] == 2'(b)) & !rb_take[b] & !p2_read[b];
      writeback_go[b] = writeback_valid[b] & !rb_take[b] & !p2_read[b] & !p6_write[b];
    end
  end

  // A bank that any read asks for goes to one of the reads, so this needs no grant.
  assign bank_read = rb_late | rb_first | p2_want;

  assign rb1_deferred = rb1_valid & !(|rb_early);
  assign p2_blocked = p2_need & rb_late[p2_node[1:0]];
  assign p6_granted = |p6_write;

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = rb_take[b] | p2_read[b] | p6_write[b] | writeback_go[b];
      bank_we[b] = p6_write[b] | writeback_go[b];
      if (rb_late[b]) begin
        bank_addr[b] = rb2_node[9:2];
      end else if (rb_early[b]) begin
        bank_addr[b] = rb1_node[9:2];
      end else if (p2_read[b]) begin
        bank_addr[b] = p2_node[9:2];
      end else if (p6_write[b]) begin
        bank_addr[b] = p6_node[9:2];
      end else begin
        bank_addr[b] = writeback_row[b];
      end
      bank_wdata[b] = p6_write[b] ? p6_sum : writeback_word[b];
    end
  end

endmodule

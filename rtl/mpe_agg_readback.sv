// Read-back answer from P6, the combining buffer or the node's bank.
module mpe_agg_readback (
  input  logic              clk,
  input  logic              rst_n,

  // first window cycle: compares, bank read unless P2 takes the bank
  input  logic              rb1_valid,
  input  logic [9:0]        rb1_node,
  input  logic              rb1_deferred,
  input  logic              p5_valid,
  input  logic [9:0]        p5_node,

  // second window cycle: capture, deferred bank read
  output logic              rb2_deferred,
  output logic [9:0]        rb2_node,
  output logic              p6_answered,
  input  logic [127:0]      p6_sum,
  input  logic              buffer_hit,
  input  logic [127:0]      buffer_word,
  input  logic [3:0][127:0] bank_rdata,

  // third cycle: answer to the output register
  output logic              answer_valid,
  output logic [127:0]      answer
);

  // SECOND CYCLE
  // A sum that reaches P6 in this cycle is answered from there and never stored.
  logic rb2_valid;
  logic rb2_p6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb2_valid <= 1'b0;
      rb2_deferred <= 1'b0;
      rb2_node <= 10'd0;
      rb2_p6 <= 1'b0;
    end else begin
      rb2_valid <= rb1_valid;
      rb2_deferred <= rb1_deferred;
      rb2_node <= rb1_node;
      rb2_p6 <= rb1_valid & p5_valid & (rb1_node == p5_node);
    end
  end

  assign p6_answered = rb2_p6;

  // CAPTURE
  // Bank data read in the first cycle is only held until the bank's next access, so it is
  // registered here with the P6 or buffer value.
  logic [127:0] found;
  logic         rb3_late;   // the answer is the bank data of the deferred read
  logic [1:0]   rb3_bank;
  logic [127:0] rb3_word;

  always_comb begin
    if (rb2_p6) begin
      found = p6_sum;
    end else if (buffer_hit) begin
      found = buffer_word;
    end else begin
      found = bank_rdata[rb2_node[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      rb3_late <= 1'b0;
      rb3_bank <= 2'd0;
    end else begin
      answer_valid <= rb2_valid;
      rb3_late <= rb2_deferred & !rb2_p6 & !buffer_hit;
      rb3_bank <= rb2_node[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rb2_valid) begin
      rb3_word <= found;
    end
  end

  // THIRD CYCLE
  assign answer = rb3_late ? bank_rdata[rb3_bank] : rb3_word;

endmodule

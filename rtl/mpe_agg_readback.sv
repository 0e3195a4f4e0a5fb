// Read-back answer from P6, the combining buffer or the node's bank.
module mpe_agg_readback (
  input  logic              clk,
  input  logic              rst_n,

  // request, first cycle (bank read)
  input  logic              rb1_valid,
  input  logic [9:0]        rb1_node,
  input  logic              p5_valid,
  input  logic [9:0]        p5_node,

  // request, second cycle (answer)
  output logic              rb2_valid,
  output logic              p6_answered,
  input  logic [127:0]      p6_sum,
  input  logic              buffer_hit,
  input  logic [127:0]      buffer_word,
  input  logic [3:0][127:0] bank_rdata,

  output logic [127:0]      answer
);

  // A sum that reaches P6 in the answer cycle is answered from there and never stored.
  logic [9:0] rb2_node;
  logic       rb2_p6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb2_valid <= 1'b0;
      rb2_node <= 10'd0;
      rb2_p6 <= 1'b0;
    end else begin
      rb2_valid <= rb1_valid;
      rb2_node <= rb1_node;
      rb2_p6 <= rb1_valid & p5_valid & (rb1_node == p5_node);
    end
  end

  assign p6_answered = rb2_p6;

  always_comb begin
    if (rb2_p6) begin
      answer = p6_sum;
    end else if (buffer_hit) begin
      answer = buffer_word;
    end else begin
      answer = bank_rdata[rb2_node[1:0]];
    end
  end

endmodule

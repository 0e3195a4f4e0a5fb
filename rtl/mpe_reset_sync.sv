// Two-stage reset synchronizer, bypassed by the pin in test mode.
module mpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion also takes two clocks, because no flop in the library has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

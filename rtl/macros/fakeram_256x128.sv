// Behavioural model of the fakeram_256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [127:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [127:0] memory [256];

  // A write replaces the word, and read data is held until the next read.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule

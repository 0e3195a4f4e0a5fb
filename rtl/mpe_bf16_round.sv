// FP32 to BF16 rounding to nearest even with flush to zero.
module mpe_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic       zero;
  logic       special;
  logic       round_up;
  logic [15:0] incremented;

  assign zero = (value[30:23] == 8'h00);
  assign special = (value[30:23] == 8'hFF);
  assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);

  // A carry out of the fraction steps the exponent, and from 0x7F7F it lands on infinity.
  assign incremented = value[31:16] + {15'd0, round_up};

  always_comb begin
    if (special && (value[22:0] != 23'd0)) begin
      rounded = 16'h7FC0;
    end else if (special) begin
      rounded = {value[31], 15'h7F80};
    end else if (zero) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = incremented;
    end
  end

endmodule

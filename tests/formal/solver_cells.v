module clock_phase (
  output reg phase,
  output reg first_step
);

  initial phase = 1'b1;
  initial first_step = 1'b1;

  // Read with read_verilog -formal, because read_slang has no global clock.
  always @($global_clock) begin
    phase <= !phase;
    first_step <= 1'b0;
  end

endmodule

module free_row (
  output [6:0] row
);

  (* anyconst *) reg [6:0] choice;

  assign row = choice;

endmodule

module free_node (
  output [9:0] node
);

  (* anyconst *) reg [9:0] choice;

  assign node = choice;

endmodule

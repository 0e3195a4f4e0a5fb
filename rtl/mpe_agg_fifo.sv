// Input edge FIFO: a head register and slots behind the pin register.
module mpe_agg_fifo #(
  parameter int WIDTH = 91,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [WIDTH-1:0]        slot [SLOTS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    stored_any;
  logic                    held;         // head register valid, never clear while slots hold edges
  logic [WIDTH-1:0]        held_word;

  assign stored_any = (stored != '0);

  // HEAD
  assign head_valid = held | in_valid;
  assign head_word = held ? held_word : in_word;

  // HEAD REGISTER
  logic             refill;
  logic [WIDTH-1:0] next_word;

  assign next_word = stored_any ? slot[read_pointer] : in_word;
  assign refill = held ? pop : (in_valid & !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (held) begin
      held <= !pop | stored_any | in_valid;
    end else begin
      held <= in_valid & !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      held_word <= next_word;
    end
  end

  // SLOTS
  // Every edge from the pin register is written to a slot, so that the wide write enables
  // never wait for the pop. A copy that moves on at once is dropped by advancing the read pointer.
  logic advance;

  assign advance = held ? (pop & (stored_any | in_valid)) : in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (advance) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(in_valid) - COUNT_BITS'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_pointer] <= in_word;
    end
  end

endmodule

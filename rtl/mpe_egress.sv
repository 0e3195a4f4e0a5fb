// Output link: two-node flit buffer and output credits.
module mpe_egress
  import mpe_pkg::*;
#(
  localparam int DEPTH = 8,
  localparam int CREDIT_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 flit_valid,
  input  logic [OUT_WIDTH-1:0] flit_data,
  output logic                 flit_ready,

  output logic                 out_valid,
  output logic [OUT_WIDTH-1:0] out_data,
  input  logic                 out_credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // CREDITS
  // The pin register runs from the first cycle after reset, so no early credit is lost.
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   has_credit;
  logic                   send;

  assign credits_next = credits + {{(CREDIT_BITS-1){1'b0}}, credit_in} - {{(CREDIT_BITS-1){1'b0}}, send};

  // BUFFER
  logic [OUT_WIDTH-1:0]  flit [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]      read_select;     // one-hot
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic                  nonempty;
  logic                  write;
  logic [OUT_WIDTH-1:0]  head;

  assign write = flit_valid && flit_ready;
  assign send = nonempty && has_credit;
  assign count_next = count + {{POINTER_BITS{1'b0}}, write} - {{POINTER_BITS{1'b0}}, send};

  always_ff @(posedge clk) begin
    if (write) begin
      flit[write_pointer] <= flit_data;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (flit[i] & {OUT_WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      has_credit <= 1'b0;
      write_pointer <= '0;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= '0;
      nonempty <= 1'b0;
      flit_ready <= 1'b0;
    end else begin
      credit_in <= out_credit;
      credits <= credits_next;
      has_credit <= (credits_next != '0);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      nonempty <= (count_next != '0);
      flit_ready <= (count_next < (POINTER_BITS+1)'(DEPTH));
    end
  end

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= head;
    end
  end

  // CHECKS
  // Simulation only. The flag is set by the first reset, so a random start is not judged.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(credit_in && (&credits)))
    else $error("output credit count overflow");

endmodule

// Read-back of a node's sums from the four partitions into the update engine.
module mpe_readback
  import mpe_pkg::*;
#(
  localparam int ANSWER_BITS = 32 * SLICE,
  localparam int RB_LATENCY = 4            // rb_valid at the partition pins to rb_data_valid
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready,          // count walk done

  input  logic                   launch,
  input  logic [NODE_BITS-1:0]   launch_node,
  output logic                   capture,

  output logic                   rb_valid,
  output logic [NODE_BITS-1:0]   rb_node,
  input  logic [PARTITIONS-1:0]  rb_data_valid,
  input  logic [ANSWER_BITS-1:0] rb_data [PARTITIONS],

  output logic                   vec_reserve,
  output logic                   vec_valid,
  output logic [NODE_BITS-1:0]   vec_node,
  output logic [32*FEATURES-1:0] vec_sums
);

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      rb_node <= launch_node;
    end
  end

  assign vec_reserve = rb_valid;

  // ANSWER TIMING
  logic [RB_LATENCY:1] pending;
  logic                answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[RB_LATENCY-1:1], rb_valid};
    end
  end

  assign answer = pending[RB_LATENCY];

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      vec_node <= rb_node;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_capture
    always_ff @(posedge clk) begin
      if (answer) begin
        vec_sums[ANSWER_BITS*p +: ANSWER_BITS] <= rb_data[p];
      end
    end
  end

  assign capture = vec_valid;

  // CHECKS
  // Simulation only. The flag is set by the first reset, so a random start is not judged.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The partitions leave reset a cycle after the top, so the check also waits for the walk.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || !ready) rb_data_valid == {PARTITIONS{answer}})
    else $error("read-back answer %b outside its cycle", rb_data_valid);

endmodule

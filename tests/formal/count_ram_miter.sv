module count_ram_miter (
  input logic        clk,
  input logic        ren_next,
  input logic [6:0]  raddr_next,
  input logic        wen_next,
  input logic [6:0]  waddr_next,
  input logic [63:0] wdata_next,
  input logic [63:0] wmask_next
);

  // CLOCK
  // Each solver step is half a cycle, and the clock starts high.
  logic phase;
  logic first_step;

  clock_phase u_phase (
    .phase,
    .first_step
  );

  always_comb begin
    assume (clk == phase);
  end

  // PINS
  // The count unit drives every pin of its macros from rising-edge flops.
  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  always_ff @(posedge clk) begin
    ren <= ren_next;
    raddr <= raddr_next;
    wen <= wen_next;
    waddr <= waddr_next;
    wdata <= wdata_next;
    wmask <= wmask_next;
  end

  // MACROS
  logic [63:0] gold_rdata;
  logic [63:0] gate_rdata;

  mpe_count_ram gold (
    .clk, .ren, .raddr, .rdata (gold_rdata), .wen, .waddr, .wdata, .wmask
  );

  mpe_count_ram_mutant #(.MACRO (1)) gate (
    .clk, .ren, .raddr, .rdata (gate_rdata), .wen, .waddr, .wdata, .wmask
  );

  // WATCHED ROW
  // Any one row, fixed for the run, so the proof covers every row without an invariant per row.
  logic [6:0] watch;

  free_row u_watch (
    .row (watch)
  );

  // LAST READ
  // Pins at the last read edge, with the write that shares it.
  logic        read_taken = 1'b0;
  logic [6:0]  read_row;
  logic        read_wen;
  logic [6:0]  read_waddr;
  logic [63:0] read_wdata;
  logic [63:0] read_wmask;

  always_ff @(posedge clk) begin
    if (ren) begin
      read_taken <= 1'b1;
      read_row <= raddr;
      read_wen <= wen;
      read_waddr <= waddr;
      read_wdata <= wdata;
      read_wmask <= wmask;
    end
  end

  // START
  always_comb begin
    if (first_step) begin
      assume (gold_rdata == gate_rdata);
      assume (gold.u_macro.mem[watch] == gate.u_macro.mem[watch]);
    end
  end

  // READ DATA
  // The mutant returns the new word where the original returns the old one, in the written
  // field of a read that meets a write to its row.
  always_comb begin
    if (!read_taken) begin
      assert (gate_rdata == gold_rdata);
    end else if (read_row == watch) begin
      if (read_wen && read_waddr == read_row) begin
        assert (gate_rdata == ((gold_rdata & ~read_wmask) | (read_wdata & read_wmask)));
      end else begin
        assert (gate_rdata == gold_rdata);
      end
    end
  end

  // INVARIANT
  // While the clock is low the mutant already holds the write of the next rising edge.
  always_comb begin
    if (!clk && wen && waddr == watch) begin
      assert (gate.u_macro.mem[watch] == ((gold.u_macro.mem[watch] & ~wmask) | (wdata & wmask)));
    end else begin
      assert (gate.u_macro.mem[watch] == gold.u_macro.mem[watch]);
    end
  end

endmodule

// Register port logic in the reg_clk domain.
module mpe_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,

  // pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side, held stable while core_req is high
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,   // clk level, synchronized here
  input  logic [31:0] core_rdata   // held by the core while core_done is high
);

  // PIN REGISTERS
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [31:0] data;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= reg_we;
    address <= reg_addr;
    data <= reg_wdata;
  end

  // DONE CROSSING
  logic done;

  mpe_sync u_sync_done (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (core_done),
    .q     (done)
  );

  // HANDSHAKE
  // An access that straddles a reset of this side ends in the core without a done, so a done
  // seen here always belongs to the current request.
  logic start;
  logic finish;
  logic release_ack;

  assign start = request && !core_req && !reg_ack;
  assign finish = core_req && done;
  assign release_ack = reg_ack && !request && !done;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      core_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        core_req <= 1'b1;
      end else if (finish) begin
        core_req <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      core_we <= write;
      core_addr <= address;
      core_wdata <= data;
    end
  end

  // Read data is taken only after the synchronized done, so it has been stable for two cycles.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule

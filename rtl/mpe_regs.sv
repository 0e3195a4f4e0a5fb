// Register block in the core clock domain.
module mpe_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n_core,

  // from the reg_clk side, held stable while core_req is high
  input  logic        core_req,
  input  logic        core_we,
  input  logic [11:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,

  // count macros
  output logic        cnt_req,
  output logic        cnt_we,
  output logic [9:0]  cnt_node,
  output logic [15:0] cnt_wdata,
  input  logic        cnt_ack,
  input  logic [31:0] cnt_rdata,
  input  logic        cnt_ready,
  input  logic        cnt_drop,

  // update engine
  output logic        wgt_req,
  output logic        wgt_we,
  output logic [6:0]  wgt_addr,
  output logic [63:0] wgt_wdata,
  input  logic        wgt_ack,
  input  logic [63:0] wgt_rdata,
  output logic        wgt_set
);

  // REQUEST CROSSING
  // The handshake with the reg_clk side (this synchronizer, core_done and core_rdata) lies outside
  // the core reset: an access that the core has performed keeps its done level and its read data
  // through a core reset until the request falls, so the acknowledge that the done level raises
  // always carries the data of that performance. The synchronizer follows core_req even in a
  // register reset, so a request level left high from before that reset is seen (stale, below).
  logic requested;

  mpe_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_req),
    .q     (requested)
  );

  // ACCESS CAPTURE
  // The address and data are taken only after the synchronized request is seen, and the
  // reg_clk side holds them from before its request until this side's done.
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COUNT,
    WEIGHT
  } state_t;

  state_t      state;
  logic        start;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  // After a register reset the request level may still be high from before it. It is ignored
  // until the request has been seen low, which the reset reg_clk side guarantees.
  logic stale;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stale <= 1'b0;
    end else if (!reg_rst_n_core) begin
      stale <= 1'b1;
    end else if (!requested) begin
      stale <= 1'b0;
    end
  end

  // A new access starts only once the done level of the one before has fallen, which follows the
  // fall of the request that the reg_clk side makes after taking the read data.
  assign start = (state == IDLE) && requested && !stale && reg_rst_n_core && !core_done;

  // The kind and address drive the count and weight requests, so they start known after a reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_we <= 1'b0;
      access_addr <= 12'd0;
    end else if (start) begin
      access_we <= core_we;
      access_addr <= core_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_wdata <= core_wdata;
    end
  end

  // DECODE
  logic select_ctrl;
  logic select_status;
  logic select_dropped;
  logic select_count;
  logic select_weight;
  logic weight_even_write;
  logic walk_wait;
  logic abandoned;

  assign select_ctrl = (access_addr == 12'h000);
  assign select_status = (access_addr == 12'h001);
  assign select_dropped = (access_addr == 12'h002);
  assign select_count = (access_addr[11:10] == 2'b01);
  assign select_weight = (access_addr[11:8] == 4'h8);
  assign weight_even_write = select_weight && access_we && !access_addr[0];

  // Count and weight accesses wait in DECODE for the count walk, while CTRL, STATUS and DROPPED
  // are served during it, so STATUS.READY can read 0.
  assign walk_wait = (select_count || select_weight) && !cnt_ready;

  // SEQUENCE
  // A started access completes unless a register reset drops it while it waits for the walk, or a
  // core reset ends it before it is performed; the request, still high, then starts it again after
  // the core reset. If its request fell meanwhile (a reset of the reg_clk side), it ends without
  // raising done, because a done left high would answer the next request.
  logic withdrawn;
  logic finished;

  assign finished = ((state == DECODE) && !walk_wait && !select_count && !(select_weight && !weight_even_write))
                 || ((state == COUNT) && cnt_ack)
                 || ((state == WEIGHT) && wgt_ack);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      withdrawn <= 1'b0;
    end else if (start) begin
      withdrawn <= 1'b0;
    end else if (!requested) begin
      withdrawn <= 1'b1;
    end
  end

  // A register reset drops an access that still waits for the walk, as if it had never started.
  assign abandoned = (state == DECODE) && walk_wait && (withdrawn || !requested || !reg_rst_n_core);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      cnt_req <= 1'b0;
      wgt_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (abandoned) begin
            state <= IDLE;
          end else if (select_count && !walk_wait) begin
            state <= COUNT;
            cnt_req <= 1'b1;
          end else if (select_weight && !weight_even_write && !walk_wait) begin
            state <= WEIGHT;
            wgt_req <= 1'b1;
          end
        end
        COUNT: begin
          if (cnt_ack) begin
            cnt_req <= 1'b0;
          end
        end
        WEIGHT: begin
          if (wgt_ack) begin
            wgt_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (finished) begin
        state <= IDLE;
      end
    end
  end

  // DONE LEVEL
  // Raised by a performed access whose request is still high, held until the request falls; only
  // the register reset, which also resets the reg_clk side, clears it early.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_core) begin
      core_done <= 1'b0;
    end else if (core_rst_n && finished && requested && !withdrawn) begin
      core_done <= 1'b1;
    end else if (!requested) begin
      core_done <= 1'b0;
    end
  end

  assign cnt_we = access_we;
  assign cnt_node = access_addr[9:0];
  assign cnt_wdata = access_wdata[15:0];

  // CONTROL AND STATUS
  // A drop in the cycle of a clearing write is counted after the clear.
  logic        clear_dropped;
  logic [15:0] dropped_base;
  logic [15:0] dropped;

  assign clear_dropped = (state == DECODE) && select_dropped && access_we;
  assign dropped_base = clear_dropped ? 16'd0 : dropped;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wgt_set <= 1'b0;
      dropped <= 16'd0;
    end else begin
      if ((state == DECODE) && select_ctrl && access_we) begin
        wgt_set <= access_wdata[0];
      end
      if (cnt_drop && (dropped_base != 16'hFFFF)) begin
        dropped <= dropped_base + 16'd1;
      end else begin
        dropped <= dropped_base;
      end
    end
  end

  // WEIGHT PAIRS
  // The macro has no write mask, so the even word waits here and the odd word writes the row.
  logic [31:0] held_even;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_even <= 32'd0;
    end else if ((state == DECODE) && weight_even_write && !walk_wait) begin
      held_even <= access_wdata;
    end
  end

  assign wgt_we = access_we;
  assign wgt_addr = access_addr[7:1];
  assign wgt_wdata = {access_wdata, held_even};

  // READ DATA
  // Written only by an access in progress, which starts after the done level of the one before has
  // fallen, so it is held from before core_done rises until the reg_clk side has taken it. The core
  // reset leaves it alone.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_core) begin
      core_rdata <= 32'd0;
    end else if (state == DECODE) begin
      if (access_we) begin
        core_rdata <= 32'd0;
      end else if (select_ctrl) begin
        core_rdata <= {31'd0, wgt_set};
      end else if (select_status) begin
        core_rdata <= {31'd0, cnt_ready};
      end else if (select_dropped) begin
        core_rdata <= {16'd0, dropped};
      end else begin
        core_rdata <= 32'd0;
      end
    end else if ((state == COUNT) && cnt_ack && !access_we) begin
      core_rdata <= cnt_rdata;
    end else if ((state == WEIGHT) && wgt_ack && !access_we) begin
      core_rdata <= access_addr[0] ? wgt_rdata[63:32] : wgt_rdata[31:0];
    end
  end

endmodule

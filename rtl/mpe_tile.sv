// Abovyan-MPE message-passing tile: four aggregation partitions and the top datapath.
module mpe_tile
  import mpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [IN_WIDTH-1:0]         in_data,
  output logic                        in_credit,

  output logic                        out_valid,
  output logic [OUT_WIDTH-1:0]        out_data,
  input  logic                        out_credit,

  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_TILE_CHAINS-1:0] scan_in,
  output logic [SCAN_TILE_CHAINS-1:0] scan_out
);

  localparam int MESSAGE_BITS = 26 + 16 * FEATURES;
  localparam int SLICE_BITS = 16 * SLICE;
  localparam int ANSWER_BITS = 32 * SLICE;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n_sync;
  logic reg_rst_n_core;

  mpe_reset_sync u_sync_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mpe_reset_sync u_sync_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  mpe_reset_sync u_sync_reg_reset_core (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_core)
  );

  // One register per partition, so each partition reset leaves the top from its own flop.
  logic [PARTITIONS-1:0] agg_rst_n;

  always_ff @(posedge clk) begin
    agg_rst_n <= {PARTITIONS{core_rst_n}};
  end

  // INGRESS
  logic                    pop;
  logic [MESSAGE_BITS-1:0] stage_data;
  logic                    head_valid_next;
  logic [NODE_BITS-1:0]    head_node_next;
  logic                    queue_match;
  logic                    queue_room;
  logic                    credit_ok;
  logic                    register_slot;
  logic                    count_ready;

  mpe_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .ready           (count_ready),
    .queue_match     (queue_match),
    .queue_room      (queue_room),
    .credit_ok       (credit_ok),
    .register_slot   (register_slot),
    .pop             (pop),
    .stage_data      (stage_data),
    .head_valid_next (head_valid_next),
    .head_node_next  (head_node_next)
  );

  // EDGE COUNTS
  logic [NODE_BITS-1:0] count_node;
  logic                 count_send;
  logic                 count_first;
  logic                 count_done;
  logic                 cnt_req;
  logic                 cnt_we;
  logic [NODE_BITS-1:0] cnt_node;
  logic [15:0]          cnt_wdata;
  logic                 cnt_ack;
  logic [31:0]          cnt_rdata;
  logic                 cnt_drop;

  mpe_count u_count (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pop             (pop),
    .head_valid_next (head_valid_next),
    .head_node_next  (head_node_next),
    .register_slot   (register_slot),
    .count_node      (count_node),
    .count_send      (count_send),
    .count_first     (count_first),
    .count_done      (count_done),
    .cnt_req         (cnt_req),
    .cnt_we          (cnt_we),
    .cnt_node        (cnt_node),
    .cnt_wdata       (cnt_wdata),
    .cnt_ack         (cnt_ack),
    .cnt_rdata       (cnt_rdata),
    .cnt_ready       (count_ready),
    .cnt_drop        (cnt_drop)
  );

  // BROADCAST
  logic [7:0]             next_tag;
  logic [7:0]             done_count [PARTITIONS];
  logic                   edge_valid;
  logic                   edge_first;
  logic [NODE_BITS-1:0]   edge_node;
  logic [15:0]            edge_coef;
  logic [SLICE_BITS-1:0]  edge_feat [PARTITIONS];
  logic [PARTITIONS-1:0]  edge_credit;
  logic [PARTITIONS-1:0]  edge_done;

  mpe_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready       (count_ready),
    .pop         (pop),
    .stage_data  (stage_data),
    .count_send  (count_send),
    .count_first (count_first),
    .count_drop  (cnt_drop),
    .credit_ok   (credit_ok),
    .next_tag    (next_tag),
    .done_count  (done_count),
    .edge_valid  (edge_valid),
    .edge_first  (edge_first),
    .edge_node   (edge_node),
    .edge_coef   (edge_coef),
    .edge_feat   (edge_feat),
    .edge_credit (edge_credit),
    .edge_done   (edge_done)
  );

  // READY QUEUE
  logic                 vec_free;
  logic                 launch;
  logic [NODE_BITS-1:0] launch_node;
  logic                 capture;

  mpe_ready_queue u_ready_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .push            (count_done),
    .push_node       (count_node),
    .push_tag        (next_tag),
    .done_count      (done_count),
    .vec_free        (vec_free),
    .launch          (launch),
    .launch_node     (launch_node),
    .capture         (capture),
    .pop             (pop),
    .head_valid_next (head_valid_next),
    .head_node_next  (head_node_next),
    .queue_match     (queue_match),
    .queue_room      (queue_room)
  );

  // READ-BACK
  logic                   rb_valid;
  logic [NODE_BITS-1:0]   rb_node;
  logic [PARTITIONS-1:0]  rb_data_valid;
  logic [ANSWER_BITS-1:0] rb_data [PARTITIONS];
  logic                   vec_reserve;
  logic                   vec_valid;
  logic [NODE_BITS-1:0]   vec_node;
  logic [32*FEATURES-1:0] vec_sums;

  mpe_readback u_readback (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ready         (count_ready),
    .launch        (launch),
    .launch_node   (launch_node),
    .capture       (capture),
    .rb_valid      (rb_valid),
    .rb_node       (rb_node),
    .rb_data_valid (rb_data_valid),
    .rb_data       (rb_data),
    .vec_reserve   (vec_reserve),
    .vec_valid     (vec_valid),
    .vec_node      (vec_node),
    .vec_sums      (vec_sums)
  );

  // PARTITIONS
  mpe_agg u_agg0 (
    .clk           (clk),
    .rst_n         (agg_rst_n[0]),
    .edge_valid    (edge_valid),
    .edge_first    (edge_first),
    .edge_node     (edge_node),
    .edge_coef     (edge_coef),
    .edge_feat     (edge_feat[0]),
    .edge_credit   (edge_credit[0]),
    .edge_done     (edge_done[0]),
    .rb_valid      (rb_valid),
    .rb_node       (rb_node),
    .rb_data_valid (rb_data_valid[0]),
    .rb_data       (rb_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  mpe_agg u_agg1 (
    .clk           (clk),
    .rst_n         (agg_rst_n[1]),
    .edge_valid    (edge_valid),
    .edge_first    (edge_first),
    .edge_node     (edge_node),
    .edge_coef     (edge_coef),
    .edge_feat     (edge_feat[1]),
    .edge_credit   (edge_credit[1]),
    .edge_done     (edge_done[1]),
    .rb_valid      (rb_valid),
    .rb_node       (rb_node),
    .rb_data_valid (rb_data_valid[1]),
    .rb_data       (rb_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mpe_agg u_agg2 (
    .clk           (clk),
    .rst_n         (agg_rst_n[2]),
    .edge_valid    (edge_valid),
    .edge_first    (edge_first),
    .edge_node     (edge_node),
    .edge_coef     (edge_coef),
    .edge_feat     (edge_feat[2]),
    .edge_credit   (edge_credit[2]),
    .edge_done     (edge_done[2]),
    .rb_valid      (rb_valid),
    .rb_node       (rb_node),
    .rb_data_valid (rb_data_valid[2]),
    .rb_data       (rb_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mpe_agg u_agg3 (
    .clk           (clk),
    .rst_n         (agg_rst_n[3]),
    .edge_valid    (edge_valid),
    .edge_first    (edge_first),
    .edge_node     (edge_node),
    .edge_coef     (edge_coef),
    .edge_feat     (edge_feat[3]),
    .edge_credit   (edge_credit[3]),
    .edge_done     (edge_done[3]),
    .rb_valid      (rb_valid),
    .rb_node       (rb_node),
    .rb_data_valid (rb_data_valid[3]),
    .rb_data       (rb_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // NODE UPDATE
  logic                 flit_valid;
  logic [OUT_WIDTH-1:0] flit_data;
  logic                 flit_ready;
  logic                 wgt_req;
  logic                 wgt_we;
  logic [6:0]           wgt_addr;
  logic [63:0]          wgt_wdata;
  logic                 wgt_ack;
  logic [63:0]          wgt_rdata;
  logic                 wgt_set;

  mpe_update u_update (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .vec_free    (vec_free),
    .vec_reserve (vec_reserve),
    .vec_valid   (vec_valid),
    .vec_node    (vec_node),
    .vec_sums    (vec_sums),
    .flit_valid  (flit_valid),
    .flit_data   (flit_data),
    .flit_ready  (flit_ready),
    .wgt_set     (wgt_set),
    .wgt_req     (wgt_req),
    .wgt_we      (wgt_we),
    .wgt_addr    (wgt_addr),
    .wgt_wdata   (wgt_wdata),
    .wgt_ack     (wgt_ack),
    .wgt_rdata   (wgt_rdata)
  );

  // EGRESS
  mpe_egress u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .flit_ready (flit_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  mpe_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata)
  );

  mpe_regs u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n_core (reg_rst_n_core),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .cnt_req        (cnt_req),
    .cnt_we         (cnt_we),
    .cnt_node       (cnt_node),
    .cnt_wdata      (cnt_wdata),
    .cnt_ack        (cnt_ack),
    .cnt_rdata      (cnt_rdata),
    .cnt_ready      (count_ready),
    .cnt_drop       (cnt_drop),
    .wgt_req        (wgt_req),
    .wgt_we         (wgt_we),
    .wgt_addr       (wgt_addr),
    .wgt_wdata      (wgt_wdata),
    .wgt_ack        (wgt_ack),
    .wgt_rdata      (wgt_rdata),
    .wgt_set        (wgt_set)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_TILE_CHAINS-1:PARTITIONS*SCAN_AGG_CHAINS] = '0;

endmodule

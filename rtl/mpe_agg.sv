// Aggregation partition: scales edge features and accumulates them per node in four banks.
module mpe_agg
  import mpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // edge link
  input  logic                       edge_valid,
  input  logic                       edge_first,
  input  logic [9:0]                 edge_node,
  input  logic [15:0]                edge_coef,
  input  logic [63:0]                edge_feat,
  output logic                       edge_credit,
  output logic                       edge_done,

  // read-back
  input  logic                       rb_valid,
  input  logic [9:0]                 rb_node,
  output logic                       rb_data_valid,
  output logic [127:0]               rb_data,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_AGG_CHAINS-1:0] scan_in,
  output logic [SCAN_AGG_CHAINS-1:0] scan_out
);

  localparam int EDGE_BITS = 1 + 10 + 16 + 64;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT PINS
  // The link valids take the pin reset, so that an edge or request in the first cycle
  // after reset is kept while the rest of the partition leaves reset.
  logic         reset_n;
  logic         in_valid;
  logic         in_first;
  logic [9:0]   in_node;
  logic [15:0]  in_coef;
  logic [63:0]  in_feat;
  logic         rb1_valid;
  logic [9:0]   rb1_node;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rb1_valid <= 1'b0;
    end else begin
      in_valid <= edge_valid;
      rb1_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= edge_first;
    in_node <= edge_node;
    in_coef <= edge_coef;
    in_feat <= edge_feat;
    rb1_node <= rb_node;
  end

  // P0 INPUT FIFO
  logic                 head_valid;
  logic [EDGE_BITS-1:0] head_word;
  logic                 head_first;
  logic [9:0]           head_node;
  logic [15:0]          head_coef;
  logic [63:0]          head_feat;
  logic                 pop;

  mpe_agg_fifo #(
    .WIDTH (EDGE_BITS),
    .DEPTH (AGG_FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (in_valid),
    .in_word    ({in_first, in_node, in_coef, in_feat}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_word  (head_word)
  );

  assign {head_first, head_node, head_coef, head_feat} = head_word;

  // PIPELINE CONTROL
  logic [6:0][6:0]  same;
  logic [6:0][7:0]  hit;
  logic [7:0]       entry_valid;
  logic [7:0][9:0]  entry_tag;
  logic [7:0]       p6_slot;
  logic             p2_blocked;
  logic             p6_granted;
  logic [3:0]       writeback_valid;
  logic [3:0]       bank_read;
  logic             p6_answered;
  logic [6:0]       stage_valid;
  logic [6:0][9:0]  stage_node;
  logic             p2_need;
  logic             p2_read_request;
  logic             p6_bank_request;
  logic             p6_store;
  logic             use_first;
  logic             use_sum;
  logic             use_buffer;
  logic             use_bank;
  logic [7:0]       p3_entry;
  logic             p3_forward;
  logic             p1_load;
  logic             p2_load;
  logic             p3_load;
  logic             p4_load;
  logic             adder_en;

  mpe_agg_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_node       (head_node),
    .pop             (pop),
    .same            (same),
    .hit             (hit),
    .entry_valid     (entry_valid),
    .p6_slot         (p6_slot),
    .writeback_valid (writeback_valid),
    .p2_blocked      (p2_blocked),
    .p6_granted      (p6_granted),
    .bank_read       (bank_read),
    .p6_answered     (p6_answered),
    .stage_valid     (stage_valid),
    .stage_node      (stage_node),
    .p2_need         (p2_need),
    .p2_read_request (p2_read_request),
    .p6_bank_request (p6_bank_request),
    .p6_store        (p6_store),
    .use_first       (use_first),
    .use_sum         (use_sum),
    .use_buffer      (use_buffer),
    .use_bank        (use_bank),
    .p3_entry        (p3_entry),
    .p3_forward      (p3_forward),
    .p1_load         (p1_load),
    .p2_load         (p2_load),
    .p3_load         (p3_load),
    .p4_load         (p4_load),
    .adder_en        (adder_en)
  );

  mpe_agg_tags u_tags (
    .stage_valid (stage_valid),
    .stage_node  (stage_node),
    .entry_valid (entry_valid),
    .entry_tag   (entry_tag),
    .same        (same),
    .hit         (hit)
  );

  // LANES
  logic [127:0]      p6_sum;
  logic [127:0]      p3_buffer_word;
  logic [3:0][127:0] bank_rdata;
  logic [127:0]      p3_bank_word;

  assign p3_bank_word = bank_rdata[stage_node[3][1:0]];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mpe_agg_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .head_feature (head_feat[16 * lane +: 16]),
      .head_coef    (head_coef),
      .p1_load      (p1_load),
      .p2_load      (p2_load),
      .p3_load      (p3_load),
      .p4_load      (p4_load),
      .adder_en     (adder_en),
      .use_first    (use_first),
      .use_sum      (use_sum),
      .use_buffer   (use_buffer),
      .use_bank     (use_bank),
      .buffer_word  (p3_buffer_word[32 * lane +: 32]),
      .bank_word    (p3_bank_word[32 * lane +: 32]),
      .p3_forward   (p3_forward),
      .sum          (p6_sum[32 * lane +: 32])
    );
  end

  // COMBINING BUFFER
  logic [3:0][7:0]   writeback_row;
  logic [3:0][127:0] writeback_word;
  logic [3:0]        writeback_go;
  logic              rb2_hit;
  logic [127:0]      rb2_word;

  mpe_agg_buffer u_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .same            (same),
    .hit             (hit),
    .p6_node         (stage_node[6]),
    .p6_valid        (stage_valid[6]),
    .p6_store        (p6_store),
    .p6_sum          (p6_sum),
    .p6_slot         (p6_slot),
    .p3_entry        (p3_entry),
    .p3_word         (p3_buffer_word),
    .writeback_valid (writeback_valid),
    .writeback_row   (writeback_row),
    .writeback_word  (writeback_word),
    .writeback_go    (writeback_go),
    .rb1_valid       (rb1_valid),
    .rb1_node        (rb1_node),
    .rb2_hit         (rb2_hit),
    .rb2_word        (rb2_word),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag)
  );

  // BANKS
  logic              rb1_deferred;
  logic              rb2_deferred;
  logic [9:0]        rb2_node;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;

  mpe_agg_arbiter u_arbiter (
    .rb1_valid       (rb1_valid),
    .rb1_node        (rb1_node),
    .rb1_deferred    (rb1_deferred),
    .rb2_deferred    (rb2_deferred),
    .rb2_node        (rb2_node),
    .p2_need         (p2_need),
    .p2_read_request (p2_read_request),
    .p2_node         (stage_node[2]),
    .p2_blocked      (p2_blocked),
    .p6_bank_request (p6_bank_request),
    .p6_node         (stage_node[6]),
    .p6_sum          (p6_sum),
    .p6_granted      (p6_granted),
    .writeback_valid (writeback_valid),
    .writeback_row   (writeback_row),
    .writeback_word  (writeback_word),
    .writeback_go    (writeback_go),
    .bank_read       (bank_read),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mpe_bank_ram u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // READ-BACK
  logic         answer_valid;
  logic [127:0] answer;

  mpe_agg_readback u_readback (
    .clk          (clk),
    .rst_n        (reset_n),
    .rb1_valid    (rb1_valid),
    .rb1_node     (rb1_node),
    .rb1_deferred (rb1_deferred),
    .p5_valid     (stage_valid[5]),
    .p5_node      (stage_node[5]),
    .rb2_deferred (rb2_deferred),
    .rb2_node     (rb2_node),
    .p6_answered  (p6_answered),
    .p6_sum       (p6_sum),
    .buffer_hit   (rb2_hit),
    .buffer_word  (rb2_word),
    .bank_rdata   (bank_rdata),
    .answer_valid (answer_valid),
    .answer       (answer)
  );

  // OUTPUT PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_credit <= 1'b0;
      edge_done <= 1'b0;
      rb_data_valid <= 1'b0;
      rb_data <= 128'd0;
    end else begin
      edge_credit <= pop;
      edge_done <= stage_valid[6];
      rb_data_valid <= answer_valid;
      if (answer_valid) begin
        rb_data <= answer;
      end
    end
  end

endmodule

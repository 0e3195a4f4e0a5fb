// Node update engine with four MAC lanes.
module mpe_update (
  input  logic         clk,
  input  logic         rst_n,

  // read-back
  output logic         vec_free,
  input  logic         vec_reserve,
  input  logic         vec_valid,
  input  logic [9:0]   vec_node,
  input  logic [511:0] vec_sums,

  // egress
  output logic         flit_valid,
  output logic [79:0]  flit_data,
  input  logic         flit_ready,

  // register port
  input  logic         wgt_set,
  input  logic         wgt_req,
  input  logic         wgt_we,
  input  logic [6:0]   wgt_addr,
  input  logic [63:0]  wgt_wdata,
  output logic         wgt_ack,
  output logic [63:0]  wgt_rdata
);

  localparam int LANES = 4;

  // VECTOR REGISTERS
  // Registers are reserved, filled and used in turn, so three pointers track them.
  logic [1:0]        vector_busy;  // reserved, filled or in use
  logic [1:0]        vector_full;
  logic [511:0]      vector_data;  // register v, feature j at [256v + 16j +: 16]
  logic [19:0]       vector_node;
  logic              reserve_index;
  logic              fill_index;
  logic              use_index;
  logic [255:0]      vector_rounded;
  logic              vector_release;
  logic              release_index;

  for (genvar f = 0; f < 16; f++) begin : g_round
    mpe_bf16_round u_round (
      .value   (vec_sums[32 * f +: 32]),
      .rounded (vector_rounded[16 * f +: 16])
    );
  end

  assign vec_free = !vector_busy[reserve_index];

  // Each register is written under a constant index: Verilator reads a variable part-select on the
  // left of an assignment wrongly once Yosys has rewritten it with a negative base.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (vec_valid && (fill_index == 1'(e))) begin
        vector_data[256 * e +: 256] <= vector_rounded;
        vector_node[10 * e +: 10] <= vec_node;
      end
    end
  end

  // ISSUE
  // Cycle c of a node reads row {set, c[5], c[0], c[4:1]}. A register access takes the macro
  // for one cycle and the node's next row waits for it.
  logic       running;
  logic [5:0] cycle;
  logic       weight_set;
  logic       buffer_index;     // output buffer for the next node
  logic [1:0] buffer_busy;
  logic       start;
  logic       issue;
  logic       register_access;
  logic       row_set;

  assign register_access = wgt_req && !wgt_ack;
  assign start = !running && vector_full[use_index] && !buffer_busy[buffer_index] && !register_access;
  assign issue = (running && !register_access) || start;
  assign row_set = start ? wgt_set : weight_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 6'd0;
      weight_set <= 1'b0;
      use_index <= 1'b0;
      buffer_index <= 1'b0;
    end else begin
      if (start) begin
        weight_set <= wgt_set;
        use_index <= !use_index;
        buffer_index <= !buffer_index;
      end
      if (issue) begin
        cycle <= cycle + 6'd1;
        running <= (cycle != 6'd63);
      end
    end
  end

  // WEIGHT MACRO
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign ram_ce = register_access || issue;
  assign ram_we = register_access && wgt_we;
  assign ram_addr = register_access ? wgt_addr : {row_set, cycle[5], cycle[0], cycle[4:1]};

  mpe_weight_ram u_weight_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (wgt_wdata),
    .rdata (ram_rdata)
  );

  // The acknowledge follows the access by one cycle, when read data is on the macro output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_ack <= 1'b0;
    end else begin
      wgt_ack <= register_access;
    end
  end

  assign wgt_rdata = ram_rdata;

  // ROW READ STAGE
  logic       read_valid;
  logic [5:0] read_cycle;
  logic       read_vector;
  logic       read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_cycle <= cycle;
      read_vector <= start ? use_index : !use_index;
      read_buffer <= start ? buffer_index : !buffer_index;
    end
  end

  // The node's vector is free once its last feature has been read.
  assign vector_release = read_valid && (read_cycle == 6'd63);
  assign release_index = read_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_busy <= 2'b00;
      vector_full <= 2'b00;
      reserve_index <= 1'b0;
      fill_index <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (vec_reserve && (reserve_index == 1'(v))) begin
          vector_busy[v] <= 1'b1;
        end else if (vector_release && (release_index == 1'(v))) begin
          vector_busy[v] <= 1'b0;
        end
        if (vec_valid && (fill_index == 1'(v))) begin
          vector_full[v] <= 1'b1;
        end else if (vector_release && (release_index == 1'(v))) begin
          vector_full[v] <= 1'b0;
        end
      end
      if (vec_reserve) begin
        reserve_index <= !reserve_index;
      end
      if (vec_valid) begin
        fill_index <= !fill_index;
      end
    end
  end

  // OPERAND STAGE
  logic        operand_valid;
  logic [5:0]  operand_cycle;
  logic        operand_buffer;
  logic [63:0] operand_row;
  logic [15:0] operand_feature;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      operand_cycle <= read_cycle;
      operand_buffer <= read_buffer;
      operand_row <= ram_rdata;
      operand_feature <= vector_data[256 * read_vector + 16 * read_cycle[4:1] +: 16];
    end
  end

  // PRODUCT STAGE
  logic       product_valid;
  logic [5:0] product_cycle;
  logic       product_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_cycle <= operand_cycle;
      product_buffer <= operand_buffer;
    end
  end

  // ADDER STAGES
  // The adders advance only with an item, so a gap in the issue (a register access) holds the
  // interleaved sums in place. After the last item of a half (c[4:0] = 31) they advance empty
  // to drain, which is safe because the next two items start new sums.
  logic       add_en;
  logic       stage1_valid;
  logic [5:0] stage1_cycle;
  logic       stage1_buffer;
  logic       stage2_valid;
  logic [5:0] stage2_cycle;
  logic       stage2_buffer;
  logic       stage2_fresh;
  logic       restart;

  assign add_en = product_valid || (stage1_valid && (stage1_cycle[4:0] == 5'd31));
  assign restart = (product_cycle[4:1] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_fresh <= 1'b0;
    end else begin
      stage2_fresh <= add_en;
      if (add_en) begin
        stage1_valid <= product_valid;
        stage2_valid <= stage1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_en) begin
      stage1_cycle <= product_cycle;
      stage1_buffer <= product_buffer;
      stage2_cycle <= stage1_cycle;
      stage2_buffer <= stage1_buffer;
    end
  end

  // LANES
  logic [16*LANES-1:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mpe_mac_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .product_en (operand_valid),
      .weight     (operand_row[16 * l +: 16]),
      .feature    (operand_feature),
      .add_en     (add_en),
      .restart    (restart),
      .result     (lane_result[16 * l +: 16])
    );
  end

  // OUTPUT BUFFERS
  // Two buffers of four flits each. A node takes one at its start, its sums fill flit m when the
  // last term of output group m leaves the adders, and the flits leave in order once all four are in.
  logic         result_write;
  logic [2:0]   result_entry;   // buffer and flit
  logic [7:0]   flit_full;      // buffer b, flit f at bit 4b + f
  logic [511:0] flit_payload;
  logic [19:0]  buffer_node;
  logic         send_index;
  logic [1:0]   send_flit;
  logic [2:0]   send_entry;
  logic [3:0]   send_buffer_full;
  logic         send;

  assign result_write = stage2_fresh && stage2_valid && (stage2_cycle[4:1] == 4'd15);
  assign result_entry = {stage2_buffer, stage2_cycle[5], stage2_cycle[0]};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (result_write && (result_entry == 3'(e))) begin
        flit_payload[64 * e +: 64] <= lane_result;
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (start && (buffer_index == 1'(e))) begin
        buffer_node[10 * e +: 10] <= vector_node[10 * use_index +: 10];
      end
    end
  end

  assign send_entry = {send_index, send_flit};
  assign send_buffer_full = flit_full[4 * send_index +: 4];
  assign flit_valid = flit_full[send_entry] && ((send_flit != 2'd0) || (send_buffer_full == 4'b1111));
  assign flit_data = {4'd0, flit_payload[64 * send_entry +: 64], send_flit, buffer_node[10 * send_index +: 10]};
  assign send = flit_valid && flit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_full <= 8'd0;
      buffer_busy <= 2'b00;
      send_index <= 1'b0;
      send_flit <= 2'd0;
    end else begin
      if (result_write) begin
        flit_full[result_entry] <= 1'b1;
      end
      if (send) begin
        flit_full[send_entry] <= 1'b0;
        send_flit <= send_flit + 2'd1;
      end
      if (start) begin
        buffer_busy[buffer_index] <= 1'b1;
      end
      if (send && (send_flit == 2'd3)) begin
        buffer_busy[send_index] <= 1'b0;
        send_index <= !send_index;
      end
    end
  end

endmodule

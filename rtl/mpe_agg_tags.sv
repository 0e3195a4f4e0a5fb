// Node compares between the pipeline stages P0..P6 and the combining-buffer entries.
module mpe_agg_tags #(
  parameter int STAGES = 7,
  parameter int ENTRIES = 8
) (
  input  logic [STAGES-1:0]            stage_valid,
  input  logic [STAGES-1:0][9:0]       stage_node,
  input  logic [ENTRIES-1:0]           entry_valid,
  input  logic [ENTRIES-1:0][9:0]      entry_tag,
  output logic [STAGES-1:0][STAGES-1:0] same,  // [s][t], s < t: both stages hold one node
  output logic [STAGES-1:0][ENTRIES-1:0] hit   // [s][i]: the node of stage s sits in entry i
);

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    // STAGE AGAINST STAGE
    for (genvar t = 0; t < STAGES; t++) begin : g_same
      if (t > s) begin : g_pair
        assign same[s][t] = stage_valid[s] & stage_valid[t] & (stage_node[s] == stage_node[t]);
      end else begin : g_none
        assign same[s][t] = 1'b0;
      end
    end

    // STAGE AGAINST ENTRY
    for (genvar i = 0; i < ENTRIES; i++) begin : g_hit
      assign hit[s][i] = stage_valid[s] & entry_valid[i] & (stage_node[s] == entry_tag[i]);
    end

  end

endmodule

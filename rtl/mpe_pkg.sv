// Shared sizes of the Abovyan-MPE tile.
package mpe_pkg;

  // NODES AND FEATURES
  localparam int NODE_BITS = 10;
  localparam int FEATURES = 16;
  localparam int PARTITIONS = 4;
  localparam int SLICE = FEATURES / PARTITIONS;

  // LINKS
  localparam int IN_WIDTH = 288;
  localparam int OUT_WIDTH = 80;
  localparam int INGRESS_DEPTH = 8;
  localparam int AGG_FIFO_DEPTH = 6;

  // TEST
  localparam int SCAN_AGG_CHAINS = 4;
  localparam int SCAN_TOP_CHAINS = 9;
  localparam int SCAN_TILE_CHAINS = PARTITIONS * SCAN_AGG_CHAINS + SCAN_TOP_CHAINS;

endpackage

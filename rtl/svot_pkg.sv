// Shared record widths and queue depths of the cluster.
package svot_pkg;

  // RECORDS
  localparam int RAY_BITS      = 160;
  localparam int NODE_BITS     = 64;
  localparam int NODE_ADDR_BITS = 10;
  localparam int IVL_BITS      = 88;
  localparam int DIST_BITS     = 28;
  localparam int T_BITS        = 24;

  // PARTITIONS
  localparam int PARTITIONS    = 8;
  localparam int SLOTS         = 32;
  localparam int SEATS         = 8;
  localparam int EVENT_BITS    = 4;
  localparam int PART_SCAN_CHAINS = 8;

  // CREDITS
  // The top's credit counters start at these depths, so each side of the
  // spine must be built with the same values.
  localparam int RAY_QUEUE_DEPTH = 4;
  localparam int IVL_HOP_DEPTH   = 4;

endpackage

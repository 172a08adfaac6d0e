// Shared sizes of the crossbar
package xbar_pkg;

  localparam int PORTS = 8;
  localparam int PORT_W = 3;
  localparam int DATA_W = 64;
  localparam int KEEP_W = 8;
  localparam int TAG_W = 7;

  // flit on the row bus: {tag, last, keep, data}
  localparam int FLIT_W = TAG_W + 1 + KEEP_W + DATA_W;

  // crosspoint buffer entries per source, set from trial synthesis (4 to 8)
  localparam int XP_DEPTH = 8;

  localparam int CHAINS_PER_TILE = 4;
  localparam int CHAINS = PORTS * CHAINS_PER_TILE;

endpackage

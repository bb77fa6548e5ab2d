// Sizes shared by the parent, the tiles and their children.

`ifndef CHILD_DEPTH_ENTRIES
`define CHILD_DEPTH_ENTRIES 30
`endif

// Release 1.4's power change: each group of a child's entries takes the fill word through gates
// opened by its own write. Unset, the RTL builds releases 1.0 to 1.3.
`ifndef BUFFET_FILL_GATING
`define BUFFET_FILL_GATING 0
`endif

package buffet_pkg;

  // CHILD BUFFET
  localparam int CHILD_DEPTH = `CHILD_DEPTH_ENTRIES;  // 12 to 30 accepted
  localparam int PE_CREDITS = 4;                      // per register file
  localparam int REGISTER_FILES = 4;                  // per PE row
  localparam int OFFSET_BITS = 5;
  localparam bit FILL_GATING = 1'(`BUFFET_FILL_GATING);  // fill word gated per group of entries

  // PARENT AND HIERARCHY
  localparam int LINES = 1024;
  localparam int TILES = 8;
  localparam int ROWS = 4;                            // children per tile
  localparam int CHILDREN = TILES * ROWS;
  localparam int WORD_BITS = 64;
  localparam int LINE_BITS = 256;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS = 84;

endpackage

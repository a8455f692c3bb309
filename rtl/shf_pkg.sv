// Dibbler-SHF package
package shf_pkg;

  // crossbar
  localparam int WINDOW = 64;
  localparam int ELEMENTS = 64;
  localparam int TILES = 8;
  localparam int TILE_BITS = 4;
  localparam int SELECT_BITS = 6;
  localparam int ELEMENT_BITS = 32;

  // register file and staging
  localparam int LANES = 32;
  localparam int SLICE_LANES = 16;
  localparam int REGISTER_BITS = LANES * ELEMENT_BITS;
  localparam int SLICE_BITS = SLICE_LANES * ELEMENT_BITS;
  localparam int GROUP_BITS = ELEMENTS * ELEMENT_BITS;
  localparam int MACRO_BITS = 256;
  localparam int MACRO_DEPTH = 64;
  localparam int MACRO_ADDRESS_BITS = 6;
  localparam int BANKS = 8;
  localparam int SLOTS = 2 * MACRO_DEPTH;
  localparam int GROUPS_PER_FRAGMENT = 4;

  // flow control
  // The credit loop is 7 cycles with a collector that answers in the next cycle;
  // 16 covers it with every spare pipeline stage spent and five collector cycles.
  localparam int CREDITS = 16;
  localparam int CREDIT_BITS = 5;
  localparam int GROUPS_IN_FLIGHT = 4;
  localparam int COMMANDS_WAITING = 4;

  // operand port
  localparam int OPERAND_BITS = 1024;

  // ring
  localparam int RING_BITS = 32;
  localparam int PROFILES = 4;

  // scan
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 18;

endpackage

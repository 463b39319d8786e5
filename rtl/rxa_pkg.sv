// ============================================================================
// rxa_pkg.sv : tile-wide sizes and constants
// ============================================================================
package rxa_pkg;

  // Problem and replica sizes
  localparam int SPINS             = 256;
  localparam int LANES             = 32;
  localparam int GROUPS            = SPINS / LANES;
  localparam int PART_REPLICAS     = 8;
  localparam int PARTITIONS        = 4;
  localparam int REPLICAS          = PART_REPLICAS * PARTITIONS;
  localparam int FRAME_CYCLES      = PART_REPLICAS * GROUPS;

  // Data widths
  localparam int FIELD_W           = 15;
  localparam int COUPLING_W        = 4;
  localparam int ENERGY_W          = 24;
  localparam int TEMP_W            = 14;
  localparam int BETA_W            = 16;
  localparam int PRIORITY_W        = 10;
  localparam int STEP_W            = 24;
  localparam int INTERVAL_W        = 16;
  localparam int SLICE_W           = LANES * COUPLING_W;
  localparam int BEAT_W            = 128;

  // Coupling store
  localparam int BANKS             = 8;
  localparam int BANK_WORDS        = 256;

  // Field memory
  localparam int FIELD_MACROS      = 8;
  localparam int LANES_PER_MACRO   = LANES / FIELD_MACROS;
  localparam int FIELD_WORD_W      = LANES_PER_MACRO * (FIELD_W + 1);

  // Row loop
  localparam int SLICE_BUFFER      = 8;

  // Scan
  localparam int PART_SCAN_CHAINS  = 6;
  localparam int TOP_SCAN_CHAINS   = 9;
  localparam int TILE_SCAN_CHAINS  = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage

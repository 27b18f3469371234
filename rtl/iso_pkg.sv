// Engine parameters and word formats
package iso_pkg;

  // Array size
  localparam int COLUMNS = 4;
  localparam int ROWS = 8;
  localparam int HALVES = 2;
  localparam int QUARTERS = 4;
  localparam int CANDIDATES = 16;
  localparam int BEATS = 8;
  localparam int CLASSES = 8;

  // Particle and candidate fields
  localparam int PT_BITS = 14;
  localparam int ANGLE_BITS = 10;
  localparam int TYPE_BITS = 3;
  localparam int PARTICLE_BITS = 38;
  localparam int COORD_BITS = 2 * ANGLE_BITS;
  localparam int PAIR_BITS = 2 * COORD_BITS;

  localparam int PT_LSB = 0;
  localparam int ETA_LSB = 14;
  localparam int PHI_LSB = 24;
  localparam int TYPE_LSB = 34;
  localparam int PRESENT_BIT = 37;
  localparam int FIRST_BIT = 63;

  // Window test
  localparam int DELTA_BITS = 11;
  localparam int CLAMP_BITS = 7;
  localparam int DR2_BITS = 15;
  localparam int THRESHOLD_BITS = 2 * DR2_BITS;

  // Sums and ratio
  localparam int ROW_SUM_BITS = 16;
  localparam int CONE_SUM_BITS = 21;
  localparam int RATIO_BITS = 8;
  localparam int INDEX_BITS = 4;

  // Scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 9;

endpackage

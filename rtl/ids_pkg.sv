// --------------------------------------------------------------------
// ids_pkg.sv
// Shared parameters and record layouts
// --------------------------------------------------------------------

package ids_pkg;

  // Pair interval
  localparam int PAIR_INTERVAL = 4;

  // Working set
  localparam int ATOMS      = 256;
  localparam int ATOM_BITS  = 8;
  localparam int TILES      = 4;

  // Number formats
  localparam int V_BITS     = 20;
  localparam int NU_BITS    = 21;
  localparam int FIELD_BITS = 32;
  localparam int W_BITS     = 16;
  localparam int SA_BITS    = 32;
  localparam int G_BITS     = 21;
  localparam int CONV_BITS  = 56;

  // Records
  localparam int PAIR_BITS   = 76;
  localparam int BEAT_BITS   = 152;
  localparam int ATOM_REC    = 152;
  localparam int DIPOLE_REC  = 72;
  localparam int NU_VEC      = 3 * NU_BITS;
  localparam int FIELD_VEC   = 3 * FIELD_BITS;

  // Control slot codes (i equal to j)
  localparam logic [V_BITS-1:0] END_CODE = 20'd1;

  // Phases
  localparam logic [2:0] PHASE_LOAD   = 3'd0;
  localparam logic [2:0] PHASE_PAIRS  = 3'd1;
  localparam logic [2:0] PHASE_DRAIN  = 3'd2;
  localparam logic [2:0] PHASE_GATHER = 3'd3;
  localparam logic [2:0] PHASE_OUTPUT = 3'd4;

  // Register map
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_STATUS     = 7'h01;
  localparam logic [6:0] REG_ERROR      = 7'h02;
  localparam logic [6:0] REG_PAIR_COUNT = 7'h03;
  localparam logic [6:0] REG_ITER_LIMIT = 7'h04;
  localparam logic [6:0] REG_ITER_COUNT = 7'h05;
  localparam logic [6:0] REG_TILE_STAT0 = 7'h06;
  localparam logic [6:0] REG_TOL0       = 7'h10;
  localparam logic [6:0] REG_CONV0      = 7'h14;
  localparam logic [6:0] REG_FIELD_SEL  = 7'h18;
  localparam logic [6:0] REG_FIELD_LO   = 7'h19;
  localparam logic [6:0] REG_FIELD_HI   = 7'h1A;
  localparam logic [6:0] REG_TABLE_ADDR = 7'h20;
  localparam logic [6:0] REG_TABLE_LO   = 7'h21;
  localparam logic [6:0] REG_TABLE_HI   = 7'h22;

  localparam logic [15:0] ID_VALUE      = 16'h1D51;
  localparam logic [7:0]  ITER_LIMIT_RESET = 8'd16;

  // Ring frame header
  localparam int RING_BITS = 16;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;

  // Scan chains
  localparam int CHAINS_PART  = 2;
  localparam int CHAINS_SLICE = 12;

endpackage

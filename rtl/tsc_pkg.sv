// ==========================================================================
// tsc_pkg.sv    Shared sizes and register addresses
// ==========================================================================

package tsc_pkg;

  // Frame geometry
  localparam int COLS        = 64;
  localparam int CHIPS       = 128;
  localparam int ROWS        = 127;
  localparam int SAMPLE_W    = 14;
  localparam int ACC_W       = 21;
  localparam int PIX_W       = 16;
  localparam int AFES        = 4;
  localparam int DRIVERS     = 4;

  // Chip length, interface cycles
  localparam int CHIP_LEN_MIN = 240;
  localparam int CHIP_LEN_MAX = 4095;
  localparam int CHIP_LEN_RST = 838;
  localparam int READ_LAT     = 16;

  // Register addresses
  localparam logic [14:0] REG_ID       = 15'h0000;
  localparam logic [14:0] REG_CTRL     = 15'h0001;
  localparam logic [14:0] REG_STATUS   = 15'h0002;
  localparam logic [14:0] REG_CHIP_LEN = 15'h0003;
  localparam logic [14:0] REG_SEED     = 15'h0004;
  localparam logic [14:0] REG_FRAMES   = 15'h0005;

  localparam logic [15:0] ID_VALUE     = 16'h75C1;
  localparam logic [15:0] SEED_RST     = 16'hACE1;

  // IDCODE: version from the revision cells, part number and maker below
  localparam logic [3:0]  IDCODE_VERSION = 4'h2;
  localparam logic [27:0] IDCODE_BASE    = 28'h75C0001;
  localparam logic [31:0] IDCODE_VALUE   = {IDCODE_VERSION, IDCODE_BASE};

  // Macro order for BIST status
  localparam int MACROS = 9;

endpackage

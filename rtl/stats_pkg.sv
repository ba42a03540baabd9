// Shared sizes, register map and codes of the statistics engine
package stats_pkg;

  // Slice geometry
  localparam int ZONES = 64;
  localparam int BINS = 16;
  localparam int COL_BITS = 11;
  localparam int ROW_BITS = 13;
  localparam int ZONE_WIDTH_BITS = 9;
  localparam int ZONE_HEIGHT_BITS = 11;

  // Result widths
  localparam int COLOR_SUM_BITS = 32;
  localparam int LUMA_SUM_BITS = 40;
  localparam int ENERGY_SUM_BITS = 44;
  localparam int BIN_BITS = 16;

  // Readout
  localparam int READ_WORDS = 512;
  localparam int HIST_WORDS = 256;
  localparam int READ_LATENCY = 4;

  // Phase detect
  localparam int PD_SAMPLES = 1024;
  localparam int PD_SHIFTS = 64;
  localparam int PD_FIRST = 32;
  localparam int PD_LAST = 991;
  localparam int SAD_BITS = 22;
  localparam int PD_LANES = 16;

  // Register byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_COMMIT = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_ZONE = 16'h0010;
  localparam logic [15:0] REG_BAYER = 16'h0014;
  localparam logic [15:0] REG_HIST = 16'h0018;
  localparam logic [15:0] REG_LUMA = 16'h001C;
  localparam logic [15:0] REG_BPF0_COEF = 16'h0020;
  localparam logic [15:0] REG_BPF0_CTRL = 16'h0024;
  localparam logic [15:0] REG_BPF1_COEF = 16'h0028;
  localparam logic [15:0] REG_BPF1_CTRL = 16'h002C;
  localparam logic [15:0] REG_PD_WINDOWS = 16'h0030;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h0040;
  localparam logic [15:0] REG_SKIP_COUNT = 16'h0044;
  localparam logic [15:0] REG_ABORT_COUNT = 16'h0048;
  localparam logic [15:0] REG_PD_DROP_COUNT = 16'h004C;
  localparam logic [15:0] REG_PD_COUNT = 16'h0050;

  // ID and IDCODE without their revision field, which comes from tie cells
  localparam logic [27:0] ENGINE_ID = 28'h5AF0_000;
  localparam logic [3:0] REVISION = 4'h1;

  // Ring message fields
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // Packet headers
  localparam logic [7:0] HEADER_STATISTICS = 8'h53;
  localparam logic [7:0] HEADER_AUTOFOCUS = 8'h41;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [27:0] IDCODE = 28'h5AF_0001;

  // Memory test
  localparam int MACROS = 29;
  localparam int SLICE_MACROS = 6;

endpackage

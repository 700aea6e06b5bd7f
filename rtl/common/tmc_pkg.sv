// Shared sizes and word fields of the TMC core
package tmc_pkg;

  localparam int NUM_BINS = 80;
  localparam int PHI_W = 12;
  localparam int PHI_PERIOD = 2560;
  localparam int BIN_UNITS = 32;
  localparam int STATIONS = 4;
  localparam int SLICES = 8;
  localparam int SIDE_BINS = 3;
  localparam int MAX_OWNED_BINS = 10;
  localparam int LOCAL_BINS = 16;
  localparam int TRACKS_PER_SLICE = 32;
  localparam int TRACK_ID_W = 8;
  localparam int STUB_INDEX_W = 7;
  localparam int WINDOW_W = 5;
  localparam int MAX_SHIFT = 32;

  // stub word
  localparam int STUB_VALID = 31;
  localparam int STUB_PHI_LSB = 19;
  localparam int STUB_ID_LSB = 11;

  // track word
  localparam int TRACK_VALID = 63;
  localparam int TRACK_CONFIG = 62;
  localparam int TRACK_PHI_LSB = 50;
  localparam int TRACK_CURV_LSB = 40;
  localparam int TRACK_CURV_W = 10;
  localparam int TRACK_PT_LSB = 37;
  localparam int TRACK_PT_W = 3;

  // configuration word
  localparam int CFG_ADDR_LSB = 54;
  localparam int CFG_DATA_W = 16;

  // register addresses
  localparam logic [7:0] ADDR_SECTOR = 8'h00;
  localparam logic [7:0] ADDR_COEF = 8'h10;
  localparam logic [7:0] ADDR_WINDOW = 8'h20;
  localparam logic [7:0] ADDR_MIN_STATIONS = 8'h40;

  // output word kinds
  localparam logic [1:0] KIND_CANDIDATE = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b10;

  // merge chain entry: track ID to pt bin, station mask and fields
  localparam int ENTRY_W = 95;
  localparam int ENTRY_ID_LSB = 87;
  localparam int COUNT_W = 8;

endpackage

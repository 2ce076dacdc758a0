// Shared sizes, codes and register numbers of the performance monitor.
package pmon_pkg;

  // SIZES
  localparam int CHANNELS = 12;                 // analysed channel contexts per lane
  localparam int LANES = 8;
  localparam int LENGTH_BITS = 14;              // saturating frame length
  localparam int FRAME_COUNTER_BITS = 64;
  localparam int OCTET_COUNTER_BITS = 46;

  // FRAME CLASSES
  localparam logic [1:0] CLASS_GOOD = 2'd0;
  localparam logic [1:0] CLASS_FCS_ERROR = 2'd1;
  localparam logic [1:0] CLASS_ABORT = 2'd2;
  localparam logic [1:0] CLASS_GIANT = 2'd3;

  // PPP IN HDLC-LIKE FRAMING
  localparam logic [7:0] FLAG_OCTET = 8'h7e;
  localparam logic [7:0] ESCAPE_OCTET = 8'h7d;
  localparam logic [31:0] FCS_GOOD_RESIDUE = 32'hdebb20e3;

  // RING STATIONS
  localparam logic [3:0] STATION_TOP = 4'h0;
  localparam logic STATION_LANE_FLAG = 1'b1;    // addr[15] selects a lane, addr[14:12] its number

  // LANE REGISTERS
  localparam logic [11:0] LANE_REG_INFO = 12'h000;
  localparam logic [11:0] LANE_REG_GIANT_MAX = 12'h001;
  localparam logic [11:0] LANE_REG_BIN_EDGE1 = 12'h002;
  localparam logic [11:0] LANE_REG_BIN_EDGE2 = 12'h003;
  localparam logic [11:0] LANE_REG_BIN_EDGE3 = 12'h004;
  localparam logic [11:0] LANE_REG_BIN_EDGE4 = 12'h005;
  localparam logic [11:0] LANE_REG_SNAP_SELECT = 12'h006;
  localparam logic [11:0] LANE_REG_SNAP_STATUS = 12'h007;
  localparam logic [11:0] LANE_REG_SNAP_DATA = 12'h008;

  localparam logic [13:0] GIANT_MAX_DEFAULT = 14'd1600;
  localparam logic [13:0] BIN_EDGE1_DEFAULT = 14'd64;
  localparam logic [13:0] BIN_EDGE2_DEFAULT = 14'd128;
  localparam logic [13:0] BIN_EDGE3_DEFAULT = 14'd512;
  localparam logic [13:0] BIN_EDGE4_DEFAULT = 14'd1024;
  localparam logic [3:0] SNAP_SELECT_DROPS = 4'hf;

  // TOP REGISTERS
  localparam logic [11:0] TOP_REG_INFO = 12'h000;
  localparam logic [11:0] TOP_REG_CLOCK_SELECT = 12'h001;
  localparam logic [11:0] TOP_REG_CLOCK_STATUS = 12'h002;
  localparam logic [11:0] TOP_REG_COUNTER_ADDR = 12'h003;
  localparam logic [11:0] TOP_REG_COUNTER_STATUS = 12'h004;
  localparam logic [11:0] TOP_REG_COUNTER_LOW = 12'h005;
  localparam logic [11:0] TOP_REG_COUNTER_HIGH = 12'h006;

  localparam logic [1:0] BANK_CLASS = 2'd0;
  localparam logic [1:0] BANK_LENGTH_BIN = 2'd1;
  localparam logic [1:0] BANK_OCTETS = 2'd2;

endpackage

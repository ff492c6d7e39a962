// Event-builder slice parameters

package evb_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int LINKS = 2;
  localparam int BANKS = 8;
  localparam int PAGES = 64;
  localparam int PAGE_BITS = 6;
  localparam int PAGE_BEATS = 32;
  localparam int ROW_BITS = 8;
  localparam int COUNT_BITS = 10;
  localparam int SLOTS = 48;
  localparam int SLOT_BITS = 6;
  localparam int DESC_MEMS = 4;

  // Lane FIFO entry kinds
  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Lane error codes
  localparam logic [1:0] ERROR_FRAMING = 2'd1;
  localparam logic [1:0] ERROR_HEADER = 2'd2;
  localparam logic [1:0] ERROR_CUT = 2'd3;

  // Widths of the interfaces
  localparam int LANE_ENTRY_BITS = 66;
  localparam int LINK_ENTRY_BITS = 130;
  localparam int FRAG_BITS = 21;
  localparam int PORT_COUNTERS = 10;

  // Port counter numbers
  localparam int COUNT_GOOD = 0;
  localparam int COUNT_CRC_ERROR = 1;
  localparam int COUNT_FRAMING_ERROR = 2;
  localparam int COUNT_HEADER_ERROR = 3;
  localparam int COUNT_CUT = 4;
  localparam int COUNT_TRUNCATED = 5;
  localparam int COUNT_LATE = 6;
  localparam int COUNT_DUPLICATE = 7;
  localparam int COUNT_WINDOW_DROP = 8;
  localparam int COUNT_MISSING_MARKED = 9;

endpackage

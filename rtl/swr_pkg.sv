// Switch sizes and encodings

package swr_pkg;

  // Ports and planes
  localparam int PORTS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_PORTS = 4;
  localparam int PORT_BITS = 4;
  localparam int PLANES = 2;
  localparam int PLANE_BITS = (PLANES > 2) ? 2 : 1;
  localparam int REQUESTERS = PORTS * PLANES;
  localparam int REQUESTER_BITS = $clog2(REQUESTERS);

  // Characters
  localparam int CHAR_BITS = 9;
  localparam logic [8:0] CHAR_EOP = 9'h100;
  localparam logic [8:0] CHAR_EEP = 9'h101;

  // Input buffer
  localparam int BUFFER_WORDS = 256;
  localparam int SEGMENT_WORDS = 4;
  localparam int SEGMENTS = BUFFER_WORDS / SEGMENT_WORDS;
  localparam int SEGMENT_BITS = 6;
  localparam int TOKEN_CHARS = 8;
  localparam int CREDIT_LIMIT = 56;
  localparam int CREDIT_RELEASE_MAX = CREDIT_LIMIT - TOKEN_CHARS;
  localparam int HOLD_HIGH_SEGMENTS = 32;
  localparam int HOLD_LOW_SEGMENTS = 16;

  // Output FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_STOP_LEVEL = 8;
  localparam int FIFO_GO_LEVEL = 4;

  // Arbitration
  localparam int AGE_LIMIT = 31;
  localparam int AGE_BITS = 5;

  // Routing table entry
  localparam int TABLE_WORDS = 256;
  localparam int ENTRY_PRIORITY_BIT = 16;
  localparam int ENTRY_DELETE_BIT = 17;

  // Scan chains
  localparam int GROUP_CHAINS = 2;
  localparam int TOP_CHAINS = GROUPS * GROUP_CHAINS + 3;

endpackage

// ---------------------------------------------------------------------------
// pge_pkg.sv : paging engine parameters and types
// ---------------------------------------------------------------------------
package pge_pkg;

  // Sizing
  localparam int NUM_BANKS         = 16;
  localparam int NUM_PORTS         = 4;
  localparam int BANK_BITS         = (NUM_BANKS == 16) ? 4 : 3;
  localparam int PAIR_BITS         = BANK_BITS - 1;
  localparam int SET_BITS          = BANK_BITS + 1;
  localparam int NUM_SETS          = 1 << SET_BITS;
  localparam int FRAME_BITS        = SET_BITS + 1;
  localparam int NUM_FRAMES        = 1 << FRAME_BITS;
  localparam int ROW_IN_FRAME_BITS = 6 - BANK_BITS;
  localparam int ROW_BITS          = FRAME_BITS + ROW_IN_FRAME_BITS;

  // Address fields of a word address (byte address bits 35:3)
  localparam int WORD_ADDRESS_BITS = 33;
  localparam int PAGE_LSB          = 6;
  localparam int PAGE_BITS         = 27;
  localparam int SET_LSB           = PAGE_LSB;
  localparam int TAG_LSB           = SET_LSB + SET_BITS;
  localparam int TAG_BITS          = PAGE_BITS - SET_BITS;

  // Tag macro row of two 23-bit fields, way 0 low
  localparam int TAG_FIELD_BITS    = 23;
  localparam int TAG_ROW_BITS      = 2 * TAG_FIELD_BITS;
  localparam int TAG_ADDRESS_BITS  = 5;

  // Data and return slots
  localparam int DATA_BITS         = 64;
  localparam int SLOT_BITS         = 3;
  localparam int NUM_SLOTS         = 1 << SLOT_BITS;

  // Replay queue
  localparam int STAGING_ROWS      = 7;
  localparam int QUEUE_POINTER_BITS = 6;

  // Board memory link
  localparam int LINK_BITS         = 128;
  localparam int BEAT_BITS         = 5;
  localparam int BOARD_PAGE_BITS   = 31;
  localparam int COUNTER_BITS      = 16;

  // Link opcodes
  localparam logic [3:0] OPCODE_SYNC      = 4'h1;
  localparam logic [3:0] OPCODE_READ      = 4'h2;
  localparam logic [3:0] OPCODE_WRITE     = 4'h3;
  localparam logic [3:0] OPCODE_WRITEBACK = 4'h4;
  localparam logic [3:0] OPCODE_ACK       = 4'h5;
  localparam logic [3:0] OPCODE_FILL      = 4'h8;
  localparam logic [3:0] OPCODE_CONFIG    = 4'h9;

  // CONFIG action bits
  localparam int ACTION_WINDOW     = 0;
  localparam int ACTION_ENABLE     = 1;
  localparam int ACTION_DISABLE    = 2;
  localparam int ACTION_FLUSH      = 3;
  localparam int ACTION_INVALIDATE = 4;
  localparam int ACTION_CLEAR      = 5;
  localparam int ACTION_BITS       = 6;

  // Captured or replayed request
  typedef struct packed {
    logic                         write;
    logic [SLOT_BITS-1:0]         slot;
    logic [WORD_ADDRESS_BITS-1:0] word_address;
    logic [DATA_BITS-1:0]         wdata;
  } request_t;

  // Replay queue entry
  typedef struct packed {
    logic [1:0] port;
    request_t   request;
  } queue_entry_t;

  localparam int REQUEST_BITS      = 1 + SLOT_BITS + WORD_ADDRESS_BITS + DATA_BITS;
  localparam int ENTRY_BITS        = 2 + REQUEST_BITS;

endpackage

// Oarlock-SWP encodings and sizes
package oarlock_pkg;

  // sizes
  localparam int ENTRIES = 24;
  localparam int WAITERS = 128;
  localparam int SLOTS = 32;
  localparam int LINE_CREDITS = 4;
  localparam int VFIFO_DEPTH = 8;
  localparam int ADDR_W = 46;
  localparam int INDEX_W = 8;
  localparam int ENTRY_W = 5;
  localparam int WAITER_W = 7;
  localparam int SLOT_W = 5;
  localparam int REQUESTER_W = 7;
  localparam int TXN_W = 16;
  localparam int BEAT_W = 256;
  localparam int HDR_W = 64;
  localparam int WORD_W = 96;

  // request opcodes
  localparam logic [2:0] OP_MISS = 3'd0;
  localparam logic [2:0] OP_CANCEL = 3'd1;

  // verdict codes
  localparam logic [2:0] VRD_FORWARD = 3'd0;
  localparam logic [2:0] VRD_PARK_SNOOP = 3'd1;
  localparam logic [2:0] VRD_PARK = 3'd2;
  localparam logic [2:0] VRD_RETURN = 3'd3;
  localparam logic [2:0] VRD_CANCEL_DONE = 3'd4;

  // line kinds
  localparam logic [1:0] LINE_WRITEBACK = 2'd0;
  localparam logic [1:0] LINE_SNOOP_DATA = 2'd1;
  localparam logic [1:0] LINE_SNOOP_NODATA = 2'd2;

  // request word fields
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_REQUESTER_LSB = 3;
  localparam int REQ_OWNER_LSB = 10;
  localparam int REQ_TXN_LSB = 17;
  localparam int REQ_ADDR_LSB = 33;

  // verdict word fields
  localparam int VRD_CODE_LSB = 0;
  localparam int VRD_REQUESTER_LSB = 3;
  localparam int VRD_TXN_LSB = 17;
  localparam int VRD_ADDR_LSB = 33;
  localparam int VRD_TAG_BANK_LSB = 79;
  localparam int VRD_TAG_ENTRY_LSB = 83;
  localparam int VRD_TAG_GEN_BIT = 88;

  // line header fields
  localparam int LIN_KIND_LSB = 0;
  localparam int LIN_BEAT_BIT = 2;
  localparam int LIN_TAG_BANK_LSB = 3;
  localparam int LIN_TAG_ENTRY_LSB = 7;
  localparam int LIN_TAG_GEN_BIT = 12;
  localparam int LIN_ADDR_LSB = 13;

  // response header fields
  localparam int RSP_REQUESTER_LSB = 0;
  localparam int RSP_TXN_LSB = 7;
  localparam int RSP_BEAT_BIT = 23;

  // entry states
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PARKED = 2'd1;
  localparam logic [1:0] ENTRY_RETURNING = 2'd2;

  // bank internals
  localparam int HISTORY_DEPTH = 3;
  localparam int HISTORY_AGE_LIMIT = 5;
  localparam int ROW_QUEUE_DEPTH = 4;

  // waiter record in the regfile
  localparam int REC_NEXT_LSB = 0;
  localparam int REC_REQUESTER_LSB = 7;
  localparam int REC_TXN_LSB = 14;
  localparam int REC_W = 30;

endpackage

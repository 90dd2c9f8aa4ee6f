package hqs_pkg;

  // sizing
  localparam int NUM_SLOTS = 48;
  localparam int SLOT_W    = 6;
  localparam int NUM_BANKS = 8;
  localparam int BANK_W    = 3;
  localparam int QUEUE_W   = 11;
  localparam int INDEX_W   = 32;
  localparam int PRIO_W    = 4;
  localparam int PROC_W    = 4;
  localparam int QUANTUM_W = 16;
  localparam int EPOCH_W   = 2;
  localparam int ADDR_W    = 48;

  // doorbell word
  localparam int DB_WINDEX_LSB   = 0;
  localparam int DB_QUEUE_LSB    = 32;
  localparam int DB_DEADLINE_LSB = 43;
  localparam int DEADLINE_W      = 12;

  // table word
  localparam int TW_WINDEX_LSB  = 0;
  localparam int TW_WVALID_BIT  = 32;
  localparam int TW_SLOT_LSB    = 33;
  localparam int TW_MAPPED_BIT  = 39;
  localparam int TW_REG_BIT     = 40;
  localparam int TW_PRIO_LSB    = 41;
  localparam int TW_PROC_LSB    = 45;
  localparam int TW_DUE_LSB     = 49;
  localparam int TW_DVALID_BIT  = 63;

  // table port operations
  localparam logic [1:0] WINDEX_KEEP  = 2'd0;
  localparam logic [1:0] WINDEX_LATER = 2'd1;
  localparam logic [1:0] WINDEX_CLEAR = 2'd2;
  localparam logic [1:0] VEC_KEEP     = 2'd0;
  localparam logic [1:0] VEC_SET      = 2'd1;
  localparam logic [1:0] VEC_CLEAR    = 2'd2;
  localparam logic [1:0] DUE_KEEP     = 2'd0;
  localparam logic [1:0] DUE_EARLIER  = 2'd1;
  localparam logic [1:0] DUE_CLEAR    = 2'd2;

  // dispatch request
  localparam int RQ_ADDR_LSB   = 0;
  localparam int RQ_QUEUE_LSB  = 48;
  localparam int RQ_DINDEX_LSB = 64;
  localparam int RQ_SLOT_LSB   = 96;
  localparam int RQ_EPOCH_LSB  = 102;
  localparam int RQ_PROC_LSB   = 104;
  localparam int RQ_PRIO_LSB   = 108;
  localparam int RQ_DEADLINE_BIT = 112;

  // return
  localparam int RT_SLOT_LSB   = 0;
  localparam int RT_EPOCH_LSB  = 6;
  localparam int RT_RINDEX_LSB = 8;
  localparam int RT_RINDEX_W   = 24;

  // configuration packets
  localparam int CFG_HEADER_BIT = 63;
  localparam int CFG_OP_LSB     = 59;
  localparam int CFG_QUEUE_LSB  = 48;
  localparam int CFG_TAG_LSB    = 40;
  localparam int CFG_STATUS_LSB = 36;
  localparam int CFG_PRIO_LSB   = 36;
  localparam int CFG_PROC_LSB   = 32;

  localparam logic [3:0] OP_REGISTER      = 4'd1;
  localparam logic [3:0] OP_SET_DESC_BASE = 4'd2;
  localparam logic [3:0] OP_MAP           = 4'd3;
  localparam logic [3:0] OP_UNMAP         = 4'd4;
  localparam logic [3:0] OP_SET_QUANTUM   = 4'd5;
  localparam logic [3:0] OP_READ_STATUS   = 4'd6;
  localparam logic [3:0] OP_SET_THRESHOLD = 4'd7;

  localparam logic [3:0] ST_DONE           = 4'd0;
  localparam logic [3:0] ST_UNSUPPORTED    = 4'd1;
  localparam logic [3:0] ST_MALFORMED      = 4'd2;
  localparam logic [3:0] ST_NOT_REGISTERED = 4'd3;
  localparam logic [3:0] ST_NOT_MAPPED     = 4'd4;
  localparam logic [3:0] ST_ALREADY_MAPPED = 4'd5;
  localparam logic [3:0] ST_AXI_ERROR      = 4'd6;

  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 16'd100;

  // descriptor fields, bit positions in the 512-bit descriptor
  localparam int DS_BASE_LSB    = 0;
  localparam int DS_LOG2SZ_LSB  = 48;
  localparam int DS_LOG2SZ_W    = 5;
  localparam int DS_PROC_LSB    = 56;
  localparam int DS_PRIO_LSB    = 60;
  localparam int DS_WINDEX_LSB  = 64;
  localparam int DS_RINDEX_LSB  = 96;
  localparam int DS_QUANTUM_LSB = 128;
  localparam int DS_COPY_LSB    = 448;

  // index arithmetic, modulo 2^32
  // a is later than b when a - b is nonzero with its top bit clear. That bit is a[31] ^ b[31] ^ borrow
  // of the lower bits, so only a compare and an equality are built, not the difference.
  function automatic logic later(input logic [INDEX_W-1:0] a, input logic [INDEX_W-1:0] b);
    logic borrow;
    borrow = a[INDEX_W-2:0] < b[INDEX_W-2:0];
    return (a != b) && !(a[INDEX_W-1] ^ b[INDEX_W-1] ^ borrow);
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [QUEUE_W-1:0] q);
    return q[2:0] ^ q[5:3] ^ q[8:6];
  endfunction

  // doorbell intake, table and reference timer
  localparam int DB_SEQ_W     = 6;
  localparam int FIFO_DEPTH   = 4;
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int RESULT_DEPTH = 2;
  localparam int TABLE_ADDR_W = 8;
  localparam int REF_TICK_DIV = 100;

  // queue number from its bank and table word address, inverse of bank_of
  function automatic logic [QUEUE_W-1:0] queue_of(input logic [BANK_W-1:0] bank, input logic [TABLE_ADDR_W-1:0] addr);
    return {addr, bank ^ addr[2:0] ^ addr[5:3]};
  endfunction

  // deadline class
  // Due times are values of a 14-bit microsecond count, and a count or time left is at most 4,095 us.
  localparam int TIME_W  = 14;
  localparam int LEVEL_W = PRIO_W + 1;
  localparam logic [LEVEL_W-1:0] DEADLINE_LEVEL = LEVEL_W'(1 << PRIO_W);

  // time left to a due time, zero once it has passed
  function automatic logic [DEADLINE_W-1:0] time_left(input logic [TIME_W-1:0] due, input logic [TIME_W-1:0] now);
    logic [TIME_W-1:0] left;
    left = due - now;
    return (left[TIME_W-1:DEADLINE_W] == '0) ? left[DEADLINE_W-1:0] : '0;
  endfunction

  // slot regions, each with its own copy of the update buses and slot commands
  localparam int REGION_SLOTS = 8;
  localparam int NUM_REGIONS  = NUM_SLOTS / REGION_SLOTS;

endpackage

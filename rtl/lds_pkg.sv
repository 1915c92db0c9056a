// LDS shared definitions

package lds_pkg;

  // sizes
  localparam int LANES = 32;
  localparam int BANKS = 32;
  localparam int GROUPS = 8;
  localparam int BANKS_PER_GROUP = BANKS / GROUPS;
  localparam int MACROS_PER_BANK = 64 / BANKS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LOCAL_BANK_BITS = $clog2(BANKS_PER_GROUP);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ADDR_BITS = 16;
  localparam int ROW_BITS = ADDR_BITS - 2 - BANK_BITS;
  localparam int MACRO_BITS = $clog2(MACROS_PER_BANK);
  localparam int MACRO_ROW_BITS = ROW_BITS - MACRO_BITS;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SLOT_READ_COPIES = 5;
  localparam int TAG_BITS = 8;
  localparam int OP_BITS = 6;
  localparam int CREDITS = 16;
  localparam int WAVE_BITS = 5;
  localparam int LIMIT_BITS = ADDR_BITS + 1;

  // scan chains
  localparam int SCAN_GROUP_CHAINS = 16;
  localparam int SCAN_TOP_CHAINS = 40;
  localparam int SCAN_CHAINS = SCAN_TOP_CHAINS + GROUPS * SCAN_GROUP_CHAINS;

  // operation codes
  localparam logic [OP_BITS-1:0] OP_LOAD_U8 = 6'h01;
  localparam logic [OP_BITS-1:0] OP_LOAD_I8 = 6'h02;
  localparam logic [OP_BITS-1:0] OP_LOAD_U16 = 6'h03;
  localparam logic [OP_BITS-1:0] OP_LOAD_I16 = 6'h04;
  localparam logic [OP_BITS-1:0] OP_LOAD_B32 = 6'h05;
  localparam logic [OP_BITS-1:0] OP_STORE_B8 = 6'h08;
  localparam logic [OP_BITS-1:0] OP_STORE_B16 = 6'h09;
  localparam logic [OP_BITS-1:0] OP_STORE_B32 = 6'h0A;
  localparam logic [OP_BITS-1:0] OP_PERMUTE = 6'h0C;
  localparam logic [OP_BITS-1:0] OP_SWIZZLE = 6'h0D;
  localparam logic [OP_BITS-1:0] OP_CONFIG = 6'h0E;
  localparam logic [OP_BITS-1:0] OP_COMPARAND = 6'h0F;

  // atomics: bit 5 set returns the pre-op value
  localparam logic [OP_BITS-1:0] OP_ATOMIC_ADD = 6'h10;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_SUB = 6'h11;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_SMIN = 6'h12;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_UMIN = 6'h13;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_SMAX = 6'h14;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_UMAX = 6'h15;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_AND = 6'h16;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_OR = 6'h17;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_XOR = 6'h18;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_SWAP = 6'h19;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_CMPSWAP = 6'h1A;
  localparam logic [OP_BITS-1:0] OP_ATOMIC_FADD = 6'h1B;
  localparam logic [OP_BITS-1:0] OP_RETURN_BIT = 6'h20;

endpackage

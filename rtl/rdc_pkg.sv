// ============================================================
// rdc_pkg.sv : sizes shared by the read combiner
// ============================================================
package rdc_pkg;

  // table size: 64 planned, 32 accepted
  localparam int TABLE_ENTRIES = 32;
  localparam int WAYS          = 4;
  localparam int SETS          = TABLE_ENTRIES / WAYS;
  localparam int SET_W         = $clog2(SETS);

  // request fields
  localparam int NUM_PORTS = 4;
  localparam int NUM_CHANS = 4;
  localparam int NUM_BG    = 4;
  localparam int ADDR_W    = 36;
  localparam int MASK_W    = 2;
  localparam int TAG_W     = 10;
  localparam int ENTRY_W   = 6;
  localparam int BANK_W    = 2;
  localparam int BG_W      = 2;

  // per-port waiter counts and entry total
  localparam int CNT_W     = 3;
  localparam int TOTAL_W   = 5;
  localparam int SLOTS     = 4;

  // memory words
  localparam int REC_W     = 16;
  localparam int LIST_W    = SLOTS * REC_W;
  localparam int QWORD_W   = ADDR_W + MASK_W + ENTRY_W + BANK_W;
  localparam int QUEUE_DEPTH = 32;
  localparam int BEAT_W    = 256;

endpackage

// Calendar queue manager package

package cqm_pkg;

  // Sizes
  localparam int NUM_PORTS      = 16;
  localparam int PORT_W         = 4;
  localparam int NUM_DESC       = 1024;
  localparam int INDEX_W        = 10;
  localparam int COUNT_W        = 11;
  localparam int NUM_SLOTS      = 64;
  localparam int SLOT_W         = 6;
  localparam int CREDIT_W       = 4;
  localparam int LAUNCH_W       = 38;
  localparam int SHIFT_W        = 5;
  localparam int SHIFT_MIN      = 8;
  localparam int SHIFT_MAX      = 24;
  localparam int SHIFT_RESET    = 12;
  localparam int CREDIT_RESET   = 4;

  // Prefetched descriptors per port and class, 1 to 4
  localparam int PREFETCH_DEPTH = 1;

  // Enqueue descriptor fields
  localparam int ENQ_W          = 80;
  localparam int ENQ_PORT_LSB   = 76;
  localparam int ENQ_PRE_BIT    = 75;
  localparam int ENQ_TC_LSB     = 72;
  localparam int ENQ_LEN_LSB    = 58;
  localparam int ENQ_HANDLE_LSB = 38;
  localparam int ENQ_LAUNCH_LSB = 0;

  // Stored descriptor fields
  localparam int DESC_W         = 64;
  localparam int DS_HANDLE_LSB  = 44;
  localparam int DS_LEN_LSB     = 30;
  localparam int DS_TC_LSB      = 27;
  localparam int DS_LAUNCH_W    = 27;

  // Transmit descriptor fields
  localparam int TX_W           = 72;
  localparam int TX_PORT_LSB    = 68;
  localparam int TX_PRE_BIT     = 67;
  localparam int TX_TC_LSB      = 64;
  localparam int TX_LEN_LSB     = 50;
  localparam int TX_HANDLE_LSB  = 30;
  localparam int TX_INDEX_LSB   = 20;
  localparam int TX_RESUME_BIT  = 19;
  localparam int TX_GEN_BIT     = 18;
  localparam int TX_LAUNCH_W    = 18;

  // Completion fields
  localparam int CPL_PORT_LSB   = 28;
  localparam int CPL_KIND_LSB   = 26;
  localparam int CPL_BYTES_LSB  = 12;
  localparam int CPL_GEN_BIT    = 11;
  localparam int CPL_INDEX_LSB  = 0;
  localparam logic [1:0] KIND_DONE      = 2'd0;
  localparam logic [1:0] KIND_PREEMPTED = 2'd1;
  localparam logic [1:0] KIND_RESUMED   = 2'd2;

  // Refusal reasons on free_data
  localparam logic [2:0] REASON_THRESHOLD = 3'd0;
  localparam logic [2:0] REASON_LATE      = 3'd1;
  localparam logic [2:0] REASON_HORIZON   = 3'd2;
  localparam logic [2:0] REASON_DISABLED  = 3'd3;

  // Calendar list fields within a 32-bit half word
  localparam int LIST_W         = 32;
  localparam int LIST_HEAD_LSB  = 0;
  localparam int LIST_TAIL_LSB  = 10;
  localparam int LIST_COUNT_LSB = 20;
  localparam int LIST_EPOCH_BIT = 31;

  // Gate control list entry fields
  localparam int GCL_EXP_BIT    = 31;
  localparam int GCL_PRE_BIT    = 30;
  localparam int GCL_HOLD_BIT   = 29;
  localparam int GCL_OFFSET_W   = 24;

  // Calendar bank of a word {port, slot}
  function automatic logic [1:0] calendar_bank(input logic [PORT_W-1:0] port, input logic [SLOT_W-1:0] slot);
    calendar_bank = slot[1:0] ^ port[1:0] ^ port[3:2] ^ slot[3:2];
  endfunction

  // Calendar row of a word {port, slot}
  function automatic logic [7:0] calendar_row(input logic [PORT_W-1:0] port, input logic [SLOT_W-1:0] slot);
    calendar_row = {port, slot[5:2]};
  endfunction

endpackage

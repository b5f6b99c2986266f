package esh_pkg;

  // Field widths
  localparam int KEY_BITS     = 18;
  localparam int TIME_BITS    = 32;
  localparam int ID_BITS      = 12;
  localparam int LENGTH_BITS  = 16;
  localparam int EVENT_BITS   = LENGTH_BITS + ID_BITS;
  localparam int STORED_LENGTH_BITS = 14;
  localparam int PROFILE_BITS = 6;
  localparam int COST_BITS    = 16;
  localparam int COST_FRACTION_BITS = 12;
  localparam int BURST_BITS   = 12;
  localparam int CHARGE_BITS  = 15;
  localparam int PROFILES     = 64;
  localparam int TUNNELS      = 4094;
  localparam int STATE_BITS   = KEY_BITS + STORED_LENGTH_BITS + PROFILE_BITS + 1;
  localparam int PROFILE_WORD_BITS = COST_BITS + BURST_BITS;
  localparam int GRANT_TABLE_DEPTH = 32;
  localparam int GRANT_FIFO_DEPTH  = 4;

  // Heap operations
  typedef enum logic [1:0] {
    OP_INSERT  = 2'd0,
    OP_REPLACE = 2'd1,
    OP_REMOVE  = 2'd2
  } heap_op_e;

  // Heap shape for a bank count of 1 or 2
  function automatic int heap_levels(int banks);
    return (banks == 1) ? 12 : 11;
  endfunction

  function automatic int flop_levels(int banks);
    return (banks == 1) ? 8 : 7;
  endfunction

  function automatic int index_bits(int banks);
    return (banks == 1) ? 12 : 11;
  endfunction

  // a is earlier than b when (a - b) mod 2^18 is 2^17 or more
  function automatic logic key_earlier(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

endpackage

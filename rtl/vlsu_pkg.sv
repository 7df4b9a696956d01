// Shared sizes and types of the vector load-store unit
package vlsu_pkg;

  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 34;
  localparam int SEQ_BITS = 7;
  localparam int SLOT_BITS = 7;
  localparam int SLOTS = 128;
  localparam int BANKS = 8;
  localparam int RECORDS = 8;

  // command kinds
  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        strided;
    logic [6:0]  seq;
    logic [39:0] base;
    logic [39:0] stride;
    logic [9:0]  vl;
    logic [8:0]  vstart;
    logic [1:0]  eew;
    logic [2:0]  nf;
    logic [4:0]  vreg;
    logic [1:0]  emul;
  } vlsu_cmd_t;

  // An op as the access walkers see it. The step is kept as its low six bits and two
  // flags for its upper bits, which is all that a line offset and a line change need.
  typedef struct packed {
    logic        half_mode;
    logic [1:0]  eew;
    logic [2:0]  nf;
    logic [9:0]  vl;
    logic [8:0]  vstart;
    logic [4:0]  vreg;
    logic [1:0]  group;
    logic [5:0]  offset;
    logic [5:0]  step_low;
    logic        step_up_zero;
    logic        step_up_ones;
  } vlsu_walk_t;

  // Ceiling log2, at least 1, for index widths such as ENTRY_BITS.
  function automatic int ceil_log2(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) < value)
      bits = bits + 1;
    return bits;
  endfunction

endpackage

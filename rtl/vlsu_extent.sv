// Extent stage: byte extent of each op, range table write and the next-extent pointer.
// The first stage reduces the product of vl - 1 and the stride, the base and the last field's
// bytes to two rows at the head of the command queue. The second adds them, turns the ends
// into lines, writes the range table and hands the op to the line generator. Ops and packets
// leave the second stage in program order, and the pointer moves with each of them.
module vlsu_extent
  import vlsu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 12,
  localparam int ENTRY_BITS = ceil_log2(RANGE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // command queue
  input  logic                  queue_valid,
  input  vlsu_cmd_t             queue_cmd,
  output logic                  queue_ready,

  // range table
  output logic                  table_write_valid,
  input  logic                  table_write_ready,
  input  logic [ENTRY_BITS-1:0] table_write_index,
  output logic [6:0]            table_write_seq,
  output logic                  table_write_store,
  output logic [33:0]           table_write_first,
  output logic [33:0]           table_write_last,
  output logic [6:0]            next_seq,

  // line generator
  output logic                  op_valid,
  input  logic                  op_ready,
  output vlsu_cmd_t             op_cmd,
  output logic [ENTRY_BITS-1:0] op_entry,
  output logic                  op_empty
);

  // The extent is worked out modulo 2^49, which holds the product of vl - 1 (at most 511)
  // and a 40-bit signed stride. Both ends then lie in the 40-bit space exactly when their
  // bits 48 to 40 are zero.
  localparam int SUM_BITS = 49;

  typedef logic [SUM_BITS-1:0] row_t;

  // carry-save adder of three rows
  function automatic row_t sum_of(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_of(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  typedef struct packed {
    vlsu_cmd_t            cmd;
    logic                 empty;
    logic                 negative;
    logic                 near_carry;
    row_t                 far_sum;
    logic [SUM_BITS-1:1]  far_carry;
  } stage_t;

  // ---------------------------------------------------------------------------------------
  // first stage: far end in carry-save form

  // The far end lies (vl - 1) * stride from the base: below it for a negative stride, where
  // it is the low end, and above it otherwise, where it also takes the last field's bytes.
  // The stride of a unit-stride op is the segment size. We reduce the nine partial products,
  // the base and the tail to two rows here and add them in the second stage.
  logic [3:0]  fields;
  logic [6:0]  field_bytes;
  logic [8:0]  count;
  logic [39:0] stride;
  logic [5:0]  tail;
  logic        negative;
  row_t        rows [11];
  row_t        level1 [8];
  row_t        level2 [6];
  row_t        level3 [4];
  row_t        level4 [3];
  stage_t      stage_in;
  stage_t      stage;
  logic        stage_valid;
  logic        stage_moves;
  logic        take;
  logic        stage_clk;

  assign fields = {1'b0, queue_cmd.nf} + 4'd1;
  assign field_bytes = 7'(fields) << queue_cmd.eew;
  assign count = 9'(queue_cmd.vl - 10'd1);
  assign stride = queue_cmd.strided ? queue_cmd.stride : 40'(field_bytes);
  assign tail = 6'(field_bytes - 7'd1);
  assign negative = queue_cmd.strided & queue_cmd.stride[39] & queue_cmd.vl != 10'd1;

  for (genvar i = 0; i < 9; i++) begin : g_partial
    assign rows[i] = count[i] ? row_t'($signed(stride)) << i : '0;
  end

  assign rows[9] = row_t'(queue_cmd.base);
  assign rows[10] = {43'd0, negative ? 6'd0 : tail};

  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign level1[2*i] = sum_of(rows[3*i], rows[3*i+1], rows[3*i+2]);
    assign level1[2*i+1] = carry_of(rows[3*i], rows[3*i+1], rows[3*i+2]);
  end

  assign level1[6] = rows[9];
  assign level1[7] = rows[10];

  for (genvar i = 0; i < 2; i++) begin : g_level2
    assign level2[2*i] = sum_of(level1[3*i], level1[3*i+1], level1[3*i+2]);
    assign level2[2*i+1] = carry_of(level1[3*i], level1[3*i+1], level1[3*i+2]);
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[2*i] = sum_of(level2[3*i], level2[3*i+1], level2[3*i+2]);
    assign level3[2*i+1] = carry_of(level2[3*i], level2[3*i+1], level2[3*i+2]);
  end

  assign level4[0] = sum_of(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_of(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Bit 0 of a carry row is always zero and is not kept.
  // verilator lint_off UNUSEDSIGNAL
  row_t far_carry;
  // verilator lint_on UNUSEDSIGNAL

  assign stage_in.cmd = queue_cmd;
  assign stage_in.empty = queue_cmd.kind[1] | queue_cmd.vl == 10'd0 | {1'b0, queue_cmd.vstart} >= queue_cmd.vl;
  assign stage_in.negative = negative;
  // The near end is the base, or for a negative stride the last byte of the first segment,
  // which may lie in the next line. We keep only that carry and add it in the second stage.
  assign stage_in.near_carry = negative & ({1'b0, queue_cmd.base[5:0]} + {1'b0, tail} > 7'd63);
  assign stage_in.far_sum = sum_of(level4[0], level4[1], level4[2]);
  assign far_carry = carry_of(level4[0], level4[1], level4[2]);
  assign stage_in.far_carry = far_carry[SUM_BITS-1:1];

  assign queue_ready = ~stage_valid | stage_moves;
  assign take = queue_valid & queue_ready;

  always_ff @(posedge clk)
    if (reset)
      stage_valid <= 1'b0;
    else if (queue_ready)
      stage_valid <= queue_valid;

  vlsu_clock_gate u_gate_stage (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage <= stage_in;

  // ---------------------------------------------------------------------------------------
  // second stage: extent ends and lines

  // Only the line of the far end is kept.
  // verilator lint_off UNUSEDSIGNAL
  logic [40:0] far_end;
  // verilator lint_on UNUSEDSIGNAL
  logic [33:0] far_line;
  logic [33:0] near_line;
  logic [8:0]  upper_sum;
  logic [8:1]  upper_carry;
  logic [8:0]  upper_in;
  logic        far_inside;
  logic        wraps;

  assign far_end = 41'(stage.far_sum[39:0]) + 41'({stage.far_carry[39:1], 1'b0});
  assign far_line = far_end[39:6];
  assign near_line = stage.cmd.base[39:6] + 34'(stage.near_carry);

  // The upper nine bits of the far end are zero exactly when each sum bit there equals the
  // carry that a zero result would need, which is the OR of the bits below it. Only the
  // carry out of bit 39 waits for the adder.
  assign upper_sum = stage.far_sum[48:40] ^ stage.far_carry[48:40];
  assign upper_carry = stage.far_sum[47:40] | stage.far_carry[47:40];
  assign upper_in = {upper_carry, far_end[40]};
  assign far_inside = upper_sum == upper_in;
  assign wraps = ~far_inside | (stage.near_carry & (&stage.cmd.base[39:6]));

  assign table_write_seq = stage.cmd.seq;
  assign table_write_store = stage.cmd.kind == KIND_STORE;
  assign table_write_first = wraps ? '0 : (stage.negative ? far_line : near_line);
  assign table_write_last = wraps ? '1 : (stage.negative ? near_line : far_line);

  // An op with an active element moves only with a free table entry, and every op and
  // packet only when the handoff register is free.
  logic handoff_free;
  logic handoff_clk;

  assign handoff_free = ~op_valid | op_ready;
  assign stage_moves = stage_valid & handoff_free & (stage.empty | table_write_ready);
  assign table_write_valid = stage_moves & ~stage.empty;

  // ---------------------------------------------------------------------------------------
  // next-extent pointer and handoff

  always_ff @(posedge clk)
    if (reset) begin
      next_seq <= '0;
      op_valid <= 1'b0;
    end else begin
      if (stage_moves)
        next_seq <= stage.cmd.seq + 7'd1;
      if (handoff_free)
        op_valid <= stage_moves;
    end

  vlsu_clock_gate u_gate_handoff (
    .clk(clk),
    .enable(stage_moves),
    .test_enable(scan_en),
    .gated_clk(handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    op_cmd <= stage.cmd;
    op_entry <= table_write_index;
    op_empty <= stage.empty;
  end

endmodule

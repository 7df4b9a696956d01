// Extent stage: byte extent of each op, range table write and the next-extent pointer.
// The first stage multiplies vl - 1 by the effective stride at the head of the command queue,
// and the second adds the base and the last field's bytes, turns the result into first and
// last lines, writes the range table and hands the op to the line generator. Ops and packets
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

  // The product of vl - 1 (at most 511) and a 40-bit signed stride needs 49 bits, and the
  // extent ends are kept in 51 bits so that both ends of the 40-bit space show as a carry.
  localparam int PRODUCT_BITS = 49;
  localparam int END_BITS = 51;

  typedef struct packed {
    vlsu_cmd_t                 cmd;
    logic                      empty;
    logic [PRODUCT_BITS-1:0]   product;
  } stage_t;

  // ---------------------------------------------------------------------------------------
  // first stage: product at the queue head

  logic [8:0]              count;
  logic signed [PRODUCT_BITS-1:0] product_in;
  logic [3:0]              fields;
  logic [6:0]              field_bytes;
  logic [39:0]             stride;
  logic                    empty_in;
  stage_t                  stage_in;
  stage_t                  stage;
  logic                    stage_valid;
  logic                    stage_moves;
  logic                    take;
  logic                    stage_clk;

  assign fields = {1'b0, queue_cmd.nf} + 4'd1;
  assign field_bytes = 7'(fields) << queue_cmd.eew;
  assign count = 9'(queue_cmd.vl - 10'd1);
  assign stride = queue_cmd.strided ? queue_cmd.stride : 40'(field_bytes);
  assign empty_in = queue_cmd.kind[1] | queue_cmd.vl == 10'd0 | {1'b0, queue_cmd.vstart} >= queue_cmd.vl;

  assign stage_in.cmd = queue_cmd;
  assign stage_in.empty = empty_in;
  assign product_in = $signed({1'b0, count}) * $signed(stride);
  assign stage_in.product = product_in;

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

  logic signed [END_BITS-1:0] product;
  logic signed [END_BITS-1:0] base;
  logic signed [END_BITS-1:0] tail;
  logic signed [END_BITS-1:0] low;
  // Only the line of the last byte is kept.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [END_BITS-1:0] high;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]                 tail_bytes;
  logic                       negative;
  logic                       wraps;
  logic [3:0]                 stage_fields;

  assign stage_fields = {1'b0, stage.cmd.nf} + 4'd1;
  assign product = END_BITS'($signed(stage.product));
  assign base = END_BITS'(stage.cmd.base);
  assign tail_bytes = (7'(stage_fields) << stage.cmd.eew) - 7'd1;
  assign tail = END_BITS'(tail_bytes);
  assign negative = stage.product[PRODUCT_BITS-1];

  // A negative stride reaches down from element 0, a positive one up from it.
  assign low = negative ? base + product : base;
  assign high = negative ? base + tail : base + product + tail;
  assign wraps = low[END_BITS-1] | (|high[END_BITS-1:40]);

  assign table_write_seq = stage.cmd.seq;
  assign table_write_store = stage.cmd.kind == KIND_STORE;
  assign table_write_first = wraps ? '0 : low[39:6];
  assign table_write_last = wraps ? '1 : high[39:6];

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

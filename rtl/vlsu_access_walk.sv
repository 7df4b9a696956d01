// Access walker: steps through the register-file accesses of one op in element order, in halves
// of 32 register bytes for a unit-stride op without segments and one element field at a time
// otherwise. For each access we give the crossbar rotation, the register bytes from low to
// high, and whether the access has bytes in the current line, in the next, and whether the
// following access starts further on. Only line offsets are kept, never the full address.
module vlsu_access_walk
  import vlsu_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       start,
  input  vlsu_walk_t start_op,
  input  logic       advance,

  output logic       valid,
  output logic [5:0] rotate,
  output logic [4:0] low,
  output logic [4:0] high,
  output logic [4:0] vreg,
  output logic       half,
  output logic       first,
  output logic       last,
  output logic       a_active,
  output logic       spans_two,
  output logic       moves
);

  typedef struct packed {
    logic        half_mode;
    logic [1:0]  eew;
    logic [2:0]  nf;
    logic [4:0]  vreg;
    logic [1:0]  group;
    logic [9:0]  element_last;
    logic [4:0]  first_low;
    logic [12:0] group_last;
    logic [5:0]  step_low;
    logic        step_up_zero;
    logic        step_up_ones;
  } constant_t;

  typedef struct packed {
    logic        first;
    logic [9:0]  element;
    logic [2:0]  field;
    logic [5:0]  offset;
    logic [12:0] group_byte;
    logic [4:0]  field_reg;
  } position_t;

  constant_t   op_in;
  constant_t   op;
  position_t   start_position;
  position_t   position;
  position_t   next_position;
  logic [12:0] start_byte;
  logic [3:0]  size;
  logic [4:0]  group_regs;
  logic        field_last;
  logic [5:0]  step;
  logic [6:0]  offset_sum;
  logic        changed;
  logic [6:0]  low_end;
  logic [6:0]  high_end;
  logic        op_clk;
  logic        position_clk;

  // op constants
  assign start_byte = 13'(start_op.vstart) << start_op.eew;

  assign op_in.half_mode = start_op.half_mode;
  assign op_in.eew = start_op.eew;
  assign op_in.nf = start_op.nf;
  assign op_in.vreg = start_op.vreg;
  assign op_in.group = start_op.group;
  assign op_in.element_last = start_op.vl - 10'd1;
  assign op_in.first_low = start_byte[4:0];
  assign op_in.group_last = (13'(start_op.vl) << start_op.eew) - 13'd1;
  assign op_in.step_low = start_op.step_low;
  assign op_in.step_up_zero = start_op.step_up_zero;
  assign op_in.step_up_ones = start_op.step_up_ones;

  vlsu_clock_gate u_gate_op (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk)
    op <= op_in;

  // first position
  assign start_position.first = 1'b1;
  assign start_position.element = 10'(start_op.vstart);
  assign start_position.field = '0;
  assign start_position.offset = start_op.half_mode ? start_op.offset ^ {start_byte[5], 5'b0} : start_op.offset;
  assign start_position.group_byte = start_op.half_mode ? {start_byte[12:5], 5'b0} : start_byte;
  assign start_position.field_reg = start_op.vreg;

  // access outputs
  assign size = 4'd1 << op.eew;
  assign group_regs = 5'd1 << op.group;
  assign field_last = position.field == op.nf;
  assign step = field_last ? op.step_low : 6'(size);
  assign offset_sum = {1'b0, position.offset} + {1'b0, step};

  // The next element is in another line unless the upper step bits and the carry cancel.
  always_comb
    if (!field_last)
      changed = offset_sum[6];
    else
      changed = ~((op.step_up_zero & ~offset_sum[6]) | (op.step_up_ones & offset_sum[6]));

  always_comb
    if (op.half_mode) begin
      last = position.group_byte[12:5] == op.group_last[12:5];
      low = position.first ? op.first_low : 5'd0;
      high = last ? op.group_last[4:0] : 5'd31;
      rotate = position.offset;
      vreg = op.vreg + position.group_byte[10:6];
      moves = position.offset[5];
    end else begin
      last = position.element == op.element_last && field_last;
      low = position.group_byte[4:0];
      high = position.group_byte[4:0] + 5'(size) - 5'd1;
      rotate = position.offset - {1'b0, position.group_byte[4:0]};
      vreg = position.field_reg + position.group_byte[10:6];
      moves = changed;
    end

  assign half = position.group_byte[5];
  assign first = position.first;
  assign low_end = {1'b0, position.offset} + {2'b0, low};
  assign high_end = {1'b0, position.offset} + {2'b0, high};
  assign a_active = ~op.half_mode | (low_end < 7'd64);
  assign spans_two = op.half_mode & (high_end >= 7'd64);

  // next position
  always_comb begin
    next_position = position;
    next_position.first = 1'b0;
    if (op.half_mode) begin
      next_position.offset = position.offset ^ 6'd32;
      next_position.group_byte = position.group_byte + 13'd32;
    end else if (!field_last) begin
      next_position.field = position.field + 3'd1;
      next_position.field_reg = position.field_reg + group_regs;
      next_position.offset = offset_sum[5:0];
    end else begin
      next_position.element = position.element + 10'd1;
      next_position.field = '0;
      next_position.field_reg = op.vreg;
      next_position.offset = offset_sum[5:0];
      next_position.group_byte = position.group_byte + 13'(size);
    end
  end

  vlsu_clock_gate u_gate_position (
    .clk(clk),
    .enable(start | advance),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk)
    position <= start ? start_position : next_position;

  always_ff @(posedge clk)
    if (reset)
      valid <= 1'b0;
    else if (start)
      valid <= 1'b1;
    else if (advance && last)
      valid <= 1'b0;

endmodule

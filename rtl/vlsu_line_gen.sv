// Line generator: turns ops into line requests and register-file accesses, in program order.
// For a load, the request walker sends one line read a cycle into consecutive load slots and
// queues the op for the load walker, which reads the banks once the slots are filled. For a
// store, it starts the store walker, which reads the registers into consecutive store slots,
// and sends each line write once the line is complete. Empty ops and packets complete here.
module vlsu_line_gen
  import vlsu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 12,
  localparam int ENTRY_BITS = ceil_log2(RANGE_ENTRIES),
  localparam int CONTEXT_BITS = 26
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // ops from the extent
  input  logic                    op_valid,
  output logic                    op_ready,
  input  vlsu_cmd_t               op_cmd,
  input  logic [ENTRY_BITS-1:0]   op_entry,
  input  logic                    op_empty,

  // mirror
  output logic [6:0]              walk_seq,
  output logic                    compare_valid,
  output logic                    compare_store,
  output logic [33:0]             compare_line,
  output logic [6:0]              compare_slot,
  output logic [5:0]              compare_first_byte,
  output logic [5:0]              compare_last_byte,
  input  logic                    compare_ready,
  input  logic [RECORDS-1:0]      record_valid,
  input  logic [RECORDS-1:0][6:0] record_slot,

  // L2 interface
  output logic                    request_valid,
  input  logic                    request_ready,
  output logic                    request_write,
  output logic [33:0]             request_line,
  output logic [6:0]              request_slot,
  output logic [ENTRY_BITS-1:0]   request_entry,
  input  logic                    request_credit,
  output logic [6:0]              request_limit,
  input  logic                    request_idle,
  output logic                    op_end_valid,
  output logic [ENTRY_BITS-1:0]   op_end_entry,

  // load buffer
  input  logic [SLOTS-1:0]        load_filled,
  output logic [1:0]              load_release_count,
  output logic [6:0]              load_release_slot,
  output logic [7:0]              load_read_enable,
  output logic [7:0][6:0]         load_read_row,

  // load align
  output logic                    access_valid,
  input  logic                    access_ready,
  output logic [5:0]              access_rotate,
  output logic [4:0]              access_low,
  output logic [4:0]              access_high,
  output logic [4:0]              access_vreg,
  output logic                    access_half,
  output logic                    access_last,
  output logic [6:0]              access_seq,
  input  logic                    loads_busy,

  // store buffer
  input  logic [SLOTS-1:0]        store_busy,
  output logic [1:0]              store_alloc_count,
  output logic [6:0]              store_alloc_slot,
  input  logic [1:0]              store_complete_count,
  output logic [7:0]              store_read_enable,
  output logic [7:0][6:0]         store_read_row,
  input  logic                    line_valid,
  output logic                    line_taken,

  // register file reads
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [4:0]              read_vreg,
  output logic                    read_half,
  output logic [CONTEXT_BITS-1:0] read_context,

  // empty op completion
  output logic                    empty_done_valid,
  input  logic                    empty_done_ready,
  output logic [6:0]              empty_done_seq
);

  localparam int LOAD_OPS = 16;

  // ---------------------------------------------------------------------------------------
  // prepared ops

  typedef struct packed {
    logic                  load;
    logic                  store;
    logic                  packet;
    logic [6:0]            payload;
    logic [6:0]            seq;
    logic [ENTRY_BITS-1:0] entry;
    logic                  line_mode;
    logic [39:0]           address;
    logic [39:0]           last_address;
    logic [5:0]            first_offset;
    logic [39:0]           step;
    logic [39:0]           stride;
    logic [8:0]            vstart;
    logic [9:0]            element_last;
    logic [2:0]            nf;
    logic [1:0]            eew;
    logic                  skip;
    vlsu_walk_t            walk;
  } walker_t;

  walker_t    prepared;
  walker_t    buffered;
  walker_t    w1_start;
  logic       buffer_valid;
  logic       buffer_take;
  logic       buffer_clk;
  logic       request_load;
  logic       w1_free;
  logic       w1_load;

  vlsu_cmd_t   cmd;
  logic [3:0]  fields;
  logic [12:0] start_elements;
  logic [13:0] end_elements;
  logic [39:0] start_bytes;
  logic [39:0] end_bytes;
  logic [39:0] start_address;
  logic [39:0] last_address;
  logic [39:0] element_step;
  logic [5:0]  strided_offset;
  vlsu_walk_t  walk_in;
  logic        kind_load;
  logic        kind_store;

  assign cmd = op_cmd;
  assign kind_load = cmd.kind == KIND_LOAD;
  assign kind_store = cmd.kind == KIND_STORE;
  assign fields = {1'b0, cmd.nf} + 4'd1;
  assign start_elements = 13'(cmd.vstart) * 13'(fields);
  assign end_elements = 14'(cmd.vl) * 14'(fields);
  assign start_bytes = 40'(start_elements) << cmd.eew;
  assign end_bytes = 40'(end_elements) << cmd.eew;
  assign start_address = cmd.base + start_bytes;
  assign last_address = cmd.base + end_bytes - 40'd1;
  assign element_step = cmd.stride - (40'(cmd.nf) << cmd.eew);
  assign strided_offset = cmd.base[5:0] + 6'(cmd.vstart[5:0] * cmd.stride[5:0]);

  assign walk_in.half_mode = ~cmd.strided & cmd.nf == 3'd0;
  assign walk_in.eew = cmd.eew;
  assign walk_in.nf = cmd.nf;
  assign walk_in.vl = cmd.vl;
  assign walk_in.vstart = cmd.vstart;
  assign walk_in.vreg = cmd.vreg;

  assign walk_in.group = cmd.emul;

  always_comb
    if (walk_in.half_mode)
      walk_in.offset = cmd.base[5:0];
    else if (cmd.strided)
      walk_in.offset = strided_offset;
    else
      walk_in.offset = start_address[5:0];

  assign walk_in.step_low = cmd.strided ? element_step[5:0] : 6'd1 << cmd.eew;
  assign walk_in.step_up_zero = ~cmd.strided | element_step[39:6] == 34'd0;
  assign walk_in.step_up_ones = cmd.strided & (&element_step[39:6]);

  assign prepared.load = kind_load & ~op_empty;
  assign prepared.store = kind_store & ~op_empty;
  assign prepared.packet = cmd.kind[1];
  assign prepared.payload = cmd.base[6:0];
  assign prepared.seq = cmd.seq;
  assign prepared.entry = op_entry;
  assign prepared.line_mode = ~cmd.strided;
  assign prepared.address = cmd.strided ? cmd.base : start_address;
  assign prepared.last_address = last_address;
  assign prepared.first_offset = start_address[5:0];
  assign prepared.step = element_step;
  assign prepared.stride = cmd.stride;
  assign prepared.vstart = cmd.vstart;
  assign prepared.element_last = cmd.vl - 10'd1;
  assign prepared.nf = cmd.nf;
  assign prepared.eew = cmd.eew;
  assign prepared.skip = cmd.strided & cmd.vstart != 9'd0;
  assign prepared.walk = walk_in;


  // An op goes straight to the request walker when the buffer is empty and the walker free.
  assign op_ready = ~buffer_valid;
  assign w1_start = buffer_valid ? buffered : prepared;
  assign buffer_take = op_valid & op_ready & ~w1_load;

  vlsu_clock_gate u_gate_buffer (
    .clk(clk),
    .enable(buffer_take),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk)
    buffered <= prepared;

  // ---------------------------------------------------------------------------------------
  // request walker

  typedef struct packed {
    logic       at_first;
    logic       new_line;
    logic [9:0] element;
    logic [2:0] field;
  } position_t;

  localparam position_t position_first = '{at_first: 1'b1, new_line: 1'b1, element: '0, field: '0};

  walker_t    w1;
  position_t  w1_position;
  position_t  w1_position_next;
  walker_t    w1_next;
  logic       w1_valid;
  logic       w1_done;
  logic       w1_clk;
  logic       w1_enable;
  logic       w1_data_op;
  logic       w1_requesting;
  logic       w1_transfer;
  logic       w1_step;
  logic       w1_skip_step;
  logic       w1_last_access;
  logic       w1_at_last_line;
  logic       w1_started;
  logic [6:0] w1_slot;
  logic [7:0] w1_ready_lines;
  logic       w1_read_pending;
  logic       w1_store_start;
  logic       w1_store_read;
  logic [6:0] next_walk_seq;
  logic [6:0] limit;
  logic       load_queue_full;
  logic       load_queue_empty;
  logic       loads_pending;
  logic       w2_valid;
  logic       l1_valid;
  logic       w3_valid;
  logic [6:0] store_pointer;

  // load slot ring
  logic [6:0] load_pointer;
  logic [6:0] load_pointer_next;
  logic [7:0] load_count;
  logic [1:0] release_count;
  logic       load_space;

  assign w1_data_op = w1.load | w1.store;
  assign w1_at_last_line = w1.address[39:6] == w1.last_address[39:6];
  assign w1_last_access = w1.line_mode ? w1_at_last_line : w1_position.element == w1.element_last && w1_position.field == w1.nf;
  assign w1_requesting = w1_valid & w1_data_op & (w1.store ? w1_started : 1'b1) &
                         (w1.line_mode | (~w1.skip & w1_position.new_line));
  assign load_space = load_count != 8'd128;

  // A request asks to leave only when nothing but the mirror can hold it, so a high
  // compare_ready always ends in a transfer.
  assign compare_valid = w1_requesting & request_credit & request_ready & (w1.store ? line_valid : load_space);
  assign compare_store = w1.store;
  assign compare_line = w1.address[39:6];
  assign compare_slot = load_pointer;
  assign compare_first_byte = w1.line_mode && w1_position.at_first ? w1.first_offset : 6'd0;
  assign compare_last_byte = w1.line_mode && w1_at_last_line ? w1.last_address[5:0] : 6'd63;
  assign w1_transfer = compare_valid & compare_ready;

  assign request_valid = w1_transfer;
  assign request_write = w1.store;
  assign request_line = w1.address[39:6];
  assign request_slot = w1.store ? w1_slot : load_pointer;
  assign request_entry = w1.entry;

  // stepping
  assign w1_skip_step = w1_valid & w1_data_op & ~w1.line_mode & w1.skip;
  assign w1_step = w1_valid & w1_data_op & (w1.store ? w1_started : 1'b1) & ~w1.skip &
                   (w1_requesting ? w1_transfer : 1'b1);

  // Empty ops and packets complete here. A packet first waits for every older request to leave.
  assign empty_done_valid = w1_valid & ~w1_data_op & (~w1.packet | request_idle);
  assign empty_done_seq = w1.seq;
  assign w1_done = (w1_step & w1_last_access) | (empty_done_valid & empty_done_ready);

  assign request_load = w1_start.load;
  assign w1_free = ~w1_valid | w1_done;
  assign w1_load = (buffer_valid | op_valid) & w1_free & ~(request_load & load_queue_full);
  assign w1_enable = w1_load | w1_skip_step | w1_step;

  // The skip phase steps over elements below vstart of a strided op.
  logic [39:0] w1_operand;
  logic [6:0]  w1_offset_sum;
  logic        w1_changed;

  assign w1_operand = w1.skip ? w1.stride : (w1_position.field == w1.nf ? w1.step : 40'(4'd1 << w1.eew));
  assign w1_offset_sum = {1'b0, w1.address[5:0]} + {1'b0, w1_operand[5:0]};

  always_comb
    if (w1_position.field != w1.nf)
      w1_changed = w1_offset_sum >= 7'd64;
    else
      w1_changed = w1_offset_sum < 7'd64 ? ~w1.walk.step_up_zero : ~w1.walk.step_up_ones;

  always_comb begin
    w1_next = w1;
    w1_position_next = w1_position;
    if (w1.line_mode) begin
      w1_next.address = {w1.address[39:6] + 34'd1, 6'd0};
      w1_position_next.at_first = 1'b0;
    end else if (w1.skip) begin
      w1_next.address = w1.address + w1.stride;
      w1_next.skip = w1_position.element + 10'd1 != 10'(w1.vstart);
      w1_position_next.element = w1_position.element + 10'd1;
    end else begin
      w1_next.address = w1.address + w1_operand;
      w1_position_next.new_line = w1_changed;
      if (w1_position.field == w1.nf) begin
        w1_position_next.field = '0;
        w1_position_next.element = w1_position.element + 10'd1;
      end else begin
        w1_position_next.field = w1_position.field + 3'd1;
      end
    end
  end

  vlsu_clock_gate u_gate_w1 (
    .clk(clk),
    .enable(w1_enable),
    .test_enable(scan_en),
    .gated_clk(w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1 <= w1_load ? w1_start : w1_next;
    w1_position <= w1_load ? position_first : w1_position_next;
  end

  // walker state and store progress
  assign loads_pending = ~load_queue_empty | w2_valid | l1_valid | loads_busy;
  assign w1_store_start = w1_valid & w1.store & ~w1_started & ~loads_pending;
  assign w1_store_read = w1_requesting & w1.store & ~line_valid & ~w1_read_pending & w1_ready_lines != 8'd0;

  always_ff @(posedge clk)
    if (reset) begin
      w1_valid <= 1'b0;
      w1_started <= 1'b0;
      w1_ready_lines <= '0;
      w1_read_pending <= 1'b0;
    end else begin
      if (w1_load)
        w1_valid <= 1'b1;
      else if (w1_done)
        w1_valid <= 1'b0;
      if (w1_load)
        w1_started <= 1'b0;
      else if (w1_store_start)
        w1_started <= 1'b1;
      w1_ready_lines <= w1_ready_lines + {6'b0, store_complete_count} - {7'b0, w1_store_read};
      w1_read_pending <= w1_store_read;
    end

  // next sequence number and limit
  logic sequence_clk;
  logic limit_clk;
  logic slot_clk;

  vlsu_clock_gate u_gate_sequence (
    .clk(clk),
    .enable(w1_done | reset),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk)
    if (reset)
      next_walk_seq <= '0;
    else
      next_walk_seq <= w1.seq + 7'd1;

  vlsu_clock_gate u_gate_limit (
    .clk(clk),
    .enable((w1_done & w1.packet) | reset),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk)
    if (reset)
      limit <= '0;
    else
      limit <= w1.payload;

  // store line slot
  vlsu_clock_gate u_gate_slot (
    .clk(clk),
    .enable(w1_store_start | w1_transfer),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk)
    w1_slot <= w1_store_start ? store_pointer : w1_slot + 7'd1;

  assign walk_seq = w1_valid ? w1.seq : next_walk_seq;
  assign request_limit = limit;
  assign op_end_valid = w1_done & w1_data_op;
  assign op_end_entry = w1.entry;
  assign store_read_enable = {8{w1_store_read}};
  assign store_read_row = {8{w1_slot}};
  assign line_taken = w1_transfer & w1.store;

  always_ff @(posedge clk)
    if (reset)
      buffer_valid <= 1'b0;
    else if (buffer_take)
      buffer_valid <= 1'b1;
    else if (w1_load)
      buffer_valid <= 1'b0;

  // ---------------------------------------------------------------------------------------
  // load slot ring

  assign load_pointer_next = load_pointer + {6'b0, w1_transfer & w1.load};

  always_ff @(posedge clk)
    if (reset) begin
      load_pointer <= '0;
      load_count <= '0;
    end else begin
      load_pointer <= load_pointer_next;
      load_count <= load_count + {7'b0, w1_transfer & w1.load} - {6'b0, release_count};
    end

  // ---------------------------------------------------------------------------------------
  // load op queue

  typedef struct packed {
    vlsu_walk_t walk;
    logic [6:0] seq;
    logic [6:0] first_slot;
  } load_op_t;

  load_op_t   load_queue [LOAD_OPS];
  load_op_t   load_queue_in;
  load_op_t   load_head;
  logic [3:0] load_write;
  logic [3:0] load_read;
  logic [4:0] load_queue_count;
  logic       load_push;
  logic       load_pop;

  assign load_queue_in.walk = w1_start.walk;
  assign load_queue_in.seq = w1_start.seq;
  assign load_queue_in.first_slot = load_pointer_next;
  assign load_push = w1_load & request_load;
  assign load_queue_full = load_queue_count == 5'(LOAD_OPS);
  assign load_queue_empty = load_queue_count == 5'd0;
  assign load_head = load_queue[load_read];

  always_ff @(posedge clk)
    if (reset) begin
      load_write <= '0;
      load_read <= '0;
      load_queue_count <= '0;
    end else begin
      load_write <= load_write + {3'b0, load_push};
      load_read <= load_read + {3'b0, load_pop};
      load_queue_count <= load_queue_count + {4'b0, load_push} - {4'b0, load_pop};
    end

  for (genvar e = 0; e < LOAD_OPS; e++) begin : g_load_queue
    logic entry_clk;

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(load_push && load_write == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    load_op_t value;

    always_ff @(posedge entry_clk)
      value <= load_queue_in;

    assign load_queue[e] = value;
  end

  // ---------------------------------------------------------------------------------------
  // load walker

  logic [5:0] w2_rotate;
  logic [4:0] w2_low;
  logic [4:0] w2_high;
  logic [4:0] w2_vreg;
  logic       w2_half;
  logic       w2_first;
  logic       w2_last;
  logic       w2_a_active;
  logic       w2_spans_two;
  logic       w2_moves;
  logic       w2_go;
  logic [6:0] w2_slot;
  logic [6:0] w2_seq;
  logic [6:0] w2_slot_a;
  logic [6:0] w2_slot_b;
  logic       w2_record_a;
  logic       w2_record_b;
  logic       w2_ready_a;
  logic       w2_ready_b;
  logic       l1_advance;
  logic       l1_free;

  assign load_pop = ~load_queue_empty & (~w2_valid | (w2_go & w2_last));

  vlsu_access_walk u_load_walk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(load_pop),
    .start_op(load_head.walk),
    .advance(w2_go),
    .valid(w2_valid),
    .rotate(w2_rotate),
    .low(w2_low),
    .high(w2_high),
    .vreg(w2_vreg),
    .half(w2_half),
    .first(w2_first),
    .last(w2_last),
    .a_active(w2_a_active),
    .spans_two(w2_spans_two),
    .moves(w2_moves)
  );

  // A first access with no bytes in its first line starts one slot before the op's own.
  assign w2_slot_a = w2_slot - {6'b0, w2_first & ~w2_a_active};
  assign w2_slot_b = w2_slot_a + 7'd1;

  // A slot is ready once filled and no forwarding record still names it.
  always_comb begin
    w2_record_a = 1'b0;
    w2_record_b = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      w2_record_a = w2_record_a | (record_valid[r] && record_slot[r] == w2_slot_a);
      w2_record_b = w2_record_b | (record_valid[r] && record_slot[r] == w2_slot_b);
    end
  end

  assign w2_ready_a = ~w2_a_active | (load_filled[w2_slot_a] & ~w2_record_a);
  assign w2_ready_b = ~w2_spans_two | (load_filled[w2_slot_b] & ~w2_record_b);
  assign l1_advance = l1_valid & access_ready;
  assign l1_free = ~l1_valid | l1_advance;
  assign w2_go = w2_valid & w2_ready_a & w2_ready_b & l1_free;

  logic w2_slot_clk;
  logic w2_seq_clk;

  vlsu_clock_gate u_gate_w2_slot (
    .clk(clk),
    .enable(load_pop | w2_go),
    .test_enable(scan_en),
    .gated_clk(w2_slot_clk)
  );

  always_ff @(posedge w2_slot_clk)
    w2_slot <= load_pop ? load_head.first_slot : w2_slot_a + {6'b0, w2_moves};

  vlsu_clock_gate u_gate_w2_seq (
    .clk(clk),
    .enable(load_pop),
    .test_enable(scan_en),
    .gated_clk(w2_seq_clk)
  );

  always_ff @(posedge w2_seq_clk)
    w2_seq <= load_head.seq;

  // access register
  typedef struct packed {
    logic [7:0] read;
    logic [7:0] second;
    logic [6:0] slot_a;
    logic [6:0] slot_b;
    logic [5:0] rotate;
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] vreg;
    logic       half;
    logic       last;
    logic [6:0] seq;
    logic       release_a;
    logic       release_b;
  } access_t;

  access_t    l1_in;
  access_t    l1;
  logic [5:0] w2_first_byte;
  logic [5:0] w2_last_byte;
  logic [2:0] w2_first_word;
  logic [2:0] w2_last_word;
  logic       l1_clk;

  // The bytes of an access lie between its first and last line byte, taken around the line,
  // and when the access spans two lines, banks up to the last word read the second.
  assign w2_first_byte = w2_rotate + {1'b0, w2_low};
  assign w2_last_byte = w2_rotate + {1'b0, w2_high};
  assign w2_first_word = 3'(w2_first_byte >> 3);
  assign w2_last_word = 3'(w2_last_byte >> 3);

  always_comb
    for (int w = 0; w < 8; w++) begin
      if (w2_first_word <= w2_last_word)
        l1_in.read[w] = 3'(w) >= w2_first_word && 3'(w) <= w2_last_word;
      else
        l1_in.read[w] = 3'(w) >= w2_first_word || 3'(w) <= w2_last_word;
      l1_in.second[w] = w2_spans_two && 3'(w) <= w2_last_word;
    end

  assign l1_in.slot_a = w2_slot_a;
  assign l1_in.slot_b = w2_slot_b;
  assign l1_in.rotate = w2_rotate;
  assign l1_in.low = w2_low;
  assign l1_in.high = w2_high;
  assign l1_in.vreg = w2_vreg;
  assign l1_in.half = w2_half;
  assign l1_in.last = w2_last;
  assign l1_in.seq = w2_seq;
  assign l1_in.release_a = (~w2_first | w2_a_active) & (w2_moves | w2_last);
  assign l1_in.release_b = w2_last & w2_spans_two;

  vlsu_clock_gate u_gate_l1 (
    .clk(clk),
    .enable(w2_go),
    .test_enable(scan_en),
    .gated_clk(l1_clk)
  );

  always_ff @(posedge l1_clk)
    l1 <= l1_in;

  always_ff @(posedge clk)
    if (reset)
      l1_valid <= 1'b0;
    else if (l1_free)
      l1_valid <= w2_go;

  // Banks are read, and slots released, at the edge where the load align takes the access.
  for (genvar w = 0; w < BANKS; w++) begin : g_read
    assign load_read_enable[w] = l1_advance & l1.read[w];
    assign load_read_row[w] = l1.second[w] ? l1.slot_b : l1.slot_a;
  end

  assign release_count = l1_advance ? {1'b0, l1.release_a} + {1'b0, l1.release_b} : 2'd0;
  assign load_release_count = release_count;
  assign load_release_slot = l1.release_a ? l1.slot_a : l1.slot_b;

  assign access_valid = l1_valid;
  assign access_rotate = l1.rotate;
  assign access_low = l1.low;
  assign access_high = l1.high;
  assign access_vreg = l1.vreg;
  assign access_half = l1.half;
  assign access_last = l1.last;
  assign access_seq = l1.seq;

  // ---------------------------------------------------------------------------------------
  // store walker

  logic       w3_go;
  logic [5:0] w3_rotate;
  logic [4:0] w3_low;
  logic [4:0] w3_high;
  logic       w3_first;
  logic       w3_last;
  logic       w3_a_active;
  logic       w3_spans_two;
  logic       w3_moves;
  logic       w3_a_allocated;
  logic       w3_new_a;
  logic [1:0] w3_need;
  logic       w3_slots_free;
  logic [6:0] w3_slot_a;
  logic [6:0] store_pointer_after;
  logic       w3_held_a;

  vlsu_access_walk u_store_walk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(w1_store_start),
    .start_op(w1.walk),
    .advance(w3_go),
    .valid(w3_valid),
    .rotate(w3_rotate),
    .low(w3_low),
    .high(w3_high),
    .vreg(read_vreg),
    .half(read_half),
    .first(w3_first),
    .last(w3_last),
    .a_active(w3_a_active),
    .spans_two(w3_spans_two),
    .moves(w3_moves)
  );

  // A new first line takes the slot at the pointer, and a first line already held is the last
  // slot taken, so the second line is always the slot after the first.
  assign w3_new_a = w3_a_active & ~w3_a_allocated;
  assign w3_need = {1'b0, w3_new_a} + {1'b0, w3_spans_two};
  assign store_pointer_after = store_pointer + 7'd1;
  assign w3_slots_free = (~w3_need[0] & ~w3_need[1]) |
                         (~store_busy[store_pointer] & (w3_need != 2'd2 | ~store_busy[store_pointer_after]));
  assign w3_slot_a = w3_new_a ? store_pointer : store_pointer - 7'd1;
  assign w3_held_a = w3_a_allocated | w3_a_active;

  assign read_valid = w3_valid & w3_slots_free;
  assign w3_go = read_valid & read_ready;
  assign read_context = {w3_slot_a, w3_rotate, w3_low, w3_high, w3_spans_two,
                         w3_held_a & (w3_moves | w3_last), w3_last & w3_spans_two};

  assign store_alloc_count = w3_go ? w3_need : 2'd0;
  assign store_alloc_slot = store_pointer;

  always_ff @(posedge clk)
    if (reset) begin
      store_pointer <= '0;
      w3_a_allocated <= 1'b0;
    end else begin
      store_pointer <= store_pointer + {5'b0, store_alloc_count};
      if (w1_store_start)
        w3_a_allocated <= 1'b0;
      else if (w3_go)
        w3_a_allocated <= w3_moves ? w3_spans_two : w3_held_a;
    end

endmodule

// Vector load-store unit with scalar-vector ordering
module vlsu
  import vlsu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // vector issue
  input  logic         vi_cmd_valid,
  output logic         vi_cmd_ready,
  input  logic [1:0]   vi_cmd_kind,
  input  logic         vi_cmd_strided,
  input  logic [6:0]   vi_cmd_seq,
  input  logic [39:0]  vi_cmd_base,
  input  logic [39:0]  vi_cmd_stride,
  input  logic [9:0]   vi_cmd_vl,
  input  logic [8:0]   vi_cmd_vstart,
  input  logic [1:0]   vi_cmd_eew,
  input  logic [2:0]   vi_cmd_nf,
  input  logic [4:0]   vi_cmd_vreg,
  input  logic [1:0]   vi_cmd_emul,
  output logic         vi_done_valid,
  output logic [6:0]   vi_done_seq,

  // scalar ordering
  output logic         sc_ready,
  input  logic         sc_chk_valid,
  input  logic [39:0]  sc_chk_addr,
  input  logic [1:0]   sc_chk_size,
  input  logic         sc_chk_store,
  input  logic [6:0]   sc_chk_vseq,
  output logic         sc_vrd_valid,
  output logic         sc_vrd_stall,
  input  logic         sc_sb_alloc_valid,
  input  logic [2:0]   sc_sb_alloc_idx,
  input  logic [39:0]  sc_sb_alloc_addr,
  input  logic [63:0]  sc_sb_alloc_data,
  input  logic [7:0]   sc_sb_alloc_be,
  input  logic [6:0]   sc_sb_alloc_vseq,
  input  logic         sc_sb_free_valid,
  input  logic [2:0]   sc_sb_free_idx,

  // register file
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [4:0]   rf_wr_vreg,
  output logic         rf_wr_half,
  output logic [255:0] rf_wr_data,
  output logic [31:0]  rf_wr_be,
  output logic         rf_rd_valid,
  input  logic         rf_rd_ready,
  output logic [4:0]   rf_rd_vreg,
  output logic         rf_rd_half,
  input  logic         rf_rsp_valid,
  input  logic [255:0] rf_rsp_data,
  input  logic [31:0]  rf_rsp_be,

  // L2 link
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [33:0]  l2_req_addr,
  output logic [7:0]   l2_req_tag,
  output logic [511:0] l2_req_data,
  output logic [63:0]  l2_req_be,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [7:0]   l2_rsp_tag,
  input  logic         l2_rsp_write,
  input  logic [511:0] l2_rsp_data,
  input  logic         l2_idle
);

  localparam int ENTRY_BITS = ceil_log2(RANGE_ENTRIES);
  localparam int CONTEXT_BITS = 26;

  // ---------------------------------------------------------------------------------------
  // reset stages and the port gate

  logic reset_first;
  logic reset;
  logic port_open;
  logic scalar_open;
  logic l2_draining;

  // Every handshake output is gated by port_open, which falls with the first reset stage and
  // rises only after the second has released. The scalar port has its own copy at the west
  // edge, because port_open fans out to every unit and the sc_ budgets are the shortest.
  always_ff @(posedge clk) begin
    reset_first <= ~rst_n;
    reset <= reset_first;
    port_open <= rst_n & ~reset_first;
  end

  // The L2 may still owe vector line writes accepted before a reset, so scalar accesses wait
  // until it has been seen idle. Otherwise a scalar store could land before such a write.
  always_ff @(posedge clk)
    scalar_open <= rst_n & ~reset_first & ~reset & ~l2_draining;

  assign sc_ready = scalar_open;

  // The flow stitches the scan chains, so their outputs stand tied low in the RTL.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------
  // command queue and extent

  logic                  queue_valid;
  logic                  queue_ready;
  vlsu_cmd_t             queue_cmd;
  logic                  table_write_valid;
  logic                  table_write_ready;
  logic [ENTRY_BITS-1:0] table_write_index;
  logic [6:0]            table_write_seq;
  logic                  table_write_store;
  logic [33:0]           table_write_first;
  logic [33:0]           table_write_last;
  logic [6:0]            next_seq;
  logic                  op_valid;
  logic                  op_ready;
  vlsu_cmd_t             op_cmd;
  logic [ENTRY_BITS-1:0] op_entry;
  logic                  op_empty;

  vlsu_cmd_queue u_cmd_queue (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .scan_en(scan_en),
    .vi_cmd_valid(vi_cmd_valid),
    .vi_cmd_ready(vi_cmd_ready),
    .vi_cmd_kind(vi_cmd_kind),
    .vi_cmd_strided(vi_cmd_strided),
    .vi_cmd_seq(vi_cmd_seq),
    .vi_cmd_base(vi_cmd_base),
    .vi_cmd_stride(vi_cmd_stride),
    .vi_cmd_vl(vi_cmd_vl),
    .vi_cmd_vstart(vi_cmd_vstart),
    .vi_cmd_eew(vi_cmd_eew),
    .vi_cmd_nf(vi_cmd_nf),
    .vi_cmd_vreg(vi_cmd_vreg),
    .vi_cmd_emul(vi_cmd_emul),
    .queue_valid(queue_valid),
    .queue_cmd(queue_cmd),
    .queue_ready(queue_ready)
  );

  vlsu_extent #(
    .RANGE_ENTRIES(RANGE_ENTRIES)
  ) u_extent (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_cmd(queue_cmd),
    .queue_ready(queue_ready),
    .table_write_valid(table_write_valid),
    .table_write_ready(table_write_ready),
    .table_write_index(table_write_index),
    .table_write_seq(table_write_seq),
    .table_write_store(table_write_store),
    .table_write_first(table_write_first),
    .table_write_last(table_write_last),
    .next_seq(next_seq),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_cmd(op_cmd),
    .op_entry(op_entry),
    .op_empty(op_empty)
  );

  // ---------------------------------------------------------------------------------------
  // range table and scalar check

  logic                  inflight_clear_valid;
  logic [ENTRY_BITS-1:0] inflight_clear_index;
  logic                  store_done_valid;
  logic                  store_done_ready;
  logic [6:0]            store_done_seq;

  vlsu_order #(
    .RANGE_ENTRIES(RANGE_ENTRIES)
  ) u_order (
    .clk(clk),
    .reset(reset),
    .port_open(scalar_open),
    .scan_en(scan_en),
    .table_write_valid(table_write_valid),
    .table_write_ready(table_write_ready),
    .table_write_index(table_write_index),
    .table_write_seq(table_write_seq),
    .table_write_store(table_write_store),
    .table_write_first(table_write_first),
    .table_write_last(table_write_last),
    .next_seq(next_seq),
    .sc_chk_valid(sc_chk_valid),
    .sc_chk_addr(sc_chk_addr),
    .sc_chk_size(sc_chk_size),
    .sc_chk_store(sc_chk_store),
    .sc_chk_vseq(sc_chk_vseq),
    .sc_vrd_valid(sc_vrd_valid),
    .sc_vrd_stall(sc_vrd_stall),
    .inflight_clear_valid(inflight_clear_valid),
    .inflight_clear_index(inflight_clear_index),
    .store_done_valid(store_done_valid),
    .store_done_seq(store_done_seq),
    .store_done_ready(store_done_ready)
  );

  // ---------------------------------------------------------------------------------------
  // store buffer mirror

  logic [6:0]               walk_seq;
  logic                     compare_valid;
  logic                     compare_store;
  logic [33:0]              compare_line;
  logic [6:0]               compare_slot;
  logic [5:0]               compare_first_byte;
  logic [5:0]               compare_last_byte;
  logic                     compare_ready;
  logic                     fill_valid;
  logic [6:0]               fill_slot;
  logic [511:0]             fill_data;
  logic                     forward_valid;
  logic [6:0]               forward_slot;
  logic [2:0]               forward_word;
  logic [63:0]              forward_data;
  logic [7:0]               forward_be;
  logic [RECORDS-1:0]       record_valid;
  logic [RECORDS-1:0][6:0]  record_slot;

  vlsu_mirror u_mirror (
    .clk(clk),
    .reset(reset),
    .port_open(scalar_open),
    .scan_en(scan_en),
    .sc_sb_alloc_valid(sc_sb_alloc_valid),
    .sc_sb_alloc_idx(sc_sb_alloc_idx),
    .sc_sb_alloc_addr(sc_sb_alloc_addr),
    .sc_sb_alloc_data(sc_sb_alloc_data),
    .sc_sb_alloc_be(sc_sb_alloc_be),
    .sc_sb_alloc_vseq(sc_sb_alloc_vseq),
    .sc_sb_free_valid(sc_sb_free_valid),
    .sc_sb_free_idx(sc_sb_free_idx),
    .walk_seq(walk_seq),
    .compare_valid(compare_valid),
    .compare_store(compare_store),
    .compare_line(compare_line),
    .compare_slot(compare_slot),
    .compare_first_byte(compare_first_byte),
    .compare_last_byte(compare_last_byte),
    .compare_ready(compare_ready),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .forward_valid(forward_valid),
    .forward_slot(forward_slot),
    .forward_word(forward_word),
    .forward_data(forward_data),
    .forward_be(forward_be),
    .record_valid(record_valid),
    .record_slot(record_slot)
  );

  // ---------------------------------------------------------------------------------------
  // line generator

  logic                    request_valid;
  logic                    request_ready;
  logic                    request_write;
  logic [33:0]             request_line;
  logic [6:0]              request_slot;
  logic [ENTRY_BITS-1:0]   request_entry;
  logic                    request_credit;
  logic [6:0]              request_limit;
  logic                    request_idle;
  logic                    op_end_valid;
  logic [ENTRY_BITS-1:0]   op_end_entry;
  logic [SLOTS-1:0]        load_filled;
  logic [1:0]              load_release_count;
  logic [6:0]              load_release_slot;
  logic [7:0]              load_read_enable;
  logic [7:0][6:0]         load_read_row;
  logic [7:0][63:0]        load_read_data;
  logic                    access_valid;
  logic                    access_ready;
  logic [5:0]              access_rotate;
  logic [4:0]              access_low;
  logic [4:0]              access_high;
  logic [4:0]              access_vreg;
  logic                    access_half;
  logic                    access_last;
  logic [6:0]              access_seq;
  logic                    align_busy;
  logic                    write_busy;
  logic [SLOTS-1:0]        store_busy;
  logic [1:0]              store_alloc_count;
  logic [6:0]              store_alloc_slot;
  logic [1:0]              store_complete_count;
  logic [7:0]              store_read_enable;
  logic [7:0][6:0]         store_read_row;
  logic                    line_valid;
  logic                    line_taken;
  logic [511:0]            line_data;
  logic [63:0]             line_be;
  logic                    read_valid;
  logic                    read_ready;
  logic [4:0]              read_vreg;
  logic                    read_half;
  logic [CONTEXT_BITS-1:0] read_context;
  logic                    empty_done_valid;
  logic                    empty_done_ready;
  logic [6:0]              empty_done_seq;

  vlsu_line_gen #(
    .RANGE_ENTRIES(RANGE_ENTRIES)
  ) u_line_gen (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_cmd(op_cmd),
    .op_entry(op_entry),
    .op_empty(op_empty),
    .walk_seq(walk_seq),
    .compare_valid(compare_valid),
    .compare_store(compare_store),
    .compare_line(compare_line),
    .compare_slot(compare_slot),
    .compare_first_byte(compare_first_byte),
    .compare_last_byte(compare_last_byte),
    .compare_ready(compare_ready),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_line(request_line),
    .request_slot(request_slot),
    .request_entry(request_entry),
    .request_credit(request_credit),
    .request_limit(request_limit),
    .request_idle(request_idle),
    .op_end_valid(op_end_valid),
    .op_end_entry(op_end_entry),
    .load_filled(load_filled),
    .load_release_count(load_release_count),
    .load_release_slot(load_release_slot),
    .load_read_enable(load_read_enable),
    .load_read_row(load_read_row),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_rotate(access_rotate),
    .access_low(access_low),
    .access_high(access_high),
    .access_vreg(access_vreg),
    .access_half(access_half),
    .access_last(access_last),
    .access_seq(access_seq),
    .loads_busy(align_busy | write_busy),
    .store_busy(store_busy),
    .store_alloc_count(store_alloc_count),
    .store_alloc_slot(store_alloc_slot),
    .store_complete_count(store_complete_count),
    .store_read_enable(store_read_enable),
    .store_read_row(store_read_row),
    .line_valid(line_valid),
    .line_taken(line_taken),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_vreg(read_vreg),
    .read_half(read_half),
    .read_context(read_context),
    .empty_done_valid(empty_done_valid),
    .empty_done_ready(empty_done_ready),
    .empty_done_seq(empty_done_seq)
  );

  // ---------------------------------------------------------------------------------------
  // L2 link

  logic       ack_valid;
  logic [6:0] ack_slot;

  vlsu_l2_if #(
    .RANGE_ENTRIES(RANGE_ENTRIES)
  ) u_l2_if (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_line(request_line),
    .request_slot(request_slot),
    .request_entry(request_entry),
    .request_data(line_data),
    .request_be(line_be),
    .request_limit(request_limit),
    .request_credit(request_credit),
    .request_idle(request_idle),
    .op_end_valid(op_end_valid),
    .op_end_entry(op_end_entry),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_tag(l2_req_tag),
    .l2_req_data(l2_req_data),
    .l2_req_be(l2_req_be),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_write(l2_rsp_write),
    .l2_rsp_data(l2_rsp_data),
    .l2_idle(l2_idle),
    .draining(l2_draining),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .forward_valid(forward_valid),
    .ack_valid(ack_valid),
    .ack_slot(ack_slot),
    .inflight_clear_valid(inflight_clear_valid),
    .inflight_clear_index(inflight_clear_index)
  );

  // ---------------------------------------------------------------------------------------
  // line buffers

  logic                store_write_valid;
  logic                store_write_ready;
  logic [6:0]          store_write_slot;
  logic [7:0]          store_write_second;
  logic [7:0][63:0]    store_write_data;
  logic [7:0][7:0]     store_write_be;
  logic                store_write_complete_a;
  logic                store_write_complete_b;

  vlsu_line_buf #(
    .STORE(1'b0)
  ) u_load_buf (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_enable(load_read_enable),
    .read_row(load_read_row),
    .read_data(load_read_data),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .forward_valid(forward_valid),
    .forward_slot(forward_slot),
    .forward_word(forward_word),
    .forward_data(forward_data),
    .forward_be(forward_be),
    .release_count(load_release_count),
    .release_slot(load_release_slot),
    .slot_filled(load_filled),
    .write_valid(1'b0),
    .write_ready(),
    .write_slot('0),
    .write_second('0),
    .write_data('0),
    .write_be('0),
    .write_complete_a(1'b0),
    .write_complete_b(1'b0),
    .complete_count(),
    .alloc_count('0),
    .alloc_slot('0),
    .ack_valid(1'b0),
    .ack_slot('0),
    .slot_busy(),
    .line_valid(),
    .line_data(),
    .line_be(),
    .line_taken(1'b0)
  );

  vlsu_line_buf #(
    .STORE(1'b1)
  ) u_store_buf (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_enable(store_read_enable),
    .read_row(store_read_row),
    .read_data(),
    .fill_valid(1'b0),
    .fill_slot('0),
    .fill_data('0),
    .forward_valid(1'b0),
    .forward_slot('0),
    .forward_word('0),
    .forward_data('0),
    .forward_be('0),
    .release_count('0),
    .release_slot('0),
    .slot_filled(),
    .write_valid(store_write_valid),
    .write_ready(store_write_ready),
    .write_slot(store_write_slot),
    .write_second(store_write_second),
    .write_data(store_write_data),
    .write_be(store_write_be),
    .write_complete_a(store_write_complete_a),
    .write_complete_b(store_write_complete_b),
    .complete_count(store_complete_count),
    .alloc_count(store_alloc_count),
    .alloc_slot(store_alloc_slot),
    .ack_valid(ack_valid),
    .ack_slot(ack_slot),
    .slot_busy(store_busy),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_be(line_be),
    .line_taken(line_taken)
  );

  // ---------------------------------------------------------------------------------------
  // crossbars and the register file port

  logic         load_write_valid;
  logic         load_write_ready;
  logic [4:0]   load_write_vreg;
  logic         load_write_half;
  logic [255:0] load_write_data;
  logic [31:0]  load_write_be;
  logic         load_write_last;
  logic [6:0]   load_write_seq;
  logic         response_valid;
  logic         response_ready;
  logic [255:0] response_data;
  logic [31:0]  response_be;
  logic [6:0]   response_slot;
  logic [5:0]   response_rotate;
  logic [4:0]   response_low;
  logic [4:0]   response_high;
  logic         response_spans_two;
  logic         response_complete_a;
  logic         response_complete_b;

  vlsu_load_align u_load_align (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_rotate(access_rotate),
    .access_low(access_low),
    .access_high(access_high),
    .access_vreg(access_vreg),
    .access_half(access_half),
    .access_last(access_last),
    .access_seq(access_seq),
    .bank_data(load_read_data),
    .busy(align_busy),
    .write_valid(load_write_valid),
    .write_ready(load_write_ready),
    .write_vreg(load_write_vreg),
    .write_half(load_write_half),
    .write_data(load_write_data),
    .write_be(load_write_be),
    .write_last(load_write_last),
    .write_seq(load_write_seq)
  );

  vlsu_store_align u_store_align (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_data(response_data),
    .response_be(response_be),
    .response_slot(response_slot),
    .response_rotate(response_rotate),
    .response_low(response_low),
    .response_high(response_high),
    .response_spans_two(response_spans_two),
    .response_complete_a(response_complete_a),
    .response_complete_b(response_complete_b),
    .write_valid(store_write_valid),
    .write_ready(store_write_ready),
    .write_slot(store_write_slot),
    .write_second(store_write_second),
    .write_data(store_write_data),
    .write_be(store_write_be),
    .write_complete_a(store_write_complete_a),
    .write_complete_b(store_write_complete_b)
  );

  vlsu_rf_if #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_rf_if (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .scan_en(scan_en),
    .write_valid(load_write_valid),
    .write_ready(load_write_ready),
    .write_vreg(load_write_vreg),
    .write_half(load_write_half),
    .write_data(load_write_data),
    .write_be(load_write_be),
    .write_last(load_write_last),
    .write_seq(load_write_seq),
    .write_busy(write_busy),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_ready(rf_wr_ready),
    .rf_wr_vreg(rf_wr_vreg),
    .rf_wr_half(rf_wr_half),
    .rf_wr_data(rf_wr_data),
    .rf_wr_be(rf_wr_be),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_vreg(read_vreg),
    .read_half(read_half),
    .read_context(read_context),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_ready(rf_rd_ready),
    .rf_rd_vreg(rf_rd_vreg),
    .rf_rd_half(rf_rd_half),
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_data(rf_rsp_data),
    .rf_rsp_be(rf_rsp_be),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_data(response_data),
    .response_be(response_be),
    .response_context({response_slot, response_rotate, response_low, response_high,
                       response_spans_two, response_complete_a, response_complete_b}),
    .empty_done_valid(empty_done_valid),
    .empty_done_ready(empty_done_ready),
    .empty_done_seq(empty_done_seq),
    .store_done_valid(store_done_valid),
    .store_done_ready(store_done_ready),
    .store_done_seq(store_done_seq),
    .vi_done_valid(vi_done_valid),
    .vi_done_seq(vi_done_seq)
  );

endmodule

// Ordering unit: the range table of ops in flight and the scalar check pipeline.
// Each entry holds one op from its extent write until its last fill or acknowledgement, and
// a store's entry also until its completion is taken. A check is registered at the west
// edge (C0), copied next to each group of four entries together with its age and kind mask
// and the pointer test (C1), compared against the table in one cycle (C2), and drives the
// verdict from the C2 register three cycles after the check.
module vlsu_order
  import vlsu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 12,
  localparam int ENTRY_BITS = ceil_log2(RANGE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_open,
  input  logic                  scan_en,

  // range table write from the extent
  input  logic                  table_write_valid,
  output logic                  table_write_ready,
  output logic [ENTRY_BITS-1:0] table_write_index,
  input  logic [6:0]            table_write_seq,
  input  logic                  table_write_store,
  input  logic [33:0]           table_write_first,
  input  logic [33:0]           table_write_last,
  input  logic [6:0]            next_seq,

  // scalar check
  input  logic                  sc_chk_valid,
  // Checks are judged on whole lines, and an aligned scalar access never crosses one, so
  // the offset and the size go unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]           sc_chk_addr,
  input  logic [1:0]            sc_chk_size,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  sc_chk_store,
  input  logic [6:0]            sc_chk_vseq,
  output logic                  sc_vrd_valid,
  output logic                  sc_vrd_stall,

  // end of flight and store completion
  input  logic                  inflight_clear_valid,
  input  logic [ENTRY_BITS-1:0] inflight_clear_index,
  output logic                  store_done_valid,
  output logic [6:0]            store_done_seq,
  input  logic                  store_done_ready
);

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (RANGE_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  // Line compare as a balanced tree of greater and equal terms, six levels deep for up to
  // 64 bits, which keeps C2 shallow when the compare widens.
  function automatic logic at_most(input logic [LINE_BITS-1:0] low, input logic [LINE_BITS-1:0] high);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < LINE_BITS; i++) begin
      greater[i] = low[i] & ~high[i];
      equal[i] = low[i] ~^ high[i];
    end
    for (int step = 1; step < 64; step = step * 2)
      for (int i = 0; i < 64; i = i + 2 * step) begin
        greater[i] = greater[i + step] | (equal[i + step] & greater[i]);
        equal[i] = equal[i + step] & equal[i];
      end
    return ~greater[0];
  endfunction

  // ---------------------------------------------------------------------------------------
  // range table

  logic [RANGE_ENTRIES-1:0]       inflight;
  logic [RANGE_ENTRIES-1:0]       complete;
  logic [RANGE_ENTRIES-1:0]       store;
  logic [RANGE_ENTRIES-1:0][6:0]  seq;
  logic [RANGE_ENTRIES-1:0][33:0] first;
  logic [RANGE_ENTRIES-1:0][33:0] last;
  logic [RANGE_ENTRIES-1:0]       write;
  logic [RANGE_ENTRIES-1:0]       clear;
  logic [RANGE_ENTRIES-1:0]       taken;
  logic [RANGE_ENTRIES-1:0]       inflight_next;
  logic [RANGE_ENTRIES-1:0]       complete_next;
  logic                           done_take;
  logic [ENTRY_BITS-1:0]          done_index;

  assign done_take = store_done_valid & store_done_ready;

  for (genvar e = 0; e < RANGE_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    assign write[e] = table_write_valid && table_write_index == ENTRY_BITS'(e);
    assign clear[e] = inflight_clear_valid && inflight_clear_index == ENTRY_BITS'(e);
    assign taken[e] = done_take && done_index == ENTRY_BITS'(e);

    // A store that leaves flight waits as complete until its completion is taken. An entry
    // is in use while it is in flight or complete.
    assign inflight_next[e] = write[e] | (inflight[e] & ~clear[e]);
    assign complete_next[e] = (complete[e] | (clear[e] & store[e])) & ~taken[e];

    always_ff @(posedge clk)
      if (reset) begin
        inflight[e] <= 1'b0;
        complete[e] <= 1'b0;
      end else begin
        inflight[e] <= inflight_next[e];
        complete[e] <= complete_next[e];
      end

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic        store_q;
    logic [6:0]  seq_q;
    logic [33:0] first_q;
    logic [33:0] last_q;

    always_ff @(posedge entry_clk) begin
      store_q <= table_write_store;
      seq_q <= table_write_seq;
      first_q <= table_write_first;
      last_q <= table_write_last;
    end

    assign store[e] = store_q;
    assign seq[e] = seq_q;
    assign first[e] = first_q;
    assign last[e] = last_q;
  end

  // allocation: the lowest entry free after this edge
  logic [ENTRY_BITS-1:0] free_index;
  logic                  free_found;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int e = RANGE_ENTRIES - 1; e >= 0; e--)
      if (!inflight_next[e] && !complete_next[e]) begin
        free_found = 1'b1;
        free_index = ENTRY_BITS'(e);
      end
  end

  always_ff @(posedge clk)
    if (reset) begin
      table_write_ready <= 1'b1;
      table_write_index <= '0;
    end else begin
      table_write_ready <= free_found;
      table_write_index <= free_index;
    end

  // ---------------------------------------------------------------------------------------
  // store completion, held until taken

  logic [ENTRY_BITS-1:0] done_pick;
  logic                  done_found;
  logic                  done_load;
  logic                  done_clk;

  always_comb begin
    done_found = 1'b0;
    done_pick = '0;
    for (int e = RANGE_ENTRIES - 1; e >= 0; e--)
      if (complete_next[e]) begin
        done_found = 1'b1;
        done_pick = ENTRY_BITS'(e);
      end
  end

  assign done_load = ~store_done_valid | store_done_ready;

  always_ff @(posedge clk)
    if (reset)
      store_done_valid <= 1'b0;
    else if (done_load)
      store_done_valid <= done_found;

  vlsu_clock_gate u_gate_done (
    .clk(clk),
    .enable(done_load & done_found),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_index <= done_pick;
    store_done_seq <= seq[done_pick];
  end

  // ---------------------------------------------------------------------------------------
  // C0: the check at the west edge

  logic        c0_valid;
  logic [33:0] c0_line;
  logic        c0_store;
  logic [6:0]  c0_vseq;

  always_ff @(posedge clk)
    if (reset)
      c0_valid <= 1'b0;
    else
      c0_valid <= sc_chk_valid & port_open;

  always_ff @(posedge clk) begin
    c0_line <= sc_chk_addr[39:6];
    c0_store <= sc_chk_store;
    c0_vseq <= sc_chk_vseq;
  end

  // ---------------------------------------------------------------------------------------
  // C1: ages against the pointer, and the address copied beside each group

  // Ages are distances behind next_seq, so an entry is older than the access when it lies
  // further behind. The mask and the pointer test are taken at the same instant, so an older
  // op that reaches the table after C1 stalls the access through the pointer test.
  logic [6:0]               access_distance;
  logic                     ahead;
  logic [RANGE_ENTRIES-1:0] mask;
  logic                     c1_valid;
  logic                     c1_ahead;

  assign access_distance = next_seq - c0_vseq;
  assign ahead = access_distance[6] & (|access_distance[5:0]);

  for (genvar e = 0; e < RANGE_ENTRIES; e++) begin : g_age
    logic [6:0] distance;

    assign distance = next_seq - seq[e];
    assign mask[e] = inflight[e] & (distance > access_distance) & (store[e] | c0_store);
  end

  always_ff @(posedge clk)
    if (reset)
      c1_valid <= 1'b0;
    else
      c1_valid <= c0_valid;

  always_ff @(posedge clk)
    c1_ahead <= ahead;

  // ---------------------------------------------------------------------------------------
  // C1 copies beside each group, and the C2 compare

  logic [GROUPS-1:0] group_hit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_SIZE;
    localparam int SIZE = RANGE_ENTRIES - LOW < GROUP_SIZE ? RANGE_ENTRIES - LOW : GROUP_SIZE;

    logic [33:0]     line;
    logic [SIZE-1:0] group_mask;
    logic [SIZE-1:0] hit;
    logic            group_clk;

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(c0_valid),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      line <= c0_line;
      group_mask <= mask[LOW +: SIZE];
    end

    for (genvar i = 0; i < SIZE; i++) begin : g_compare
      assign hit[i] = inflight[LOW + i] & group_mask[i] &
                      at_most(first[LOW + i], line) & at_most(line, last[LOW + i]);
    end

    assign group_hit[g] = |hit;
  end

  // ---------------------------------------------------------------------------------------
  // verdict register (C3 at the ports)

  logic verdict_valid;
  logic verdict_stall;

  always_ff @(posedge clk)
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict_stall <= 1'b0;
    end else begin
      verdict_valid <= c1_valid;
      verdict_stall <= c1_valid & (c1_ahead | (|group_hit));
    end

  assign sc_vrd_valid = verdict_valid & port_open;
  assign sc_vrd_stall = verdict_stall & port_open;

endmodule

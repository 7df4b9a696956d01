// Store buffer mirror: the scalar store buffer's eight entries and the forwarding records.
// Each line request of the line generator is compared with the entries older than its op. A
// line write waits while such an entry overlaps its bytes. A line read with no older entry
// in its line leaves at once, and otherwise waits while we merge the hit entries one 64-bit
// word a cycle into records, the youngest store winning each byte. A record is written into
// the load banks after the fill of its slot and then freed.
module vlsu_mirror
  import vlsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_open,
  input  logic                      scan_en,

  // store buffer updates from the scalar pipe
  input  logic                      sc_sb_alloc_valid,
  input  logic [2:0]                sc_sb_alloc_idx,
  // The address names the doubleword, so its low three bits go unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]               sc_sb_alloc_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]               sc_sb_alloc_data,
  input  logic [7:0]                sc_sb_alloc_be,
  input  logic [6:0]                sc_sb_alloc_vseq,
  input  logic                      sc_sb_free_valid,
  input  logic [2:0]                sc_sb_free_idx,

  // line request compare
  input  logic [6:0]                walk_seq,
  input  logic                      compare_valid,
  input  logic                      compare_store,
  input  logic [33:0]               compare_line,
  input  logic [6:0]                compare_slot,
  input  logic [5:0]                compare_first_byte,
  input  logic [5:0]                compare_last_byte,
  output logic                      compare_ready,

  // fills and forwarding records
  input  logic                      fill_valid,
  input  logic [6:0]                fill_slot,
  output logic                      forward_valid,
  output logic [6:0]                forward_slot,
  output logic [2:0]                forward_word,
  output logic [63:0]               forward_data,
  output logic [7:0]                forward_be,
  output logic [RECORDS-1:0]        record_valid,
  output logic [RECORDS-1:0][6:0]   record_slot
);

  localparam int ENTRIES = 8;

  // ---------------------------------------------------------------------------------------
  // west edge registers

  logic        alloc_valid;
  logic [2:0]  alloc_index;
  logic [33:0] alloc_line;
  logic [2:0]  alloc_word;
  logic [63:0] alloc_data;
  logic [7:0]  alloc_be;
  logic [6:0]  alloc_vseq;
  logic        free_valid;
  logic [2:0]  free_index;
  logic        alloc_clk;

  always_ff @(posedge clk)
    if (reset) begin
      alloc_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      alloc_valid <= sc_sb_alloc_valid & port_open;
      free_valid <= sc_sb_free_valid & port_open;
    end

  always_ff @(posedge clk)
    free_index <= sc_sb_free_idx;

  vlsu_clock_gate u_gate_alloc (
    .clk(clk),
    .enable(sc_sb_alloc_valid & port_open),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_index <= sc_sb_alloc_idx;
    alloc_line <= sc_sb_alloc_addr[39:6];
    alloc_word <= sc_sb_alloc_addr[5:3];
    alloc_data <= sc_sb_alloc_data;
    alloc_be <= sc_sb_alloc_be;
    alloc_vseq <= sc_sb_alloc_vseq;
  end

  // ---------------------------------------------------------------------------------------
  // entries

  logic [ENTRIES-1:0]             valid;
  logic [ENTRIES-1:0]             older;
  logic [ENTRIES-1:0]             allocate;
  logic [ENTRIES-1:0]             release_entry;
  logic [ENTRIES-1:0][33:0]       line;
  logic [ENTRIES-1:0][2:0]        word;
  logic [ENTRIES-1:0][63:0]       data;
  logic [ENTRIES-1:0][7:0]        be;
  logic [ENTRIES-1:0][6:0]        vseq;
  logic [ENTRIES-1:0]             at_walk;
  logic                           alloc_at_walk;

  assign alloc_at_walk = alloc_vseq == walk_seq;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic entry_clk;

    assign allocate[j] = alloc_valid && alloc_index == 3'(j);
    assign release_entry[j] = free_valid && free_index == 3'(j);
    assign at_walk[j] = vseq[j] == walk_seq;

    // The older flag stays set once the line generator has reached the store's vseq, so the
    // entry may outlive any number of ops.
    always_ff @(posedge clk)
      if (reset) begin
        valid[j] <= 1'b0;
        older[j] <= 1'b0;
      end else begin
        valid[j] <= allocate[j] | (valid[j] & ~release_entry[j]);
        if (allocate[j])
          older[j] <= alloc_at_walk;
        else
          older[j] <= older[j] | (valid[j] & at_walk[j]);
      end

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate[j]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [33:0] line_q;
    logic [2:0]  word_q;
    logic [63:0] data_q;
    logic [7:0]  be_q;
    logic [6:0]  vseq_q;

    always_ff @(posedge entry_clk) begin
      line_q <= alloc_line;
      word_q <= alloc_word;
      data_q <= alloc_data;
      be_q <= alloc_be;
      vseq_q <= alloc_vseq;
    end

    assign line[j] = line_q;
    assign word[j] = word_q;
    assign data[j] = data_q;
    assign be[j] = be_q;
    assign vseq[j] = vseq_q;
  end

  // allocation age: age[i][j] is set while entry j is valid and was allocated before entry i
  logic [ENTRIES-1:0][ENTRIES-1:0] age;
  logic                            age_clk;

  vlsu_clock_gate u_gate_age (
    .clk(clk),
    .enable(alloc_valid | free_valid),
    .test_enable(scan_en),
    .gated_clk(age_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i == j) begin : g_diagonal
        assign age[i][j] = 1'b0;
      end else begin : g_bit
        logic bit_q;

        always_ff @(posedge age_clk)
          if (allocate[i])
            bit_q <= valid[j] & ~release_entry[j];
          else
            bit_q <= bit_q & ~release_entry[j];

        assign age[i][j] = bit_q;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // compare

  // An entry whose vseq equals walk_seq counts as older in the same cycle, before its flag
  // is set.
  logic [ENTRIES-1:0] line_hit;
  logic [ENTRIES-1:0] overlap;
  logic [2:0]         first_word;
  logic [2:0]         last_word;
  logic [7:0]         from_first;
  logic [7:0]         to_last;
  logic               store_clear;

  assign first_word = compare_first_byte[5:3];
  assign last_word = compare_last_byte[5:3];
  assign from_first = 8'hff << compare_first_byte[2:0];
  assign to_last = 8'hff >> (3'd7 - compare_last_byte[2:0]);

  for (genvar j = 0; j < ENTRIES; j++) begin : g_compare
    logic [7:0] bytes;

    assign line_hit[j] = valid[j] & (older[j] | at_walk[j]) & line[j] == compare_line;

    assign bytes = (word[j] == first_word ? from_first : 8'hff) & (word[j] == last_word ? to_last : 8'hff);

    assign overlap[j] = word[j] >= first_word && word[j] <= last_word && |(be[j] & bytes);
  end

  assign store_clear = ~|(line_hit & overlap);

  // ---------------------------------------------------------------------------------------
  // merge of a line read's hits, one word a cycle

  logic                         merging;
  logic [ENTRIES-1:0]           hit;
  logic [7:0]                   words_done;
  logic [ENTRIES-1:0]           pending;
  logic [7:0]                   word_hit;
  logic [7:0]                   remaining;
  logic [7:0]                   word_select;
  logic [2:0]                   word_index;
  logic                         one_left;
  logic [RECORDS-1:0]           busy;
  logic [RECORDS-1:0]           taken;
  logic [RECORDS-1:0]           armed;
  logic                         record_free;
  logic [RECORDS-1:0]           record_pick;
  logic                         prepare;
  logic                         load_ready;
  logic                         load_transfer;
  logic                         merge_start;
  logic                         merge_clk;

  assign pending = hit & valid;

  always_comb begin
    word_hit = '0;
    for (int j = 0; j < ENTRIES; j++)
      if (pending[j])
        word_hit[word[j]] = 1'b1;
  end

  assign remaining = word_hit & ~words_done;
  assign word_select = remaining & (~remaining + 8'd1);
  assign one_left = (remaining & (remaining - 8'd1)) == 8'd0;

  always_comb begin
    word_index = '0;
    for (int w = 0; w < 8; w++)
      if (word_select[w])
        word_index = 3'(w);
  end

  assign record_pick = ~busy & (busy + RECORDS'(1));
  assign record_free = ~&busy;
  assign prepare = merging & (|remaining) & record_free;

  // A read with hits leaves in the cycle its last word is merged, so one hit word costs one
  // extra cycle.
  assign load_ready = merging ? ~|remaining | (one_left & record_free) : ~|line_hit;
  assign compare_ready = compare_store ? store_clear : load_ready;
  assign load_transfer = compare_valid & compare_ready & ~compare_store;
  assign merge_start = ~merging & compare_valid & ~compare_store & (|line_hit);

  always_ff @(posedge clk)
    if (reset)
      merging <= 1'b0;
    else if (load_transfer)
      merging <= 1'b0;
    else if (merge_start)
      merging <= 1'b1;

  vlsu_clock_gate u_gate_merge (
    .clk(clk),
    .enable(merge_start | merging),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // A hit entry that is freed drops out for good, so a later store that reuses the entry
  // is never merged into an older read.
  always_ff @(posedge merge_clk)
    if (merge_start) begin
      hit <= line_hit;
      words_done <= '0;
    end else begin
      hit <= pending;
      words_done <= words_done | (prepare ? word_select : 8'd0);
    end

  // youngest store for each byte of the selected word
  logic [ENTRIES-1:0] selected;
  logic [63:0]        merged_data;
  logic [7:0]         merged_be;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_select
    assign selected[j] = pending[j] & word_select[word[j]];
  end

  for (genvar b = 0; b < 8; b++) begin : g_merge
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] winner;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_candidate
      logic [ENTRIES-1:0] younger;

      assign candidate[j] = selected[j] & be[j][b];
      for (genvar k = 0; k < ENTRIES; k++) begin : g_younger
        assign younger[k] = age[k][j];
      end
      assign winner[j] = candidate[j] & ~|(candidate & younger);
    end

    always_comb begin
      merged_data[8*b +: 8] = '0;
      for (int j = 0; j < ENTRIES; j++)
        merged_data[8*b +: 8] = merged_data[8*b +: 8] | (data[j][8*b +: 8] & {8{winner[j]}});
    end

    assign merged_be[b] = |candidate;
  end

  // ---------------------------------------------------------------------------------------
  // records

  logic [RECORDS-1:0]       record_write;
  logic [RECORDS-1:0]       forward_pick;
  logic [RECORDS-1:0]       written;
  logic [RECORDS-1:0][2:0]  record_word;
  logic [RECORDS-1:0][63:0] record_data;
  logic [RECORDS-1:0][7:0]  record_be;

  assign record_write = prepare ? record_pick : '0;
  assign forward_pick = armed & (~armed + RECORDS'(1));

  // A record is prepared while its read waits, taken with the read, armed by the fill of
  // its slot, moved to the forward register, and freed in the cycle that register writes
  // it into the load banks. It names its slot until then.
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic record_clk;

    always_ff @(posedge clk)
      if (reset) begin
        busy[r] <= 1'b0;
        taken[r] <= 1'b0;
        armed[r] <= 1'b0;
      end else begin
        busy[r] <= (busy[r] | record_write[r]) & ~written[r];
        taken[r] <= (taken[r] | (load_transfer & (busy[r] | record_write[r]))) & ~written[r];
        armed[r] <= (armed[r] | (taken[r] & fill_valid & fill_slot == record_slot[r])) & ~forward_pick[r];
      end

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(record_write[r]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    logic [6:0]  slot_q;
    logic [2:0]  word_q;
    logic [63:0] data_q;
    logic [7:0]  be_q;

    always_ff @(posedge record_clk) begin
      slot_q <= compare_slot;
      word_q <= word_index;
      data_q <= merged_data;
      be_q <= merged_be;
    end

    assign record_slot[r] = slot_q;
    assign record_word[r] = word_q;
    assign record_data[r] = data_q;
    assign record_be[r] = be_q;
  end

  assign record_valid = taken;

  // ---------------------------------------------------------------------------------------
  // forward register, one record a cycle

  // The load banks lie across the block, so the record goes through a register before it
  // drives their write pins.
  logic [RECORDS-1:0] forward_record;
  logic [6:0]         pick_slot;
  logic [2:0]         pick_word;
  logic [63:0]        pick_data;
  logic [7:0]         pick_be;
  logic               forward_clk;

  always_comb begin
    pick_slot = '0;
    pick_word = '0;
    pick_data = '0;
    pick_be = '0;
    for (int r = 0; r < RECORDS; r++)
      if (forward_pick[r]) begin
        pick_slot = record_slot[r];
        pick_word = record_word[r];
        pick_data = record_data[r];
        pick_be = record_be[r];
      end
  end

  assign written = forward_valid ? forward_record : '0;

  always_ff @(posedge clk)
    if (reset)
      forward_valid <= 1'b0;
    else
      forward_valid <= |armed;

  vlsu_clock_gate u_gate_forward (
    .clk(clk),
    .enable(|armed),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_record <= forward_pick;
    forward_slot <= pick_slot;
    forward_word <= pick_word;
    forward_data <= pick_data;
    forward_be <= pick_be;
  end

endmodule

// Line buffer: eight banks of 128 rows, word w of a line in bank w at the row of its slot.
// The load instance writes fills and forwarding records and keeps a filled flag per slot. The
// store instance writes aligned register data, gathers the open line's byte mask, and on
// completion marks a full line with a flag or keeps a partial mask in a FIFO pool of 16, since
// lines complete and leave in the same order. It also holds the line read register for L2.
module vlsu_line_buf
  import vlsu_pkg::*;
#(
  parameter bit STORE = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // bank reads
  input  logic [7:0]            read_enable,
  input  logic [7:0][6:0]       read_row,
  output logic [7:0][63:0]      read_data,

  // load instance
  input  logic                  fill_valid,
  input  logic [6:0]            fill_slot,
  input  logic [511:0]          fill_data,
  input  logic                  forward_valid,
  input  logic [6:0]            forward_slot,
  input  logic [2:0]            forward_word,
  input  logic [63:0]           forward_data,
  input  logic [7:0]            forward_be,
  input  logic [1:0]            release_count,
  input  logic [6:0]            release_slot,
  output logic [SLOTS-1:0]      slot_filled,

  // store instance: writes
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [6:0]            write_slot,
  input  logic [7:0]            write_second,
  input  logic [7:0][63:0]      write_data,
  input  logic [7:0][7:0]       write_be,
  input  logic                  write_complete_a,
  input  logic                  write_complete_b,
  output logic [1:0]            complete_count,

  // store instance: slots
  input  logic [1:0]            alloc_count,
  input  logic [6:0]            alloc_slot,
  input  logic                  ack_valid,
  input  logic [6:0]            ack_slot,
  output logic [SLOTS-1:0]      slot_busy,

  // store instance: line read
  output logic                  line_valid,
  output logic [511:0]          line_data,
  output logic [63:0]           line_be,
  input  logic                  line_taken
);

  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][7:0]  bank_write_be;

  // banks
  for (genvar w = 0; w < BANKS; w++) begin : g_bank
    vlsu_sram_128x64 u_bank (
      .clk(clk),
      .read_enable(read_enable[w]),
      .read_address(read_row[w]),
      .read_data(read_data[w]),
      .write_enable(bank_write_enable[w]),
      .write_address(bank_write_row[w]),
      .write_data(bank_write_data[w]),
      .write_be(bank_write_be[w])
    );
  end

  if (!STORE) begin : g_load

    // A forward write takes its bank, and the L2 interface holds the fill in that cycle.
    for (genvar w = 0; w < BANKS; w++) begin : g_write
      logic forward_here;

      assign forward_here = forward_valid && forward_word == 3'(w);
      assign bank_write_enable[w] = forward_here | fill_valid;
      assign bank_write_row[w] = forward_here ? forward_slot : fill_slot;
      assign bank_write_data[w] = forward_here ? forward_data : fill_data[64*w +: 64];
      assign bank_write_be[w] = forward_here ? forward_be : 8'hff;
    end

    // filled flags
    logic [6:0] release_next;

    assign release_next = release_slot + 7'd1;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic set;
      logic clear;

      assign set = fill_valid && fill_slot == 7'(s);
      assign clear = (release_count != 2'd0 && release_slot == 7'(s)) ||
                     (release_count == 2'd2 && release_next == 7'(s));

      always_ff @(posedge clk)
        if (reset)
          slot_filled[s] <= 1'b0;
        else if (set)
          slot_filled[s] <= 1'b1;
        else if (clear)
          slot_filled[s] <= 1'b0;
    end

    assign write_ready = 1'b0;
    assign complete_count = '0;
    assign slot_busy = '0;
    assign line_valid = 1'b0;
    assign line_data = '0;
    assign line_be = '0;

  end else begin : g_store

    localparam int POOL = 16;

    logic             fire;
    logic [63:0]      gather;
    logic [63:0]      access_first;
    logic [63:0]      access_second;
    logic [63:0]      mask_first;
    logic [63:0]      mask_second;
    logic             full_first;
    logic             full_second;
    logic             push_first;
    logic             push_second;
    logic [6:0]       slot_second;
    logic [SLOTS-1:0] slot_full;
    logic [63:0]      pool [POOL];
    logic [3:0]       pool_write;
    logic [3:0]       pool_read;
    logic [4:0]       pool_count;
    logic             pool_pop;
    logic             gather_clk;

    // bank writes
    assign fire = write_valid & write_ready;
    assign slot_second = write_slot + 7'd1;

    for (genvar w = 0; w < BANKS; w++) begin : g_write
      assign bank_write_enable[w] = fire & (|write_be[w]);
      assign bank_write_row[w] = write_second[w] ? slot_second : write_slot;
      assign bank_write_data[w] = write_data[w];
      assign bank_write_be[w] = write_be[w];
      assign access_first[8*w +: 8] = write_second[w] ? 8'h00 : write_be[w];
      assign access_second[8*w +: 8] = write_second[w] ? write_be[w] : 8'h00;
    end

    // A completing write waits until the pool has an entry for each line it completes.
    assign write_ready = 6'(pool_count) + 6'(write_complete_a) + 6'(write_complete_b) <= 6'(POOL);
    assign complete_count = fire ? {1'b0, write_complete_a} + {1'b0, write_complete_b} : 2'd0;

    // byte mask of the open line
    assign mask_first = gather | access_first;
    assign mask_second = write_complete_a ? access_second : gather | access_second;
    assign full_first = &mask_first;
    assign full_second = &mask_second;
    assign push_first = fire & write_complete_a & ~full_first;
    assign push_second = fire & write_complete_b & ~full_second;

    // A reset can come while a line is open, so the mask is cleared with it.
    vlsu_clock_gate u_gate_gather (
      .clk(clk),
      .enable(fire | reset),
      .test_enable(scan_en),
      .gated_clk(gather_clk)
    );

    always_ff @(posedge gather_clk)
      if (reset)
        gather <= '0;
      else if (write_complete_b)
        gather <= '0;
      else if (write_complete_a)
        gather <= access_second;
      else
        gather <= mask_first | access_second;

    // slot flags
    logic       line_read;
    logic [6:0] line_slot;
    logic [6:0] alloc_next;

    assign line_read = |read_enable;
    assign line_slot = read_row[0];
    assign alloc_next = alloc_slot + 7'd1;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic allocated;

      assign allocated = (alloc_count != 2'd0 && alloc_slot == 7'(s)) ||
                         (alloc_count == 2'd2 && alloc_next == 7'(s));

      always_ff @(posedge clk)
        if (reset)
          slot_busy[s] <= 1'b0;
        else if (allocated)
          slot_busy[s] <= 1'b1;
        else if (ack_valid && ack_slot == 7'(s))
          slot_busy[s] <= 1'b0;

      always_ff @(posedge clk)
        if (reset)
          slot_full[s] <= 1'b0;
        else if (allocated)
          slot_full[s] <= 1'b0;
        else if ((fire && write_complete_a && full_first && write_slot == 7'(s)) ||
                 (fire && write_complete_b && full_second && slot_second == 7'(s)))
          slot_full[s] <= 1'b1;
    end

    // mask pool
    logic [3:0] pool_write_next;

    assign pool_write_next = pool_write + 4'd1;
    assign pool_pop = line_read & ~slot_full[line_slot];

    always_ff @(posedge clk)
      if (reset) begin
        pool_write <= '0;
        pool_read <= '0;
        pool_count <= '0;
      end else begin
        pool_write <= pool_write + {3'b0, push_first} + {3'b0, push_second};
        pool_read <= pool_read + {3'b0, pool_pop};
        pool_count <= pool_count + {4'b0, push_first} + {4'b0, push_second} - {4'b0, pool_pop};
      end

    for (genvar e = 0; e < POOL; e++) begin : g_pool
      logic at_first;
      logic at_second;
      logic pool_clk;

      assign at_first = (push_first | push_second) && pool_write == 4'(e);
      assign at_second = (push_first & push_second) && pool_write_next == 4'(e);

      vlsu_clock_gate u_gate (
        .clk(clk),
        .enable(at_first | at_second),
        .test_enable(scan_en),
        .gated_clk(pool_clk)
      );

      logic [63:0] value;

      always_ff @(posedge pool_clk)
        value <= (at_first && push_first) ? mask_first : mask_second;

      assign pool[e] = value;
    end

    // line read register
    logic read_pending;
    logic be_clk;
    logic data_clk;

    always_ff @(posedge clk)
      if (reset) begin
        read_pending <= 1'b0;
        line_valid <= 1'b0;
      end else begin
        read_pending <= line_read;
        if (read_pending)
          line_valid <= 1'b1;
        else if (line_taken)
          line_valid <= 1'b0;
      end

    vlsu_clock_gate u_gate_be (
      .clk(clk),
      .enable(line_read),
      .test_enable(scan_en),
      .gated_clk(be_clk)
    );

    always_ff @(posedge be_clk)
      line_be <= slot_full[line_slot] ? {64{1'b1}} : pool[pool_read];

    vlsu_clock_gate u_gate_data (
      .clk(clk),
      .enable(read_pending),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk)
      line_data <= read_data;

    assign slot_filled = '0;

  end

endmodule

// Port use of every line buffer bank, bound into vlsu_sram_128x64 and printed at the end of a run
module bank_use_monitor (
  input logic        clk,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [7:0]  write_be
);

  typedef struct {
    longint cycles;
    longint reads;
    longint writes;
    longint writes_empty;
    longint writes_partial;
    longint reads_unwritten;
    longint reads_repeated;
  } counts_t;

  counts_t counts;
  counts_t counts_at_mark;
  longint  mark_cycle;
  bit      marked;

  // Every write cycle gets a number from 1, and each row byte keeps the number of its last
  // writer (0 for none since the start of the run). A read marks the last writers of its row.
  int unsigned writer [128][8];
  bit          writer_read [$];
  bit          writer_partial [$];
  bit          row_written [128];
  bit          row_fresh [128];
  int unsigned writes_at_mark;
  string       scope;

  initial begin
    scope = $sformatf("%m");
    counts = '{default: 0};
    counts_at_mark = '{default: 0};
    marked = 1'b0;
    writes_at_mark = 0;
    if (!$value$plusargs("bank_use_mark=%d", mark_cycle))
      mark_cycle = -1;
    foreach (writer[r, b])
      writer[r][b] = 0;
    foreach (row_written[r]) begin
      row_written[r] = 1'b0;
      row_fresh[r] = 1'b0;
    end
  end

  // A read and a write of one row at the same edge: the read takes the old word, so it goes first.
  always @(posedge clk) begin
    counts.cycles++;

    if (read_enable === 1'b1) begin
      counts.reads++;
      if (!row_written[read_address])
        counts.reads_unwritten++;
      else if (!row_fresh[read_address])
        counts.reads_repeated++;
      row_fresh[read_address] = 1'b0;
      for (int b = 0; b < 8; b++)
        if (writer[read_address][b] != 0)
          writer_read[writer[read_address][b] - 1] = 1'b1;
    end

    if (write_enable === 1'b1) begin
      counts.writes++;
      writer_read.push_back(1'b0);
      writer_partial.push_back(write_be != 8'hff);
      if (write_be != 8'hff)
        counts.writes_partial++;
      if (write_be == 8'h00)
        counts.writes_empty++;
      else begin
        row_written[write_address] = 1'b1;
        row_fresh[write_address] = 1'b1;
      end
      for (int b = 0; b < 8; b++)
        if (write_be[b])
          writer[write_address][b] = writer_read.size();
    end

    if (counts.cycles == mark_cycle) begin
      marked = 1'b1;
      counts_at_mark = counts;
      writes_at_mark = writer_read.size();
    end
  end

  // report
  function automatic void report(string scope, string phase, counts_t c, longint overwritten, longint unread,
                                 longint partial);
    $display("bank_use %s %s cycles=%0d read=%0d write=%0d write_empty=%0d write_partial=%0d wasted=%0d overwritten=%0d unread_at_end=%0d wasted_partial=%0d read_unwritten=%0d read_repeated=%0d",
             scope, phase, c.cycles, c.reads, c.writes, c.writes_empty, c.writes_partial, overwritten + unread, overwritten, unread,
             partial, c.reads_unwritten, c.reads_repeated);
  endfunction

  final begin
    bit      live [];
    counts_t second;
    longint  overwritten [2];
    longint  unread [2];
    longint  partial [2];

    // A wasted write still holding a byte at the end was never read, any other was overwritten.
    live = new[writer_read.size()];
    foreach (writer[r, b])
      if (writer[r][b] != 0)
        live[writer[r][b] - 1] = 1'b1;
    overwritten = '{0, 0};
    unread = '{0, 0};
    partial = '{0, 0};
    foreach (writer_read[k])
      if (!writer_read[k]) begin
        int phase;
        phase = (marked && k >= writes_at_mark) ? 1 : 0;
        if (live[k])
          unread[phase]++;
        else
          overwritten[phase]++;
        if (writer_partial[k])
          partial[phase]++;
      end

    report(scope, "run", counts, overwritten[0] + overwritten[1], unread[0] + unread[1], partial[0] + partial[1]);
    if (marked) begin
      second.cycles = counts.cycles - counts_at_mark.cycles;
      second.reads = counts.reads - counts_at_mark.reads;
      second.writes = counts.writes - counts_at_mark.writes;
      second.writes_empty = counts.writes_empty - counts_at_mark.writes_empty;
      second.writes_partial = counts.writes_partial - counts_at_mark.writes_partial;
      second.reads_unwritten = counts.reads_unwritten - counts_at_mark.reads_unwritten;
      second.reads_repeated = counts.reads_repeated - counts_at_mark.reads_repeated;
      report(scope, "first", counts_at_mark, overwritten[0], unread[0], partial[0]);
      report(scope, "second", second, overwritten[1], unread[1], partial[1]);
    end
  end

endmodule

bind vlsu_sram_128x64 bank_use_monitor u_bank_use (.*);

// Load crossbar from the eight load banks to 32 register bytes.
// Each bank reads its own row, so the 64 bank bytes hold every byte that an access needs, with
// register byte j at bank byte (j + rotate) mod 64. We rotate by whole words into a register in
// the channel, then by bytes into the write register of the register file port. The banks' own
// output registers act as the first stage: a bank is read only when that stage moves on.
module vlsu_load_align (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // accesses from the line generator
  input  logic                access_valid,
  output logic                access_ready,
  input  logic [5:0]          access_rotate,
  input  logic [4:0]          access_low,
  input  logic [4:0]          access_high,
  input  logic [4:0]          access_vreg,
  input  logic                access_half,
  input  logic                access_last,
  input  logic [6:0]          access_seq,
  input  logic [7:0][63:0]    bank_data,
  output logic                busy,

  // register file writes
  output logic                write_valid,
  input  logic                write_ready,
  output logic [4:0]          write_vreg,
  output logic                write_half,
  output logic [255:0]        write_data,
  output logic [31:0]         write_be,
  output logic                write_last,
  output logic [6:0]          write_seq
);

  typedef struct packed {
    logic [2:0] byte_shift;
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] vreg;
    logic       half;
    logic       last;
    logic [6:0] seq;
  } control_t;

  control_t       access_control;
  control_t       read_control;
  control_t       word_control;
  logic [2:0]     read_word_shift;
  logic           read_valid;
  logic           word_valid;
  logic           word_advance;
  logic           read_advance;
  logic           read_clk;
  logic           word_clk;
  logic [4:0][63:0] word_data;
  logic [4:0][63:0] word_rotated;

  assign access_control.byte_shift = access_rotate[2:0];
  assign access_control.low = access_low;
  assign access_control.high = access_high;
  assign access_control.vreg = access_vreg;
  assign access_control.half = access_half;
  assign access_control.last = access_last;
  assign access_control.seq = access_seq;

  assign word_advance = word_valid & write_ready;
  assign read_advance = read_valid & (~word_valid | word_advance);
  assign access_ready = ~read_valid | read_advance;
  assign write_valid = word_valid;
  assign busy = read_valid | word_valid;

  always_ff @(posedge clk)
    if (reset) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (access_ready)
        read_valid <= access_valid;
      if (~word_valid | word_advance)
        word_valid <= read_valid;
    end

  // read in flight
  vlsu_clock_gate u_gate_read (
    .clk(clk),
    .enable(access_valid & access_ready),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_control <= access_control;
    read_word_shift <= access_rotate[5:3];
  end

  // word stage
  always_comb
    for (int m = 0; m < 5; m++)
      word_rotated[m] = bank_data[3'(m) + read_word_shift];

  vlsu_clock_gate u_gate_word (
    .clk(clk),
    .enable(read_advance),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= word_rotated;
    word_control <= read_control;
  end

  // byte stage
  logic [39:0][7:0] word_bytes;

  assign word_bytes = word_data;

  always_comb
    for (int j = 0; j < 32; j++) begin
      write_data[8*j +: 8] = word_bytes[j + int'(word_control.byte_shift)];
      write_be[j] = 5'(j) >= word_control.low && 5'(j) <= word_control.high;
    end

  assign write_vreg = word_control.vreg;
  assign write_half = word_control.half;
  assign write_last = word_control.last;
  assign write_seq = word_control.seq;

endmodule

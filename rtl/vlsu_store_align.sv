// Store crossbar from 32 register bytes into one or two lines of the store banks.
// Register byte j goes to line byte (j + rotate) mod 64, and only the bytes between low and high
// that the register file marks are written. We rotate by bytes first and by words second, each
// into a register in the store channel, and the second register drives the bank write pins.
// A bank whose word wraps past the end of the first line writes the second line's row.
module vlsu_store_align (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // register data and context
  input  logic               response_valid,
  output logic               response_ready,
  input  logic [255:0]       response_data,
  input  logic [31:0]        response_be,
  input  logic [6:0]         response_slot,
  input  logic [5:0]         response_rotate,
  input  logic [4:0]         response_low,
  input  logic [4:0]         response_high,
  input  logic               response_spans_two,
  input  logic               response_complete_a,
  input  logic               response_complete_b,

  // store bank writes
  output logic               write_valid,
  input  logic               write_ready,
  output logic [6:0]         write_slot,
  output logic [7:0]         write_second,
  output logic [7:0][63:0]   write_data,
  output logic [7:0][7:0]    write_be,
  output logic               write_complete_a,
  output logic               write_complete_b
);

  typedef struct packed {
    logic [6:0] slot;
    logic [7:0] second;
    logic       complete_a;
    logic       complete_b;
  } control_t;

  control_t         response_control;
  control_t         byte_control;
  control_t         word_control;
  logic [2:0]       byte_word_shift;
  logic             byte_valid;
  logic             word_valid;
  logic             word_advance;
  logic             byte_advance;
  logic             byte_clk;
  logic             word_clk;
  logic [31:0]      active;
  logic [31:0][7:0] register_bytes;
  logic [39:0][7:0] shifted_bytes;
  logic [39:0]      shifted_be;
  logic [39:0][7:0] byte_data;
  logic [39:0]      byte_be;
  logic [5:0]       last_byte;
  logic [2:0]       last_word;

  // When an access spans two lines, banks up to the word of its last byte hold the second.
  assign last_byte = response_rotate + {1'b0, response_high};
  assign last_word = 3'(last_byte >> 3);

  always_comb
    for (int w = 0; w < 8; w++)
      response_control.second[w] = response_spans_two && 3'(w) <= last_word;

  assign response_control.slot = response_slot;
  assign response_control.complete_a = response_complete_a;
  assign response_control.complete_b = response_complete_b;

  assign word_advance = word_valid & write_ready;
  assign byte_advance = byte_valid & (~word_valid | word_advance);
  assign response_ready = ~byte_valid | byte_advance;
  assign write_valid = word_valid;

  always_ff @(posedge clk)
    if (reset) begin
      byte_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (response_ready)
        byte_valid <= response_valid;
      if (~word_valid | word_advance)
        word_valid <= byte_valid;
    end

  // byte stage
  assign register_bytes = response_data;

  always_comb
    for (int j = 0; j < 32; j++)
      active[j] = response_be[j] && 5'(j) >= response_low && 5'(j) <= response_high;

  always_comb
    for (int t = 0; t < 40; t++) begin
      shifted_bytes[t] = '0;
      shifted_be[t] = 1'b0;
      for (int s = 0; s < 8; s++)
        if (3'(s) == response_rotate[2:0] && t - s >= 0 && t - s < 32) begin
          shifted_bytes[t] = register_bytes[t - s];
          shifted_be[t] = active[t - s];
        end
    end

  vlsu_clock_gate u_gate_byte (
    .clk(clk),
    .enable(response_valid & response_ready),
    .test_enable(scan_en),
    .gated_clk(byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    byte_data <= shifted_bytes;
    byte_be <= shifted_be;
    byte_control <= response_control;
    byte_word_shift <= response_rotate[5:3];
  end

  // word stage
  logic [4:0][63:0] byte_words;
  logic [4:0][7:0]  byte_word_be;
  logic [7:0][63:0] bank_words;
  logic [7:0][7:0]  bank_be;

  assign byte_words = byte_data;
  assign byte_word_be = byte_be;

  always_comb
    for (int w = 0; w < 8; w++) begin
      logic [2:0] source;
      source = 3'(w) - byte_word_shift;
      bank_words[w] = byte_words[source < 3'd5 ? source : 3'd0];
      bank_be[w] = source < 3'd5 ? byte_word_be[source] : 8'h00;
    end

  vlsu_clock_gate u_gate_word (
    .clk(clk),
    .enable(byte_advance),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= bank_words;
    write_be <= bank_be;
    word_control <= byte_control;
  end

  assign write_slot = word_control.slot;
  assign write_second = word_control.second;
  assign write_complete_a = word_control.complete_a;
  assign write_complete_b = word_control.complete_b;

endmodule

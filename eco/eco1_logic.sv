// Logic that ECO one adds to the routed base, as one block of gates wired into the database
// by the ECO stage. Inputs named _n are the inverted outputs (QN) of the base's scan flops and
// of the ECO's new flops. Arrays are packed entry by entry, so entry e of first_n is
// first_n[34*e +: 34], and group g of line_n is line_n[34*g +: 34].
module vlsu_eco1_logic (
  // extent second stage
  input  logic [48:1]  far_sum_n,
  input  logic [48:1]  far_carry_n,
  input  logic         near_carry_n,
  input  logic         negative_n,
  input  logic [39:0]  base_n,
  input  logic [2:0]   nf_n,
  input  logic [1:0]   eew_n,
  output logic [1:0]   first_chunk,
  output logic [1:0]   last_chunk,

  // C0 chunk, copied at C1
  input  logic [1:0]   c0_chunk_n,
  output logic [1:0]   c0_chunk,

  // C2 compare
  input  logic [135:0] line_n,
  input  logic [7:0]   chunk_n,
  input  logic [543:0] first_n,
  input  logic [543:0] last_n,
  input  logic [31:0]  first_chunk_n,
  input  logic [31:0]  last_chunk_n,
  input  logic [15:0]  group_mask_n,
  output logic [15:0]  group_mask_chunk_n
);

  // Ends of the extent. The wrap test is the extent stage's own, worked out again from the
  // same registers: the far end's upper bits are zero exactly when each sum bit there equals
  // the carry that a zero result would need.
  logic [48:0] far_sum;
  logic [48:1] far_carry;
  logic [39:0] base;
  logic [40:0] far_end;
  logic [8:0]  upper_sum;
  logic [8:1]  upper_carry;
  logic        wraps;
  logic [3:0]  near_fields;
  logic [5:0]  near_tail;
  logic [5:0]  near_low;
  logic [1:0]  near_chunk;
  logic [1:0]  far_chunk;
  logic        negative;

  assign far_sum = {~far_sum_n, 1'b0};
  assign far_carry = ~far_carry_n;
  assign base = ~base_n;
  assign far_end = 41'(far_sum[39:0]) + 41'({far_carry[39:1], 1'b0});
  assign upper_sum = far_sum[48:40] ^ far_carry[48:40];
  assign upper_carry = far_sum[47:40] | far_carry[47:40];
  assign wraps = upper_sum != {upper_carry, far_end[40]} | (~near_carry_n & (&base[39:6]));

  assign far_chunk = far_end[5:4];
  assign negative = ~negative_n;
  assign near_fields = {1'b0, ~nf_n} + 4'd1;
  assign near_tail = 6'((7'(near_fields) << ~eew_n) - 7'd1);
  assign near_low = base[5:0] + near_tail;
  assign near_chunk = negative ? near_low[5:4] : base[5:4];

  assign first_chunk = wraps ? 2'd0 : (negative ? far_chunk : near_chunk);
  assign last_chunk = wraps ? 2'd3 : (negative ? near_chunk : far_chunk);

  assign c0_chunk = ~c0_chunk_n;

  // An entry's group mask bit is taken away for a chunk outside the extent in an end line.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    localparam int G = e / 4;
    logic [33:0] line;
    logic [1:0]  chunk;
    logic        below_first;
    logic        above_last;

    assign line = ~line_n[34*G +: 34];
    assign chunk = ~chunk_n[2*G +: 2];
    assign below_first = line == ~first_n[34*e +: 34] && chunk < ~first_chunk_n[2*e +: 2];
    assign above_last = line == ~last_n[34*e +: 34] && chunk > ~last_chunk_n[2*e +: 2];
    assign group_mask_chunk_n[e] = group_mask_n[e] | below_first | above_last;
  end

endmodule

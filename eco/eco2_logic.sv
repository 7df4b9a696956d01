// Logic that ECO two adds to the routed ECO one database, as one block of gates wired into it
// by the ECO stage. Inputs named _n are the inverted outputs (QN) of scan flops; reset_n is
// the inverted output of the block's second reset register, which is high out of reset.
module vlsu_eco2_logic (
  input  logic        reset_n,

  // extent second stage: the op or packet that leaves it
  input  logic        stage_moves,
  input  logic [1:0]  kind_n,
  input  logic        base8_n,
  input  logic [6:0]  seq_n,

  // bit 8 now and at each of the last 64 sequence numbers
  input  logic        store_wait_n,
  input  logic [63:0] store_wait_at_n,
  output logic        store_wait_d,
  output logic [63:0] store_wait_at_d,

  // C1: the value in force for the access
  input  logic        c0_store_n,
  input  logic [5:0]  c0_vseq_n,
  output logic        c1_store_wait_d,

  // C2: older loads in flight, into the verdict
  input  logic        c1_valid_n,
  input  logic        c1_store_wait_n,
  input  logic [15:0] inflight_n,
  input  logic [15:0] group_mask_n,
  input  logic [15:0] store_n,
  input  logic        verdict_stall_d_base,
  output logic        verdict_stall_d
);

  logic       store_wait_next;
  logic [5:0] store_wait_index;
  logic [63:0] store_wait_at;

  assign store_wait_at = ~store_wait_at_n;
  assign store_wait_next = ~kind_n == 2'd2 ? ~base8_n : ~store_wait_n;
  assign store_wait_index = 6'(~seq_n + 7'd1);

  assign store_wait_d = reset_n & (stage_moves ? store_wait_next : ~store_wait_n);
  for (genvar i = 0; i < 64; i++) begin : g_history
    assign store_wait_at_d[i] = reset_n & (stage_moves && store_wait_index == 6'(i) ? store_wait_next : store_wait_at[i]);
  end

  assign c1_store_wait_d = ~c0_store_n & store_wait_at[~c0_vseq_n];

  assign verdict_stall_d = verdict_stall_d_base |
                           (reset_n & ~c1_valid_n & ~c1_store_wait_n & (|(~inflight_n & ~group_mask_n & store_n)));

endmodule

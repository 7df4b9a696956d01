// Four-entry command queue on the vector issue port
module vlsu_cmd_queue
  import vlsu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_open,
  input  logic        scan_en,

  input  logic        vi_cmd_valid,
  output logic        vi_cmd_ready,
  input  logic [1:0]  vi_cmd_kind,
  input  logic        vi_cmd_strided,
  input  logic [6:0]  vi_cmd_seq,
  input  logic [39:0] vi_cmd_base,
  input  logic [39:0] vi_cmd_stride,
  input  logic [9:0]  vi_cmd_vl,
  input  logic [8:0]  vi_cmd_vstart,
  input  logic [1:0]  vi_cmd_eew,
  input  logic [2:0]  vi_cmd_nf,
  input  logic [4:0]  vi_cmd_vreg,
  input  logic [1:0]  vi_cmd_emul,

  output logic        queue_valid,
  output vlsu_cmd_t   queue_cmd,
  input  logic        queue_ready
);

  localparam int DEPTH = 4;

  logic            ready_q;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      count;
  logic            push;
  logic            pop;
  logic [2:0]      count_next;
  vlsu_cmd_t       incoming;
  vlsu_cmd_t       entry [DEPTH];

  assign vi_cmd_ready = ready_q & port_open;
  assign push = vi_cmd_valid & vi_cmd_ready;
  assign queue_valid = count != 3'd0;
  assign pop = queue_valid & queue_ready;
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  // pointers and the ready register
  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      ready_q <= count_next != 3'(DEPTH);
    end

  assign incoming.kind = vi_cmd_kind;
  assign incoming.strided = vi_cmd_strided;
  assign incoming.seq = vi_cmd_seq;
  assign incoming.base = vi_cmd_base;
  assign incoming.stride = vi_cmd_stride;
  assign incoming.vl = vi_cmd_vl;
  assign incoming.vstart = vi_cmd_vstart;
  assign incoming.eew = vi_cmd_eew;
  assign incoming.nf = vi_cmd_nf;
  assign incoming.vreg = vi_cmd_vreg;
  assign incoming.emul = vi_cmd_emul;

  // entries written from the pins
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    vlsu_cmd_t value;

    always_ff @(posedge entry_clk)
      value <= incoming;

    assign entry[e] = value;
  end

  assign queue_cmd = entry[read_pointer];

endmodule

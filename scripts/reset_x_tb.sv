// Control outputs after reset from an unknown start, on the RTL or a netlist (tools/reset_x.sh)
`timescale 1ns/1ps
module reset_x_tb;
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 32;
  localparam int FIRST_CHECKED = 3;

  // inputs idle and known, the L2 idle, nothing offered
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         vi_cmd_valid = 1'b0;
  logic [1:0]   vi_cmd_kind = '0;
  logic         vi_cmd_strided = 1'b0;
  logic [6:0]   vi_cmd_seq = '0;
  logic [39:0]  vi_cmd_base = '0;
  logic [39:0]  vi_cmd_stride = '0;
  logic [9:0]   vi_cmd_vl = '0;
  logic [8:0]   vi_cmd_vstart = '0;
  logic [1:0]   vi_cmd_eew = '0;
  logic [2:0]   vi_cmd_nf = '0;
  logic [4:0]   vi_cmd_vreg = '0;
  logic [1:0]   vi_cmd_emul = '0;
  logic         sc_chk_valid = 1'b0;
  logic [39:0]  sc_chk_addr = '0;
  logic [1:0]   sc_chk_size = '0;
  logic         sc_chk_store = 1'b0;
  logic [6:0]   sc_chk_vseq = '0;
  logic         sc_sb_alloc_valid = 1'b0;
  logic [2:0]   sc_sb_alloc_idx = '0;
  logic [39:0]  sc_sb_alloc_addr = '0;
  logic [63:0]  sc_sb_alloc_data = '0;
  logic [7:0]   sc_sb_alloc_be = '0;
  logic [6:0]   sc_sb_alloc_vseq = '0;
  logic         sc_sb_free_valid = 1'b0;
  logic [2:0]   sc_sb_free_idx = '0;
  logic         rf_wr_ready = 1'b1;
  logic         rf_rd_ready = 1'b1;
  logic         rf_rsp_valid = 1'b0;
  logic [255:0] rf_rsp_data = '0;
  logic [31:0]  rf_rsp_be = '0;
  logic         l2_req_ready = 1'b1;
  logic         l2_rsp_valid = 1'b0;
  logic [7:0]   l2_rsp_tag = '0;
  logic         l2_rsp_write = 1'b0;
  logic [511:0] l2_rsp_data = '0;
  logic         l2_idle = 1'b1;

  wire  [15:0]  scan_out;
  wire          vi_cmd_ready;
  wire          vi_done_valid;
  wire  [6:0]   vi_done_seq;
  wire          sc_ready;
  wire          sc_vrd_valid;
  wire          sc_vrd_stall;
  wire          rf_wr_valid;
  wire  [4:0]   rf_wr_vreg;
  wire          rf_wr_half;
  wire  [255:0] rf_wr_data;
  wire  [31:0]  rf_wr_be;
  wire          rf_rd_valid;
  wire  [4:0]   rf_rd_vreg;
  wire          rf_rd_half;
  wire          l2_req_valid;
  wire          l2_req_write;
  wire  [33:0]  l2_req_addr;
  wire  [7:0]   l2_req_tag;
  wire  [511:0] l2_req_data;
  wire  [63:0]  l2_req_be;
  wire          l2_rsp_ready;

  vlsu dut (.*);

  always #5 clk = ~clk;

  wire [8:0] controls = {vi_cmd_ready, sc_ready, sc_vrd_valid, sc_vrd_stall, vi_done_valid,
                         rf_wr_valid, rf_rd_valid, l2_req_valid, l2_rsp_ready};
  string names[9] = '{"vi_cmd_ready", "sc_ready", "sc_vrd_valid", "sc_vrd_stall", "vi_done_valid",
                      "rf_wr_valid", "rf_rd_valid", "l2_req_valid", "l2_rsp_ready"};

  // The first stage takes rst_n at the first edge and the second passes it on at the next, so
  // every control output is checked from the third edge of reset on.
  int unknown[9];
  int failures = 0;
  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + AFTER_CYCLES; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == RESET_CYCLES) rst_n = 1'b1;
      if (edge_count >= FIRST_CHECKED)
        for (int i = 0; i < 9; i++)
          if ($isunknown(controls[8 - i]) && unknown[i]++ == 0)
            $display("%s is %b after edge %0d", names[i], controls[8 - i], edge_count);
    end
    for (int i = 0; i < 9; i++) if (unknown[i]) failures++;
    if (failures) $error("RESET X FAIL: %0d of 9 control outputs unknown after reset", failures);
    else $display("RESET X PASS: 9 control outputs known from edge %0d of reset to %0d cycles after it",
                  FIRST_CHECKED, AFTER_CYCLES);
    $finish;
  end
endmodule

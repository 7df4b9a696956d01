// Register file port: load writes leave through a write register and skid buffer, so that
// rf_wr_ready drives only those two, and store reads through a request register and skid buffer.
// A read is issued only while the response buffer has an entry for it, so the responses, which
// are never refused, always have room. Completions are merged onto vi_done here, loads first.
module vlsu_rf_if
  import vlsu_pkg::*;
#(
  parameter int CONTEXT_BITS = 26
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_open,
  input  logic                    scan_en,

  // load writes from the load align
  input  logic                    write_valid,
  output logic                    write_ready,
  input  logic [4:0]              write_vreg,
  input  logic                    write_half,
  input  logic [255:0]            write_data,
  input  logic [31:0]             write_be,
  input  logic                    write_last,
  input  logic [6:0]              write_seq,
  output logic                    write_busy,

  output logic                    rf_wr_valid,
  input  logic                    rf_wr_ready,
  output logic [4:0]              rf_wr_vreg,
  output logic                    rf_wr_half,
  output logic [255:0]            rf_wr_data,
  output logic [31:0]             rf_wr_be,

  // store reads from the line generator
  input  logic                    read_valid,
  output logic                    read_ready,
  input  logic [4:0]              read_vreg,
  input  logic                    read_half,
  input  logic [CONTEXT_BITS-1:0] read_context,

  output logic                    rf_rd_valid,
  input  logic                    rf_rd_ready,
  output logic [4:0]              rf_rd_vreg,
  output logic                    rf_rd_half,
  input  logic                    rf_rsp_valid,
  input  logic [255:0]            rf_rsp_data,
  input  logic [31:0]             rf_rsp_be,

  // store data to the store align
  output logic                    response_valid,
  input  logic                    response_ready,
  output logic [255:0]            response_data,
  output logic [31:0]             response_be,
  output logic [CONTEXT_BITS-1:0] response_context,

  // completions
  input  logic                    empty_done_valid,
  output logic                    empty_done_ready,
  input  logic [6:0]              empty_done_seq,
  input  logic                    store_done_valid,
  output logic                    store_done_ready,
  input  logic [6:0]              store_done_seq,
  output logic                    vi_done_valid,
  output logic [6:0]              vi_done_seq
);

  localparam int CREDITS = 4;

  typedef struct packed {
    logic [4:0]   vreg;
    logic         half;
    logic [255:0] data;
    logic [31:0]  be;
    logic         last;
    logic [6:0]   seq;
  } write_beat_t;

  typedef struct packed {
    logic [4:0] vreg;
    logic       half;
  } read_request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  be;
  } response_t;

  // ---------------------------------------------------------------------------------------
  // write register and skid buffer

  write_beat_t write_in;
  write_beat_t write_out;
  write_beat_t write_skid;
  logic        write_out_valid;
  logic        write_skid_valid;
  logic        write_take;
  logic        write_transfer;
  logic        write_out_free;
  logic        write_out_enable;
  logic        write_skid_enable;
  logic        write_out_clk;
  logic        write_skid_clk;

  assign write_in.vreg = write_vreg;
  assign write_in.half = write_half;
  assign write_in.data = write_data;
  assign write_in.be = write_be;
  assign write_in.last = write_last;
  assign write_in.seq = write_seq;

  assign write_ready = ~write_skid_valid;
  assign write_take = write_valid & write_ready;
  assign rf_wr_valid = write_out_valid & port_open;
  assign write_transfer = rf_wr_valid & rf_wr_ready;
  assign write_out_free = ~write_out_valid | write_transfer;
  assign write_out_enable = write_out_free & (write_skid_valid | write_take);
  assign write_skid_enable = write_take & ~write_out_free;

  always_ff @(posedge clk)
    if (reset) begin
      write_out_valid <= 1'b0;
      write_skid_valid <= 1'b0;
    end else begin
      if (write_out_free)
        write_out_valid <= write_skid_valid | write_take;
      if (write_skid_valid)
        write_skid_valid <= ~write_transfer;
      else
        write_skid_valid <= write_skid_enable;
    end

  vlsu_clock_gate u_gate_write_out (
    .clk(clk),
    .enable(write_out_enable),
    .test_enable(scan_en),
    .gated_clk(write_out_clk)
  );

  always_ff @(posedge write_out_clk)
    write_out <= write_skid_valid ? write_skid : write_in;

  vlsu_clock_gate u_gate_write_skid (
    .clk(clk),
    .enable(write_skid_enable),
    .test_enable(scan_en),
    .gated_clk(write_skid_clk)
  );

  always_ff @(posedge write_skid_clk)
    write_skid <= write_in;

  assign rf_wr_vreg = write_out.vreg;
  assign rf_wr_half = write_out.half;
  assign rf_wr_data = write_out.data;
  assign rf_wr_be = write_out.be;
  assign write_busy = write_out_valid | write_skid_valid;

  // ---------------------------------------------------------------------------------------
  // read request register and skid buffer

  read_request_t read_in;
  read_request_t read_out;
  read_request_t read_skid;
  logic          read_out_valid;
  logic          read_skid_valid;
  logic          read_take;
  logic          read_transfer;
  logic          read_out_free;
  logic          read_out_enable;
  logic          read_skid_enable;
  logic          read_out_clk;
  logic          read_skid_clk;
  logic [2:0]    outstanding;
  logic          response_pop;

  assign read_in.vreg = read_vreg;
  assign read_in.half = read_half;

  assign read_ready = ~read_skid_valid & (outstanding != 3'(CREDITS));
  assign read_take = read_valid & read_ready;
  assign rf_rd_valid = read_out_valid & port_open;
  assign read_transfer = rf_rd_valid & rf_rd_ready;
  assign read_out_free = ~read_out_valid | read_transfer;
  assign read_out_enable = read_out_free & (read_skid_valid | read_take);
  assign read_skid_enable = read_take & ~read_out_free;

  always_ff @(posedge clk)
    if (reset) begin
      read_out_valid <= 1'b0;
      read_skid_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (read_out_free)
        read_out_valid <= read_skid_valid | read_take;
      if (read_skid_valid)
        read_skid_valid <= ~read_transfer;
      else
        read_skid_valid <= read_skid_enable;
      outstanding <= outstanding + {2'b0, read_take} - {2'b0, response_pop};
    end

  vlsu_clock_gate u_gate_read_out (
    .clk(clk),
    .enable(read_out_enable),
    .test_enable(scan_en),
    .gated_clk(read_out_clk)
  );

  always_ff @(posedge read_out_clk)
    read_out <= read_skid_valid ? read_skid : read_in;

  vlsu_clock_gate u_gate_read_skid (
    .clk(clk),
    .enable(read_skid_enable),
    .test_enable(scan_en),
    .gated_clk(read_skid_clk)
  );

  always_ff @(posedge read_skid_clk)
    read_skid <= read_in;

  assign rf_rd_vreg = read_out.vreg;
  assign rf_rd_half = read_out.half;

  // ---------------------------------------------------------------------------------------
  // response buffer and read contexts

  response_t               response_in;
  response_t               response_entry [CREDITS];
  logic [CONTEXT_BITS-1:0] context_entry [CREDITS];
  logic [1:0]              context_pointer;
  logic [1:0]              response_write_pointer;
  logic [1:0]              response_read_pointer;
  logic [2:0]              response_count;
  logic                    response_push;

  assign response_in.data = rf_rsp_data;
  assign response_in.be = rf_rsp_be;
  assign response_push = rf_rsp_valid & port_open;
  assign response_valid = response_count != 3'd0;
  assign response_pop = response_valid & response_ready;

  always_ff @(posedge clk)
    if (reset) begin
      context_pointer <= '0;
      response_write_pointer <= '0;
      response_read_pointer <= '0;
      response_count <= '0;
    end else begin
      context_pointer <= context_pointer + {1'b0, read_take};
      response_write_pointer <= response_write_pointer + {1'b0, response_push};
      response_read_pointer <= response_read_pointer + {1'b0, response_pop};
      response_count <= response_count + {2'b0, response_push} - {2'b0, response_pop};
    end

  for (genvar e = 0; e < CREDITS; e++) begin : g_response
    logic response_clk;
    logic context_clk;

    vlsu_clock_gate u_gate_response (
      .clk(clk),
      .enable(response_push && response_write_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(response_clk)
    );

    response_t               response_value;
    logic [CONTEXT_BITS-1:0] context_value;

    always_ff @(posedge response_clk)
      response_value <= response_in;

    assign response_entry[e] = response_value;

    vlsu_clock_gate u_gate_context (
      .clk(clk),
      .enable(read_take && context_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk)
      context_value <= read_context;

    assign context_entry[e] = context_value;
  end

  assign response_data = response_entry[response_read_pointer].data;
  assign response_be = response_entry[response_read_pointer].be;
  assign response_context = context_entry[response_read_pointer];

  // ---------------------------------------------------------------------------------------
  // completion merge

  logic       load_done_valid;
  logic [6:0] load_done_seq;
  logic       done_valid_q;
  logic [6:0] done_seq_q;

  assign empty_done_ready = ~load_done_valid;
  assign store_done_ready = ~load_done_valid & ~empty_done_valid;

  always_ff @(posedge clk)
    if (reset) begin
      load_done_valid <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      load_done_valid <= write_transfer & write_out.last;
      done_valid_q <= load_done_valid | empty_done_valid | store_done_valid;
    end

  always_ff @(posedge clk) begin
    load_done_seq <= write_out.seq;
    if (load_done_valid)
      done_seq_q <= load_done_seq;
    else if (empty_done_valid)
      done_seq_q <= empty_done_seq;
    else
      done_seq_q <= store_done_seq;
  end

  assign vi_done_valid = done_valid_q & port_open;
  assign vi_done_seq = done_seq_q;

endmodule

// L2 link: request and response registers, each with a skid buffer, so that l2_req_ready drives
// only the request side and a fill can wait while the mirror writes a forwarding record. For
// every slot we keep the owning range table entry, and for every entry its unanswered requests
// and a last-request flag, which say when the op leaves flight. After reset, responses are
// dropped and requests held until l2_idle has been seen.
module vlsu_l2_if
  import vlsu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 12,
  localparam int ENTRY_BITS = ceil_log2(RANGE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_open,
  input  logic                  scan_en,

  // line requests from the line generator
  input  logic                  request_valid,
  output logic                  request_ready,
  input  logic                  request_write,
  input  logic [33:0]           request_line,
  input  logic [6:0]            request_slot,
  input  logic [ENTRY_BITS-1:0] request_entry,
  input  logic [511:0]          request_data,
  input  logic [63:0]           request_be,
  input  logic [6:0]            request_limit,
  output logic                  request_credit,
  output logic                  request_idle,
  input  logic                  op_end_valid,
  input  logic [ENTRY_BITS-1:0] op_end_entry,

  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic                  l2_req_write,
  output logic [33:0]           l2_req_addr,
  output logic [7:0]            l2_req_tag,
  output logic [511:0]          l2_req_data,
  output logic [63:0]           l2_req_be,

  input  logic                  l2_rsp_valid,
  output logic                  l2_rsp_ready,
  input  logic [7:0]            l2_rsp_tag,
  input  logic                  l2_rsp_write,
  input  logic [511:0]          l2_rsp_data,
  input  logic                  l2_idle,
  output logic                  draining,

  // fills and acknowledgements
  output logic                  fill_valid,
  output logic [6:0]            fill_slot,
  output logic [511:0]          fill_data,
  input  logic                  forward_valid,
  output logic                  ack_valid,
  output logic [6:0]            ack_slot,

  // ops that leave flight
  output logic                  inflight_clear_valid,
  output logic [ENTRY_BITS-1:0] inflight_clear_index
);

  typedef struct packed {
    logic         write;
    logic [33:0]  line;
    logic [6:0]   slot;
    logic [511:0] data;
    logic [63:0]  be;
  } request_t;

  typedef struct packed {
    logic         write;
    logic         tag_write;
    logic [6:0]   slot;
    logic [511:0] data;
  } response_t;

  // ---------------------------------------------------------------------------------------
  // request register and skid buffer

  request_t request_in;
  request_t request_out;
  request_t request_skid;
  logic     out_valid;
  logic     skid_valid;
  logic     push;
  logic     transfer;
  logic     out_free;
  logic     out_enable;
  logic     skid_enable;
  logic     out_clk;
  logic     skid_clk;

  // Reads carry no data or byte enables on the link.
  assign request_in.write = request_write;
  assign request_in.line = request_line;
  assign request_in.slot = request_slot;
  assign request_in.data = request_data & {512{request_write}};
  assign request_in.be = request_be & {64{request_write}};

  assign request_ready = ~skid_valid;
  assign push = request_valid & request_ready;
  assign l2_req_valid = out_valid & port_open;
  assign transfer = l2_req_valid & l2_req_ready;
  assign out_free = ~out_valid | transfer;
  assign out_enable = out_free & (skid_valid | push);
  assign skid_enable = push & ~out_free;
  assign request_idle = ~out_valid & ~skid_valid;

  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid | push;
      if (skid_valid)
        skid_valid <= ~transfer;
      else
        skid_valid <= skid_enable;
    end

  vlsu_clock_gate u_gate_out (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk)
    request_out <= skid_valid ? request_skid : request_in;

  vlsu_clock_gate u_gate_skid (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk)
    request_skid <= request_in;

  assign l2_req_write = request_out.write;
  assign l2_req_addr = request_out.line;
  assign l2_req_tag = {request_out.write, request_out.slot};
  assign l2_req_data = request_out.data;
  assign l2_req_be = request_out.be;

  // ---------------------------------------------------------------------------------------
  // response register and skid buffer

  response_t response_in;
  response_t response;
  response_t response_skid;
  logic      response_valid;
  logic      response_skid_valid;
  logic      idle_q;
  logic      take;
  logic      keep;
  logic      leave;
  logic      response_free;
  logic      response_enable;
  logic      response_skid_enable;
  logic      response_clk;
  logic      response_skid_clk;

  assign response_in.write = l2_rsp_write;
  assign response_in.tag_write = l2_rsp_tag[7];
  assign response_in.slot = l2_rsp_tag[6:0];
  assign response_in.data = l2_rsp_data;

  assign l2_rsp_ready = ~response_skid_valid & port_open;
  assign take = l2_rsp_valid & l2_rsp_ready;
  assign keep = take & ~draining;
  assign leave = response_valid & (response.write | ~forward_valid);
  assign response_free = ~response_valid | leave;
  assign response_enable = response_free & (response_skid_valid | keep);
  assign response_skid_enable = keep & ~response_free;

  // A response that arrives before l2_idle has been seen after reset answers a request
  // made before the reset, so it is taken and dropped.
  always_ff @(posedge clk)
    if (reset) begin
      response_valid <= 1'b0;
      response_skid_valid <= 1'b0;
      draining <= 1'b1;
      idle_q <= 1'b0;
    end else begin
      if (response_free)
        response_valid <= response_skid_valid | keep;
      if (response_skid_valid)
        response_skid_valid <= ~leave;
      else
        response_skid_valid <= response_skid_enable;
      idle_q <= l2_idle;
      if (idle_q)
        draining <= 1'b0;
    end

  vlsu_clock_gate u_gate_response (
    .clk(clk),
    .enable(response_enable),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk)
    response <= response_skid_valid ? response_skid : response_in;

  vlsu_clock_gate u_gate_response_skid (
    .clk(clk),
    .enable(response_skid_enable),
    .test_enable(scan_en),
    .gated_clk(response_skid_clk)
  );

  always_ff @(posedge response_skid_clk)
    response_skid <= response_in;

  assign fill_valid = response_valid & ~response.write & ~forward_valid;
  assign fill_slot = response.slot;
  assign fill_data = response.data;
  assign ack_valid = response_valid & response.write;
  assign ack_slot = response.slot;

  // ---------------------------------------------------------------------------------------
  // owner entry of every tag

  logic [ENTRY_BITS-1:0] owner [2*SLOTS];
  logic [ENTRY_BITS-1:0] response_owner;

  for (genvar s = 0; s < 2 * SLOTS; s++) begin : g_owner
    logic owner_clk;

    vlsu_clock_gate u_gate (
      .clk(clk),
      .enable(push && {request_write, request_slot} == 8'(s)),
      .test_enable(scan_en),
      .gated_clk(owner_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge owner_clk)
      value <= request_entry;

    assign owner[s] = value;
  end

  assign response_owner = owner[{response.tag_write, response.slot}];

  // ---------------------------------------------------------------------------------------
  // outstanding requests

  logic [7:0]               pending [RANGE_ENTRIES];
  logic [RANGE_ENTRIES-1:0] last_request;
  logic [RANGE_ENTRIES-1:0] entry_done;
  logic [7:0]               outstanding;
  logic [7:0]               limit;
  logic                     clear_found;
  logic [ENTRY_BITS-1:0]    clear_index;

  assign limit = request_limit == 7'd0 ? 8'd128 : {1'b0, request_limit};
  assign request_credit = ~draining & (outstanding < limit);

  always_ff @(posedge clk)
    if (reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + {7'b0, push} - {7'b0, leave};

  for (genvar e = 0; e < RANGE_ENTRIES; e++) begin : g_entry
    logic up;
    logic down;

    logic held;

    // A response waiting in the response register already counts as answered.
    assign up = push && request_entry == ENTRY_BITS'(e);
    assign held = response_valid && response_owner == ENTRY_BITS'(e);
    assign down = leave & held;
    assign entry_done[e] = last_request[e] & (pending[e] == {7'b0, held});

    always_ff @(posedge clk)
      if (reset) begin
        pending[e] <= '0;
        last_request[e] <= 1'b0;
      end else begin
        pending[e] <= pending[e] + {7'b0, up} - {7'b0, down};
        if (op_end_valid && op_end_entry == ENTRY_BITS'(e))
          last_request[e] <= 1'b1;
        else if (clear_found && clear_index == ENTRY_BITS'(e))
          last_request[e] <= 1'b0;
      end
  end

  // one clear a cycle, lowest entry first
  always_comb begin
    clear_found = 1'b0;
    clear_index = '0;
    for (int e = RANGE_ENTRIES - 1; e >= 0; e--)
      if (entry_done[e]) begin
        clear_found = 1'b1;
        clear_index = ENTRY_BITS'(e);
      end
  end

  always_ff @(posedge clk)
    if (reset)
      inflight_clear_valid <= 1'b0;
    else
      inflight_clear_valid <= clear_found;

  always_ff @(posedge clk)
    inflight_clear_index <= clear_index;

endmodule

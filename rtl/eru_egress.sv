// Egress output queue, port registers and the pipeline stage enable.
module eru_egress
  import eru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  out_t         in_seg [2],
  output logic         advance,
  output logic [2:0]   queue_extra,

  // EGRESS PORT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,
  output logic [511:0] out_data,
  output logic         out_host,
  output logic [3:0]   out_reason,
  output logic [10:0]  out_ctx
);

  localparam int QUEUE_DEPTH = 7;
  localparam int GROUP_W = 64;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
    logic         host;
    logic [3:0]   reason;
    logic [10:0]  ctx;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);
  localparam int GROUPS = (ENTRY_W + GROUP_W - 1) / GROUP_W;

  function automatic entry_t entry_of(input out_t seg);
    entry_t e;
    e.sop = seg.seg.sop;
    e.eop = seg.seg.eop;
    e.empty = seg.seg.empty;
    e.data = seg.seg.data;
    e.host = seg.host;
    e.reason = seg.reason;
    e.ctx = seg.ctx_index;
    return e;
  endfunction

  function automatic logic [2:0] wrap_inc(input logic [2:0] ptr, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, ptr} + {2'b00, step};
    return (sum >= 4'(QUEUE_DEPTH)) ? 3'(sum - 4'(QUEUE_DEPTH)) : sum[2:0];
  endfunction

  // PUSHES
  // Every segment that the crossbar hands over is written to the queue; one that goes
  // straight to the port register is taken out of it in the same cycle.
  logic       advance_q;     // drives the pipeline
  logic       advance_own_q; // copy for the queue's own use
  logic       push_older;
  logic       push_newer;
  logic [1:0] push_count;
  logic [2:0] write_ptr;
  logic [QUEUE_DEPTH-1:0] write_sel;  // write_ptr as one-hot
  logic [QUEUE_DEPTH-1:0] write_sel_1;
  logic [2:0] read_ptr;
  logic [2:0] count;         // queued entries not yet in the port register
  logic       queued;        // count is not zero
  logic [QUEUE_DEPTH-1:0] read_sel;   // read_ptr as one-hot, for the data select

  assign push_older = advance_own_q & in_seg[0].seg.valid;
  assign push_newer = advance_own_q & in_seg[1].seg.valid;
  assign push_count = {1'b0, push_older} + {1'b0, push_newer};
  assign write_sel_1 = {write_sel[QUEUE_DEPTH-2:0], write_sel[QUEUE_DEPTH-1]};

  // QUEUE ENTRIES
  entry_t older_entry;
  entry_t newer_entry;
  logic [ENTRY_W-1:0] queue [QUEUE_DEPTH];

  assign older_entry = entry_of(in_seg[0]);
  assign newer_entry = entry_of(in_seg[1]);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic               write_older;
    logic               write_newer;
    logic [ENTRY_W-1:0] write_data;

    // The older segment goes to the write pointer and the newer one to the entry after it.
    assign write_older = push_older & write_sel[i];
    assign write_newer = push_newer & write_sel_1[i];
    assign write_data = write_sel[i] ? older_entry : newer_entry;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LO = g * GROUP_W;
      localparam int W = (ENTRY_W - LO < GROUP_W) ? ENTRY_W - LO : GROUP_W;
      logic         gclk;
      logic [W-1:0] part;

      eru_icg u_gate (
        .clk     (clk),
        .en      (write_older | write_newer),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        part <= write_data[LO +: W];
      end

      assign queue[i][LO +: W] = part;
    end
  end

  // PORT REGISTER
  // out_ready reaches only the port register's load and the queue's read side, all of them
  // registers, because a segment taken at an edge must be replaced at that same edge. The
  // stage enable and queue_extra see registered values only.
  logic               port_valid;
  logic               port_load;
  logic               consume;
  logic [ENTRY_W-1:0] queue_head;
  logic [ENTRY_W-1:0] port_next;
  logic [ENTRY_W-1:0] port_bits;
  logic               port_en;
  entry_t             port;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head = queue_head | ({ENTRY_W{read_sel[i]}} & queue[i]);
    end
  end

  assign port_load = ~port_valid | out_ready;
  assign consume = port_load & (queued | push_older);
  assign port_next = queued ? queue_head : older_entry;
  assign port_en = port_load | rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    localparam int LO = g * GROUP_W;
    localparam int W = (ENTRY_W - LO < GROUP_W) ? ENTRY_W - LO : GROUP_W;
    logic         gclk;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (port_en),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      part <= port_next[LO +: W];
    end

    assign port_bits[LO +: W] = part;
  end

  assign port = port_bits;

  // QUEUE CONTROL AND STAGE ENABLE
  // The enable for the next cycle leaves room for this cycle's pushes and two more,
  // whatever the port does, so it needs no unregistered input.
  logic [3:0] room_needed;
  logic [2:0] count_next;
  logic [2:0] read_ptr_next;
  logic [2:0] write_ptr_next;
  logic       advance_next;

  assign room_needed = {1'b0, count} + {2'b00, push_count} + 4'd2;
  assign count_next = count + 3'(push_count) - {2'b00, consume};
  assign read_ptr_next = wrap_inc(read_ptr, {1'b0, consume});
  assign write_ptr_next = wrap_inc(write_ptr, push_count);
  assign advance_next = room_needed <= 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      write_ptr <= 3'd0;
      write_sel <= QUEUE_DEPTH'(1);
      read_ptr <= 3'd0;
      read_sel <= QUEUE_DEPTH'(1);
      count <= 3'd0;
      queued <= 1'b0;
      advance_q <= 1'b0;
      advance_own_q <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= queued | push_older;
      end
      write_ptr <= write_ptr_next;
      write_sel <= QUEUE_DEPTH'(1) << write_ptr_next;
      read_ptr <= read_ptr_next;
      read_sel <= QUEUE_DEPTH'(1) << read_ptr_next;
      count <= count_next;
      queued <= count_next != 3'd0;
      advance_q <= advance_next;
      advance_own_q <= advance_next;
    end
  end

  // OUTPUTS
  assign advance = advance_q;
  assign queue_extra = count;
  assign out_valid = port_valid;
  assign out_sop = port.sop;
  assign out_eop = port.eop;
  assign out_empty = port.empty;
  assign out_data = port.data;
  assign out_host = port.host;
  assign out_reason = port.reason;
  assign out_ctx = port.ctx;

endmodule

module eru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import eru_model_pkg::*;

  // RUN SETTINGS
  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 1.0;
  real     ahb_period = 2.5;
  real     ahb_phase = 0.3;
  real     min_reset_ns = 20.0;    // 16 clk_core and 8 clk_ahb cycles
  real     watchdog_ns = 400_000.0;
  int      errors = 0;
  int      max_errors = 40;
  bit      run_over = 0;
  bit      random_phase = 0;       // inputs driven at random before the first reset

  localparam int LATENCY_LIMIT = 20;
  localparam int PIPELINE_CYCLES = 16;     // first segment from ingress to egress port register
  localparam int SPILL_CREDITS = 4;
  // A credit returned by the strip right behind its mark can be taken again this many cycles after the mark was
  // accepted, and never sooner.
  localparam int CREDIT_HOLD_CYCLES = 12;
  // A credit that waits for the crossbar's report comes back 19 cycles after its mark was accepted at the earliest
  // (report at the push of the slot behind the mark, then one register each for the report and credit_free_q).
  localparam int CROSSBAR_HOLD_CYCLES = 19;
  // The strip enters the correct stage, where its return is decided, at the 11th advance edge from its acceptance on,
  // and the crossbar drops the mark's report 3 advance edges after that.
  localparam int RETURN_STAGE_EDGES = 11;
  localparam int REPORT_DROP_EDGES = 3;
  localparam int OUT_VALID_FALL_CYCLES = 4;
  localparam int INIT_CYCLES = 2048;
  localparam int LEAVE_RESET_CYCLES = 6;
  localparam int READY_DELAY_AHB = 8;
  localparam int COMMAND_CORE_CYCLES = 64;
  localparam int COMMAND_AHB_CYCLES = 8;
  // The core reset is asynchronous, so a few clk_ahb edges pass before the AHB side can refuse commands.
  localparam int RESET_TOLERANCE_AHB = 4;

  localparam bit [15:0] A_STATUS = 16'h00;
  localparam bit [15:0] A_COMMAND = 16'h04;
  localparam bit [15:0] A_WDATA = 16'h10;
  localparam bit [15:0] A_WCHECK = 16'h20;
  localparam bit [15:0] A_RDATA = 16'h30;
  localparam bit [15:0] A_RCHECK = 16'h40;

  // DUT
  logic         clk_core = 0;
  logic         rst_core_n = 0;
  logic         clk_ahb = 0;
  logic         ahb_hresetn = 0;
  logic         in_valid = 0;
  logic         in_ready;
  logic         in_sop = 0;
  logic         in_eop = 0;
  logic [5:0]   in_empty = '0;
  logic [511:0] in_data = '0;
  logic         in_dir = 0;
  logic [10:0]  in_ctx = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_empty;
  logic [511:0] out_data;
  logic         out_host;
  logic [3:0]   out_reason;
  logic [10:0]  out_ctx;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  bit other_active = 0;   // another slave's data phase on the bus
  bit other_ready = 1;
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  eru dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (ahb_hresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_data       (in_data),
    .in_dir        (in_dir),
    .in_ctx        (in_ctx),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_empty     (out_empty),
    .out_data      (out_data),
    .out_host      (out_host),
    .out_reason    (out_reason),
    .out_ctx       (out_ctx),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0.3f ns test=%s: %s", $realtime, test_name, message);
    if (errors >= max_errors && !run_over) begin
      run_over = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [47:0] random_mac();
    return {$urandom(), $urandom()} & 48'hFEFF_FFFF_FFFF;
  endfunction

  function automatic int chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // CLOCK EDGE COUNTS
  int      core_cycle = 0;            // clk_core rising edges so far
  realtime core_edge_time = 0;
  int      ahb_edge = 0;              // clk_ahb rising edges so far
  realtime ahb_edge_time = 0;
  int      ahb_edge_at_core_edge = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    ahb_edge_at_core_edge = ahb_edge;
  end

  always @(posedge clk_ahb) begin
    ahb_edge++;
    ahb_edge_time = $realtime;
  end

  // MODEL STATE
  table_model model = new();
  table_model before_reset = new();

  class command_record;
    int       id;
    overlay_t change;
    overlay_t undo;
    realtime  start;
    bit       applied;
    realtime  close_time;
  endclass

  command_record history[$];
  int command_count = 0;

  class expect_entry;
    frame_result cand[$];
    int          record_id;
    int          accept_cycle;
    frame_in     source;
  endclass

  expect_entry expect_q[$];
  bit          seen_new[int];

  // Candidates for a frame whose first segment was accepted at time accepted: a table write that may
  // or may not have taken effect by then gives two.
  function automatic expect_entry expect_frame(frame_in frame, realtime accepted);
    expect_entry entry;
    command_record record;
    frame_result old_result;
    frame_result new_result;
    int found;
    entry = new();
    entry.source = frame;
    entry.accept_cycle = core_cycle;
    entry.record_id = -1;
    found = -1;
    for (int i = history.size() - 1; i >= 0 && found < 0; i--)
      if (history[i].start <= accepted) found = i;
    if (found >= 0) record = history[found];
    if (found < 0 || (record.applied && record.close_time < accepted)) begin
      entry.cand.push_back(model.process_frame(frame, NO_OVERLAY));
    end else begin
      if (record.applied) begin
        old_result = model.process_frame(frame, record.undo);
        new_result = model.process_frame(frame, NO_OVERLAY);
      end else begin
        old_result = model.process_frame(frame, NO_OVERLAY);
        new_result = model.process_frame(frame, record.change);
      end
      entry.cand.push_back(old_result);
      if (!old_result.same(new_result)) begin
        entry.cand.push_back(new_result);
        entry.record_id = record.id;
      end
    end
    return entry;
  endfunction

  // CORE RESET STATE
  bit      core_in_reset = 1;      // from a fall of rst_core_n until in_ready rises after initialization
  int      reset_fall_cycle = 0;
  int      reset_rise_cycle = 0;
  int      init_end_cycle = -1;
  int      first_cycle_transfers = 0;  // segments taken in the first cycle after an initialization
  bit      reset_released = 0;
  bit      init_late_reported = 0;
  realtime reset_fall_time = 0;
  int      core_resets = 0;

  class reset_record;
    int      fall_edge;            // clk_ahb edges before the fall
    realtime fall_time;
    int      init_end_edge;        // clk_ahb edges before in_ready rose, or -1
  endclass

  reset_record resets[$];

  // INGRESS SOURCE
  frame_in in_queue[$];
  frame_in in_frame = null;
  bit      in_active = 0;         // in_frame holds a frame being offered
  int      in_segment = 0;
  int      in_segments = 0;
  bit      in_fire = 0;
  int      in_gap_pct = 0;
  int      in_hole_pct = 0;
  int      in_drop_pct = 0;
  int      in_gap_left = 0;
  int      frame_ids = 0;
  int      gap_after [int];        // idle cycles the source keeps after a frame, by frame id

  // ADMISSION LOG
  bit      admission_log_on = 0;
  int      accept_edge [$];        // clk_core edge of each segment taken while logging
  frame_in accept_frame [$];
  bit      accept_last [$];
  int      accept_strip [$];
  bit      ready_at_edge [int];    // in_ready as the edge of that number samples it
  bit      advance_low_at [int];   // edges at which the pipeline stood still
  int      ready_low_edge [$];     // out_ready low at these edges while logging

  // EGRESS SINK
  int      out_mode = 0;           // 0 high, 1 random, 2 held low, 3 bursts, 4 low at the edges in out_low_at
  bit      out_low_at [int];
  int      out_ready_pct = 50;
  int      out_burst_left = 0;
  int      last_ready_low_cycle = -1000;
  realtime last_ready_low_time = 0;
  bit      out_in_frame = 0;
  byte unsigned out_bytes[$];
  bit      out_frame_host = 0;
  bit [3:0] out_frame_reason = '0;
  bit [10:0] out_frame_ctx = '0;
  bit      hold_valid = 0;
  bit      hold_ready = 0;
  bit [535:0] hold_fields = '0;

  // COUNTS
  int      in_transfers = 0;
  int      out_transfers = 0;
  int      in_firsts = 0;
  int      frames_checked = 0;
  int      frames_rewritten = 0;
  int      reason_count [16];
  int      max_latency = 0;
  int      max_latency_after_stall = 0;   // out_ready high from acceptance on, low shortly before
  int      window_latency = 0;            // as max_latency, since the bench last cleared it

  function automatic int segment_count(int length);
    return (length + 63) / 64;
  endfunction

  // SPILL CREDIT RETURNS
  // Downstream frames with more than 48 bytes in the last segment and upstream multi-segment frames with more than
  // 8 are marked: they could spill at the largest shift of their direction.
  function automatic bit spill_marked(frame_in f);
    int last;
    last = (f.data.size() - 1) % 64 + 1;
    return f.dir ? last > 48 : f.data.size() > 64 && last > 8;
  endfunction

  localparam int STRIP_NO = 0;
  localparam int STRIP_YES = 1;
  localparam int STRIP_EITHER = 2;   // a table write in flight decides

  // A strip is the first segment of a rewritten upstream frame of more than one segment.
  function automatic int strip_kind(expect_entry entry, int segments);
    int rewritten;
    if (entry.source.dir || segments < 2) return STRIP_NO;
    rewritten = 0;
    foreach (entry.cand[i]) if (!entry.cand[i].host) rewritten++;
    if (rewritten == 0) return STRIP_NO;
    return rewritten == entry.cand.size() ? STRIP_YES : STRIP_EITHER;
  endfunction

  // The credit signals are copied into these by a probe that the own simulator runs bind into the design. Without
  // the probe the monitor does not run, and every check that needs it is counted as skipped.
  bit   credit_probe_on = 0;
  logic probe_credit_return;
  logic probe_s1_mark;
  logic probe_mark_pend;
  logic probe_advance;
  bit   credit_skip_noted = 0;
  int   credit_edges_skipped = 0;
  int   credit_checks_skipped = 0;

  int  last_accept_cycle = -10;
  bit  last_accept_marked = 0;    // the segment taken then ended a marked frame
  int  return_due [$];            // advance edges left until an expected credit_return
  bit  return_either [$];
  int  report_due [$];            // advance edges left until the dropped report of a returned mark
  bit  credit_watch = 0;          // the samples below belong to the edge just passed
  bit  edge_advanced = 0;         // advance at the edge just passed
  bit  advance_next = 0;
  bit  report_next = 0;           // a marked segment's report is due at the next edge
  int  credit_returns = 0;
  int  reports_dropped = 0;
  int  strips_behind_marks = 0;
  int  strips_after_one_hole = 0;

  function automatic void credit_monitor_clear();
    return_due.delete();
    return_either.delete();
    report_due.delete();
    credit_watch = 0;
    edge_advanced = 0;
    last_accept_cycle = -10;
    last_accept_marked = 0;
  endfunction

  // Every credit_return must answer a strip right behind a credited mark, at the advance edge at which the strip
  // enters the correct stage, and the crossbar must drop that mark's report, and only that one, 3 advance edges on.
  function automatic void credit_monitor();
    bit returned;
    bit dropped;
    bit due;
    bit either;
    if (!credit_probe_on) begin
      if (!credit_skip_noted) $display("credit monitor not run: the design's credit signals are not probed");
      credit_skip_noted = 1;
      if (!core_in_reset) credit_edges_skipped++;
      return;
    end
    if (core_in_reset) begin
      credit_monitor_clear();
      return;
    end
    if (credit_watch) begin
      edge_advanced = advance_next;
      if (admission_log_on && !edge_advanced) advance_low_at[core_cycle] = 1;
      returned = probe_credit_return === 1'b1;
      dropped = report_next && probe_s1_mark !== 1'b1;
      if (edge_advanced) begin
        foreach (return_due[i]) return_due[i]--;
        foreach (report_due[i]) report_due[i]--;
      end

      due = return_due.size() > 0 && return_due[0] == 0;
      either = 0;
      if (due) begin
        void'(return_due.pop_front());
        either = return_either.pop_front();
      end
      if (returned) credit_returns++;
      if (returned && !edge_advanced)
        fail("credit_return set at an edge at which the pipeline did not advance");
      else if (returned && !due)
        fail("credit_return with no rewritten multi-segment upstream frame right behind a credited mark");
      else if (due && !returned && !either)
        fail("no credit_return for the rewritten multi-segment upstream frame right behind a credited mark");

      if (dropped) reports_dropped++;
      if (report_due.size() > 0 && report_due[0] == 0) begin
        void'(report_due.pop_front());
        if (!dropped) fail($sformatf("the crossbar reported a mark whose credit came back %0d advance edges before",
                                     REPORT_DROP_EDGES));
      end else if (dropped) begin
        fail("the crossbar dropped the report of a mark whose credit did not come back");
      end
      if (returned) report_due.push_back(REPORT_DROP_EDGES);
    end
    advance_next = probe_advance === 1'b1;
    report_next = advance_next && probe_mark_pend === 1'b1;
    credit_watch = 1;
  endfunction

  // A segment taken right after the marked last segment of a frame: the mark held a credit, or a hole would have
  // come between them.
  function automatic void credit_follow(int strip, bit marked);
    if (credit_probe_on && strip != STRIP_NO && last_accept_marked && core_cycle == last_accept_cycle + 1) begin
      strips_behind_marks++;
      return_due.push_back(RETURN_STAGE_EDGES - (edge_advanced ? 1 : 0));
      return_either.push_back(strip == STRIP_EITHER);
    end
    if (strip != STRIP_NO && last_accept_marked && core_cycle == last_accept_cycle + 2) strips_after_one_hole++;
    last_accept_cycle = core_cycle;
    last_accept_marked = marked;
  endfunction

  function automatic void ingress_accepted();
    expect_entry entry;
    int strip;
    in_transfers++;
    if (core_in_reset || !in_active) begin
      in_segment = 0;
      return;
    end
    if (core_cycle == init_end_cycle + 1) first_cycle_transfers++;
    strip = STRIP_NO;
    if (in_segment == 0) begin
      in_firsts++;
      entry = expect_frame(in_frame, core_edge_time);
      expect_q.push_back(entry);
      strip = strip_kind(entry, in_segments);
    end
    in_segment++;
    credit_follow(strip, in_segment == in_segments && spill_marked(in_frame));
    if (admission_log_on) begin
      accept_edge.push_back(core_cycle);
      accept_frame.push_back(in_frame);
      accept_last.push_back(in_segment == in_segments);
      accept_strip.push_back(strip);
    end
    if (in_segment == in_segments) begin
      in_active = 0;
      in_segment = 0;
      in_gap_left = chance(in_gap_pct) ? $urandom_range(4, 1) : 0;
      if (gap_after.exists(in_frame.id)) in_gap_left = gap_after[in_frame.id];
    end
  endfunction

  function automatic void drive_ingress();
    bit offer;
    int base;
    int length;
    bit [511:0] data;
    if (!in_active && in_queue.size() > 0 && in_gap_left == 0) begin
      in_frame = in_queue.pop_front();
      in_active = 1;
      in_segment = 0;
      in_segments = segment_count(in_frame.data.size());
    end
    if (in_gap_left > 0) in_gap_left--;
    offer = in_active && !chance(in_hole_pct);
    if (offer && in_valid && !in_ready && chance(in_drop_pct)) offer = 0;
    data = {16{$urandom()}};
    if (offer) begin
      base = 64 * in_segment;
      length = in_frame.data.size();
      for (int i = 0; i < 64; i++)
        if (base + i < length) data[511 - 8 * i -: 8] = in_frame.data[base + i];
      in_valid = 1;
      in_sop = in_segment == 0;
      in_eop = in_segment == in_segments - 1;
      in_empty = in_eop ? 6'((64 - (length - base)) % 64) : 6'($urandom());
      in_dir = in_sop ? in_frame.dir : 1'($urandom());
      in_ctx = in_sop ? in_frame.ctx : 11'($urandom());
      in_data = data;
    end else begin
      in_valid = 0;
      in_sop = 1'($urandom());
      in_eop = 1'($urandom());
      in_empty = 6'($urandom());
      in_dir = 1'($urandom());
      in_ctx = 11'($urandom());
      in_data = data;
    end
  endfunction

  function automatic void drive_out_ready();
    bit ready;
    case (out_mode)
      0: ready = 1;
      1: ready = chance(out_ready_pct);
      2: ready = 0;
      4: ready = !out_low_at.exists(core_cycle + 1);
      default: begin
        if (out_burst_left == 0) begin
          out_burst_left = $urandom_range(40, 1);
          ready = !out_ready;
        end else ready = out_ready;
        out_burst_left--;
      end
    endcase
    out_ready = ready;
    if (!ready) begin
      last_ready_low_cycle = core_cycle + 1;
      last_ready_low_time = $realtime + core_period / 2.0;
    end
  endfunction

  function automatic string frame_text(frame_in frame);
    return $sformatf("frame %0d (%s, %0d bytes, ctx %0d%s%s)", frame.id, frame.dir ? "downstream" : "upstream",
                     frame.data.size(), frame.ctx, frame.note == "" ? "" : ", ", frame.note);
  endfunction

  function automatic string mismatch_text(frame_result expected, frame_result seen);
    int first;
    first = -1;
    for (int i = 0; i < expected.data.size() && i < seen.data.size(); i++)
      if (expected.data[i] != seen.data[i]) begin
        first = i;
        break;
      end
    if (seen.host != expected.host || seen.reason != expected.reason || seen.ctx != expected.ctx)
      return $sformatf("host/reason/ctx %0d/%0d/%0d, expected %0d/%0d/%0d", seen.host, seen.reason, seen.ctx,
                       expected.host, expected.reason, expected.ctx);
    if (first >= 0)
      return $sformatf("byte %0d is %02h, expected %02h (lengths %0d, expected %0d)", first, seen.data[first],
                       expected.data[first], seen.data.size(), expected.data.size());
    return $sformatf("length %0d, expected %0d", seen.data.size(), expected.data.size());
  endfunction

  function automatic void frame_left();
    frame_result seen;
    expect_entry entry;
    bit match_old;
    bit match_new;
    seen = new();
    seen.data = out_bytes;
    seen.host = out_frame_host;
    seen.reason = out_frame_reason;
    seen.ctx = out_frame_ctx;
    frames_checked++;
    reason_count[seen.reason]++;
    if (!seen.host) frames_rewritten++;
    if (expect_q.size() == 0) begin
      fail($sformatf("frame of %0d bytes left with no frame expected (host %0d reason %0d)", seen.data.size(),
                     seen.host, seen.reason));
      return;
    end
    entry = expect_q.pop_front();
    match_old = entry.cand[0].same(seen);
    match_new = entry.cand.size() > 1 && entry.cand[1].same(seen);
    if (!match_old && !match_new) begin
      fail($sformatf("%s: %s", frame_text(entry.source), mismatch_text(entry.cand[0], seen)));
      if (entry.cand.size() > 1)
        $display("       (with the pending table write: %s)", mismatch_text(entry.cand[1], seen));
      return;
    end
    if (entry.cand.size() > 1) begin
      if (match_new) seen_new[entry.record_id] = 1;
      else if (seen_new.exists(entry.record_id))
        fail($sformatf("%s saw the table before write %0d after an earlier frame saw it after", frame_text(entry.source),
                       entry.record_id));
    end
  endfunction

  function automatic void egress_segment();
    int latency;
    int count;
    logic [511:0] used;
    if ($isunknown({out_sop, out_eop, out_empty, out_host, out_reason, out_ctx})) begin
      fail("egress control outputs unknown on a transfer");
      return;
    end
    out_transfers++;
    if (!out_in_frame || out_sop) begin
      if (!out_sop) fail("egress segment without out_sop outside a frame");
      if (out_in_frame) fail("out_sop inside a frame");
      out_in_frame = 1;
      out_bytes.delete();
      out_frame_host = out_host;
      out_frame_reason = out_reason;
      out_frame_ctx = out_ctx;
      if (expect_q.size() > 0) begin
        // The limit holds with out_ready held high; a low out_ready reaches the pipeline through the slice's own
        // registers, so it must have been high for a latency's length before the acceptance too.
        latency = core_cycle + 1 - expect_q[0].accept_cycle;
        if (last_ready_low_cycle < expect_q[0].accept_cycle - LATENCY_LIMIT) begin
          if (latency > max_latency) max_latency = latency;
          if (latency > window_latency) window_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("%s: first segment left %0d cycles after acceptance", frame_text(expect_q[0].source),
                           latency));
        end else if (last_ready_low_cycle < expect_q[0].accept_cycle && latency > max_latency_after_stall)
          max_latency_after_stall = latency;
      end
    end else if (out_host != out_frame_host || out_reason != out_frame_reason || out_ctx != out_frame_ctx) begin
      fail("out_host, out_reason or out_ctx changed within a frame");
    end
    if (!out_eop && out_empty != 0) fail($sformatf("out_empty %0d on a segment that is not the last", out_empty));
    count = out_eop ? 64 - int'(out_empty) : 64;
    for (int i = 0; i < count; i++) out_bytes.push_back(out_data[511 - 8 * i -: 8]);
    used = ~({512{1'b1}} >> (8 * count));
    if ($isunknown(out_data & used)) fail("egress data unknown in the bytes of a frame");
    if (out_bytes.size() > MAX_FRAME_BYTES + 64) begin
      fail("egress frame longer than any input frame can give");
      out_in_frame = 0;
    end
    if (out_eop) begin
      out_in_frame = 0;
      frame_left();
    end
  endfunction

  function automatic void core_reset_checks();
    int since_fall;
    int since_rise;
    since_fall = core_cycle - reset_fall_cycle;
    if (since_fall >= OUT_VALID_FALL_CYCLES && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b %0d cycles after rst_core_n fell", out_valid, since_fall));
    if (!reset_released) begin
      if (since_fall >= OUT_VALID_FALL_CYCLES && in_ready !== 1'b0)
        fail($sformatf("in_ready is %b %0d cycles after rst_core_n fell", in_ready, since_fall));
      return;
    end
    since_rise = core_cycle - reset_rise_cycle;
    if (in_ready === 1'b1) begin
      if (since_rise < INIT_CYCLES)
        fail($sformatf("in_ready rose %0d cycles after rst_core_n rose, before the table initialization ended",
                       since_rise));
      core_in_reset = 0;
      init_end_cycle = core_cycle;
      resets[$].init_end_edge = ahb_edge_at_core_edge;
      return;
    end
    if (in_ready !== 1'b0) fail($sformatf("in_ready is %b during initialization", in_ready));
    if (since_rise > LEAVE_RESET_CYCLES + INIT_CYCLES + 1 && !init_late_reported) begin
      init_late_reported = 1;
      fail($sformatf("in_ready still low %0d cycles after rst_core_n rose", since_rise));
    end
  endfunction

  function automatic void core_step();
    bit [535:0] fields;
    credit_monitor();
    if (in_fire) ingress_accepted();
    if (core_in_reset) core_reset_checks();
    else begin
      if ($isunknown(out_valid) || $isunknown(in_ready)) fail("in_ready or out_valid unknown");
      if (hold_valid && !hold_ready) begin
        fields = {out_valid, out_sop, out_eop, out_empty, out_host, out_reason, out_ctx, out_data};
        if (fields !== hold_fields) fail("egress outputs changed while out_valid was high and out_ready low");
      end
    end
    drive_out_ready();
    drive_ingress();
    in_fire = in_valid && in_ready === 1'b1;
    if (admission_log_on) begin
      ready_at_edge[core_cycle + 1] = in_ready === 1'b1;
      if (!out_ready) ready_low_edge.push_back(core_cycle + 1);
    end
    if (out_valid === 1'b1 && out_ready) begin
      if (!core_in_reset) egress_segment();
    end
    hold_valid = out_valid === 1'b1 && !core_in_reset;
    hold_ready = out_ready;
    hold_fields = {out_valid, out_sop, out_eop, out_empty, out_host, out_reason, out_ctx, out_data};
  endfunction

  always @(negedge clk_core) if (!run_over && !random_phase) core_step();

  // AHB MASTER
  class ahb_txn;
    bit        write = 0;
    bit [15:0] addr = '0;
    bit [2:0]  size = 3'd2;
    bit [31:0] wdata = '0;
    bit [1:0]  trans = 2'd2;
    bit        sel = 1;
    int        idle_before = 0;
    int        other_wait = 0;
    bit        check = 1;
    bit        done = 0;
    bit        killed = 0;
    bit        error = 0;
    bit        error_first = 0;
    bit [31:0] rdata = '0;
    int        addr_edge = 0;
    realtime   addr_time = 0;
  endclass

  ahb_txn ahb_queue[$];
  ahb_txn ahb_aphase = null;
  ahb_txn ahb_dphase = null;
  bit     aphase_valid = 0;
  bit     dphase_valid = 0;
  int     ahb_reset_request = 0;
  int     ahb_reset_left = 0;
  bit     ahb_hready_next = 1;     // hready that the next edge sees
  bit     ahb_hresetn_next = 0;    // hresetn that the next edge sees
  int     ahb_transfers = 0;
  int     ahb_errors_seen = 0;
  int     ahb_reset_release_edge = 0;

  function automatic bit is_command_write(ahb_txn t);
    return t.sel && t.write && (t.addr & 16'hFFFC) == A_COMMAND;
  endfunction

  function automatic void ahb_kill(ahb_txn t);
    t.killed = 1;
    t.done = 1;
  endfunction

  function automatic void ahb_step();
    bit ready;
    bit resp;
    logic [31:0] rdata;
    bit edge_reset;
    bit edge_hready;
    if (ahb_hresetn_next && $isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp unknown");
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    edge_reset = !ahb_hresetn_next;
    edge_hready = ahb_hready_next;

    // transfer at the edge just passed
    if (!edge_reset && edge_hready) begin
      if (dphase_valid && ahb_dphase.done) dphase_valid = 0;
      if (aphase_valid) begin
        ahb_aphase.addr_edge = ahb_edge;
        ahb_aphase.addr_time = ahb_edge_time;
        ahb_dphase = ahb_aphase;
        dphase_valid = 1;
        aphase_valid = 0;
      end
    end

    // reset
    if (!ahb_hresetn) begin
      if (ready !== 1'b1) fail("ahb_hreadyout low during the AHB reset");
      ahb_reset_left--;
      if (ahb_reset_left <= 0) begin
        ahb_hresetn = 1;
        ahb_reset_release_edge = ahb_edge;
        ahb_reset_released();
      end
    end else if (ahb_reset_request > 0 && !(dphase_valid && is_command_write(ahb_dphase))
                 && !(aphase_valid && is_command_write(ahb_aphase))) begin
      ahb_hresetn = 0;
      other_active = 0;
      other_ready = 1;
      if (dphase_valid) ahb_kill(ahb_dphase);
      if (aphase_valid) ahb_kill(ahb_aphase);
      dphase_valid = 0;
      aphase_valid = 0;
      ahb_reset_left = ahb_reset_request;
      ahb_reset_request = 0;
      ahb_reset_asserted();
    end else begin
      // data phase
      other_active = 0;
      other_ready = 1;
      if (dphase_valid && ahb_dphase.sel) begin
        if (ready === 1'b1) begin
          if (resp && !ahb_dphase.error_first) fail("ERROR response without its first cycle");
          if (!resp && ahb_dphase.error_first) fail("ERROR response ended with OKAY");
          ahb_dphase.error = resp;
          ahb_dphase.rdata = rdata;
          if (!resp && !ahb_dphase.write && $isunknown(rdata)) fail($sformatf("ahb_hrdata %h on a read", rdata));
          ahb_dphase.done = 1;
          ahb_transfers++;
          if (resp) ahb_errors_seen++;
          ahb_complete(ahb_dphase);
        end else if (resp === 1'b1 && !ahb_dphase.error_first) begin
          ahb_dphase.error_first = 1;
        end else begin
          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in a data phase (no wait states allowed)", ready, resp));
          ahb_kill(ahb_dphase);
          ready = 1;
        end
      end else begin
        if (ready !== 1'b1 || resp !== 1'b0)
          fail($sformatf("slave not addressed answers ahb_hreadyout %b, ahb_hresp %b", ready, resp));
        ready = 1;
        if (dphase_valid) begin
          other_active = 1;
          other_ready = ahb_dphase.other_wait == 0;
          if (other_ready) ahb_dphase.done = 1;
          else ahb_dphase.other_wait--;
        end
      end
    end

    // write data and the next address phase
    ahb_hwdata = dphase_valid && ahb_dphase.write ? ahb_dphase.wdata : $urandom();
    if (ahb_hresetn && !aphase_valid && ahb_queue.size() > 0) begin
      if (ahb_queue[0].idle_before > 0) ahb_queue[0].idle_before--;
      else begin
        ahb_aphase = ahb_queue.pop_front();
        aphase_valid = 1;
      end
    end
    if (aphase_valid && ahb_hresetn) begin
      ahb_hsel = ahb_aphase.sel;
      ahb_haddr = ahb_aphase.addr;
      ahb_htrans = ahb_aphase.trans;
      ahb_hwrite = ahb_aphase.write;
      ahb_hsize = ahb_aphase.size;
    end else begin
      ahb_hsel = 1'($urandom());
      ahb_haddr = 16'($urandom());
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom());
      ahb_hsize = 3'($urandom());
    end
    ahb_hresetn_next = ahb_hresetn;
    ahb_hready_next = !ahb_hresetn ? 1'b1 : other_active ? other_ready : ready;
  endfunction

  always @(negedge clk_ahb) if (!run_over && !random_phase) ahb_step();

  // AHB REGISTER MODEL
  class command_state;
    bit [1:0]   op;
    bit         raw;
    bit [1:0]   way;
    bit [10:0]  index;
    bit [31:0]  wdata [4];
    bit [27:0]  wcheck;
    int         accept_edge;
    realtime    data_time;
    bit         reset_hit;
    int         reset_fall_edge;
    bit [155:0] read_result;
    bit         ahb_reset_seen;
    bit         pending_after_ahb_reset;
    command_record record;
  endclass

  bit [31:0]  reg_wdata [4] = '{default: '0};
  bit [27:0]  reg_wcheck = '0;
  bit [155:0] rdata_cand [$];        // {RDATA3..RDATA0, RCHECK}
  bit         reg_refused = 0;
  bit         aborted_can0 = 1;
  bit         aborted_can1 = 0;
  command_state command = null;
  real        command_min_ns = 0;    // shortest command seen without traffic; an AHB reset before it meets a pending one
  bit         command_valid = 0;   // a command written and not yet seen to end
  int         commands_accepted = 0;
  int         commands_refused = 0;
  int         commands_aborted = 0;

  function automatic bit [155:0] read_value(table_model table_state, command_state c);
    bit [127:0] data;
    bit [27:0] check;
    bit [107:0] key;
    data = '0;
    check = '0;
    if (c.op == OP_KEY_READ) begin
      key = table_state.key_table[int'(c.index[8:0]) * WAYS + int'(c.way)];
      data[99:0] = key[99:0];
      check[7:0] = key[107:100];
    end else begin
      for (int k = 0; k < 4; k++) begin
        data[32 * k +: 32] = table_state.ctx_table[c.index][k][31:0];
        check[7 * k +: 7] = table_state.ctx_table[c.index][k][38:32];
      end
    end
    return {data, check};
  endfunction

  function automatic overlay_t command_change(command_state c);
    bit [99:0] key;
    bit [155:0] words;
    key = {c.wdata[3][3:0], c.wdata[2], c.wdata[1], c.wdata[0]};
    if (c.op == OP_KEY_WRITE)
      return key_write_overlay(int'(c.index[8:0]) * WAYS + int'(c.way),
                               c.raw ? {c.wcheck[7:0], key} : key_encode(key));
    for (int k = 0; k < 4; k++)
      words[39 * k +: 39] = c.raw ? {c.wcheck[7 * k +: 7], c.wdata[k]} : ctx_encode(c.wdata[k]);
    return ctx_write_overlay(int'(c.index), words);
  endfunction

  // Index of the last core reset that fell before clk_ahb edge edge_index, or -1.
  function automatic int reset_before(int edge_index);
    for (int i = resets.size() - 1; i >= 0; i--)
      if (resets[i].fall_edge < edge_index) return i;
    return -1;
  endfunction

  // Values STATUS.READY may show in a transfer whose address phase was at edge edge_index.
  function automatic void ready_allowed(int edge_index, output bit can0, output bit can1);
    reset_record r;
    int index;
    index = reset_before(edge_index);
    can0 = 1;
    can1 = 1;
    if (index < 0) return;
    r = resets[index];
    if (r.init_end_edge < 0 || edge_index <= r.init_end_edge) begin
      can1 = edge_index - r.fall_edge <= RESET_TOLERANCE_AHB;
    end else begin
      can0 = edge_index - r.init_end_edge <= READY_DELAY_AHB;
    end
  endfunction

  function automatic void pending_allowed(ahb_txn t, output bit can0, output bit can1);
    can0 = 1;
    can1 = 0;
    if (!command_valid) return;
    can1 = 1;
    if (!command.reset_hit && last_ready_low_time < command.data_time
        && t.addr_time >= command.data_time + COMMAND_CORE_CYCLES * core_period + COMMAND_AHB_CYCLES * ahb_period)
      can1 = 0;
    if (command.reset_hit && t.addr_edge > command.reset_fall_edge + RESET_TOLERANCE_AHB
        && t.addr_edge > command.accept_edge + RESET_TOLERANCE_AHB)
      can1 = 0;
  endfunction

  // A command seen complete: a write takes effect in the model, a read fills RDATA.
  function automatic void command_completed(realtime when);
    if (command.op == OP_KEY_WRITE || command.op == OP_CTX_WRITE) begin
      command.record.undo = model.current_overlay(command.record.change);
      model.apply(command.record.change);
      command.record.applied = 1;
      command.record.close_time = when;
    end else begin
      rdata_cand.delete();
      if (command.ahb_reset_seen && !command.pending_after_ahb_reset) rdata_cand.push_back('0);
      rdata_cand.push_back(read_value(model, command));
    end
    command_valid = 0;
  endfunction

  // A command that a core reset met: dropped with ABORTED, or finished before the reset took hold.
  function automatic void command_reset_outcome(bit aborted_seen, bit aborted_known_before);
    bit is_read;
    is_read = command.op == OP_KEY_READ || command.op == OP_CTX_READ;
    if (aborted_seen && aborted_known_before) begin
      commands_aborted++;
    end else if (!aborted_seen) begin
      if (is_read) begin
        rdata_cand.delete();
        if (command.ahb_reset_seen && !command.pending_after_ahb_reset) rdata_cand.push_back('0);
        rdata_cand.push_back(command.read_result);
      end
    end else if (is_read) begin
      rdata_cand.push_back(command.read_result);
    end
    command_valid = 0;
  endfunction

  function automatic void status_read(ahb_txn t);
    bit [31:0] status;
    bit r0, r1, p0, p1, a0, a1;
    bit aborted_clear_before;
    status = t.rdata;
    ready_allowed(t.addr_edge, r0, r1);
    if (status[0] ? !r1 : !r0)
      fail($sformatf("STATUS.READY reads %b (address phase at clk_ahb edge %0d)", status[0], t.addr_edge));
    pending_allowed(t, p0, p1);
    if (status[1] && !p1) begin
      if (!command_valid) fail("STATUS.PENDING reads 1 with no command pending");
      else if (command.reset_hit) fail("STATUS.PENDING still 1 after the core reset must have dropped the command");
      else fail($sformatf("STATUS.PENDING still 1 %0.1f ns after the command write",
                          t.addr_time - command.data_time));
    end
    a0 = aborted_can0;
    a1 = aborted_can1;
    if (command_valid && command.reset_hit) a1 = 1;
    if (status[2] ? !a1 : !a0) fail($sformatf("STATUS.ABORTED reads %b", status[2]));
    if (status[3] != reg_refused) fail($sformatf("STATUS.REFUSED reads %b, expected %b", status[3], reg_refused));
    if (status[31:4] != 0) fail($sformatf("STATUS reserved bits read %h", status[31:4]));

    aborted_clear_before = aborted_can0 && !aborted_can1;
    if (command_valid && status[1] && command.ahb_reset_seen) command.pending_after_ahb_reset = 1;
    if (command_valid && !status[1]) begin
      if (command.reset_hit) command_reset_outcome(status[2], aborted_clear_before);
      else command_completed($realtime);
    end
    aborted_can0 = !status[2];
    aborted_can1 = status[2];
  endfunction

  function automatic void command_write(ahb_txn t);
    bit r0, r1, p0, p1;
    reset_record r;
    int index;
    ready_allowed(t.addr_edge, r0, r1);
    pending_allowed(t, p0, p1);
    if (t.error) begin
      if (!(r0 || p1)) fail($sformatf("command %08h refused while STATUS.READY is 1 and nothing is pending", t.wdata));
      reg_refused = 1;
      commands_refused++;
      return;
    end
    if (!(r1 && p0)) begin
      fail($sformatf("command %08h accepted while it must be refused (%s)", t.wdata,
                     r1 ? "a command is pending" : "STATUS.READY is 0"));
    end
    if (command_valid) begin
      if (command.reset_hit) command_reset_outcome(0, 0);
      else command_completed(t.addr_time);
    end
    commands_accepted++;
    command = new();
    command_valid = 1;
    command.op = t.wdata[1:0];
    command.raw = t.wdata[2];
    command.way = t.wdata[5:4];
    command.index = t.wdata[26:16];
    command.wdata = reg_wdata;
    command.wcheck = reg_wcheck;
    command.accept_edge = t.addr_edge;
    command.data_time = t.addr_time + ahb_period;
    command.reset_hit = 0;
    index = reset_before(t.addr_edge + 1);
    if (index >= 0) r = resets[index];
    if (index >= 0 && (r.init_end_edge < 0 || r.init_end_edge >= t.addr_edge)) begin
      command.reset_hit = 1;
      command.reset_fall_edge = r.fall_edge;
      command.read_result = read_value(before_reset, command);
    end
    if (command.op == OP_KEY_WRITE || command.op == OP_CTX_WRITE) begin
      command.record = new();
      command.record.id = ++command_count;
      command.record.change = command_change(command);
      command.record.start = command.data_time;
      command.record.applied = 0;
      if (!command.reset_hit) begin
        history.push_back(command.record);
        if (history.size() > 4) void'(history.pop_front());
      end
    end
  endfunction

  // RDATA and RCHECK hold the last read until PENDING falls; seeing the new data means the command has ended.
  function automatic void rdata_read(ahb_txn t, int slice, bit is_check);
    bit [155:0] kept [$];
    bit [155:0] fresh;
    bit [31:0] expected;
    bit pending_read;
    pending_read = command_valid && !command.reset_hit && (command.op == OP_KEY_READ || command.op == OP_CTX_READ);
    if (pending_read) fresh = read_value(model, command);
    foreach (rdata_cand[i]) begin
      expected = is_check ? {4'b0, rdata_cand[i][27:0]} : rdata_cand[i][28 + 32 * slice +: 32];
      if (expected == t.rdata) kept.push_back(rdata_cand[i]);
    end
    if (kept.size() == 0 && pending_read) begin
      expected = is_check ? {4'b0, fresh[27:0]} : fresh[28 + 32 * slice +: 32];
      if (expected == t.rdata) begin
        command_completed(t.addr_time);
        return;
      end
    end
    if (kept.size() == 0) begin
      expected = is_check ? {4'b0, rdata_cand[0][27:0]} : rdata_cand[0][28 + 32 * slice +: 32];
      fail($sformatf("%s reads %08h, expected %08h%s", is_check ? "RCHECK" : $sformatf("RDATA%0d", slice), t.rdata,
                     expected, rdata_cand.size() > 1 ? " or the read in flight" : ""));
      return;
    end
    rdata_cand = kept;
  endfunction

  function automatic void ahb_complete(ahb_txn t);
    bit [15:0] address;
    bit expect_error;
    if (!t.check) return;
    address = t.addr & 16'hFFFC;
    expect_error = t.size != 3'd2;
    if (expect_error) begin
      if (!t.error) fail($sformatf("%s of size %0d at %04h answered OKAY", t.write ? "write" : "read", t.size, t.addr));
      return;
    end
    if (address == A_COMMAND && t.write) begin
      command_write(t);
      return;
    end
    if (t.error) begin
      fail($sformatf("%s at %04h answered ERROR", t.write ? "write" : "read", t.addr));
      return;
    end
    if (t.write) begin
      case (address)
        A_STATUS: begin
          if (t.wdata[2]) begin
            aborted_can0 = 1;
            aborted_can1 = 0;
          end
          if (t.wdata[3]) reg_refused = 0;
        end
        A_WDATA, A_WDATA + 4, A_WDATA + 8, A_WDATA + 12: reg_wdata[(address - A_WDATA) / 4] = t.wdata;
        A_WCHECK: reg_wcheck = t.wdata[27:0];
        default: ;
      endcase
      return;
    end
    case (address)
      A_STATUS: status_read(t);
      A_WDATA, A_WDATA + 4, A_WDATA + 8, A_WDATA + 12:
        if (t.rdata != reg_wdata[(address - A_WDATA) / 4])
          fail($sformatf("WDATA%0d reads %08h, expected %08h", (address - A_WDATA) / 4, t.rdata,
                         reg_wdata[(address - A_WDATA) / 4]));
      A_WCHECK:
        if (t.rdata != {4'b0, reg_wcheck}) fail($sformatf("WCHECK reads %08h, expected %08h", t.rdata, reg_wcheck));
      A_RDATA, A_RDATA + 4, A_RDATA + 8, A_RDATA + 12: rdata_read(t, (address - A_RDATA) / 4, 0);
      A_RCHECK: rdata_read(t, 0, 1);
      default:
        if (t.rdata != 0) fail($sformatf("%s at %04h reads %08h, expected 0",
                                         address == A_COMMAND ? "COMMAND" : "unmapped address", t.addr, t.rdata));
    endcase
  endfunction

  function automatic void ahb_reset_asserted();
    reg_wdata = '{default: '0};
    reg_wcheck = '0;
    reg_refused = 0;
    aborted_can0 = 1;
    aborted_can1 = 0;
    rdata_cand.delete();
    rdata_cand.push_back('0);
    if (command_valid) begin
      command.ahb_reset_seen = 1;
      command.pending_after_ahb_reset = $realtime + ahb_period / 2.0
                                        < command.data_time + command_min_ns - 2.0 * ahb_period;
    end
  endfunction

  // Both resets together: when the AHB reset outlasts the time a core reset needs to drop the command,
  // the slave ends with no command and no ABORTED.
  function automatic void ahb_reset_released();
    if (command_valid && command.reset_hit && ahb_edge + 1 > command.reset_fall_edge + RESET_TOLERANCE_AHB
        && ahb_edge + 1 > command.accept_edge + RESET_TOLERANCE_AHB) begin
      command_valid = 0;
      aborted_can0 = 1;
      aborted_can1 = 0;
      rdata_cand.delete();
      rdata_cand.push_back('0);
    end
  endfunction

  // CORE RESET
  function automatic void core_reset_fell();
    reset_record r;
    core_resets++;
    core_in_reset = 1;
    reset_released = 0;
    init_late_reported = 0;
    reset_fall_cycle = core_cycle;
    reset_fall_time = $realtime;
    r = new();
    r.fall_edge = ahb_edge;
    r.fall_time = $realtime;
    r.init_end_edge = -1;
    resets.push_back(r);
    if (resets.size() > 4) void'(resets.pop_front());
    expect_q.delete();
    out_in_frame = 0;
    in_segment = 0;
    foreach (before_reset.key_table[i]) before_reset.key_table[i] = model.key_table[i];
    foreach (before_reset.ctx_table[i, k]) before_reset.ctx_table[i][k] = model.ctx_table[i][k];
    if (command_valid && !command.reset_hit) begin
      command.reset_hit = 1;
      command.reset_fall_edge = r.fall_edge;
      command.read_result = read_value(model, command);
    end
    history.delete();
    model.clear();
  endfunction

  function automatic void core_reset_rose();
    reset_released = 1;
    reset_rise_cycle = core_cycle;
  endfunction

  // TABLE ACCESS REQUESTS
  // One process runs every register sequence, so that concurrent callers never mix their data registers.
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_ISSUE = 2;
  localparam int REQUEST_COMMAND = 3;
  localparam int REQUEST_TABLE_READ = 4;
  localparam int REQUEST_WAIT_IDLE = 5;
  localparam int REQUEST_WAIT_READY = 6;
  localparam int REQUEST_BULK_KEYS = 7;

  class request;
    int        kind = 0;
    bit [1:0]  op = '0;
    bit        raw = 0;
    int        index = 0;
    int        way = 0;
    bit [31:0] data [4] = '{default: '0};
    bit [27:0] check = '0;
    bit [15:0] addr = '0;
    bit [2:0]  size = 3'd2;
    bit [31:0] value = '0;
    bit        accepted = 0;
    bit        done = 0;
  endclass

  request requests [$];

  // SESSIONS AND CONTEXTS
  typedef struct {
    bit [47:0] mac;
    bit [15:0] session;
    bit [11:0] outer_vid;
    bit [11:0] inner_vid;
    int        bucket;
    int        way;
    bit [10:0] ctx;
  } session_t;

  session_t  sessions [$];
  bit [3:0]  ways_used [BUCKETS];
  context_t  contexts [CONTEXTS];
  int        context_list [$];

  // TRAFFIC GENERATOR
  int  generator_mode = 0;         // 0 off, 1 mixed, 2 alternating 72/64, 3 upstream 64, 4 downstream 64,
                                   // 5 minimum, 6 back-to-back 64, 7 random lengths
  bit  generator_toggle = 0;
  int  generator_depth = 4;

  // TABLE CHANGES UNDER TRAFFIC
  bit changes_on = 0;
  bit change_busy = 0;
  int changes_done = 0;
  int change_gap_max = 300;

  // RESET SWEEPS
  real sweep_step_ns = 0.9;        // in clk_core periods, so that every cycle sees a reset fall
  real command_ns = 0;             // a command's transfer, from the end of its write to PENDING seen low

  // TEST SEQUENCES
  class bench;

    // RESETS AND WAITING
    // Drives rst_core_n low now for the given time; the caller may be at any phase of either clock.
    static task automatic core_reset(real length_ns);
      rst_core_n = 0;
      core_reset_fell();
      #(length_ns);
      rst_core_n = 1;
      core_reset_rose();
    endtask

    static task automatic ahb_reset(int cycles);
      ahb_reset_request = cycles;
      while (ahb_reset_request != 0 || !ahb_hresetn) @(posedge clk_ahb);
    endtask

    static task automatic wait_core(int cycles);
      repeat (cycles) @(negedge clk_core);
    endtask

    static task automatic wait_ahb(int cycles);
      repeat (cycles) @(posedge clk_ahb);
    endtask

    // AHB TRANSFERS
    static task automatic ahb_do(ahb_txn t);
      ahb_queue.push_back(t);
      while (!t.done) @(posedge clk_ahb);
    endtask

    static task automatic ahb_batch(ahb_txn list[$]);
      foreach (list[i]) ahb_queue.push_back(list[i]);
      foreach (list[i]) while (!list[i].done) @(posedge clk_ahb);
    endtask

    static function automatic ahb_txn make_write(bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
      ahb_txn t;
      t = new();
      t.write = 1;
      t.addr = addr;
      t.wdata = data;
      t.size = size;
      return t;
    endfunction

    static function automatic ahb_txn make_read(bit [15:0] addr, bit [2:0] size = 3'd2);
      ahb_txn t;
      t = new();
      t.write = 0;
      t.addr = addr;
      t.size = size;
      return t;
    endfunction

    static task automatic bus_write(bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
      ahb_do(make_write(addr, data, size));
    endtask

    static task automatic bus_read(bit [15:0] addr, output bit [31:0] data, input bit [2:0] size = 3'd2);
      ahb_txn t;
      t = make_read(addr, size);
      ahb_do(t);
      data = t.rdata;
    endtask

    // TABLE COMMANDS
    static function automatic bit [31:0] command_word(bit [1:0] op, bit raw, int index, int way);
      bit [31:0] word;
      word = '0;
      word[1:0] = op;
      word[2] = raw;
      word[5:4] = 2'(way);
      word[26:16] = 11'(index);
      return word;
    endfunction

    static task automatic bus_wait_idle(int limit = 3000);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        bus_read(A_STATUS, status);
        polls++;
      end while (status[1] && polls < limit);
      if (status[1]) fail($sformatf("command still pending after %0d STATUS reads", polls));
    endtask

    static task automatic bus_wait_ready(int limit = 4000);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        bus_read(A_STATUS, status);
        polls++;
      end while (!status[0] && polls < limit);
      if (!status[0]) fail("STATUS.READY never rose");
    endtask

    // Writes the data registers and the command in one burst; returns 1 when the command was accepted.
    static task automatic bus_issue(bit [1:0] op, bit raw, int index, int way, bit [31:0] data [4], bit [27:0] check,
                         output bit accepted);
      ahb_txn list [$];
      ahb_txn last;
      if (op == OP_KEY_WRITE || op == OP_CTX_WRITE) begin
        for (int k = 0; k < 4; k++) list.push_back(make_write(A_WDATA + 16'(4 * k), data[k]));
        if (raw) list.push_back(make_write(A_WCHECK, 32'(check)));
      end
      last = make_write(A_COMMAND, command_word(op, raw, index, way));
      list.push_back(last);
      ahb_batch(list);
      accepted = !last.error;
    endtask

    static task automatic bus_run_command(bit [1:0] op, bit raw, int index, int way, bit [31:0] data [4],
                                          bit [27:0] check);
      bit accepted;
      int tries;
      tries = 0;
      do begin
        bus_wait_usable();
        bus_issue(op, raw, index, way, data, check, accepted);
        tries++;
      end while (!accepted && tries < 20);
      if (!accepted) fail("command refused twenty times while STATUS showed READY and no command pending");
      wait_ahb(1);
      bus_wait_idle();
    endtask

    // Polls STATUS until READY is 1 and PENDING is 0, as software does before a command.
    static task automatic bus_wait_usable(int limit = 6000);
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        bus_read(A_STATUS, status);
        polls++;
      end while ((!status[0] || status[1]) && polls < limit);
      if (!status[0] || status[1]) fail($sformatf("STATUS %08h after %0d reads", status, polls));
    endtask

    static task automatic bus_bulk_keys();
      int tries;
      ahb_txn list [$];
      ahb_txn last;
      bit [99:0] key;
      foreach (sessions[i]) begin
        key = session_key(sessions[i]);
        list.delete();
        list.push_back(make_write(A_WDATA, key[31:0]));
        list.push_back(make_write(A_WDATA + 4, key[63:32]));
        list.push_back(make_write(A_WDATA + 8, key[95:64]));
        list.push_back(make_write(A_WDATA + 12, {28'($urandom()), key[99:96]}));
        ahb_batch(list);
        tries = 0;
        do begin
          bus_wait_usable();
          last = make_write(A_COMMAND, command_word(OP_KEY_WRITE, 0, sessions[i].bucket | ($urandom_range(3, 0) << 9),
                                                    sessions[i].way));
          ahb_do(last);
          tries++;
        end while (last.error && tries < 20);
        if (last.error) fail("key write refused twenty times");
      end
      wait_ahb(1);
      bus_wait_idle();
    endtask

    static task automatic call(request r);
      requests.push_back(r);
      while (!r.done) @(posedge clk_ahb);
    endtask

    static task automatic ahb_write(bit [15:0] addr, bit [31:0] value, bit [2:0] size = 3'd2);
      request r;
      r = new();
      r.kind = REQUEST_WRITE;
      r.addr = addr;
      r.value = value;
      r.size = size;
      call(r);
    endtask

    static task automatic ahb_read(bit [15:0] addr, output bit [31:0] value, input bit [2:0] size = 3'd2);
      request r;
      r = new();
      r.kind = REQUEST_READ;
      r.addr = addr;
      r.size = size;
      call(r);
      value = r.value;
    endtask

    static task automatic issue(bit [1:0] op, bit raw, int index, int way, bit [31:0] data [4], bit [27:0] check,
                         output bit accepted);
      request r;
      r = new();
      r.kind = REQUEST_ISSUE;
      r.op = op;
      r.raw = raw;
      r.index = index;
      r.way = way;
      r.data = data;
      r.check = check;
      call(r);
      accepted = r.accepted;
    endtask

    static task automatic run_command(bit [1:0] op, bit raw, int index, int way, bit [31:0] data [4], bit [27:0] check);
      request r;
      r = new();
      r.kind = REQUEST_COMMAND;
      r.op = op;
      r.raw = raw;
      r.index = index;
      r.way = way;
      r.data = data;
      r.check = check;
      call(r);
    endtask

    static task automatic table_read(bit [1:0] op, int index, int way);
      request r;
      r = new();
      r.kind = REQUEST_TABLE_READ;
      r.op = op;
      r.index = index;
      r.way = way;
      call(r);
    endtask

    static task automatic wait_idle();
      request r;
      r = new();
      r.kind = REQUEST_WAIT_IDLE;
      call(r);
    endtask

    static task automatic wait_ready();
      request r;
      r = new();
      r.kind = REQUEST_WAIT_READY;
      call(r);
    endtask

    static task automatic bulk_key_writes();
      request r;
      r = new();
      r.kind = REQUEST_BULK_KEYS;
      call(r);
    endtask

    static task automatic key_write(int bucket, int way, bit [99:0] key);
      bit [31:0] data [4];
      data[0] = key[31:0];
      data[1] = key[63:32];
      data[2] = key[95:64];
      data[3] = {28'($urandom()), key[99:96]};
      run_command(OP_KEY_WRITE, 0, bucket | ($urandom_range(3, 0) << 9), way, data, 28'($urandom()));
    endtask

    static task automatic key_write_raw(int bucket, int way, bit [107:0] word);
      bit [31:0] data [4];
      data[0] = word[31:0];
      data[1] = word[63:32];
      data[2] = word[95:64];
      data[3] = {28'($urandom()), word[99:96]};
      run_command(OP_KEY_WRITE, 1, bucket, way, data, {20'($urandom()), word[107:100]});
    endtask

    static task automatic ctx_write(int index, bit [127:0] bits);
      bit [31:0] data [4];
      for (int k = 0; k < 4; k++) data[k] = bits[32 * k +: 32];
      run_command(OP_CTX_WRITE, 0, index, $urandom_range(3, 0), data, 28'($urandom()));
    endtask

    static task automatic ctx_write_raw(int index, bit [155:0] words);
      bit [31:0] data [4];
      bit [27:0] check;
      for (int k = 0; k < 4; k++) begin
        data[k] = words[39 * k +: 32];
        check[7 * k +: 7] = words[39 * k + 32 +: 7];
      end
      run_command(OP_CTX_WRITE, 1, index, $urandom_range(3, 0), data, check);
    endtask

    // Reads a table word; the register model checks RDATA and RCHECK.
    static task automatic bus_table_read(bit [1:0] op, int index, int way);
      bit [31:0] data [4];
      ahb_txn list [$];
      data = '{default: '0};
      bus_run_command(op, 0, index, way, data, '0);
      for (int k = 0; k < 4; k++) list.push_back(make_read(A_RDATA + 16'(4 * k)));
      list.push_back(make_read(A_RCHECK));
      for (int i = 1; i < list.size(); i++) list[i].trans = 2'd3;
      ahb_batch(list);
    endtask

    static function automatic void forget_tables();
      sessions.delete();
      context_list.delete();
      foreach (ways_used[i]) ways_used[i] = '0;
    endfunction

    static function automatic int tags_needed(session_t s);
      return s.inner_vid != 0 ? 2 : s.outer_vid != 0 ? 1 : 0;
    endfunction

    // Random session whose bucket has a free way; the session ID is searched as a gateway would.
    static function automatic session_t new_session(int tags, bit [10:0] ctx);
      session_t s;
      bit [15:0] start;
      int tries;
      s.mac = random_mac();
      s.outer_vid = tags >= 1 ? 12'($urandom_range(4094, 1)) : 12'd0;
      s.inner_vid = tags >= 2 ? 12'($urandom_range(4094, 1)) : 12'd0;
      s.ctx = ctx;
      start = 16'($urandom());
      tries = 0;
      do begin
        s.session = start + 16'(tries);
        s.bucket = key_bucket(s.mac, s.session, s.outer_vid, s.inner_vid);
        tries++;
      end while (ways_used[s.bucket] == 4'hF && tries < 65536);
      s.way = 0;
      while (ways_used[s.bucket][s.way]) s.way++;
      if ($urandom_range(1, 0) == 1) begin
        for (int w = 3; w >= 0; w--) if (!ways_used[s.bucket][w]) s.way = w;
        if ($urandom_range(1, 0) == 1) for (int w = 0; w < 4; w++) if (!ways_used[s.bucket][w]) s.way = w;
      end
      ways_used[s.bucket][s.way] = 1;
      return s;
    endfunction

    static function automatic bit [99:0] session_key(session_t s, bit valid = 1);
      return key_data(s.mac, s.session, s.outer_vid, s.inner_vid, valid, s.ctx);
    endfunction

    static function automatic context_t random_context(bit forward, bit keep, int tags, int mtu);
      context_t c;
      c.peer_mac = random_mac();
      c.session = 16'($urandom());
      c.tag_count = 2'(tags);
      c.outer_tpid = 1'($urandom());
      c.outer_tci = 16'($urandom());
      c.inner_tpid = 1'($urandom());
      c.inner_tci = 16'($urandom());
      c.mtu = 14'(mtu);
      c.action = {2'($urandom()), keep, forward};
      c.reserved = '0;
      return c;
    endfunction

    static task automatic install_context(int index, context_t c);
      contexts[index] = c;
      ctx_write(index, ctx_data(c));
      context_list.push_back(index);
    endtask

    static task automatic install_session(session_t s);
      key_write(s.bucket, s.way, session_key(s));
      sessions.push_back(s);
    endtask

    // Contexts 1 to count and sessions pointing at them, most forwarding.
    static task automatic install_set(int context_count, int session_count);
      context_t c;
      session_t s;
      for (int i = 1; i <= context_count; i++) begin
        c = random_context(i % 8 != 7, $urandom_range(1, 0), $urandom_range(3, 0), i % 5 == 4 ? 1500 : 9216);
        install_context(i, c);
      end
      for (int i = 0; i < session_count; i++) begin
        s = new_session($urandom_range(2, 0), 11'($urandom_range(context_count, 1)));
        install_session(s);
      end
    endtask

    // FRAMES
    static function automatic void add_half(ref byte unsigned data[$], input bit [15:0] value);
      data.push_back(value[15:8]);
      data.push_back(value[7:0]);
    endfunction

    static function automatic void add_tag(ref byte unsigned data[$], input bit [11:0] vid);
      add_half(data, $urandom_range(1, 0) == 1 ? 16'h88A8 : 16'h8100);
      add_half(data, {4'($urandom()), vid});
    endfunction

    // IP header start and payload up to the frame length.
    static function automatic void add_l3(ref byte unsigned data[$], input int length, input bit ipv6, input int l3_length);
      int start;
      int l3;
      start = data.size();
      l3 = l3_length >= 0 ? l3_length : length - start;
      if (!ipv6) begin
        data.push_back(8'h45);
        data.push_back(8'($urandom()));
        add_half(data, 16'(l3));
      end else begin
        data.push_back(8'h60 | 8'($urandom_range(15, 0)));
        data.push_back(8'($urandom()));
        add_half(data, 16'($urandom()));
        add_half(data, l3 >= 40 ? 16'(l3 - 40) : 16'($urandom_range(8, 0)));
      end
      while (data.size() < length) data.push_back(8'($urandom()));
      while (data.size() > length) void'(data.pop_back());
    endfunction

    static function automatic frame_in new_frame(bit dir, bit [10:0] ctx);
      frame_in f;
      f = new();
      f.dir = dir;
      f.ctx = ctx;
      f.id = ++frame_ids;
      return f;
    endfunction

    static function automatic frame_in upstream_frame(session_t s, int tags, int length, bit ipv6, int l3_length = -1);
      frame_in f;
      bit [15:0] pppoe_length;
      f = new_frame(0, 11'($urandom()));
      for (int i = 0; i < 6; i++) f.data.push_back(8'($urandom()));
      for (int i = 0; i < 6; i++) f.data.push_back(s.mac[47 - 8 * i -: 8]);
      if (tags < tags_needed(s)) tags = tags_needed(s);
      if (tags >= 1) add_tag(f.data, s.outer_vid);
      if (tags >= 2) add_tag(f.data, s.inner_vid);
      add_half(f.data, 16'h8864);
      f.data.push_back(8'h11);
      f.data.push_back(8'h00);
      add_half(f.data, s.session);
      pppoe_length = 16'(length - f.data.size() - 2);
      add_half(f.data, $urandom_range(3, 0) == 0 ? 16'($urandom()) : pppoe_length);
      add_half(f.data, ipv6 ? 16'h0057 : 16'h0021);
      add_l3(f.data, length, ipv6, l3_length);
      return f;
    endfunction

    static function automatic frame_in downstream_frame(bit [10:0] ctx, int tags, int length, bit ipv6, int l3_length = -1);
      frame_in f;
      f = new_frame(1, ctx);
      for (int i = 0; i < 12; i++) f.data.push_back(8'($urandom()));
      for (int t = 0; t < tags; t++) add_tag(f.data, 12'($urandom()));
      add_half(f.data, ipv6 ? 16'h86DD : 16'h0800);
      add_l3(f.data, length, ipv6, l3_length);
      return f;
    endfunction

    static function automatic session_t unknown_session();
      session_t s;
      s.mac = random_mac();
      s.session = 16'($urandom());
      s.outer_vid = 12'($urandom());
      s.inner_vid = $urandom_range(1, 0) == 1 ? 12'($urandom()) : 12'd0;
      s.bucket = 0;
      s.way = 0;
      s.ctx = 0;
      return s;
    endfunction

    static function automatic frame_in random_frame(int min_length, int max_length, int known_pct);
      session_t s;
      int length;
      length = $urandom_range(max_length, min_length);
      if ($urandom_range(1, 0) == 0) begin
        if (sessions.size() > 0 && chance(known_pct)) s = sessions[$urandom_range(sessions.size() - 1, 0)];
        else s = unknown_session();
        return upstream_frame(s, $urandom_range(2, 0), length, $urandom_range(1, 0));
      end
      return downstream_frame(context_list.size() > 0 && chance(known_pct)
                              ? 11'(context_list[$urandom_range(context_list.size() - 1, 0)]) : 11'($urandom()),
                              $urandom_range(2, 0), length, $urandom_range(1, 0));
    endfunction

    static function automatic void send(frame_in f);
      in_queue.push_back(f);
    endfunction

    static task automatic drain(int limit = 200000);
      int cycles;
      cycles = 0;
      while ((in_queue.size() > 0 || in_active || expect_q.size() > 0 || out_in_frame) && cycles < limit) begin
        @(negedge clk_core);
        cycles++;
      end
      if (cycles >= limit)
        fail($sformatf("traffic did not drain: %0d frames queued, %0d expected at the egress", in_queue.size(),
                       expect_q.size()));
    endtask

    static function automatic frame_in generated_frame();
      session_t s;
      int length;
      case (generator_mode)
        1: return random_frame(64, 1518, 85);
        2: begin
          generator_toggle = !generator_toggle;
          if (generator_toggle) return upstream_frame(sessions[0], 0, 72, $urandom_range(1, 0));
          return downstream_frame(11'(context_list[0]), 0, 64, $urandom_range(1, 0));
        end
        3: return upstream_frame(sessions[$urandom_range(sessions.size() - 1, 0)], 0, 64, $urandom_range(1, 0));
        4: return downstream_frame(11'(context_list[$urandom_range(context_list.size() - 1, 0)]),
                                   $urandom_range(2, 0), 64, $urandom_range(1, 0));
        6: return random_frame(64, 64, 90);
        7: begin
          length = chance(10) ? $urandom_range(60, 1) : chance(5) ? $urandom_range(9300, 1519)
                   : $urandom_range(1518, 61);
          return random_frame(length, length, 80);
        end
        default: begin
          length = chance(80) ? 64 : $urandom_range(80, 1);
          return random_frame(length, length, 80);
        end
      endcase
    endfunction

    // Starts a core reset before first use of the slice and waits for the table initialization.
    static task automatic start_up();
      out_mode = 0;
      rst_core_n = 0;
      ahb_hresetn = 0;
      ahb_hresetn_next = 0;
      ahb_reset_left = 12;
      core_reset_fell();
      #(40.0 * core_period);
      rst_core_n = 1;
      core_reset_rose();
      wait_for_init();
      wait_ready();
    endtask

    // Polls STATUS through the table initialization, as software waiting for READY does.
    static task automatic wait_for_init();
      bit [31:0] status;
      int polls;
      polls = 0;
      while (core_in_reset && polls < 2 * INIT_CYCLES) begin
        ahb_read(A_STATUS, status);
        polls++;
      end
      if (core_in_reset) fail("the table initialization never ended");
    endtask

    static task automatic clear_sticky();
      ahb_write(A_STATUS, 32'h0000_000C);
    endtask

    // New context pointers, invalid keys, new contexts and reads, while traffic flows.
    static task automatic random_table_change();
      int i;
      int kind;
      session_t s;
      context_t c;
      kind = $urandom_range(9, 0);
      if (sessions.size() == 0 || context_list.size() == 0) return;
      i = $urandom_range(sessions.size() - 1, 0);
      s = sessions[i];
      case (kind)
        0, 1, 2: begin
          s.ctx = 11'(context_list[$urandom_range(context_list.size() - 1, 0)]);
          sessions[i] = s;
          key_write(s.bucket, s.way, session_key(s));
        end
        3: key_write(s.bucket, s.way, session_key(s, $urandom_range(1, 0)));
        4, 5, 6: begin
          i = context_list[$urandom_range(context_list.size() - 1, 0)];
          c = random_context(chance(85), $urandom_range(1, 0), $urandom_range(3, 0), chance(20) ? 1500 : 9216);
          contexts[i] = c;
          ctx_write(i, ctx_data(c));
        end
        7: table_read(OP_KEY_READ, s.bucket, s.way);
        8: table_read(OP_CTX_READ, context_list[$urandom_range(context_list.size() - 1, 0)], 0);
        default: table_read(OP_KEY_READ, $urandom_range(BUCKETS - 1, 0), $urandom_range(3, 0));
      endcase
      changes_done++;
    endtask

    static task automatic change_loop();
      change_busy = 1;
      while (changes_on) begin
        random_table_change();
        if (change_gap_max > 0) wait_core($urandom_range(change_gap_max, 0));
      end
      change_busy = 0;
    endtask

    static task automatic measure(int cycles, output real segment_rate, output real lookup_rate);
      int in_start;
      int out_start;
      int first_start;
      int moved;
      in_start = in_transfers;
      out_start = out_transfers;
      first_start = in_firsts;
      wait_core(cycles);
      moved = in_transfers - in_start;
      if (out_transfers - out_start > moved) moved = out_transfers - out_start;
      segment_rate = 100.0 * moved / cycles;
      lookup_rate = 100.0 * (in_firsts - first_start) / cycles;
    endtask

    // MODEL SELF-TEST
    static function automatic void check_bytes(string name, byte unsigned seen[$], byte unsigned expected[$]);
      if (seen.size() != expected.size()) begin
        fail($sformatf("model: %s is %0d bytes, expected %0d", name, seen.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if (seen[i] != expected[i]) begin
          fail($sformatf("model: %s byte %0d is %02h, expected %02h", name, i, seen[i], expected[i]));
          return;
        end
    endfunction

    static task automatic test_model();
      int failures;
      context_t c;
      session_t s;
      frame_in f;
      frame_result result;
      byte unsigned expected [$];
      byte unsigned l3 [$];

      failures = self_test(seed);
      errors += failures;
      if (failures != 0) fail($sformatf("model self-test failed %0d checks", failures));

      // downstream example worked by hand
      c = '0;
      c.peer_mac = 48'h02_11_22_33_44_55;
      c.session = 16'h1234;
      c.tag_count = 2;
      c.outer_tpid = 1;
      c.outer_tci = 16'h0064;
      c.inner_tpid = 0;
      c.inner_tci = 16'h00C8;
      c.mtu = 14'd1500;
      c.action = 4'b0001;
      install_context(7, c);
      f = new_frame(1, 11'd7);
      f.data = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                 8'h81, 8'h00, 8'h00, 8'h05, 8'h08, 8'h00};
      l3 = '{8'h45, 8'h00, 8'h00, 8'h2E};
      for (int i = 4; i < 46; i++) l3.push_back(8'(i));
      foreach (l3[i]) f.data.push_back(l3[i]);
      expected = '{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                   8'h88, 8'hA8, 8'h00, 8'h64, 8'h81, 8'h00, 8'h00, 8'hC8, 8'h88, 8'h64, 8'h11, 8'h00,
                   8'h12, 8'h34, 8'h00, 8'h30, 8'h00, 8'h21};
      foreach (l3[i]) expected.push_back(l3[i]);
      result = model.process_frame(f, NO_OVERLAY);
      if (result.host || result.ctx != 7) fail("model: downstream example not rewritten");
      check_bytes("downstream example", result.data, expected);
      send(f);

      // upstream example: the key of the CRC check value in bucket 260
      s.mac = 48'h02_00_00_00_00_01;
      s.session = 16'h1234;
      s.outer_vid = 12'd100;
      s.inner_vid = 12'd200;
      s.bucket = 260;
      s.way = 2;
      s.ctx = 11'd7;
      ways_used[260][2] = 1;
      install_session(s);
      f = new_frame(0, 11'd0);
      f.data = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                 8'h81, 8'h00, 8'h00, 8'h64, 8'h88, 8'hA8, 8'h30, 8'hC8, 8'h88, 8'h64, 8'h11, 8'h00,
                 8'h12, 8'h34, 8'h00, 8'h30, 8'h00, 8'h21};
      foreach (l3[i]) f.data.push_back(l3[i]);
      expected = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                   8'h08, 8'h00};
      foreach (l3[i]) expected.push_back(l3[i]);
      result = model.process_frame(f, NO_OVERLAY);
      if (result.host || result.ctx != 7) fail("model: upstream example not rewritten");
      check_bytes("upstream example", result.data, expected);
      send(f);
      drain();

      // short mixed traffic
      install_set(8, 16);
      out_mode = 1;
      in_gap_pct = 20;
      for (int i = 0; i < 300; i++) send(random_frame(1, 300, 80));
      drain();
    endtask

    // WORKLOAD
    static task automatic test_workload();
      real mixed_rate;
      real lookup_rate;
      real unused;

      install_workload_tables();

      generator_mode = 1;
      wait_core(300);
      measure(3000, mixed_rate, unused);
      generator_mode = 3;
      wait_core(200);
      measure(2500, unused, lookup_rate);
      generator_mode = 4;
      wait_core(2000);
      generator_mode = 0;
      drain();

      $display("segment rate, mixed traffic: %0.2f per 100 cycles", mixed_rate);
      if (mixed_rate < 99.5)
        fail($sformatf("segment rate %0.2f on mixed traffic, below 99.5", mixed_rate));
      $display("FIGURE segment_rate_pct %0.2f", mixed_rate);
      $display("FIGURE lookup_rate_pct %0.2f", lookup_rate);
      $display("FIGURE first_latency_cycles %0d", max_latency);
    endtask

    // ALTERNATING GROWTH AND SHRINK
    // 72-byte upstream frames alternate with 64-byte downstream frames, which
    // in and out take three segments a pair, so both ports should stay busy.
    static task automatic test_alternating();
      real alternating_rate;
      real unused;

      install_workload_tables();

      generator_mode = 2;
      wait_core(200);
      measure(2500, alternating_rate, unused);
      generator_mode = 0;
      drain();

      $display("segment rate, 72-byte upstream alternating with 64-byte downstream: %0.2f per 100 cycles",
               alternating_rate);
      if (alternating_rate < 99.5)
        fail($sformatf("segment rate %0.2f on alternating 72-byte upstream and 64-byte downstream frames, below 99.5",
                       alternating_rate));
      $display("FIGURE alternating_rate_pct %0.2f", alternating_rate);
    endtask

    static task automatic install_workload_tables();
      context_t c;
      session_t s;

      c = random_context(1, 0, 1, 9216);
      install_context(100, c);
      s = new_session(0, 11'd100);
      install_session(s);
      install_set(24, 64);
      out_mode = 0;
      in_gap_pct = 0;
      in_hole_pct = 0;
      generator_depth = 4;
    endtask

    // STALLS
    static task automatic test_stalls();
      install_set(16, 24);
      in_gap_pct = 10;
      in_hole_pct = 5;
      in_drop_pct = 50;
      generator_mode = 5;
      changes_on = 1;
      change_gap_max = 200;
      fork
        change_loop();
      join_none
      out_mode = 1;
      out_ready_pct = 50;
      wait_core(2000);
      out_ready_pct = 90;
      wait_core(1000);
      out_ready_pct = 10;
      wait_core(1000);
      out_mode = 3;
      wait_core(2000);
      out_mode = 1;
      out_ready_pct = 50;
      in_gap_pct = 0;
      in_hole_pct = 0;
      wait_core(1500);
      changes_on = 0;
      while (change_busy) @(posedge clk_ahb);
      generator_mode = 0;
      wait_core(400);
      out_mode = 0;
      drain();
      if (changes_done < 10) fail($sformatf("only %0d table changes under stalls", changes_done));
    endtask
    // EXCEPTIONS
    static function automatic frame_in cut_copy(frame_in full, int length, string note);
      frame_in f;
      f = new_frame(full.dir, full.ctx);
      for (int i = 0; i < length && i < full.data.size(); i++) f.data.push_back(full.data[i]);
      f.note = note;
      return f;
    endfunction

    static function automatic void set_half(frame_in f, int offset, bit [15:0] value);
      if (offset + 1 < f.data.size()) begin
        f.data[offset] = value[15:8];
        f.data[offset + 1] = value[7:0];
      end
    endfunction

    static function automatic context_t fixed_context(int tags, bit outer_tpid, bit inner_tpid, int mtu, bit [3:0] action);
      context_t c;
      c = random_context(1, 0, tags, mtu);
      c.outer_tpid = outer_tpid;
      c.inner_tpid = inner_tpid;
      c.action = action;
      return c;
    endfunction

    // A 64-byte downstream frame from an empty pipeline with the given frame right behind it. The mark's credit must
    // come back from the context stage when returns is set, and otherwise wait for the crossbar.
    // Marked 64-byte frames follow until the credits are spent and the mark's credit would be free again if it had
    // come back, so that a wrong return shows in the holes. They stop before the crossbar's report could free it.
    static task automatic behind_mark(frame_in f, bit returns, string name);
      frame_in frames [$];
      int gaps [$];
      int returns_before;
      int offset;
      int spent;
      bit hole;
      settle();
      returns_before = credit_returns;
      frames = '{downstream_frame(11'd1, 0, 64, 0), f};

      // marks that spend the credits
      offset = segment_count(f.data.size());
      spent = spill_marked(f) ? 2 : 1;
      hole = 0;
      if (offset <= 4)
        while (offset + 1 + hole < CROSSBAR_HOLD_CYCLES - 1) begin
          offset += 1 + hole;
          frames.push_back(downstream_frame(11'd1, 0, 64, 0));
          hole = spent >= SPILL_CREDITS;
          if (!hole) spent++;
        end

      logged_burst(frames, gaps);
      if (accept_edge.size() < 2 || accept_edge[1] != accept_edge[0] + 1)
        fail($sformatf("%s: %s not taken right behind the mark", name, frame_text(f)));
      else if (!credit_probe_on)
        credit_checks_skipped++;
      else if (credit_returns - returns_before != int'(returns))
        fail($sformatf("%s behind a mark: %0d credit returns, expected %0d", name, credit_returns - returns_before,
                       returns));
      if (frames.size() > 2) check_holes($sformatf("%s behind a mark", name));
    endtask

    static task automatic test_exceptions();
      session_t s [9];
      session_t other;
      frame_in f;
      frame_in full;
      int offset;
      bit [15:0] values [$];
      bit [15:0] halves [$];
      bit [7:0] bytes [$];
      int numbers [$];
      bit [107:0] word;

      // contexts
      install_context(1, fixed_context(0, 0, 0, 1500, 4'b0001));
      install_context(2, fixed_context(2, 0, 0, 9216, 4'b0001));
      install_context(3, fixed_context(2, 1, 1, 9216, 4'b0001));
      install_context(4, fixed_context(2, 1, 0, 9216, 4'b0001));
      install_context(5, fixed_context(2, 0, 1, 9216, 4'b0001));
      install_context(6, fixed_context(3, 1, 0, 9216, 4'b0001));
      install_context(7, fixed_context(1, 1, 0, 9216, 4'b0001));
      install_context(8, fixed_context(2, 1, 1, 9216, 4'b0000));
      install_context(9, fixed_context(1, 0, 0, 9216, 4'b0011));
      install_context(10, fixed_context(1, 0, 1, 16383, 4'b0001));
      install_context(11, fixed_context(0, 0, 0, 0, 4'b0001));
      install_context(12, fixed_context(2, 1, 1, 9216, 4'b1101));
      install_context(13, fixed_context(0, 0, 0, 9216, 4'b0010));

      // sessions
      s[0] = new_session(0, 11'd1);
      s[1] = new_session(1, 11'd9);
      s[2] = new_session(2, 11'd9);
      s[3] = new_session(2, 11'd2);
      s[4] = new_session(1, 11'd8);
      s[5] = new_session(0, 11'd13);
      s[6] = new_session(0, 11'd0);
      s[7] = new_session(2, 11'd1);
      s[8] = new_session(1, 11'd12);
      for (int i = 0; i < 9; i++) if (i != 7) install_session(s[i]);
      key_write(s[7].bucket, s[7].way, session_key(s[7], 0));

      // rewrites of every length class and empty count
      for (int length = 64; length <= 192; length++) begin
        send(upstream_frame(s[length % 4], $urandom_range(2, 0), length, length % 2));
        send(downstream_frame(11'($urandom_range(12, 1)), $urandom_range(2, 0), length, length % 3 == 0));
      end
      for (int ctx = 1; ctx <= 13; ctx++)
        for (int tags = 0; tags <= 2; tags++) begin
          send(downstream_frame(11'(ctx), tags, 64, 0));
          send(downstream_frame(11'(ctx), tags, 90, 1));
        end
      for (int i = 0; i < 9; i++)
        for (int tags = 0; tags <= 2; tags++) begin
          send(upstream_frame(s[i], tags, 64, 0));
          send(upstream_frame(s[i], tags, 120, 1));
        end
      drain();

      // too short: every length up to past the required length, both directions, 0 to 2 tags, IPv4 and IPv6
      for (int tags = 0; tags <= 2; tags++)
        for (int ipv6 = 0; ipv6 <= 1; ipv6++) begin
          full = upstream_frame(s[tags == 2 ? 3 : tags], tags, 64, ipv6);
          for (int length = 1; length <= 40; length++) send(cut_copy(full, length, "upstream cut short"));
          full = downstream_frame(11'd2, tags, 64, ipv6);
          for (int length = 1; length <= 28; length++) send(cut_copy(full, length, "downstream cut short"));
          full = upstream_frame(s[0], tags, 64, ipv6);
          set_half(full, 12 + 4 * tags, 16'h0800);
          for (int length = 1; length <= 24; length++) send(cut_copy(full, length, "upstream without PPPoE"));
          full = upstream_frame(s[0], tags, 64, ipv6);
          set_half(full, 20 + 4 * tags, 16'hC021);
          for (int length = 1; length <= 32; length++) send(cut_copy(full, length, "upstream LCP"));
          full = downstream_frame(11'd1, tags, 64, ipv6);
          set_half(full, 12 + 4 * tags, 16'h0806);
          for (int length = 1; length <= 24; length++) send(cut_copy(full, length, "downstream ARP"));
        end
      drain();

      // fixed fields
      values = '{16'h0800, 16'h86DD, 16'h8863, 16'h8865, 16'h0000};
      for (int tags = 0; tags <= 2; tags++) begin
        offset = 12 + 4 * tags;
        foreach (values[i]) begin
          f = upstream_frame(s[3], tags, 70, tags % 2);
          set_half(f, offset, values[i]);
          f.note = "EtherType";
          send(f);
        end
        bytes = '{8'h10, 8'h21, 8'h00, 8'h12, 8'h01};
        foreach (bytes[i]) begin
          f = upstream_frame(s[3], tags, 70, 0);
          f.data[offset + 2] = bytes[i];
          f.note = "version and type";
          send(f);
        end
        bytes = '{8'h09, 8'h07, 8'hA7, 8'h65, 8'h01};
        foreach (bytes[i]) begin
          f = upstream_frame(s[3], tags, 70, 1);
          f.data[offset + 3] = bytes[i];
          f.note = "code";
          send(f);
        end
      end

      // not IP, and three tags
      values = '{16'hC021, 16'h8021, 16'h0281, 16'h0000, 16'h0020, 16'h0022, 16'h0056, 16'h0058, 16'h0121};
      for (int tags = 0; tags <= 2; tags++) begin
        foreach (values[i]) begin
          f = upstream_frame(s[3], tags, 80, 0);
          set_half(f, 20 + 4 * tags, values[i]);
          f.note = "PPP protocol";
          send(f);
        end
        halves = '{16'h0806, 16'h8864, 16'h0801, 16'h86DE, 16'h0000};
        foreach (halves[i]) begin
          f = downstream_frame(11'd1, tags, 80, 0);
          set_half(f, 12 + 4 * tags, halves[i]);
          f.note = "EtherType";
          send(f);
        end
      end
      for (int dir = 0; dir <= 1; dir++) begin
        f = new_frame(1'(dir), 11'd1);
        for (int i = 0; i < 12; i++) f.data.push_back(8'($urandom()));
        add_tag(f.data, s[3].outer_vid);
        add_tag(f.data, s[3].inner_vid);
        add_tag(f.data, 12'd7);
        add_half(f.data, dir ? 16'h0800 : 16'h8864);
        add_l3(f.data, 90, 0, -1);
        f.note = "three tags";
        send(f);
      end

      // unknown sessions
      for (int i = 0; i < 40; i++) send(upstream_frame(unknown_session(), $urandom_range(2, 0), 64 + i, i % 2));
      other = s[0];
      other.mac[0] = !other.mac[0];
      send(upstream_frame(other, 0, 64, 0));
      other = s[3];
      other.session = other.session + 1;
      send(upstream_frame(other, 2, 64, 0));
      other = s[3];
      other.outer_vid = other.outer_vid ^ 12'h800;
      send(upstream_frame(other, 2, 64, 0));
      other = s[3];
      other.inner_vid = other.inner_vid ^ 12'h001;
      send(upstream_frame(other, 2, 64, 1));
      other = s[1];
      other.inner_vid = 12'd5;
      send(upstream_frame(other, 2, 64, 1));
      send(upstream_frame(s[7], 2, 64, 0));

      // VID 0 tags share the key of an untagged frame
      f = upstream_frame(s[0], 0, 64, 0);
      send(f);
      for (int tags = 1; tags <= 2; tags++) send(upstream_frame(s[0], tags, 64, 1));
      send(upstream_frame(s[1], 2, 64, 0));

      // disabled
      send(upstream_frame(s[4], 1, 64, 0));
      send(upstream_frame(s[5], 0, 64, 1));
      send(upstream_frame(s[6], 0, 64, 0));
      numbers = '{8, 13, 0, 200, 2047};
      foreach (numbers[i]) send(downstream_frame(11'(numbers[i]), 1, 64, 0));
      drain();

      // MTU and the 17-bit L3 length
      send(downstream_frame(11'd1, 0, 1514, 0, 1500));
      send(downstream_frame(11'd1, 0, 1515, 0, 1501));
      send(downstream_frame(11'd1, 1, 1518, 1, 1500));
      send(downstream_frame(11'd1, 1, 1519, 1, 1501));
      send(downstream_frame(11'd1, 2, 200, 0, 1501));
      send(downstream_frame(11'd1, 2, 200, 1, 1499));
      send(downstream_frame(11'd2, 2, 9238, 0, 9216));
      send(downstream_frame(11'd2, 2, 9239, 0, 9217));
      send(downstream_frame(11'd3, 1, 9234, 1, 9216));
      send(downstream_frame(11'd3, 0, 9231, 1, 9217));
      send(downstream_frame(11'd4, 2, 300, 0, 9216));
      send(downstream_frame(11'd5, 2, 300, 1, 9217));
      send(downstream_frame(11'd11, 0, 64, 0, 46));
      send(downstream_frame(11'd11, 0, 64, 0, 0));
      send(downstream_frame(11'd10, 0, 300, 1, 65535 + 40));
      send(downstream_frame(11'd10, 0, 300, 1, 16383));
      send(downstream_frame(11'd10, 0, 300, 1, 16384));
      send(downstream_frame(11'd10, 0, 300, 0, 65535));
      send(upstream_frame(s[3], 2, 300, 1, 65535 + 40));
      send(upstream_frame(s[0], 0, 300, 0, 65535));

      // maximum length frames
      for (int tags = 0; tags <= 2; tags += 2)
        for (int ipv6 = 0; ipv6 <= 1; ipv6++) begin
          send(downstream_frame(11'd10, tags, MAX_FRAME_BYTES, ipv6));
          send(downstream_frame(11'd3, tags, MAX_FRAME_BYTES, ipv6));
          send(upstream_frame(s[2], tags, MAX_FRAME_BYTES, ipv6));
          send(upstream_frame(s[3], tags, MAX_FRAME_BYTES, ipv6));
        end
      drain();

      // padded short packets and cut packets
      numbers = '{20, 28, 40, 46, 21};
      foreach (numbers[i]) begin
        send(downstream_frame(11'd2, 0, 64, 0, numbers[i]));
        send(downstream_frame(11'd12, 2, 64, 0, numbers[i]));
        send(upstream_frame(s[3], 2, 64, 0, numbers[i]));
      end
      numbers = '{40, 41, 48};
      foreach (numbers[i]) begin
        send(downstream_frame(11'd2, 1, 64, 1, numbers[i]));
        send(upstream_frame(s[0], 0, 64, 1, numbers[i]));
      end
      send(downstream_frame(11'd10, 0, 100, 0, 1000));
      send(downstream_frame(11'd10, 2, 200, 1, 4000));
      send(downstream_frame(11'd1, 0, 40, 0, 1000));
      send(upstream_frame(s[1], 1, 100, 0, 1000));
      send(upstream_frame(s[1], 1, 40, 1, 1000));

      // one-segment frames of every length
      for (int length = 1; length <= 64; length++) begin
        send(random_frame(length, length, 80));
        send(downstream_frame(11'd1, 0, length, length % 2));
      end
      drain();

      // uncorrectable table words
      word = key_encode(session_key(s[8])) ^ (108'd1 << 3) ^ (108'd1 << 60);
      key_write_raw(s[8].bucket, s[8].way, word);
      send(upstream_frame(s[8], 1, 64, 0));
      install_context(14, fixed_context(1, 0, 0, 9216, 4'b0001));
      ctx_write_raw(14, {ctx_encode(32'h1) ^ 39'h3, ctx_encode(32'h2), ctx_encode(32'h3), ctx_encode(32'h4)});
      send(downstream_frame(11'd14, 0, 64, 0));
      drain();

      // behind a credited mark, only a rewritten upstream frame of more than one segment returns the credit
      behind_mark(upstream_frame(s[3], 2, 100, 0), 1, "rewritten with tags dropped");
      behind_mark(upstream_frame(s[1], 1, 100, 1), 1, "rewritten with tags kept");
      behind_mark(upstream_frame(unknown_session(), 1, 100, 0), 0, "unknown session");
      behind_mark(upstream_frame(s[4], 1, 100, 0), 0, "disabled context");
      behind_mark(upstream_frame(s[6], 0, 100, 1), 0, "context 0, never written");
      f = upstream_frame(s[3], 2, 100, 0);
      set_half(f, 20, 16'h8863);
      behind_mark(f, 0, "fixed field");
      f = upstream_frame(s[3], 2, 100, 0);
      set_half(f, 28, 16'hC021);
      behind_mark(f, 0, "not IP");
      behind_mark(upstream_frame(s[3], 2, 64, 0), 0, "one segment");
      behind_mark(cut_copy(upstream_frame(s[0], 0, 64, 0), 30, "upstream cut short"), 0, "too short");
      behind_mark(downstream_frame(11'd1, 0, 1515, 0, 1501), 0, "MTU");
      behind_mark(downstream_frame(11'd8, 1, 200, 0), 0, "downstream disabled");
      behind_mark(downstream_frame(11'd2, 0, 200, 1), 0, "downstream rewritten");

      for (int reason = 0; reason < 8; reason++)
        if (reason_count[reason] == 0) fail($sformatf("no frame left with reason %0d", reason));
    endtask
    // TABLES

    static task automatic test_tables();
      session_t s;
      session_t a;
      session_t b;
      context_t c;
      bit accepted;
      bit [31:0] data [4];
      bit [127:0] bits;
      int start;
      int rewritten_before;
      int found;
      int holes_before;
      real rate;
      real unused;

      // lowest way wins, invalid ways never match
      install_context(21, random_context(1, 0, 1, 9216));
      install_context(22, random_context(1, 1, 2, 9216));
      install_context(23, random_context(1, 0, 2, 9216));
      s = new_session(2, 11'd21);
      ways_used[s.bucket] = 4'hF;
      s.ctx = 11'd22;
      key_write(s.bucket, 0, session_key(s, 0));
      s.ctx = 11'd21;
      key_write(s.bucket, 1, session_key(s));
      s.ctx = 11'd23;
      key_write(s.bucket, 3, session_key(s));
      a = s;
      a.mac = a.mac ^ 48'h1;
      key_write(s.bucket, 2, session_key(a));
      for (int i = 0; i < 4; i++) send(upstream_frame(s, 2, 64 + i, i % 2));
      drain();
      s.ctx = 11'd21;
      key_write(s.bucket, 1, session_key(s, 0));
      for (int i = 0; i < 4; i++) send(upstream_frame(s, 2, 64, i % 2));
      drain();
      s.ctx = 11'd22;
      key_write(s.bucket, 0, session_key(s));
      for (int i = 0; i < 4; i++) send(upstream_frame(s, 2, 64, i % 2));
      send(upstream_frame(a, 2, 64, 0));
      drain();
      for (int way = 0; way < 4; way++) table_read(OP_KEY_READ, s.bucket, way);

      // a stalled frame keeps the key and context it looked up, whatever the table does meanwhile; the stall
      // starts at several points of the frame's way through the lookups
      for (int offset = 0; offset <= 14; offset += 2) begin
        c = random_context(1, 0, 1, 9216);
        install_context(5, c);
        a = new_session(1, 11'd5);
        install_session(a);
        b = new_session(2, 11'd5);
        out_mode = 0;
        in_hole_pct = 0;
        start = in_firsts;
        for (int i = 0; i < 3; i++) send(downstream_frame(11'd21, 0, 64, 0));
        send(upstream_frame(a, 1, 64, 0));
        for (int i = 0; i < 6; i++) send(downstream_frame(11'd21, 0, 64, 0));
        while (in_firsts < start + 4 && core_cycle < 1_000_000) @(negedge clk_core);
        wait_core(offset);
        out_mode = 2;
        data = '{default: '0};
        {data[3][3:0], data[2], data[1], data[0]} = session_key(a, 0);
        issue(OP_KEY_WRITE, 0, a.bucket, a.way, data, '0, accepted);
        if (!accepted) fail("key delete refused with nothing pending");
        c = random_context(1, 0, 2, 9216);
        bits = ctx_data(c);
        for (int k = 0; k < 4; k++) data[k] = bits[32 * k +: 32];
        accepted = 0;
        start = core_cycle;
        while (!accepted && core_cycle - start < 200) begin
          issue(OP_CTX_WRITE, 0, 5, 0, data, '0, accepted);
          wait_ahb(4);
        end
        while (core_cycle - start < 200) @(negedge clk_core);
        out_mode = 0;
        wait_idle();
        if (!accepted) begin
          issue(OP_CTX_WRITE, 0, 5, 0, data, '0, accepted);
          if (!accepted) fail("context write refused with nothing pending");
        end
        contexts[5] = c;
        wait_ahb(1);
        wait_idle();
        install_session(b);
        send(upstream_frame(a, 1, 64, 0));
        send(upstream_frame(b, 2, 64, 1));
        send(downstream_frame(11'd5, 1, 64, 0));
        drain();
        clear_sticky();
      end

      // table changes under back-to-back minimum frames
      install_set(32, 48);
      out_mode = 0;
      in_gap_pct = 0;
      in_hole_pct = 0;
      changes_on = 1;
      change_gap_max = 0;
      changes_done = 0;
      fork
        change_loop();
      join_none
      generator_mode = 3;
      while (changes_done < 75) @(negedge clk_core);
      generator_mode = 6;
      while (changes_done < 150) @(negedge clk_core);
      changes_on = 0;
      while (change_busy) @(posedge clk_ahb);
      wait_core(300);
      generator_mode = 0;
      drain();

      // 2,048 sessions, at most four a bucket: every one is found
      sessions.delete();
      foreach (ways_used[i]) ways_used[i] = '0;
      for (int i = 1; i <= 64; i++) install_context(i, random_context(1, $urandom_range(1, 0), $urandom_range(2, 0), 9216));
      for (int i = 0; i < KEY_WORDS; i++) sessions.push_back(new_session($urandom_range(2, 0), 11'(1 + i % 64)));
      foreach (ways_used[i]) if (ways_used[i] != 4'hF) fail($sformatf("bucket %0d not full", i));
      bulk_key_writes();
      rewritten_before = frames_rewritten;
      for (int i = 0; i < sessions.size(); i++) begin
        send(upstream_frame(sessions[i], $urandom_range(2, 0), 64, i % 2));
        if (in_queue.size() > 16) while (in_queue.size() > 8) @(negedge clk_core);
      end
      drain();
      found = frames_rewritten - rewritten_before;
      $display("sessions installed %0d, found %0d", sessions.size(), found);
      if (found != KEY_WORDS) fail($sformatf("%0d of 2048 installed sessions found", found));
      for (int i = 0; i < 8; i++) begin
        s = sessions[$urandom_range(sessions.size() - 1, 0)];
        table_read(OP_KEY_READ, s.bucket, s.way);
      end

      // commands under alternating 72-byte upstream and 64-byte downstream frames at full rate, which leave no
      // spill hole, so that every command rides a forced hole
      out_mode = 0;
      in_gap_pct = 0;
      in_hole_pct = 0;
      changes_on = 1;
      change_gap_max = 0;
      changes_done = 0;
      holes_before = strips_after_one_hole;
      generator_mode = 2;
      fork
        change_loop();
      join_none
      wait_core(100);
      measure(3000, rate, unused);
      changes_on = 0;
      while (change_busy) @(posedge clk_ahb);
      generator_mode = 0;
      drain();
      $display("segment rate, alternating frames with %0d table commands: %0.2f per 100 cycles", changes_done, rate);
      if (changes_done < 20) fail($sformatf("only %0d table changes under alternating frames", changes_done));
      if (strips_after_one_hole == holes_before) fail("no command hole came between a mark and the strip behind it");
    endtask

    // ECC
    static task automatic test_ecc();
      session_t s;
      session_t t;
      bit [107:0] key_word;
      bit [107:0] word;
      bit [155:0] words;
      bit [155:0] clean;
      bit [127:0] bits;
      int a;
      int b;

      install_context(1, random_context(1, 0, 1, 9216));
      install_context(2, random_context(1, 1, 2, 9216));
      s = new_session(2, 11'd1);
      t = s;
      t.ctx = 11'd2;
      t.way = (s.way + 1) % 4;
      ways_used[t.bucket][t.way] = 1;
      do begin
        t.mac = random_mac();
        t.session = 16'($urandom());
      end while (key_bucket(t.mac, t.session, t.outer_vid, t.inner_vid) != t.bucket);
      install_session(s);
      install_session(t);
      key_word = key_encode(session_key(s));

      // single errors in a key word are corrected and read back uncorrected
      for (int bit_index = 0; bit_index < 108; bit_index++) begin
        key_write_raw(s.bucket, s.way, key_word ^ (108'd1 << bit_index));
        send(upstream_frame(s, 2, 64, bit_index % 2));
        send(upstream_frame(t, 2, 64, 0));
        if (bit_index % 13 == 0) table_read(OP_KEY_READ, s.bucket, s.way);
      end
      drain();

      // double errors, and an odd-parity syndrome past position 107
      for (int i = 0; i < 16; i++) begin
        a = $urandom_range(107, 0);
        b = (a + $urandom_range(106, 1)) % 108;
        key_write_raw(s.bucket, s.way, key_word ^ (108'd1 << a) ^ (108'd1 << b));
        send(upstream_frame(s, 2, 64, 0));
        send(upstream_frame(t, 2, 64, 1));
      end
      key_write_raw(s.bucket, s.way, key_word ^ {1'b0, 7'h7F, 100'd0});
      send(upstream_frame(s, 2, 64, 0));
      table_read(OP_KEY_READ, s.bucket, s.way);
      key_write_raw(s.bucket, s.way, key_word);
      send(upstream_frame(s, 2, 64, 0));
      drain();

      // an uncorrectable word in another bucket does not matter
      word = key_encode(100'h12345) ^ 108'h3;
      key_write_raw((s.bucket + 1) % BUCKETS, 0, word);
      send(upstream_frame(s, 2, 64, 1));
      drain();

      // single errors in context words, one in each word at a time
      bits = ctx_data(contexts[1]);
      for (int k = 0; k < 4; k++) clean[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
      for (int bit_index = 0; bit_index < 39; bit_index++) begin
        words = clean;
        for (int k = 0; k < 4; k++) words[39 * k + (bit_index + 10 * k) % 39] ^= 1'b1;
        ctx_write_raw(1, words);
        send(upstream_frame(s, 2, 64, 0));
        send(downstream_frame(11'd1, 1, 64, 1));
        if (bit_index % 10 == 0) table_read(OP_CTX_READ, 1, 0);
      end
      drain();

      // double errors in each context word, and a syndrome past position 38
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 3; i++) begin
          words = clean;
          a = $urandom_range(38, 0);
          b = (a + $urandom_range(37, 1)) % 39;
          words[39 * k + a] ^= 1'b1;
          words[39 * k + b] ^= 1'b1;
          ctx_write_raw(1, words);
          send(upstream_frame(s, 2, 64, 1));
          send(downstream_frame(11'd1, 0, 64, 0));
        end
      words = clean;
      words[39 * 2 + 32 +: 7] ^= 7'h7F;
      ctx_write_raw(1, words);
      send(downstream_frame(11'd1, 0, 64, 0));
      table_read(OP_CTX_READ, 1, 0);
      ctx_write_raw(1, clean);
      send(downstream_frame(11'd1, 0, 64, 0));
      drain();

      // behind a credited mark: table errors return nothing, a corrected forward bit counts as corrected
      key_write_raw(s.bucket, s.way, key_word ^ (108'd1 << 5) ^ (108'd1 << 70));
      behind_mark(upstream_frame(s, 2, 100, 0), 0, "key word uncorrectable");
      key_write_raw(s.bucket, s.way, key_word);
      key_write_raw(t.bucket, t.way, key_encode(session_key(t)) ^ (108'd1 << 9) ^ (108'd1 << 81));
      behind_mark(upstream_frame(s, 2, 100, 0), 0, "key hit beside an uncorrectable way");
      key_write_raw(t.bucket, t.way, key_encode(session_key(t)));
      for (int k = 0; k < 4; k++) begin
        words = clean;
        words[39 * k + 2] ^= 1'b1;
        words[39 * k + 33] ^= 1'b1;
        ctx_write_raw(1, words);
        behind_mark(upstream_frame(s, 2, 100, 1), 0, $sformatf("context word %0d uncorrectable", k));
      end
      words = clean;
      words[10] ^= 1'b1;
      ctx_write_raw(1, words);
      behind_mark(upstream_frame(s, 2, 100, 0), 1, "forward bit 1 read as 0 and corrected");
      bits[10] = 1'b0;
      for (int k = 0; k < 4; k++) words[39 * k +: 39] = ctx_encode(bits[32 * k +: 32]);
      words[10] ^= 1'b1;
      ctx_write_raw(1, words);
      behind_mark(upstream_frame(s, 2, 100, 0), 0, "forward bit 0 read as 1 and corrected");
      ctx_write_raw(1, clean);
      drain();

      // random raw words
      for (int i = 0; i < 24; i++) begin
        word = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (i % 3 == 0) word = key_encode(session_key(t)) ^ (108'd1 << $urandom_range(107, 0)) ^ (108'd1 << $urandom_range(107, 0));
        key_write_raw(t.bucket, t.way, word);
        send(upstream_frame(s, 2, 64, 0));
        send(upstream_frame(t, 2, 64, 0));
        for (int k = 0; k < 4; k++) words[39 * k +: 39] = 39'({$urandom(), $urandom()});
        ctx_write_raw(2, words);
        send(downstream_frame(11'd2, 2, 64, 1));
      end
      drain();
      key_write_raw(t.bucket, t.way, key_encode(session_key(t)));
      table_read(OP_CTX_READ, 2, 0);
      send(upstream_frame(t, 2, 64, 0));
      drain();
    endtask
    // AHB-LITE SLAVE
    static task automatic test_ahb();
      bit [31:0] value;
      bit [31:0] data [4];
      bit [127:0] bits;
      bit accepted;
      ahb_txn list [$];
      ahb_txn t;
      bit [15:0] addresses [$];
      bit [2:0] sizes [$];
      context_t c;

      // reset values
      addresses = '{A_STATUS, A_COMMAND, A_WDATA, A_WDATA + 4, A_WDATA + 8, A_WDATA + 12, A_WCHECK,
                    A_RDATA, A_RDATA + 4, A_RDATA + 8, A_RDATA + 12, A_RCHECK};
      foreach (addresses[i]) ahb_read(addresses[i], value);

      // read and write registers, read-only registers, unmapped addresses, ignored address bits
      for (int k = 0; k < 4; k++) ahb_write(A_WDATA + 16'(4 * k), $urandom());
      ahb_write(A_WCHECK, 32'hFFFF_FFFF);
      ahb_read(A_WCHECK, value);
      ahb_write(A_WCHECK, $urandom());
      foreach (addresses[i]) ahb_read(addresses[i], value);
      for (int k = 0; k < 4; k++) ahb_write(A_RDATA + 16'(4 * k), $urandom());
      ahb_write(A_RCHECK, $urandom());
      foreach (addresses[i]) ahb_read(addresses[i], value);
      addresses = '{16'h08, 16'h0C, 16'h24, 16'h28, 16'h2C, 16'h44, 16'h48, 16'h50, 16'h80, 16'h100, 16'h1010,
                    16'h1000, 16'h4020, 16'h8004, 16'hFFFC, 16'h8000, 16'h0414, 16'h2040};
      foreach (addresses[i]) begin
        ahb_write(addresses[i], $urandom());
        ahb_read(addresses[i], value);
        ahb_read(addresses[i] | 16'(i % 4), value);
      end
      addresses = '{A_WDATA, A_WDATA + 4, A_WDATA + 8, A_WDATA + 12, A_WCHECK, A_STATUS};
      foreach (addresses[i]) ahb_read(addresses[i], value);
      ahb_write(A_WDATA + 1, 32'h1111_1111);
      ahb_write(A_WDATA + 6, 32'h2222_2222);
      ahb_write(A_WDATA + 11, 32'h3333_3333);
      ahb_read(A_WDATA + 15, value);
      ahb_read(A_WDATA + 3, value);
      ahb_read(A_WDATA + 4, value);

      // transfer sizes other than a word
      sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
      foreach (sizes[i]) begin
        ahb_write(A_WDATA + 4, $urandom(), sizes[i]);
        ahb_read(A_WDATA + 4, value, sizes[i]);
        ahb_read(A_STATUS, value, sizes[i]);
        ahb_write(A_COMMAND, command_word(OP_CTX_READ, 0, 3, 0), sizes[i]);
        ahb_write(16'h0044, $urandom(), sizes[i]);
        ahb_read(A_WDATA + 4, value);
        ahb_read(A_STATUS, value);
      end

      // back-to-back transfers, a read right after a write to the same register, and bursts
      list.delete();
      list.push_back(make_write(A_WDATA + 8, 32'hCAFE_0001));
      list.push_back(make_read(A_WDATA + 8));
      list.push_back(make_write(A_WDATA + 8, 32'hCAFE_0002));
      list.push_back(make_write(A_WDATA + 12, 32'hCAFE_0003));
      list.push_back(make_read(A_WDATA + 8));
      list.push_back(make_read(A_WDATA + 12));
      list.push_back(make_read(A_WDATA));
      list[6].trans = 2'd3;
      ahb_batch(list);

      // another slave's transfer and its wait states
      list.delete();
      t = make_write(A_WDATA, 32'hDEAD_BEEF);
      t.sel = 0;
      t.other_wait = 3;
      list.push_back(t);
      list.push_back(make_read(A_WDATA));
      t = make_write(A_COMMAND, command_word(OP_KEY_READ, 0, 1, 1));
      t.sel = 0;
      t.other_wait = 1;
      list.push_back(t);
      list.push_back(make_read(A_STATUS));
      list.push_back(make_write(A_WDATA, 32'h0BAD_F00D));
      t = make_read(A_WDATA);
      t.sel = 0;
      t.other_wait = 2;
      list.push_back(t);
      list.push_back(make_read(A_WDATA));
      ahb_batch(list);

      // commands, RDATA and RCHECK layouts
      c = random_context(1, 1, 2, 9216);
      install_context(9, c);
      c = random_context(0, 0, 1, 1234);
      install_context(10, c);
      table_read(OP_CTX_READ, 9, 0);
      key_write(77, 2, key_data(random_mac(), 16'h5555, 12'hABC, 12'h123, 1, 11'd1027));
      table_read(OP_KEY_READ, 77, 2);
      table_read(OP_KEY_READ, 77 | (3 << 9), 2);
      table_read(OP_CTX_READ, 10, 3);

      // RDATA holds the previous read while a read command is pending
      wait_idle();
      list.delete();
      list.push_back(make_write(A_COMMAND, command_word(OP_CTX_READ, 0, 9, 0)));
      list.push_back(make_read(A_STATUS));
      list.push_back(make_read(A_RDATA));
      list.push_back(make_read(A_RCHECK));
      list.push_back(make_read(A_STATUS));
      list.push_back(make_read(A_RDATA + 4));
      ahb_batch(list);
      wait_idle();
      for (int k = 0; k < 4; k++) ahb_read(A_RDATA + 16'(4 * k), value);
      ahb_read(A_RCHECK, value);

      // a command while another is pending is refused; STATUS bits clear by writing 1
      for (int i = 0; i < 3; i++) begin
        wait_idle();
        list.delete();
        list.push_back(make_write(A_COMMAND, command_word(OP_KEY_READ, 0, 5, 1)));
        list.push_back(make_write(A_COMMAND, command_word(OP_CTX_READ, 0, 9, 0)));
        list.push_back(make_read(A_STATUS));
        ahb_batch(list);
        if (!list[1].error) fail("a command written right after another was accepted");
      end
      wait_idle();
      ahb_write(A_STATUS, 32'h0000_0000);
      ahb_read(A_STATUS, value);
      ahb_write(A_STATUS, 32'hFFFF_FFF3);
      ahb_read(A_STATUS, value);
      ahb_write(A_STATUS, 32'h0000_0008);
      ahb_read(A_STATUS, value);
      if (value[3]) fail("REFUSED not cleared by writing 1");

      // the command keeps the data it was written with
      c = random_context(1, 0, 1, 9216);
      bits = ctx_data(c);
      for (int k = 0; k < 4; k++) data[k] = bits[32 * k +: 32];
      wait_idle();
      list.delete();
      for (int k = 0; k < 4; k++) list.push_back(make_write(A_WDATA + 16'(4 * k), data[k]));
      list.push_back(make_write(A_COMMAND, command_word(OP_CTX_WRITE, 0, 11, 0)));
      for (int k = 0; k < 4; k++) list.push_back(make_write(A_WDATA + 16'(4 * k), ~data[k]));
      list.push_back(make_write(A_WCHECK, 32'h0ABC_DEF1));
      list.push_back(make_read(A_WDATA + 4));
      ahb_batch(list);
      wait_idle();
      for (int k = 0; k < 4; k++) ahb_read(A_WDATA + 16'(4 * k), value);
      table_read(OP_CTX_READ, 11, 0);
      send(downstream_frame(11'd11, 1, 64, 0));
      drain();

      // raw write layouts
      key_write_raw(300, 3, {$urandom(), $urandom(), $urandom(), $urandom()});
      table_read(OP_KEY_READ, 300, 3);
      ctx_write_raw(12, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      table_read(OP_CTX_READ, 12, 0);

      // commands are refused during initialization and a core reset drops a pending one
      clear_sticky();
      wait_idle();
      list.delete();
      list.push_back(make_write(A_COMMAND, command_word(OP_CTX_READ, 0, 9, 0)));
      ahb_batch(list);
      core_reset(min_reset_ns);
      wait_core(100);
      data = '{default: '0};
      issue(OP_KEY_READ, 0, 1, 1, data, '0, accepted);
      if (accepted) fail("command accepted during the table initialization");
      ahb_read(A_STATUS, value);
      wait_for_init();
      wait_ready();
      ahb_read(A_STATUS, value);
      clear_sticky();
      ahb_read(A_STATUS, value);
      table_read(OP_CTX_READ, 9, 0);
      for (int i = 0; i < 20; i++) send(random_frame(20, 200, 50));
      drain();
    endtask

    // RESETS
    // An AHB reset, optionally with a core reset falling at the same time, and transfers queued during it
    // that the slave must take from the first cycle after ahb_hresetn rises.
    static task automatic ahb_reset_first_access(int cycles, bit with_core);
      ahb_txn list [$];
      ahb_reset_request = cycles;
      while (ahb_hresetn) @(posedge clk_ahb);
      if (with_core) fork
        core_reset(min_reset_ns);
      join_none
      list.push_back(make_write(A_WDATA + 4, $urandom()));
      list.push_back(make_read(A_WDATA + 4));
      list.push_back(make_read(A_STATUS));
      foreach (list[i]) ahb_queue.push_back(list[i]);
      foreach (list[i]) while (!list[i].done) @(posedge clk_ahb);
      if (list[0].addr_edge - ahb_reset_release_edge != 1)
        fail("the first transfer after the AHB reset was not taken in the first cycle");
    endtask

    // Times one read command from the end of its write to the first STATUS read that shows it done.
    static task automatic measure_command();
      ahb_txn list [$];
      realtime start;
      bit done;
      bit [31:0] data [4];
      bit accepted;
      data = '{default: '0};
      wait_idle();
      issue(OP_CTX_READ, 0, 1, 0, data, '0, accepted);
      start = $realtime;
      done = 0;
      while (!done && $realtime - start < 1000.0 * core_period) begin
        list.delete();
        for (int i = 0; i < 4; i++) list.push_back(make_read(A_STATUS));
        ahb_batch(list);
        foreach (list[i]) if (!list[i].rdata[1] && !done) begin
          done = 1;
          command_ns = list[i].addr_time - start;
        end
      end
      $display("a read command takes %0.1f ns from its write to PENDING read as 0", command_ns);
      if (generator_mode == 0 && in_queue.size() == 0 && (command_min_ns == 0 || command_ns < command_min_ns))
        command_min_ns = command_ns;
    endtask

    // Fills two contexts and leaves RDATA holding the second, so that the swept read is told apart.
    static task automatic prepare_sweep();
      install_context(5, random_context(1, 0, 2, 9216));
      install_context(6, random_context(1, 1, 1, 9216));
      table_read(OP_CTX_READ, 6, 0);
      clear_sticky();
    endtask

    static function automatic bit [1:0] sweep_op(int step);
      case (step % 4)
        0: return OP_CTX_READ;
        1: return OP_KEY_WRITE;
        2: return OP_KEY_READ;
        default: return OP_CTX_WRITE;
      endcase
    endfunction

    static task automatic random_command_data(output bit [31:0] data [4]);
      for (int k = 0; k < 4; k++) data[k] = $urandom();
    endtask

    static task automatic read_back_rdata();
      bit [31:0] value;
      for (int k = 0; k < 4; k++) ahb_read(A_RDATA + 16'(4 * k), value);
      ahb_read(A_RCHECK, value);
    endtask

    // The swept reset falls offset_ns after the command write ends (which: 0 core, 1 AHB, 2 both).
    static task automatic reset_during_command(bit [1:0] op, real offset_ns, int which);
      bit [31:0] data [4];
      bit accepted;
      int index;
      int way;
      random_command_data(data);
      index = op == OP_CTX_READ || op == OP_CTX_WRITE ? 5 : $urandom_range(BUCKETS - 1, 0);
      way = $urandom_range(3, 0);
      wait_idle();
      issue(op, 0, index, way, data, '0, accepted);
      if (!accepted) fail("swept command refused");
      if (offset_ns > 0) #(offset_ns);
      case (which)
        0: core_reset(min_reset_ns);
        1: begin
          ahb_reset_request = $urandom_range(3, 2);
          while (ahb_hresetn) @(posedge clk_ahb);
          ahb_queue.push_back(make_read(A_STATUS));
          while (!ahb_hresetn) @(posedge clk_ahb);
        end
        default: begin
          ahb_reset_request = 8;
          wait (!ahb_hresetn);
          core_reset(min_reset_ns);
          while (!ahb_hresetn) @(posedge clk_ahb);
        end
      endcase
      if (which != 1) begin
        wait_for_init();
        wait_ready();
      end
      wait_idle();
      read_back_rdata();
      ahb_read(A_STATUS, data[0]);
      clear_sticky();
      if (op == OP_KEY_WRITE) for (int w = 0; w < WAYS; w++) table_read(OP_KEY_READ, index, w);
      if (op == OP_CTX_WRITE) table_read(OP_CTX_READ, index, 0);
    endtask

    // The core reset falls before_ns ahead of the edge that samples the command's address or data phase.
    static task automatic reset_before_command_edge(real before_ns, bit data_edge);
      ahb_txn t;
      bit [31:0] value;
      wait_idle();
      t = make_write(A_COMMAND, command_word(OP_CTX_READ, 0, 5, 0));
      @(posedge clk_ahb);
      ahb_queue.push_back(t);
      do begin
        @(negedge clk_ahb);
        #(0.01 * core_period);
      end while (!(aphase_valid && ahb_aphase == t));
      #(ahb_period / 2.0 - 0.01 * core_period - before_ns + (data_edge ? ahb_period : 0.0));
      core_reset(min_reset_ns);
      while (!t.done) @(posedge clk_ahb);
      ahb_read(A_STATUS, value);
      wait_for_init();
      wait_ready();
      read_back_rdata();
      ahb_read(A_STATUS, value);
      clear_sticky();
    endtask

    static task automatic dr7_hold_and_reset(bit both);
      int held;
      out_mode = 2;
      for (int i = 0; i < 12; i++) send(random_frame(64, 200, 80));
      held = 0;
      while (held < 40) begin
        @(negedge clk_core);
        if (out_valid === 1'b1) held++;
      end
      #(0.37 * core_period);
      if (out_valid !== 1'b1) fail("no segment held at the egress before the reset");
      if (both) begin
        ahb_reset_request = 8;
        wait (!ahb_hresetn);
      end
      core_reset(min_reset_ns);
      in_queue.delete();
      in_active = 0;
      wait_for_init();
      wait_core(20);
      out_mode = 0;
      wait_core(60);
      wait_ready();
      for (int i = 0; i < 10; i++) send(random_frame(40, 300, 50));
      drain();
    endtask

    static task automatic test_reset_core();
      real offset;
      bit [31:0] value;
      int returns;
      int start;
      int mark;

      // idle, at the minimum length, at several phases of both clocks; tables come back empty
      install_set(4, 8);
      for (int i = 0; i < 3; i++) begin
        wait_core($urandom_range(30, 1));
        #(0.1 * core_period * $urandom_range(9, 0));
        send(random_frame(60, 120, 100));
        core_reset(min_reset_ns);
        wait_for_init();
        wait_ready();
        for (int j = 0; j < 12; j++) send(random_frame(60, 120, 100));
        drain();
        table_read(OP_KEY_READ, sessions[0].bucket, sessions[0].way);
        table_read(OP_CTX_READ, context_list[0], 0);
      end

      // in mid-traffic, with table commands going on
      forget_tables();
      install_set(8, 16);
      generator_mode = 7;
      out_mode = 1;
      out_ready_pct = 70;
      in_gap_pct = 10;
      for (int i = 0; i < 4; i++) begin
        wait_core($urandom_range(400, 100));
        #(0.1 * core_period * $urandom_range(9, 0));
        core_reset(min_reset_ns + 10.0 * core_period * $urandom_range(2, 0));
        wait_for_init();
        wait_ready();
        forget_tables();
        install_set(4, 8);
      end
      generator_mode = 0;
      out_mode = 0;
      drain();

      // with out_ready low and segments held
      dr7_hold_and_reset(0);

      // swept over the command transfer, one step each clk_core cycle or less
      measure_command();
      for (int step = 0; step * sweep_step_ns * core_period <= command_ns + 2.0 * ahb_period; step++) begin
        prepare_sweep();
        reset_during_command(sweep_op(step), sweep_step_ns * step * core_period, 0);
      end

      // falling just ahead of a clk_ahb edge of the command write
      for (int i = 0; i < 6; i++) begin
        prepare_sweep();
        reset_before_command_edge((i % 3 == 0 ? 0.05 : i % 3 == 1 ? 0.3 : 0.9) * core_period, i >= 3);
      end

      // again while the table initialization runs
      core_reset(min_reset_ns);
      wait_core(1000);
      core_reset(min_reset_ns);
      wait_for_init();
      wait_ready();
      install_set(2, 4);
      for (int i = 0; i < 20; i++) send(random_frame(60, 200, 80));
      drain();

      // falling at each cycle from 6 before to 3 after the edge that loads a credit return; the five marks after
      // the initialization must find exactly four credits
      for (int offset = -6; offset <= 3; offset++) begin
        settle();
        returns = credit_returns;
        start = in_firsts;
        send(down_frame(64));
        send(strip_frame(72));
        while (in_firsts < start + 2) @(negedge clk_core);
        mark = expect_q[expect_q.size() - 2].accept_cycle;
        if (expect_q[$].accept_cycle != mark + 1) fail("strip not taken right behind its mark");
        while (core_cycle < mark + RETURN_STAGE_EDGES + offset) @(negedge clk_core);
        #(0.2 * core_period);
        returns = credit_returns - returns;
        core_reset(min_reset_ns);
        in_queue.delete();
        in_active = 0;
        if (!credit_probe_on)
          credit_checks_skipped++;
        else if (returns != int'(offset >= 0))
          fail($sformatf("%0d credit returns before a core reset %0d cycles from the return's edge", returns, offset));
        wait_for_init();
        wait_ready();
        forget_tables();
        install_set(2, 4);
        five_marks($sformatf("after a core reset %0d cycles from a credit return", offset));
      end
      if (first_cycle_transfers == 0) fail("no segment was offered in the first cycle after an initialization");
    endtask

    static task automatic test_reset_ahb();
      bit [31:0] value;
      session_t s;
      ahb_txn list [$];
      int index;

      install_set(8, 16);

      // alone and idle, at the minimum length, with an access in the first cycle after it
      for (int k = 0; k < 4; k++) ahb_write(A_WDATA + 16'(4 * k), $urandom());
      ahb_write(A_WCHECK, $urandom());
      table_read(OP_CTX_READ, 1, 0);
      list.delete();
      list.push_back(make_write(A_COMMAND, command_word(OP_KEY_READ, 0, 3, 3)));
      list.push_back(make_write(A_COMMAND, command_word(OP_KEY_READ, 0, 3, 3)));
      ahb_batch(list);
      wait_idle();
      ahb_reset_first_access(2, 0);
      list.delete();
      for (int k = 0; k < 4; k++) list.push_back(make_read(A_WDATA + 16'(4 * k)));
      list.push_back(make_read(A_WCHECK));
      for (int k = 0; k < 4; k++) list.push_back(make_read(A_RDATA + 16'(4 * k)));
      list.push_back(make_read(A_RCHECK));
      ahb_batch(list);

      // in mid-traffic, killing transfers in flight
      generator_mode = 7;
      out_mode = 1;
      out_ready_pct = 80;
      for (int i = 0; i < 10; i++) begin
        list.delete();
        for (int k = 0; k < 6; k++) list.push_back(make_read(A_WDATA + 16'(4 * (k % 4))));
        foreach (list[j]) ahb_queue.push_back(list[j]);
        wait_ahb($urandom_range(4, 0));
        ahb_reset($urandom_range(5, 2));
        foreach (list[j]) while (!list[j].done) @(posedge clk_ahb);
        wait_core($urandom_range(200, 20));
      end
      generator_mode = 0;
      out_mode = 0;
      drain();

      // a pending command completes through the reset, at every cycle of its transfer; one that cannot have
      // ended before the reset must still deliver its read data
      for (int i = 0; i < 4; i++) measure_command();
      generator_mode = 6;
      measure_command();
      for (int step = 0; (step / 4) * ahb_period <= command_ns + ahb_period; step++) begin
        prepare_sweep();
        reset_during_command(sweep_op(step), ahb_period * (step / 4), 1);
      end
      generator_mode = 0;
      drain();

      // no word written anywhere else
      for (int i = 0; i < sessions.size(); i++) send(upstream_frame(sessions[i], 2, 64, 0));
      drain();
      for (int way = 0; way < 4; way++) table_read(OP_KEY_READ, 0, way);
      table_read(OP_CTX_READ, 0, 0);
      for (int i = 0; i < 8; i++) table_read(OP_KEY_READ, sessions[i].bucket, sessions[i].way);
      for (int i = 1; i <= 8; i++) table_read(OP_CTX_READ, i, 0);

      // back-to-back resets
      ahb_reset(2);
      ahb_reset(2);
      ahb_read(A_STATUS, value);
    endtask

    static task automatic random_start();
      random_phase = 1;
      rst_core_n = 1;
      ahb_hresetn = 1;
      for (int i = 0; i < 60; i++) begin
        @(negedge clk_core);
        in_valid = 1'($urandom());
        in_sop = 1'($urandom());
        in_eop = 1'($urandom());
        in_empty = 6'($urandom());
        in_data = {16{$urandom()}};
        in_dir = 1'($urandom());
        in_ctx = 11'($urandom());
        out_ready = 1'($urandom());
        if (i % 2 == 0) begin
          ahb_hsel = 1'($urandom());
          ahb_haddr = 16'($urandom_range(16'h44, 0));
          ahb_htrans = 2'($urandom());
          ahb_hwrite = 1'($urandom());
          ahb_hsize = $urandom_range(3, 0) == 0 ? 3'($urandom()) : 3'd2;
          ahb_hwdata = $urandom();
        end
      end
      // the AHB reset is asserted in step with clk_ahb, before the bench starts judging the slave
      in_valid = 0;
      @(negedge clk_ahb);
      ahb_htrans = 0;
      ahb_hresetn = 0;
      #(0.1 * core_period);
      random_phase = 0;
    endtask

    static task automatic test_reset_both();
      bit [31:0] value;

      // together at equal length in mid-traffic with commands going on, from the random start
      install_set(8, 16);
      generator_mode = 7;
      out_mode = 1;
      out_ready_pct = 60;
      for (int i = 0; i < 3; i++) begin
        changes_on = 1;
        change_gap_max = 20;
        fork
          change_loop();
        join_none
        wait_core($urandom_range(600, 200));
        ahb_reset_request = 8;
        wait (!ahb_hresetn);
        core_reset(min_reset_ns);
        changes_on = 0;
        while (!ahb_hresetn) @(posedge clk_ahb);
        ahb_read(A_STATUS, value);
        wait_for_init();
        wait_ready();
        while (change_busy) @(posedge clk_ahb);
        wait_idle();
        clear_sticky();
        forget_tables();
        install_set(4, 8);
      end
      generator_mode = 0;
      out_mode = 0;
      drain();

      // both at their minimum lengths, starting together
      for (int i = 0; i < 4; i++) begin
        prepare_sweep();
        wait_idle();
        ahb_queue.push_back(make_write(A_COMMAND, command_word(OP_CTX_READ, 0, 5, 0)));
        wait_ahb(i);
        ahb_reset_request = 2;
        wait (!ahb_hresetn);
        core_reset(min_reset_ns);
        wait_for_init();
        wait_ready();
        read_back_rdata();
        ahb_read(A_STATUS, value);
        clear_sticky();
      end

      // swept over the command transfer
      measure_command();
      for (int step = 0; step * ahb_period <= command_ns + ahb_period; step++) begin
        prepare_sweep();
        reset_during_command(sweep_op(step), ahb_period * step, 2);
      end

      // together at the minimum lengths with an access in the first cycle after each
      ahb_reset_first_access(8, 1);
      wait_for_init();
      wait_ready();
      ahb_reset_first_access(2, 1);
      wait_for_init();
      wait_ready();

      // one reset inside the other
      core_reset(min_reset_ns);
      wait_core(500);
      ahb_reset(3);
      ahb_read(A_STATUS, value);
      wait_for_init();
      wait_ready();
      ahb_reset_request = 12;
      while (ahb_hresetn) @(posedge clk_ahb);
      #(1.3 * core_period);
      core_reset(min_reset_ns);
      while (!ahb_hresetn) @(posedge clk_ahb);
      wait_for_init();
      wait_ready();

      dr7_hold_and_reset(1);
    endtask

    // RANDOM MIX
    static task automatic test_random();
      int kind;
      install_set(16, 32);
      generator_mode = 7;
      in_gap_pct = 10;
      in_hole_pct = 5;
      in_drop_pct = 30;
      for (int phase = 0; phase < 5; phase++) begin
        out_mode = phase % 2 == 0 ? 1 : 3;
        out_ready_pct = $urandom_range(90, 30);
        changes_on = 1;
        change_gap_max = 150;
        fork
          change_loop();
        join_none
        wait_core(2000);
        changes_on = 0;
        while (change_busy) @(posedge clk_ahb);
        kind = $urandom_range(2, 0);
        if (phase == 4) kind = 3;
        $display("%0.3f ns: phase %0d with out_mode %0d done, %s", $realtime, phase, out_mode,
                 kind == 0 ? "core reset" : kind == 1 ? "AHB reset" : kind == 2 ? "both resets" : "no reset");
        if (kind == 0) core_reset(min_reset_ns + core_period * $urandom_range(20, 0));
        if (kind == 1) ahb_reset($urandom_range(6, 2));
        if (kind == 2) begin
          ahb_reset_request = 8;
          wait (!ahb_hresetn);
          core_reset(min_reset_ns);
        end
        if (kind == 0 || kind == 2) begin
          wait_for_init();
          wait_ready();
          forget_tables();
          install_set(8, 16);
        end
        wait_idle();
        clear_sticky();
      end
      generator_mode = 0;
      out_mode = 0;
      drain();
    endtask

    // HOLES AND SPILL CREDITS
    // out_ready high, no command pending, no frame in flight and the output queue empty.
    static task automatic settle();
      out_mode = 0;
      in_gap_pct = 0;
      in_hole_pct = 0;
      in_drop_pct = 0;
      wait_idle();
      drain();
      wait_core(40);
    endtask

    // Offers the frames from the next edge on, with gaps[i] idle cycles after frame i and out_ready low at the
    // given edges counted from the first offer, and logs what the ingress takes.
    static task automatic logged_burst(frame_in frames[$], int gaps[$], int out_low[$] = '{});
      accept_edge.delete();
      accept_frame.delete();
      accept_last.delete();
      accept_strip.delete();
      advance_low_at.delete();
      ready_at_edge.delete();
      ready_low_edge.delete();
      foreach (frames[i]) if (i < gaps.size() && gaps[i] > 0) gap_after[frames[i].id] = gaps[i];
      @(posedge clk_core);
      out_low_at.delete();
      foreach (out_low[i]) out_low_at[core_cycle + 1 + out_low[i]] = 1;
      out_mode = out_low.size() > 0 ? 4 : 0;
      window_latency = 0;
      admission_log_on = 1;
      foreach (frames[i]) send(frames[i]);
      while (in_queue.size() > 0 || in_active) @(negedge clk_core);
      wait_core(3);
      admission_log_on = 0;
      drain();
      out_mode = 0;
    endtask

    // Every edge from the first segment to two past the last must find in_ready high, except the edge right after
    // the last segment of a marked frame that found the spill credits taken. A credit comes back 12 cycles after its
    // mark when the next segment taken, right behind it, is a strip, and is otherwise held for the rest of the burst.
    // That holds only until the crossbar's report, unless every report comes with an extra queue entry, as on
    // back-to-back 64-byte downstream frames (queue_full).
    static function automatic void check_holes(string name, bit queue_full = 0);
      int returned_at [$];    // edge from which a returned credit can be taken again
      int held_from [$];      // acceptance edge of each credited mark that waits for the crossbar
      int busy;
      int first;
      int last;
      bit expect_low [int];
      string pattern;
      string expected;
      if (accept_edge.size() == 0) begin
        fail($sformatf("%s: no segment taken", name));
        return;
      end
      first = accept_edge[0];
      last = accept_edge[$];
      foreach (accept_edge[i])
        if (accept_last[i] && spill_marked(accept_frame[i])) begin
          if (!queue_full && held_from.size() > 0 && accept_edge[i] >= held_from[0] + CROSSBAR_HOLD_CYCLES) begin
            fail($sformatf("%s: the burst outlasts a credit held until the crossbar", name));
            return;
          end
          busy = held_from.size();
          foreach (returned_at[k]) if (returned_at[k] > accept_edge[i]) busy++;
          if (busy >= SPILL_CREDITS) expect_low[accept_edge[i] + 1] = 1;
          else if (i + 1 < accept_edge.size() && accept_edge[i + 1] == accept_edge[i] + 1
                   && accept_strip[i + 1] == STRIP_YES)
            returned_at.push_back(accept_edge[i] + CREDIT_HOLD_CYCLES);
          else held_from.push_back(accept_edge[i]);
        end
      pattern = "";
      for (int e = first; e <= last + 2; e++)
        pattern = {pattern, !ready_at_edge.exists(e) ? "?" : ready_at_edge[e] ? "1" : "0"};
      for (int e = first + 1; e <= last + 2; e++)
        if (!ready_at_edge.exists(e) || ready_at_edge[e] == expect_low.exists(e)) begin
          if (expect_low.exists(e)) expected = "low, for the hole after a marked frame that found the credits taken";
          else expected = "high";
          fail($sformatf("%s: in_ready not %s at edge %0d after the first segment (in_ready from the first edge on: %s)",
                         name, expected, e - first, pattern));
          return;
        end
    endfunction

    // A downstream frame on a forwarding context, so that it grows.
    static function automatic frame_in down_frame(int length);
      int index;
      do index = context_list[$urandom_range(context_list.size() - 1, 0)];
      while (!contexts[index].action[0]);
      return downstream_frame(11'(index), 0, length, 0);
    endfunction

    static function automatic frame_in up_frame(int length);
      return upstream_frame(sessions[$urandom_range(sessions.size() - 1, 0)], 0, length, 0);
    endfunction

    // An upstream frame of a session whose context forwards, so that it is stripped.
    static function automatic frame_in strip_frame(int length);
      session_t s;
      do s = sessions[$urandom_range(sessions.size() - 1, 0)];
      while (!contexts[s.ctx].action[0]);
      return upstream_frame(s, 0, length, 0);
    endfunction

    // Pairs of a 64-byte downstream frame and a 72-byte upstream frame behind it.
    static function automatic void add_pairs(ref frame_in frames[$], input int pairs);
      for (int i = 0; i < pairs; i++) begin
        frames.push_back(down_frame(64));
        frames.push_back(strip_frame(72));
      end
    endfunction

    // Five 64-byte downstream frames from an empty pipeline: the fifth, and no other, finds the credits taken.
    static task automatic five_marks(string name);
      frame_in frames [$];
      int gaps [$];
      settle();
      for (int i = 0; i < 5; i++) frames.push_back(down_frame(64));
      logged_burst(frames, gaps);
      check_holes($sformatf("five marks %s", name));
    endtask

    // in_ready may fall only right after the last segment of a marked frame or while a stall by out_ready reaches
    // the ingress, which the latency limit allows 20 cycles. Frames that the latency limit covers must also keep
    // to the budget of 16 cycles plus 4 behind spill segments.
    static function automatic void check_recovery(string name);
      bit after_marked [int];
      int low_index;
      int last_low;
      foreach (accept_edge[i])
        if (accept_last[i] && spill_marked(accept_frame[i])) after_marked[accept_edge[i] + 1] = 1;
      low_index = 0;
      last_low = -LATENCY_LIMIT - 1;
      for (int e = accept_edge[0] + 1; e <= accept_edge[$] + 2; e++) begin
        while (low_index < ready_low_edge.size() && ready_low_edge[low_index] <= e) begin
          last_low = ready_low_edge[low_index];
          low_index++;
        end
        if (!ready_at_edge.exists(e)) begin
          fail($sformatf("%s: in_ready unknown at edge %0d after the first segment", name, e - accept_edge[0]));
          return;
        end
        if (!ready_at_edge[e] && !after_marked.exists(e) && e - last_low > LATENCY_LIMIT) begin
          fail($sformatf("%s: in_ready low at edge %0d after the first segment, %0d cycles after out_ready was last low, with no hole or command due",
                         name, e - accept_edge[0], e - last_low));
          return;
        end
      end
      if (window_latency > PIPELINE_CYCLES + SPILL_CREDITS)
        fail($sformatf("%s: a first segment left %0d cycles after acceptance with out_ready high from 20 cycles before, over %0d",
                       name, window_latency, PIPELINE_CYCLES + SPILL_CREDITS));
    endfunction

    static task automatic test_holes();
      frame_in frames [$];
      int gaps [$];
      int low [$];
      int mark;
      int marks;
      int stall_start;
      bit stall_covered [int];
      string pattern;

      install_set(8, 16);

      // short bursts from an empty pipeline; credits come back only from strips right behind their marks
      for (int kind = 0; kind < 10; kind++) begin
        settle();
        gaps.delete();
        case (kind)
          0: begin
            frames = '{down_frame(64), down_frame(64), down_frame(64), down_frame(64), down_frame(64), down_frame(64)};
            gaps = '{0, 1};
          end
          1: frames = '{down_frame(64), down_frame(64), up_frame(64), down_frame(64), down_frame(64)};
          2: frames = '{down_frame(49), down_frame(48), down_frame(113), up_frame(72), up_frame(73), down_frame(64)};
          3: frames = '{down_frame(64), down_frame(64), up_frame(137), up_frame(73), down_frame(64)};
          4: begin
            frames = '{up_frame(73), up_frame(200), down_frame(64), up_frame(137), down_frame(64)};
            gaps = '{1};
          end
          5: begin
            frames.delete();
            add_pairs(frames, 8);
            frames.push_back(down_frame(64));
          end
          6: begin
            frames.delete();
            add_pairs(frames, 3);
            repeat (5) frames.push_back(down_frame(64));
          end
          7: begin
            frames.delete();
            add_pairs(frames, 4);
            repeat (3) frames.push_back(down_frame(64));
            gaps = '{1};
          end
          8: begin
            frames = '{down_frame(64), upstream_frame(unknown_session(), 0, 72, 0)};
            add_pairs(frames, 3);
            repeat (3) frames.push_back(down_frame(64));
          end
          default: begin
            frames = '{down_frame(64), strip_frame(64)};
            add_pairs(frames, 3);
            repeat (3) frames.push_back(down_frame(64));
          end
        endcase
        logged_burst(frames, gaps);
        check_holes($sformatf("burst %0d", kind));
      end

      // back-to-back 64-byte downstream frames: a hole after each once the credits are spent
      settle();
      frames.delete();
      gaps.delete();
      for (int i = 0; i < 40; i++) frames.push_back(down_frame(64));
      logged_burst(frames, gaps);
      check_holes("back-to-back 64-byte downstream frames", 1);

      // one low out_ready cycle at either phase of the frame pattern, then a pause of two or three cycles of the
      // source after one of the 16 frames that follow
      for (int phase = 0; phase < 2; phase++)
        for (int pause = 0; pause < 32; pause++) begin
          settle();
          frames.delete();
          gaps.delete();
          for (int i = 0; i < 60; i++) begin
            frames.push_back(down_frame(64));
            gaps.push_back(0);
          end
          gaps[14 + pause / 2] = 2 + pause % 2;
          logged_burst(frames, gaps, '{28 + phase});
          check_recovery($sformatf("out_ready pulse at phase %0d, source pause of %0d cycles after frame %0d",
                                   phase, gaps[14 + pause / 2], 15 + pause / 2));
        end

      // stalls that begin right after key and context reads
      for (int length = 4; length <= 8; length += 2)
        for (int offset = 0; offset < 12; offset++) begin
          settle();
          frames.delete();
          gaps.delete();
          low.delete();
          for (int i = 0; i < 16; i++) frames.push_back(i % 4 == 3 ? down_frame(64) : up_frame(64 + 8 * (i % 3)));
          for (int e = 0; e < length; e++) low.push_back(12 + offset + e);
          logged_burst(frames, gaps, low);
          check_recovery($sformatf("out_ready low for %0d cycles from edge %0d", length, 12 + offset));
        end

      // alternating frames stalled around the sixth mark and its strip, then five marks on their own; the queue
      // fills from the port register on, so that advance falls some 5 cycles after out_ready
      for (int length = 1; length <= 12; length++)
        for (int offset = 0; offset <= 14; offset++) begin
          settle();
          frames.delete();
          gaps.delete();
          low.delete();
          add_pairs(frames, 10);
          for (int e = 0; e < length; e++) low.push_back(15 + offset + e);
          logged_burst(frames, gaps, low);
          mark = -1;
          marks = 0;
          foreach (accept_edge[i])
            if (accept_last[i] && spill_marked(accept_frame[i])) begin
              marks++;
              if (marks == 6) mark = accept_edge[i];
            end
          stall_start = -1;
          for (int e = mark + 1; e <= mark + 30 && stall_start < 0; e++)
            if (advance_low_at.exists(e) && !advance_low_at.exists(e - 1)) stall_start = e - mark;
          if (stall_start >= 0) stall_covered[stall_start] = 1;
          check_recovery($sformatf("alternating frames with out_ready low for %0d cycles from edge %0d", length,
                                   15 + offset));
          five_marks($sformatf("after out_ready low for %0d cycles from edge %0d of alternating frames", length,
                               15 + offset));
        end
      pattern = "";
      foreach (stall_covered[e]) pattern = {pattern, $sformatf(" %0d", e)};
      $display("stalls of alternating frames began at these edges after the mark:%s", pattern);
      // The mark enters the capture stage 9 edges after its acceptance and its strip leaves the correct stage at 12.
      if (!credit_probe_on)
        credit_checks_skipped++;
      else
        for (int e = 9; e <= 12; e++)
          if (!stall_covered.exists(e)) fail($sformatf("no stall began %0d edges after an alternating mark", e));
    endtask

    static task automatic finish_run();
      generator_mode = 0;
      changes_on = 0;
      out_mode = 0;
      drain();
      $display("frames checked %0d (%0d rewritten), segments in %0d out %0d, largest first-segment latency %0d",
               frames_checked, frames_rewritten, in_transfers, out_transfers, max_latency);
      if (max_latency_after_stall > 0)
        $display("largest first-segment latency with out_ready high from acceptance on, low in the %0d cycles before: %0d",
                 LATENCY_LIMIT, max_latency_after_stall);
      $display("AHB transfers %0d (%0d ERROR), commands accepted %0d, refused %0d, aborted %0d, core resets %0d",
               ahb_transfers, ahb_errors_seen, commands_accepted, commands_refused, commands_aborted, core_resets);
      $display("reasons 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", reason_count[0], reason_count[1], reason_count[2],
               reason_count[3], reason_count[4], reason_count[5], reason_count[6], reason_count[7]);
      if (credit_probe_on)
        $display("strips right behind marks %0d, credit returns %0d, dropped reports %0d", strips_behind_marks,
                 credit_returns, reports_dropped);
      else
        $display("credit checks skipped: %0d edges, %0d test checks", credit_edges_skipped, credit_checks_skipped);
      $display("strips one slot behind a mark %0d", strips_after_one_hole);
      if (frames_checked == 0) fail("no frame checked");
      $display("FIGURE cycles %0d", core_cycle);
      run_over = 1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  // TABLE ACCESS AND TRAFFIC PROCESSES
  initial begin : server
    request r;
    forever begin
      while (requests.size() == 0) @(posedge clk_ahb);
      r = requests.pop_front();
      case (r.kind)
        REQUEST_WRITE: bench::bus_write(r.addr, r.value, r.size);
        REQUEST_READ: bench::bus_read(r.addr, r.value, r.size);
        REQUEST_ISSUE: bench::bus_issue(r.op, r.raw, r.index, r.way, r.data, r.check, r.accepted);
        REQUEST_COMMAND: bench::bus_run_command(r.op, r.raw, r.index, r.way, r.data, r.check);
        REQUEST_TABLE_READ: bench::bus_table_read(r.op, r.index, r.way);
        REQUEST_WAIT_IDLE: bench::bus_wait_idle();
        REQUEST_WAIT_READY: bench::bus_wait_ready();
        default: bench::bus_bulk_keys();
      endcase
      r.done = 1;
    end
  end

  always @(negedge clk_core)
    if (generator_mode != 0 && !run_over)
      while (in_queue.size() < generator_depth) in_queue.push_back(bench::generated_frame());

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period)) begin
      ahb_period = 2.5 * core_period;
      ahb_phase = 0.3 * core_period;
    end
    // Fabric clock alone, after the core clock, for a core faster than 2.5 times it
    void'($value$plusargs("ahb_period_ns=%f", ahb_period));
    min_reset_ns = 16.0 * core_period > 8.0 * ahb_period ? 16.0 * core_period : 8.0 * ahb_period;
    void'($urandom(seed));
    foreach (reason_count[i]) reason_count[i] = 0;
    rdata_cand.push_back('0);
    model.clear();
    before_reset.clear();
    bench::forget_tables();
    for (int i = 0; i < CONTEXTS; i++) contexts[i] = '0;
    watchdog_ns = 400_000.0 * core_period;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_ahb %0.3f ns", test_name, seed, core_period, ahb_period);

    fork
      forever #(core_period / 2.0) clk_core = !clk_core;
      begin
        #(ahb_phase);
        forever #(ahb_period / 2.0) clk_ahb = !clk_ahb;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name == "reset_both") bench::random_start();
    bench::start_up();
    case (test_name)
      "model": bench::test_model();
      "workload": bench::test_workload();
      "alternating": bench::test_alternating();
      "stalls": bench::test_stalls();
      "exceptions": bench::test_exceptions();
      "tables": bench::test_tables();
      "ecc": bench::test_ecc();
      "ahb": bench::test_ahb();
      "reset_core": bench::test_reset_core();
      "reset_ahb": bench::test_reset_ahb();
      "reset_both": bench::test_reset_both();
      "random": bench::test_random();
      "holes": bench::test_holes();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule

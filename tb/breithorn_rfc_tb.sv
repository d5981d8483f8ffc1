// Self-checking testbench of breithorn_rfc
module breithorn_rfc_tb;
  import rfc_model::*;

  localparam int CHAINS = 24;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic issue_valid;
  logic [15:0] issue_ready;
  logic [3:0] issue_warp;
  logic [1:0] issue_type;
  logic [4:0] issue_src_a;
  logic [4:0] issue_src_b;
  logic [4:0] issue_dst;
  logic issue_rd_a;
  logic issue_rd_b;
  logic issue_wr;
  logic ld_stall_valid;
  logic [3:0] ld_stall_warp;
  logic ld_wake_valid;
  logic [3:0] ld_wake_warp;
  logic ld_drained;
  logic opnd_valid;
  logic [3:0] opnd_warp;
  logic [1:0] opnd_type;
  logic [4:0] opnd_dst;
  logic opnd_wr;
  logic [255:0] opnd_a;
  logic [255:0] opnd_b;
  logic wb_valid;
  logic [3:0] wb_warp;
  logic [4:0] wb_reg;
  logic [7:0] wb_mask;
  logic [255:0] wb_data;
  logic csr_req;
  logic csr_we;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_req_next;
  logic csr_we_next;
  logic [7:0] csr_addr_next;
  logic [31:0] csr_wdata_next;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  breithorn_rfc dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_warp(issue_warp),
    .issue_type(issue_type),
    .issue_src_a(issue_src_a),
    .issue_src_b(issue_src_b),
    .issue_dst(issue_dst),
    .issue_rd_a(issue_rd_a),
    .issue_rd_b(issue_rd_b),
    .issue_wr(issue_wr),
    .ld_stall_valid(ld_stall_valid),
    .ld_stall_warp(ld_stall_warp),
    .ld_wake_valid(ld_wake_valid),
    .ld_wake_warp(ld_wake_warp),
    .ld_drained(ld_drained),
    .opnd_valid(opnd_valid),
    .opnd_warp(opnd_warp),
    .opnd_type(opnd_type),
    .opnd_dst(opnd_dst),
    .opnd_wr(opnd_wr),
    .opnd_a(opnd_a),
    .opnd_b(opnd_b),
    .wb_valid(wb_valid),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_mask(wb_mask),
    .wb_data(wb_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Events that the lanes and the load unit send
  localparam int EVENT_WB = 0;
  localparam int EVENT_STALL = 1;
  localparam int EVENT_WAKE = 2;

  class bench_event;
    int kind;
    int warp;
    int number;
    logic [7:0] mask;
    word_t data;
    longint due;
    bit exact;
    bit old;
    rfc_op op;

    function new(int kind, int warp, longint due);
      this.kind = kind;
      this.warp = warp;
      this.due = due;
      number = 0;
      mask = 8'hFF;
      data = '0;
      exact = 0;
      old = 0;
      op = null;
    endfunction
  endclass

  // Bench state
  rfc_slice model;
  rfc_random rng;
  string test_name;
  int seed;
  real core_period_ns;
  real cfg_period_ns;
  int errors;
  bit finished;

  longint cycle;
  int high_edges;
  int low_edges;
  bit reset_seen;
  int cfg_high_edges;
  int cfg_low_edges;
  bit cfg_reset_seen;

  rfc_op to_issue[WARPS][$];
  rfc_op offered;
  logic [15:0] ready_seen;
  int issue_pointer;
  bit issue_random;
  int offer_percent;
  int fake_offer_percent;
  bit noise;
  bit lanes_kept;
  int next_id;
  int default_wb_delay;
  bit trace;

  bench_event wb_queue[$];
  bench_event stall_queue[$];
  bench_event wake_queue[$];
  bench_event wb_sent;
  bench_event stall_sent;
  bench_event wake_sent;

  // results that the lanes hold back so that an idle warp keeps its slot
  rfc_op parked[WARPS];
  logic [15:0] parked_mask;

  longint opnd_count;
  longint opnd_cycles[$];

  // one register access at a time; STATUS is read at every change while status_watch is set
  bit csr_busy;
  bit status_watch;
  int status_reads;

  event core_tick;
  event cfg_tick;

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns, test %s)", text, cycle, $realtime, test_name);
    if (errors >= 12)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0 && model.busy())
      fail("operations still due at the end of the run");
    $display("%0d operations out over %0d cycles, STATUS read at %0d changes", opnd_count, cycle, status_reads);
    report_demotion_waits();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // The longest waits of a demotion, from the stall and from the cycle in which it is due, and the
  // engine's longest busy time after one decision
  function automatic void report_demotion_waits();
    rfc_control::engine_busy_t busy = model.control.longest_busy;
    report_demotion_wait("demotion_after_stall", "after its stall", model.control.longest_stalled);
    report_demotion_wait("demotion_wait", "once due", model.control.longest_due);
    if (busy.cycles < 0)
      return;
    $display("FIGURE engine_busy_cycles %0d", busy.cycles);
    $display("longest engine busy time: %0d cycles after the decision in cycle %0d in slot %0d, %0d with a fill held off the write port",
             busy.cycles, busy.from, busy.slot, busy.port_waits);
  endfunction

  function automatic void report_demotion_wait(string name, string what, rfc_control::demotion_wait_t longest);
    string ending;
    if (longest.wait_cycles < 0) begin
      $display("no demotion waited %0s in this run", what);
      return;
    end
    ending = "demoted";
    if (longest.reset)
      ending = "ended by a core reset";
    else if (longest.cancelled)
      ending = "cancelled by its wake";
    $display("FIGURE %0s %0d", name, longest.wait_cycles);
    $display("longest wait %0s: warp %0d in slot %0d from cycle %0d, %0s after %0d cycles, %0d other decisions meanwhile, %0d with a fill held off the write port",
             what, longest.warp, longest.slot, longest.from, ending, longest.wait_cycles, longest.served,
             longest.port_waits);
  endfunction

  // Scan stays off in every run
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // Clocks

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
      cfg_period_ns = 10.0;
  end

  initial begin
    realtime high;
    realtime low;
    #0.001;
    forever begin
      high = $floor(core_period_ns * 500.0) / 1000.0;
      low = core_period_ns - high;
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The register port's clock starts part-way into a core cycle, so the two drift against each other.
  initial begin
    realtime half;
    #0.37;
    half = cfg_period_ns / 2.0;
    forever begin
      #(half) cfg_clk = 1'b1;
      #(half) cfg_clk = 1'b0;
    end
  end

  // Core domain: edges and resets

  always @(posedge core_clk) begin
    if (model != null)
      model.control.core_edge(core_rst_n, issue_valid, int'(issue_warp),
                              {issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr},
                              ld_stall_valid, int'(ld_stall_warp), ld_wake_valid, int'(ld_wake_warp), ld_drained,
                              wb_valid, int'(wb_warp), int'(wb_reg), wb_mask, $realtime);
    if (model != null)
      while (model.control.problems.size() != 0)
        fail(model.control.problems.pop_front());
    commit(core_rst_n && high_edges >= 2);
    if (core_rst_n && high_edges >= 1 && model != null)
      model.drained(ld_drained, cycle);
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
      reset_seen |= low_edges >= 2;
    end else if (high_edges < 1000000) begin
      high_edges++;
    end
    cycle++;
  end

  always @(negedge core_rst_n) begin
    low_edges = 0;
    model.control.core_reset_asserted();
    model.reset_core(cycle);
    foreach (to_issue[w])
      to_issue[w].delete();
    if (lanes_kept) begin
      keep_old_events();
    end else begin
      wb_queue.delete();
      stall_queue.delete();
      wake_queue.delete();
    end
    offered = null;
    wb_sent = null;
    stall_sent = null;
    wake_sent = null;
    parked_mask = '0;
  end

  // Lanes and a load unit that are not reset with the slice keep every event of an operation taken
  // before the reset, and list at once the wakes that such a far load still owes.
  function automatic void keep_old_events();
    rfc_op owing[$];
    bench_event item;
    longint due;
    if (wb_sent != null)
      wb_queue.push_front(wb_sent);
    if (stall_sent != null)
      stall_queue.push_front(stall_sent);
    if (wake_sent != null)
      wake_queue.push_front(wake_sent);
    foreach (wb_queue[i]) begin
      wb_queue[i].old = 1;
      if (wb_queue[i].op != null && wb_queue[i].op.far && !(wb_queue[i].op inside {owing}))
        owing.push_back(wb_queue[i].op);
    end
    foreach (stall_queue[i]) begin
      stall_queue[i].old = 1;
      if (stall_queue[i].op != null && !(stall_queue[i].op inside {owing}))
        owing.push_back(stall_queue[i].op);
    end
    foreach (wake_queue[i])
      wake_queue[i].old = 1;
    foreach (owing[k]) begin
      due = cycle;
      foreach (wb_queue[i])
        if (wb_queue[i].op == owing[k] && wb_queue[i].due > due)
          due = wb_queue[i].due;
      foreach (stall_queue[i])
        if (stall_queue[i].op == owing[k] && stall_queue[i].due > due)
          due = stall_queue[i].due;
      item = new(EVENT_WAKE, owing[k].warp, due + owing[k].wake_delay);
      item.old = 1;
      wake_queue.push_back(item);
    end
  endfunction

  function automatic bit old_events_left();
    foreach (wb_queue[i])
      if (wb_queue[i].old)
        return 1;
    foreach (stall_queue[i])
      if (stall_queue[i].old)
        return 1;
    foreach (wake_queue[i])
      if (wake_queue[i].old)
        return 1;
    return 0;
  endfunction

  function automatic bit core_in_reset();
    return (!core_rst_n && low_edges >= 2) || (core_rst_n && reset_seen && high_edges < 3);
  endfunction

  function automatic bit core_running();
    return core_rst_n && reset_seen && high_edges >= 3;
  endfunction

  // Core domain: sample, check and drive once a cycle

  always @(negedge core_clk) begin
    core_cycle();
    ->core_tick;
  end

  function automatic void core_cycle();
    rfc_op op;
    string problem;
    if (finished)
      return;
    ready_seen = issue_ready;
    if (reset_seen) begin
      if ($isunknown(issue_ready) || $isunknown(opnd_valid))
        fail($sformatf("unknown control output: issue_ready %b opnd_valid %b", issue_ready, opnd_valid));
      if (scan_out !== '0)
        fail($sformatf("scan_out is %b outside scan", scan_out));
      control_outputs();
    end
    if (core_in_reset()) begin
      if (issue_ready !== '0)
        fail($sformatf("issue_ready is %h in reset", issue_ready));
      if (opnd_valid !== 1'b0)
        fail("opnd_valid high in reset");
    end else if (core_running()) begin
      if (model.ready_due(cycle)) begin
        for (int w = 0; w < WARPS; w++)
          if (model.outstanding(w) == 0 && issue_ready[w] !== 1'b1)
            fail($sformatf("issue_ready[%0d] is low with an empty buffer", w));
      end else if (issue_ready !== '0) begin
        fail($sformatf("issue_ready is %h before ld_drained was seen high", issue_ready));
      end
      if (opnd_valid === 1'b1) begin
        if ($isunknown({opnd_warp, opnd_type, opnd_dst, opnd_wr}))
          fail("unknown operation fields with opnd_valid");
        problem = model.operand(opnd_warp, opnd_type, opnd_dst, opnd_wr, opnd_a, opnd_b, cycle, op);
        if (problem != "")
          fail(problem);
        opnd_count++;
        opnd_cycles.push_back(cycle);
        if (op != null)
          lanes(op);
        if (trace && op != null)
          note($sformatf("out: %s", op.text()));
      end
    end
    drive_issue();
    drive_events();
  endfunction

  // Issue and operand ports against the control state of the model, in every cycle
  function automatic void control_outputs();
    rfc_control::control_model control = model.control;
    if (issue_ready !== control.ready_q)
      fail($sformatf("issue_ready is %h, the model gives %h", issue_ready, control.ready_q));
    if (opnd_valid !== control.opnd_valid)
      fail($sformatf("opnd_valid is %b, the model gives %b", opnd_valid, control.opnd_valid));
    else if (opnd_valid === 1'b1 && (opnd_warp !== 4'(control.opnd_warp) || opnd_type !== control.opnd_kind
                                     || opnd_dst !== 5'(control.opnd_dst) || opnd_wr !== control.opnd_wr))
      fail($sformatf("operand of warp %0d type %0d dst r%0d wr %0d, the model gives warp %0d type %0d dst r%0d wr %0d",
                     opnd_warp, opnd_type, opnd_dst, opnd_wr, control.opnd_warp, control.opnd_kind, control.opnd_dst,
                     control.opnd_wr));
  endfunction

  // Lanes and load unit: what follows an operand pair
  function automatic void lanes(rfc_op op);
    bench_event item;
    if (!op.wr || op.manual)
      return;
    item = new(EVENT_WB, op.warp, cycle + op.wb_delay);
    item.number = op.dst;
    item.mask = op.mask;
    item.op = op;
    wb_queue.push_back(item);
    if (op.far) begin
      item = new(EVENT_STALL, op.warp, cycle + op.stall_delay);
      item.op = op;
      stall_queue.push_back(item);
    end
  endfunction

  function automatic void drive_issue();
    int candidates[$];
    int warp;
    rfc_op op;
    offered = null;
    for (int k = 0; k < WARPS; k++) begin
      warp = (issue_pointer + k) % WARPS;
      if (to_issue[warp].size() != 0 && issue_ready[warp] === 1'b1)
        candidates.push_back(warp);
    end
    if (candidates.size() != 0 && (offer_percent >= 100 || rng.chance(offer_percent))) begin
      warp = issue_random ? candidates[rng.below(candidates.size())] : candidates[0];
      offered = to_issue[warp][0];
      issue_pointer = (warp + 1) % WARPS;
    end
    if (offered != null) begin
      op = offered;
      issue_valid = 1'b1;
      issue_warp = op.warp[3:0];
      issue_type = op.kind;
      issue_src_a = op.src_a[4:0];
      issue_src_b = op.src_b[4:0];
      issue_dst = op.dst[4:0];
      issue_rd_a = op.rd_a;
      issue_rd_b = op.rd_b;
      issue_wr = op.wr;
    end else if (fake_offer_percent > 0 && rng.chance(fake_offer_percent) && ~issue_ready != '0) begin
      // an offer to a warp whose buffer is full must not be taken
      do
        warp = rng.below(WARPS);
      while (issue_ready[warp] === 1'b1);
      issue_valid = 1'b1;
      issue_warp = warp[3:0];
      {issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr} = 20'(rng.next());
    end else begin
      issue_valid = 1'b0;
      if (noise)
        {issue_warp, issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr} = 24'(rng.next());
    end
  endfunction

  // Exact events go first, then the oldest that is due
  function automatic bench_event pick(ref bench_event queue[$]);
    int best = -1;
    bench_event item;
    foreach (queue[i]) begin
      if (queue[i].due > cycle)
        continue;
      if (best < 0)
        best = i;
      else if (queue[i].exact != queue[best].exact)
        best = queue[i].exact ? i : best;
      else if (queue[i].due < queue[best].due)
        best = i;
    end
    if (best < 0)
      return null;
    item = queue[best];
    queue.delete(best);
    if (item.exact && item.due != cycle)
      fail($sformatf("event of kind %0d for warp %0d due in cycle %0d went out late", item.kind, item.warp, item.due));
    foreach (queue[i])
      if (queue[i].exact && queue[i].due == cycle)
        fail($sformatf("two exact events of kind %0d in one cycle", item.kind));
    return item;
  endfunction

  function automatic void drive_events();
    wb_sent = pick(wb_queue);
    if (wb_sent != null) begin
      if (wb_sent.op != null)
        wb_sent.data = wb_sent.op.preset ? wb_sent.op.data : rng.word();
      wb_valid = 1'b1;
      wb_warp = wb_sent.warp[3:0];
      wb_reg = wb_sent.number[4:0];
      wb_mask = wb_sent.mask;
      wb_data = wb_sent.data;
    end else begin
      wb_valid = 1'b0;
      if (noise) begin
        {wb_warp, wb_reg, wb_mask} = 17'(rng.next());
        wb_data = rng.word();
      end
    end
    stall_sent = pick(stall_queue);
    ld_stall_valid = stall_sent != null;
    if (stall_sent != null)
      ld_stall_warp = stall_sent.warp[3:0];
    else if (noise)
      ld_stall_warp = 4'(rng.next());
    wake_sent = pick(wake_queue);
    ld_wake_valid = wake_sent != null;
    if (wake_sent != null)
      ld_wake_warp = wake_sent.warp[3:0];
    else if (noise)
      ld_wake_warp = 4'(rng.next());
    // An old event may go out in the cycle that ld_drained rises, unless the slice is still in
    // reset at the edge that ends it, because the event then goes out again.
    ld_drained = !old_events_left();
    if (!(core_rst_n && high_edges >= 2))
      if (wb_sent != null && wb_sent.old || stall_sent != null && stall_sent.old || wake_sent != null && wake_sent.old)
        ld_drained = 1'b0;
  endfunction

  // What the slice took at the rising edge that ends the cycle
  function automatic void commit(bit taking);
    if (finished || model == null)
      return;
    if (!taking) begin
      if (offered != null || wb_sent != null || stall_sent != null || wake_sent != null)
        requeue();
      return;
    end
    if (offered != null) begin
      if (ready_seen[offered.warp] === 1'b1) begin
        void'(to_issue[offered.warp].pop_front());
        model.take(offered, cycle);
      end
    end
    // Old events go out while ld_drained is low, and the slice ignores them.
    if (!model.open) begin
      if (wb_sent != null && !wb_sent.old || stall_sent != null && !stall_sent.old
          || wake_sent != null && !wake_sent.old)
        fail("a new event went out before the slice saw ld_drained high");
      wb_sent = null;
      stall_sent = null;
      wake_sent = null;
    end else if (wb_sent != null && wb_sent.old || stall_sent != null && stall_sent.old
                 || wake_sent != null && wake_sent.old) begin
      fail("an event from before the core reset went out after ld_drained was high");
    end
    if (wb_sent != null) begin
      void'(model.writeback(wb_sent.warp, wb_sent.number, wb_sent.mask, wb_sent.data, cycle));
      if (wb_sent.op != null)
        if (wb_sent.op.far)
          schedule_wake(wb_sent.op);
    end
    if (stall_sent != null) begin
      if (stall_sent.op != null) begin
        stall_sent.op.stalled = cycle;
        schedule_wake(stall_sent.op);
      end
    end
    model.load_events(stall_sent != null, stall_sent != null ? stall_sent.warp : 0, wake_sent != null,
                      wake_sent != null ? wake_sent.warp : 0, cycle);
    if (trace) begin
      if (wb_sent != null)
        note($sformatf("writeback warp %0d r%0d mask %h", wb_sent.warp, wb_sent.number, wb_sent.mask));
      if (stall_sent != null)
        note($sformatf("stall warp %0d", stall_sent.warp));
      if (wake_sent != null)
        note($sformatf("wake warp %0d", wake_sent.warp));
    end
    offered = null;
    wb_sent = null;
    stall_sent = null;
    wake_sent = null;
  endfunction

  // Events driven while the core ignored them go out again, except those that a test placed on purpose.
  function automatic void requeue();
    if (wb_sent != null)
      if (!wb_sent.exact)
        wb_queue.push_front(wb_sent);
    if (stall_sent != null)
      if (!stall_sent.exact)
        stall_queue.push_front(stall_sent);
    if (wake_sent != null)
      if (!wake_sent.exact)
        wake_queue.push_front(wake_sent);
    offered = null;
    wb_sent = null;
    stall_sent = null;
    wake_sent = null;
  endfunction

  function automatic void schedule_wake(rfc_op op);
    bench_event item;
    longint due;
    if (op.written < 0 || op.stalled < 0)
      return;
    due = (op.written + 1 > op.stalled ? op.written + 1 : op.stalled) + op.wake_delay - 1;
    if (due <= cycle)
      due = cycle + 1;
    item = new(EVENT_WAKE, op.warp, due);
    item.op = op;
    wake_queue.push_back(item);
  endfunction

  // Register port: monitor

  logic req_at_edge;
  logic we_at_edge;
  int csr_phase;
  logic [31:0] rdata_first;

  always @(posedge cfg_clk) begin
    if (model != null)
      model.control.cfg_edge(cfg_rst_n, csr_req, csr_we, csr_addr, csr_wdata, $realtime);
    req_at_edge <= csr_req;
    we_at_edge <= csr_we;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_reset_seen |= cfg_low_edges >= 2;
    end else if (cfg_high_edges < 1000000) begin
      cfg_high_edges++;
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_low_edges = 0;
    if (model != null)
      model.control.cfg_reset_asserted();
  end

  function automatic bit cfg_in_reset();
    return (!cfg_rst_n && cfg_low_edges >= 2) || (cfg_rst_n && cfg_reset_seen && cfg_high_edges < 3);
  endfunction

  // The register port's inputs change only here, a cfg_clk cycle after a task sets them. Verilator
  // does not update the slice's logic when a class task writes an input, so the slice saw csr_req
  // fall one cycle later there than in the four-state simulator.
  always @(negedge cfg_clk) begin
    csr_monitor();
    csr_req = csr_req_next;
    csr_we = csr_we_next;
    csr_addr = csr_addr_next;
    csr_wdata = csr_wdata_next;
    ->cfg_tick;
  end

  // Register port against the model's register block, in every cfg_clk cycle. STATUS is read in the
  // core cycle in which the access is performed, so this compares the active warps, the pending
  // count and the gates at that cycle.
  function automatic void csr_outputs();
    rfc_control::control_model control = model.control;
    if (csr_ack !== control.csr_ack)
      fail($sformatf("csr_ack is %b, the model gives %b", csr_ack, control.csr_ack));
    else if (csr_ack === 1'b1 && csr_rdata !== control.csr_rdata)
      fail($sformatf("csr_rdata is %h, the model gives %h (access performed in cycle %0d)", csr_rdata,
                     control.csr_rdata, control.performed_cycle));
  endfunction

  // Phases: 0 idle, 1 request up, 2 acknowledged, 3 request down and acknowledge still up
  function automatic void csr_monitor();
    if (finished || !cfg_reset_seen)
      return;
    if ($isunknown(csr_ack))
      fail("csr_ack unknown");
    csr_outputs();
    if (cfg_in_reset()) begin
      if (csr_ack !== 1'b0 && cfg_low_edges >= 2)
        fail("csr_ack high in register-port reset");
      csr_phase = req_at_edge ? 1 : 0;
      return;
    end
    if (!cfg_rst_n)
      return;
    case (csr_phase)
      0: begin
        if (csr_ack === 1'b1)
          fail("csr_ack high with no request");
        if (req_at_edge === 1'b1)
          csr_phase = 1;
      end
      1: begin
        if (csr_ack === 1'b1) begin
          if (req_at_edge !== 1'b1)
            fail("csr_ack rose after the request fell");
          csr_phase = 2;
          rdata_first = csr_rdata;
          if ($isunknown(csr_rdata))
            fail("csr_rdata unknown while csr_ack is high");
          if (we_at_edge && csr_rdata !== '0)
            fail($sformatf("csr_rdata is %h after a write", csr_rdata));
        end else if (req_at_edge !== 1'b1) begin
          csr_phase = 0;
        end
      end
      default: begin
        if (csr_ack === 1'b1) begin
          if (csr_rdata !== rdata_first)
            fail($sformatf("csr_rdata moved from %h to %h while csr_ack was high", rdata_first, csr_rdata));
          if (req_at_edge !== 1'b1)
            csr_phase = 3;
        end else begin
          if (req_at_edge === 1'b1 && csr_phase == 2)
            fail("csr_ack fell while the request was still up");
          csr_phase = req_at_edge === 1'b1 ? 1 : 0;
        end
      end
    endcase
  endfunction

  // Operations

  function automatic rfc_op make_op(int warp, logic [1:0] kind, int dst, bit wr, int src_a, bit rd_a, int src_b,
                                    bit rd_b);
    rfc_op op = new(next_id, warp, kind, src_a, src_b, dst, rd_a, rd_b, wr);
    next_id++;
    op.wb_delay = default_wb_delay;
    return op;
  endfunction

  function automatic rfc_op write_op(int warp, int dst, logic [7:0] mask = 8'hFF, logic [1:0] kind = OP_INT);
    rfc_op op = make_op(warp, kind, dst, 1'b1, 0, 1'b0, 0, 1'b0);
    op.mask = mask;
    return op;
  endfunction

  function automatic rfc_op read_op(int warp, int src_a, int src_b, logic [1:0] kind = OP_OTHER);
    return make_op(warp, kind, 0, 1'b0, src_a, 1'b1, src_b, 1'b1);
  endfunction

  function automatic rfc_op alu_op(int warp, int dst, int src_a, int src_b, logic [1:0] kind = OP_INT);
    return make_op(warp, kind, dst, 1'b1, src_a, 1'b1, src_b, 1'b1);
  endfunction

  function automatic rfc_op load_op(int warp, int dst, logic [7:0] mask, bit far, int stall_delay, int wb_delay,
                                    int wake_delay);
    rfc_op op = make_op(warp, OP_MEM, dst, 1'b1, 0, 1'b0, 0, 1'b0);
    op.mask = mask;
    op.far = far;
    op.stall_delay = stall_delay;
    op.wb_delay = wb_delay;
    op.wake_delay = wake_delay;
    return op;
  endfunction

  function automatic void push(rfc_op op);
    to_issue[op.warp].push_back(op);
  endfunction

  // A far load that takes the warp out of its slot, with its wake long after
  function automatic rfc_op yield_op(int warp, int dst = 31, int wake_delay = 160);
    return load_op(warp, dst, 8'hFF, 1'b1, 1, 4, wake_delay);
  endfunction

  function automatic bit bench_busy(logic [15:0] ignore = '0);
    for (int w = 0; w < WARPS; w++) begin
      if (ignore[w] || parked_mask[w])
        continue;
      if (to_issue[w].size() != 0 || model.waiting[w].size() != 0 || model.results[w].size() != 0)
        return 1;
    end
    return wb_queue.size() != 0 || stall_queue.size() != 0 || wake_queue.size() != 0;
  endfunction

  function automatic void report_stuck();
    for (int w = 0; w < WARPS; w++)
      if (to_issue[w].size() != 0 || model.waiting[w].size() != 0 || model.results[w].size() != 0)
        note($sformatf("warp %0d: %0d to offer, %0d taken and not out, %0d results due, far count %0d, model slot %0d",
                       w, to_issue[w].size(), model.waiting[w].size(), model.results[w].size(), model.far_count[w],
                       model.slot_of(w)));
    note($sformatf("queues: %0d writebacks, %0d stalls, %0d wakes", wb_queue.size(), stall_queue.size(),
                   wake_queue.size()));
  endfunction

  function automatic void raw_event(int kind, int warp, longint due, int number = 0, logic [7:0] mask = 8'hFF);
    bench_event item = new(kind, warp, due);
    item.number = number;
    item.mask = mask;
    item.data = rng.word();
    item.exact = 1;
    if (kind == EVENT_WB)
      wb_queue.push_back(item);
    else if (kind == EVENT_STALL)
      stall_queue.push_back(item);
    else
      wake_queue.push_back(item);
  endfunction

  // Figures

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  function automatic void figure_int(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  int max_swap;
  int max_miss;

  // The pipeline gives 9 for the worst one-bank swap, against the limit of 12
  function automatic void swap_figure(int value);
    figure_int("swap_cycles", value);
    if (value > max_swap)
      max_swap = value;
    if (value > 9)
      fail($sformatf("swap took %0d cycles, the pipeline gives 9 and the limit is 12", value));
  endfunction

  function automatic void miss_figure(int value);
    figure_int("miss_cycles", value);
    if (value > max_miss)
      max_miss = value;
    if (value > 5)
      fail($sformatf("miss took %0d cycles against the limit of 5", value));
  endfunction

  // Only the last line of a figure counts, so the worst one goes last.
  function automatic void close_figures();
    if (max_swap > 0)
      figure_int("swap_cycles", max_swap);
    if (max_miss > 0)
      figure_int("miss_cycles", max_miss);
  endfunction

  function automatic real ns_of(longint at);
    return at * core_period_ns;
  endfunction

  // Defines every register of a warp with full writes
  function automatic void define_all(int warp, int skip = -1);
    for (int r = 0; r < REGS; r++)
      if (r != skip)
        push(write_op(warp, r));
  endfunction

  // Reads every register of a warp back
  function automatic void read_all(int warp);
    for (int r = 0; r < REGS; r += 2)
      push(read_op(warp, r, r + 1));
  endfunction

  // Timed steps of the runs, kept out of the processes that call them
  class bench_runs;

    // Register port: master

    task cfg_cycles(int count);
      repeat (count) @(cfg_tick);
    endtask

    task csr_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
      int waited;
      while (csr_busy)
        @(cfg_tick);
      csr_busy = 1;
      @(cfg_tick);
      waited = 0;
      while (csr_ack !== 1'b0) begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high before a new request");
          break;
        end
      end
      csr_req_next = 1'b1;
      csr_we_next = write;
      csr_addr_next = address;
      csr_wdata_next = wdata;
      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail($sformatf("no csr_ack for the access to %h", address));
          break;
        end
      end while (csr_ack !== 1'b1);
      rdata = csr_rdata;
      csr_req_next = 1'b0;
      if (noise) begin
        csr_we_next = rng.chance(50);
        csr_addr_next = 8'(rng.next());
        csr_wdata_next = 32'(rng.next());
      end
      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high after the request fell");
          break;
        end
      end while (csr_ack !== 1'b0);
      csr_busy = 0;
    endtask

    task csr_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      model.csr_write(address, data);
      csr_access(1'b1, address, data, ignored);
    endtask

    task csr_read(logic [7:0] address, output logic [31:0] data);
      csr_access(1'b0, address, '0, data);
    endtask

    task csr_expect(logic [7:0] address, logic [31:0] expected, string what = "");
      logic [31:0] data;
      csr_read(address, data);
      if (data !== expected)
        fail($sformatf("register %h reads %h, expected %h %s", address, data, expected, what));
    endtask

    // Reads a register against the model. The port compares STATUS with the model in the cycle of
    // the access, and the caller gives the detector gates that it expects open (none by default)
    // and, where branch_mask selects them, the queue, cache, scheduler and writeback enables.
    task csr_check(logic [7:0] address, logic [4:0] gates = '0, logic [3:0] branches = '0,
                   logic [3:0] branch_mask = '0);
      logic [31:0] data;
      if (address == ADDR_STATUS) begin
        csr_read(address, data);
        if (data[25:21] !== gates)
          fail($sformatf("STATUS reads %h, expected gates %b open", data, gates));
        if ((data[29:26] & branch_mask) !== (branches & branch_mask))
          fail($sformatf("STATUS reads %h, expected enables %b in bits 29:26 under mask %b", data, branches,
                         branch_mask));
        if (data[31:30] !== 2'b00)
          fail($sformatf("STATUS reads %h, bits 31:30 are not 0", data));
      end else begin
        csr_expect(address, model.csr_read(address, gates), "(model)");
      end
    endtask

    // Tests that time the register port themselves, or measure power, keep these reads off it.
    task hold_status_watch();
      status_watch = 0;
      while (csr_busy)
        @(cfg_tick);
    endtask

    // Reads STATUS whenever bits 25:0 have changed since the last read, while a run lets it. The
    // enables in bits 29:26 change in most cycles of traffic and would keep the port busy, so they
    // start no read, and every read compares them with the model all the same.
    task watch_status();
      logic [31:0] seen = '1;
      logic [31:0] data;
      logic [31:0] current;
      forever begin
        @(core_tick);
        current = model.control.status();
        if (status_watch && !csr_busy && core_running() && !cfg_in_reset() && cfg_rst_n === 1'b1
            && current[25:0] !== seen[25:0]) begin
          csr_read(ADDR_STATUS, data);
          seen = data;
          status_reads++;
        end
      end
    endtask

    task cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_quiet(int limit = 4000, int settle = 30, logic [15:0] ignore = '0);
      int waited = 0;
      while (bench_busy(ignore)) begin
        @(core_tick);
        if (++waited > limit) begin
          report_stuck();
          fail($sformatf("time-out: the slice did not finish its work in %0d cycles", limit));
          finish_run();
        end
      end
      cycles(settle);
    endtask

    task wait_out(rfc_op op, int limit = 2000);
      int waited = 0;
      while (op.out < 0) begin
        @(core_tick);
        if (++waited > limit) begin
          report_stuck();
          fail($sformatf("time-out waiting for %s", op.text()));
          finish_run();
        end
      end
    endtask

    // Resets

    task core_reset(int hold, real offset_ns);
      #(offset_ns);
      core_rst_n = 1'b0;
      repeat (hold) @(core_tick);
      core_rst_n = 1'b1;
    endtask

    task wait_core_running();
      while (!core_running())
        @(core_tick);
    endtask

    task start_run();
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      issue_valid = 1'b0;
      wb_valid = 1'b0;
      ld_stall_valid = 1'b0;
      ld_wake_valid = 1'b0;
      {issue_warp, issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr} = '0;
      {wb_warp, wb_reg, wb_mask} = '0;
      wb_data = '0;
      ld_stall_warp = '0;
      ld_wake_warp = '0;
      ld_drained = 1'b1;
      csr_req_next = 1'b0;
      csr_we_next = 1'b0;
      csr_addr_next = '0;
      csr_wdata_next = '0;
      repeat (3) @(cfg_tick);
      cfg_rst_n = 1'b1;
      @(core_tick);
      core_rst_n = 1'b1;
      wait_core_running();
      cycles(4);
    endtask

    // Keeps an active warp in its slot with a result that the lanes hold back, because a warp with
    // nothing to do gives its slot to a pending warp with work. An uncached register holds a
    // credit, and a cached one makes every swap start its fills one at a time.
    task park(int warp, int number = 29);
      rfc_op op = write_op(warp, number);
      op.manual = 1;
      push(op);
      wait_out(op);
      parked[warp] = op;
      parked_mask[warp] = 1'b1;
    endtask

    task unpark(int warp);
      longint start = cycle;
      if (!parked_mask[warp])
        return;
      // one release a cycle, also when called twice in one time step
      do
        @(core_tick);
      while (cycle == start);
      raw_event(EVENT_WB, warp, cycle + 1, parked[warp].dst);
      parked_mask[warp] = 1'b0;
    endtask

    task unpark_all();
      for (int w = 0; w < WARPS; w++)
        unpark(w);
    endtask

    // Fills slots with warps that cache nothing and hold a result to r29, one credit each
    task occupy(int warps[$]);
      foreach (warps[i])
        push(make_op(warps[i], OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet();
      foreach (warps[i])
        park(warps[i]);
    endtask

    task check_idle_status();
      csr_check(ADDR_STATUS, '0, '0, 4'hF);
      csr_check(ADDR_ERROR);
    endtask

    `include "breithorn_rfc_tests.svh"
    `include "review_checks.svh"
    `include "mutant_checks.svh"
    `include "demotion_checks.svh"
    `include "status_gates.svh"
  endclass

  bench_runs runs;

  // Run selection
  initial begin
    real limit_ns;
    errors = 0;
    finished = 0;
    cycle = 0;
    high_edges = 0;
    low_edges = 0;
    reset_seen = 0;
    cfg_high_edges = 0;
    cfg_low_edges = 0;
    cfg_reset_seen = 0;
    issue_pointer = 0;
    parked_mask = '0;
    issue_random = 0;
    offer_percent = 100;
    fake_offer_percent = 0;
    noise = 0;
    lanes_kept = 0;
    next_id = 0;
    opnd_count = 0;
    default_wb_delay = 2;
    max_swap = 0;
    max_miss = 0;
    csr_phase = 0;
    csr_busy = 0;
    status_watch = 1;
    status_reads = 0;
    req_at_edge = 1'b0;
    we_at_edge = 1'b0;
    offered = null;
    wb_sent = null;
    stall_sent = null;
    wake_sent = null;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 400000.0;
    model = new();
    rng = new(longint'(seed));
    fork
      begin
        #(limit_ns);
        report_stuck();
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    runs = new();
    runs.start_run();
    fork
      runs.watch_status();
    join_none
    case (test_name)
      "workload": runs.test_workload();
      "swap": runs.test_swap();
      "miss": runs.test_miss();
      "masks": runs.test_masks();
      "uncached": runs.test_uncached();
      "loads": runs.test_loads();
      "reset_core": begin
        runs.test_reset_core();
        runs.review_checks();
      end
      "reset_cfg": runs.test_reset_cfg();
      "random": runs.test_random();
      "registers": begin
        runs.test_registers();
        runs.status_gates();
      end
      "ordering": runs.test_ordering();
      "idle_warps": runs.test_idle_warps();
      "pending_stalls": runs.test_pending_stalls();
      "reset_loads": runs.test_reset_loads();
      "late_load_prefetch": runs.test_late_load_prefetch();
      "slow_lanes": runs.test_slow_lanes();
      "fill_pressure": runs.test_fill_pressure();
      "demotion_order": runs.test_demotion_order();
      "demotion_bound": runs.demotion_bound();
      "review_checks": runs.review_checks();
      "status_gates": runs.status_gates();
      "slow_core_cfg_resets", "clears_every_register", "fill_checks", "order_after_empty_slots", "held_demotions": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    runs.mutant_checks(test_name);
    close_figures();
    finish_run();
  end

endmodule

// Two-level warp scheduler. Every warp has a two-entry instruction buffer, a scoreboard and a
// far-load count, and the active warps sit in slots. S picks one head operation a cycle among
// the slots, preferring the type that issued last, and registers it as the read request. The
// scheduler also decides demotions, promotions and late drains, and keeps the credits.
module rfc_sched #(
  parameter int ACTIVE_WARPS = 4,
  localparam int ENTRIES = 4 * ACTIVE_WARPS,
  localparam int SLOT_BITS = $clog2(ACTIVE_WARPS),
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          branch_clk,
  input  logic                          rst_n,
  output logic                          branch_enable,

  input  logic                          issue_valid,
  input  logic [3:0]                    issue_warp,
  input  logic [1:0]                    issue_type,
  input  logic [4:0]                    issue_src_a,
  input  logic [4:0]                    issue_src_b,
  input  logic [4:0]                    issue_dst,
  input  logic                          issue_rd_a,
  input  logic                          issue_rd_b,
  input  logic                          issue_wr,
  output logic [15:0]                   issue_ready,

  input  logic                          ld_stall_valid,
  input  logic [3:0]                    ld_stall_warp,
  input  logic                          ld_wake_valid,
  input  logic [3:0]                    ld_wake_warp,
  input  logic                          ld_drained,
  output logic                          load_event,
  output logic                          wb_open,

  output logic                          request_valid,
  output logic                          request_first,
  output logic [3:0]                    request_warp,
  output logic [1:0]                    request_type,
  output logic [4:0]                    request_src_a,
  output logic [4:0]                    request_src_b,
  output logic [4:0]                    request_dst,
  output logic                          request_rd_a,
  output logic                          request_rd_b,
  output logic                          request_wr,
  output logic                          request_hit_a,
  output logic                          request_hit_b,
  output logic                          request_hit_dst,
  input  logic                          read_done,
  output logic [3:0]                    miss_wake,

  input  logic [3:0]                    wb_check_warp,
  input  logic [4:0]                    wb_check_reg,
  output logic                          wb_expected,
  output logic                          wb_is_load,
  input  logic                          cache_done_valid,
  input  logic [3:0]                    cache_done_warp,
  input  logic [4:0]                    cache_done_reg,
  input  logic                          queue_done_valid,
  input  logic [3:0]                    queue_done_warp,
  input  logic [4:0]                    queue_done_reg,
  input  logic                          queue_done_load,

  input  logic [ENTRIES-1:0]            entry_valid,
  input  logic [ENTRIES-1:0]            entry_dirty,
  input  logic [ENTRIES-1:0]            entry_pending,
  input  logic [ENTRIES-1:0]            entry_pinned,
  input  logic [ENTRIES-1:0][3:0]       entry_warp,

  input  logic                          swap_idle,
  input  logic                          swap_open,
  input  logic                          drain_next,
  input  logic                          fill_waiting,
  input  logic                          fill_land,
  input  logic [ENTRY_BITS-1:0]         fill_land_entry,
  input  logic [4:0]                    fill_land_reg,
  input  logic                          fills_done,
  output logic                          swap_start,
  output logic                          late_start,
  output logic [SLOT_BITS-1:0]          start_slot,
  output logic                          start_old_valid,
  output logic [3:0]                    start_old_warp,
  output logic [3:0]                    start_new_warp,
  output logic [3:0]                    start_drain,
  output logic [3:0]                    start_fill,
  output logic [3:0][4:0]               start_fill_reg,
  output logic                          swap_wake,
  output logic                          swap_may_start,

  output logic [3:0]                    wset_warp,
  input  logic [31:0]                   wset_mask,
  output logic [15:0]                   active_warps,
  output logic [4:0]                    pending_count,
  output logic                          wake_error,
  output logic                          stall_error
);

  localparam int OP_BITS = 20;
  localparam logic [1:0] TYPE_MEM = 2'd2;
  localparam int PAIRS = 120;

  // operation fields in a buffer entry
  function automatic logic [1:0] op_type(input logic [OP_BITS-1:0] op);
    return op[19:18];
  endfunction

  function automatic logic [4:0] op_src_a(input logic [OP_BITS-1:0] op);
    return op[17:13];
  endfunction

  function automatic logic [4:0] op_src_b(input logic [OP_BITS-1:0] op);
    return op[12:8];
  endfunction

  function automatic logic [4:0] op_dst(input logic [OP_BITS-1:0] op);
    return op[7:3];
  endfunction

  function automatic logic op_rd_a(input logic [OP_BITS-1:0] op);
    return op[2];
  endfunction

  function automatic logic op_rd_b(input logic [OP_BITS-1:0] op);
    return op[1];
  endfunction

  function automatic logic op_wr(input logic [OP_BITS-1:0] op);
    return op[0];
  endfunction

  function automatic logic [1:0] home_bank(input logic [4:0] register, input logic [3:0] warp);
    return register[1:0] + warp[1:0];
  endfunction

  // the operation's sources and destination are clear in a scoreboard row
  function automatic logic sources_clear(input logic [OP_BITS-1:0] op, input logic [31:0] row);
    return !(op_rd_a(op) && row[op_src_a(op)]) && !(op_rd_b(op) && row[op_src_b(op)]) && !(op_wr(op) && row[op_dst(op)]);
  endfunction

  // index of the age bit for warps i < j
  function automatic int pair_index(input int i, input int j);
    return i * 16 - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic [31:0] lowest_bit(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int step = 1; step < 32; step = step * 2)
      prefix = prefix | (prefix << step);
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [4:0] encode32(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++)
      if (onehot[i])
        index = index | 5'(i);
    return index;
  endfunction

  // registers
  logic [15:0][OP_BITS-1:0]              entry0_q;
  logic [15:0][OP_BITS-1:0]              entry1_q;
  logic [15:0][1:0]                      count_q;
  logic [15:0]                           read_index_q;
  logic [15:0][OP_BITS-1:0]              head_first;
  logic [15:0][OP_BITS-1:0]              head_second;
  logic [15:0]                           ready_q;
  logic [15:0][31:0]                     sb_row_q;
  logic [15:0]                           sb_live_q;
  logic [15:0][31:0]                     sb;
  logic [15:0][31:0]                     sb_load_q;
  logic [15:0][2:0]                      far_count_q;
  logic                                  drained_q;
  logic                                  open_q;
  logic                                  stall_q;
  logic [3:0]                            stall_warp_q;
  logic                                  wake_q;
  logic [3:0]                            wake_warp_q;
  logic [ACTIVE_WARPS-1:0]               slot_valid_q;
  logic [ACTIVE_WARPS-1:0][3:0]          slot_warp_q;
  logic [ACTIVE_WARPS-1:0]               filling_q;
  logic [ACTIVE_WARPS-1:0][31:0]         cached_q;
  logic [PAIRS-1:0]                      older_q;
  logic [1:0]                            last_type_q;
  logic [SLOT_BITS-1:0]                  last_slot_q;
  logic [2:0]                            op_credit_q;
  logic [1:0]                            load_credit_q;
  logic                                  rq_valid_q;
  logic                                  rq_first_q;
  logic [3:0]                            rq_warp_q;
  logic [OP_BITS-1:0]                    rq_op_q;
  logic                                  rq_hit_a_q;
  logic                                  rq_hit_b_q;
  logic                                  rq_hit_dst_q;
  logic [15:0]                           tagged_q;
  logic                                  candidate_valid_q;
  logic [3:0]                            candidate_q;
  logic                                  pick_valid_q;
  logic [3:0]                            pick_warp_q;
  logic [4:0]                            pick0_q;
  logic [4:0]                            pick1_q;
  logic [1:0]                            pick_count_q;
  logic [31:0]                           pick_rest_q;
  logic                                  list_valid_q;
  logic [3:0]                            list_warp_q;
  logic [2:0]                            list_count_q;
  logic [3:0][4:0]                       list_q;
  logic                                  work_waiting_q;
  logic [15:0]                           nonload_pending_q;
  logic [15:0]                           results_pending_q;
  logic [PAIRS-1:0]                      older_next;
  logic [PAIRS-1:0]                      older;
  logic                                  order_live_q;
  logic [ACTIVE_WARPS-1:0]               head_valid_q;
  logic [ACTIVE_WARPS-1:0]               far_clear_q;
  logic [ACTIVE_WARPS-1:0][OP_BITS-1:0]  head_q;
  logic [ACTIVE_WARPS-1:0][31:0]         slot_row_q;
  logic [ACTIVE_WARPS-1:0]               fresh_q;
  logic                                  in_reset_q;

  // combinational
  logic [OP_BITS-1:0]                    port_op;
  logic [15:0]                           active;
  logic [ACTIVE_WARPS-1:0][15:0]         slot_onehot;
  logic [15:0][31:0]                     sb_clear;
  logic [15:0][2:0]                      far_next;
  logic [ACTIVE_WARPS-1:0]               hit_a;
  logic [ACTIVE_WARPS-1:0]               hit_b;
  logic [ACTIVE_WARPS-1:0]               hit_dst;
  logic [ACTIVE_WARPS-1:0]               is_load;
  logic [ACTIVE_WARPS-1:0]               reads_b;
  logic [ACTIVE_WARPS-1:0]               need_credit;
  logic [ACTIVE_WARPS-1:0]               eligible;
  logic [ACTIVE_WARPS-1:0]               preferred;
  logic [ACTIVE_WARPS-1:0]               contenders;
  logic [ACTIVE_WARPS-1:0][3:0]          slot_miss_banks;
  logic [ACTIVE_WARPS-1:0]               grant;
  logic [SLOT_BITS-1:0]                  grant_slot;
  logic                                  allow;
  logic                                  issue_now;
  logic [OP_BITS-1:0]                    grant_op;
  logic [3:0]                            grant_warp;
  logic                                  grant_hit_a;
  logic                                  grant_hit_b;
  logic                                  grant_hit_dst;
  logic                                  grant_load;
  logic                                  grant_credit;
  logic                                  read_free;
  logic                                  accepting;
  logic [15:0]                           take;
  logic [15:0]                           pop;
  logic [15:0]                           stall_hit;
  logic [15:0]                           wake_hit;
  logic [15:0]                           stall_refused;
  logic [15:0]                           wake_refused;
  logic [15:0]                           ready_now;
  logic [15:0]                           oldest;
  logic [15:0]                           tagged_now;
  logic [31:0]                           first_pick;
  logic [31:0]                           second_pick;
  logic [31:0]                           third_pick;
  logic [31:0]                           fourth_pick;
  logic [31:0]                           fill_candidates;
  logic                                  engine_ready;
  logic [ACTIVE_WARPS-1:0]               demotable;
  logic                                  demote_any;
  logic [SLOT_BITS-1:0]                  demote_slot;
  logic [SLOT_BITS-1:0]                  engine_slot;
  logic [ACTIVE_WARPS-1:0][SLOT_BITS-1:0] first_due;
  logic                                  empty_any;
  logic [SLOT_BITS-1:0]                  empty_slot;
  logic [ACTIVE_WARPS-1:0]               idle;
  logic                                  idle_any;
  logic [SLOT_BITS-1:0]                  idle_slot;
  logic                                  yield_now;
  logic                                  old_valid;
  logic                                  candidate_ok;
  logic                                  start_new_valid;
  logic [SLOT_BITS-1:0]                  target_slot;
  logic [ACTIVE_WARPS-1:0][3:0]          slot_drain;
  logic [ACTIVE_WARPS-1:0][3:0]          slot_free_after_demote;
  logic [ACTIVE_WARPS-1:0][3:0]          slot_free_when_empty;
  logic [3:0]                            target_free;
  logic [3:0][2:0]                       free_rank;
  logic [ENTRIES-1:0]                    late_ready;
  logic                                  late_any;
  logic [ENTRY_BITS-1:0]                 late_entry;
  logic                                  start_kill;
  logic [4:0]                            active_count;
  logic                                  stalled_active;
  logic [3:0]                            oldest_warp;

  assign port_op = {issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr};

  // slots and warps
  always_comb begin
    active = 16'd0;
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      slot_onehot[s] = 16'd1 << slot_warp_q[s];
      if (slot_valid_q[s])
        active = active | slot_onehot[s];
    end
  end

  // A result issued in the last cycle is not yet in this flop, but its operation is in R,
  // which holds off a demotion as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonload_pending_q <= 16'd0;
      results_pending_q <= 16'd0;
    end else begin
      for (int w = 0; w < 16; w++) begin
        nonload_pending_q[w] <= |(sb[w] & ~sb_load_q[w]);
        results_pending_q[w] <= |sb[w];
      end
    end
  end

  // Each slot keeps its warp's next head operation and next scoreboard row in flops, so S
  // starts from flops while the issue port goes straight into them. The row includes the
  // destination of the operation that the slot's own grant pops in this cycle.
  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_slot_head
    logic [OP_BITS-1:0] first;
    logic [OP_BITS-1:0] second;
    logic [1:0]         count;
    logic [31:0]        row;
    logic               taken;
    logic               far_clear;
    logic               popped;
    logic               valid_next;
    logic [OP_BITS-1:0] head_next;
    logic [31:0]        row_next;

    always_comb begin
      first = '0;
      second = '0;
      count = 2'd0;
      row = 32'd0;
      taken = 1'b0;
      far_clear = 1'b0;
      for (int w = 0; w < 16; w++) begin
        if (slot_onehot[s][w]) begin
          first = first | head_first[w];
          second = second | head_second[w];
          count = count | count_q[w];
          row = row | (sb[w] & ~sb_clear[w]);
          taken = taken | take[w];
          far_clear = far_clear | (far_next[w] == 3'd0);
        end
      end
    end

    assign popped = issue_now && grant[s];
    assign row_next = row | ((popped && op_wr(head_q[s])) ? (32'd1 << op_dst(head_q[s])) : 32'd0);

    always_comb begin
      if (popped) begin
        valid_next = (count == 2'd2) || taken;
        head_next = (count == 2'd2) ? second : port_op;
      end else begin
        valid_next = (count != 2'd0) || taken;
        head_next = (count != 2'd0) ? first : port_op;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[s] <= 1'b0;
        far_clear_q[s] <= 1'b0;
      end else begin
        head_valid_q[s] <= valid_next;
        far_clear_q[s] <= far_clear;
      end
    end

    // The head changes on a pop, an operation taken for the warp, or a new warp in the slot.
    always_ff @(posedge clk) begin
      if (popped || taken || fresh_q[s])
        head_q[s] <= head_next;
    end

    // The row can only change on a pop, which needs a valid head, on a scoreboard clear, or for
    // a new warp. Otherwise it already equals row_next, so it loads under that enable and gets
    // clock gates. After a reset it may hold an old row until the slot's next promotion, which
    // S never reads, because the slot is invalid or fresh until then.
    always_ff @(posedge branch_clk) begin
      if ((slot_valid_q[s] && head_valid_q[s]) || cache_done_valid || queue_done_valid || fresh_q[s])
        slot_row_q[s] <= row_next;
    end

    gate_slot_row: assert property (@(posedge clk) disable iff (!rst_n)
                     !((slot_valid_q[s] && head_valid_q[s]) || cache_done_valid || queue_done_valid || fresh_q[s]) || branch_enable)
      else $error("slot row loads while the scheduler's branch gate is closed");
  end

  // S: checks, credits and type affinity
  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      hit_a[s] = cached_q[s][op_src_a(head_q[s])];
      hit_b[s] = cached_q[s][op_src_b(head_q[s])];
      hit_dst[s] = cached_q[s][op_dst(head_q[s])];
      is_load[s] = (op_type(head_q[s]) == TYPE_MEM) && op_wr(head_q[s]);
      need_credit[s] = op_wr(head_q[s]) && !hit_dst[s];
      eligible[s] = slot_valid_q[s] && !filling_q[s] && !fresh_q[s] && head_valid_q[s] && far_clear_q[s] && sources_clear(head_q[s], slot_row_q[s]);
      if (need_credit[s] && is_load[s] && (load_credit_q == 2'd0))
        eligible[s] = 1'b0;
      if (need_credit[s] && !is_load[s] && (op_credit_q == 3'd0))
        eligible[s] = 1'b0;
      if (op_wr(head_q[s]) && fill_waiting)
        eligible[s] = 1'b0;
      preferred[s] = eligible[s] && (op_type(head_q[s]) == last_type_q);
      reads_b[s] = op_rd_b(head_q[s]) && hit_b[s];
      slot_miss_banks[s] = 4'd0;
      if (op_rd_a(head_q[s]) && !hit_a[s])
        slot_miss_banks[s][home_bank(op_src_a(head_q[s]), slot_warp_q[s])] = 1'b1;
      if (op_rd_b(head_q[s]) && !hit_b[s])
        slot_miss_banks[s][home_bank(op_src_b(head_q[s]), slot_warp_q[s])] = 1'b1;
    end
  end

  // S: the preferred type, then round robin from the slot after the last grant
  assign contenders = (|preferred) ? preferred : eligible;

  always_comb begin
    logic found;
    grant = '0;
    grant_slot = '0;
    found = 1'b0;
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      if (!found && contenders[s] && (SLOT_BITS'(s) > last_slot_q)) begin
        found = 1'b1;
        grant[s] = 1'b1;
        grant_slot = SLOT_BITS'(s);
      end
    end
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      if (!found && contenders[s]) begin
        found = 1'b1;
        grant[s] = 1'b1;
        grant_slot = SLOT_BITS'(s);
      end
    end
  end

  // A drain in the next cycle takes read port B, so S issues nothing when its choice reads port
  // B then. A decision that may start the engine counts as such a drain. Both act after the
  // choice to keep S short.
  assign start_kill = engine_ready && (demote_any || late_any || (idle_any && candidate_valid_q));
  assign read_free = !rq_valid_q || read_done;
  assign allow = read_free && !((drain_next || start_kill) && (|(grant & reads_b)));
  assign issue_now = allow && (|contenders);

  always_comb begin
    grant_op = '0;
    grant_warp = 4'd0;
    grant_hit_a = 1'b0;
    grant_hit_b = 1'b0;
    grant_hit_dst = 1'b0;
    grant_load = 1'b0;
    grant_credit = 1'b0;
    miss_wake = 4'd0;
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      if (grant[s]) begin
        grant_op = grant_op | head_q[s];
        grant_warp = grant_warp | slot_warp_q[s];
        grant_hit_a = grant_hit_a | hit_a[s];
        grant_hit_b = grant_hit_b | hit_b[s];
        grant_hit_dst = grant_hit_dst | hit_dst[s];
        grant_load = grant_load | is_load[s];
        grant_credit = grant_credit | need_credit[s];
        miss_wake = miss_wake | slot_miss_banks[s];
      end
    end
    if (!allow)
      miss_wake = 4'd0;
  end

  // read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q <= 1'b0;
      rq_first_q <= 1'b0;
    end else begin
      rq_valid_q <= issue_now || (rq_valid_q && !read_done);
      rq_first_q <= issue_now;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (issue_now) begin
      rq_warp_q <= grant_warp;
      rq_op_q <= grant_op;
      rq_hit_a_q <= grant_hit_a;
      rq_hit_b_q <= grant_hit_b;
      rq_hit_dst_q <= grant_hit_dst;
    end
  end

  assign request_valid = rq_valid_q;
  assign request_first = rq_first_q;
  assign request_warp = rq_warp_q;
  assign request_type = op_type(rq_op_q);
  assign request_src_a = op_src_a(rq_op_q);
  assign request_src_b = op_src_b(rq_op_q);
  assign request_dst = op_dst(rq_op_q);
  assign request_rd_a = op_rd_a(rq_op_q);
  assign request_rd_b = op_rd_b(rq_op_q);
  assign request_wr = op_wr(rq_op_q);
  assign request_hit_a = rq_hit_a_q;
  assign request_hit_b = rq_hit_b_q;
  assign request_hit_dst = rq_hit_dst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_type_q <= 2'd0;
      last_slot_q <= '0;
    end else if (issue_now) begin
      last_type_q <= op_type(grant_op);
      last_slot_q <= grant_slot;
    end
  end

  // instruction buffers
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      take[w] = issue_valid && ready_q[w] && (issue_warp == 4'(w));
      pop[w] = issue_now && (grant_warp == 4'(w));
    end
  end

  // Each buffer is a ring of two entries. An entry is written only from the issue port, so its
  // enable does not wait for S, and a pop moves the read pointer.
  for (genvar w = 0; w < 16; w++) begin : g_buffer
    logic       ready_stale;
    logic [1:0] count_next;
    logic       write_index;

    assign count_next = count_q[w] + 2'(take[w]) - 2'(pop[w]);
    assign write_index = read_index_q[w] ^ (count_q[w] == 2'd1);
    assign head_first[w] = read_index_q[w] ? entry1_q[w] : entry0_q[w];
    assign head_second[w] = read_index_q[w] ? entry0_q[w] : entry1_q[w];

    // Out of reset the ready flag is refreshed once with no operation moving, when the lanes have
    // delivered everything from before the reset.
    assign ready_stale = ready_q[w] != (accepting && (count_q[w] != 2'd2));

    always_ff @(posedge clk) begin
      if (!rst_n || take[w] || pop[w] || ready_stale) begin
        count_q[w] <= rst_n ? count_next : 2'd0;
        ready_q[w] <= rst_n && accepting && (count_next != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_index_q[w] <= 1'b0;
      else if (pop[w])
        read_index_q[w] <= !read_index_q[w];
    end

    always_ff @(posedge clk) begin
      if (take[w] && !write_index)
        entry0_q[w] <= port_op;
    end

    always_ff @(posedge clk) begin
      if (take[w] && write_index)
        entry1_q[w] <= port_op;
    end
  end

  assign issue_ready = ready_q;

  // scoreboard: set on issue, cleared when the result is in the cache or the bank
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      sb_clear[w] = 32'd0;
      if (cache_done_valid && (cache_done_warp == 4'(w)))
        sb_clear[w][cache_done_reg] = 1'b1;
      if (queue_done_valid && (queue_done_warp == 4'(w)))
        sb_clear[w][queue_done_reg] = 1'b1;
    end
  end

  // Rows are written whole under one enable and carry no reset, so each gets a clock gate. A
  // row reads as clear until it is first written after a reset.
  for (genvar w = 0; w < 16; w++) begin : g_scoreboard
    logic        set_here;
    logic [31:0] set_mask;

    assign set_here = issue_now && op_wr(grant_op) && (grant_warp == 4'(w));
    assign set_mask = set_here ? (32'd1 << op_dst(grant_op)) : 32'd0;
    assign sb[w] = sb_live_q[w] ? sb_row_q[w] : 32'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        sb_live_q[w] <= 1'b0;
      else if (set_here)
        sb_live_q[w] <= 1'b1;
    end

    always_ff @(posedge branch_clk) begin
      if (set_here || (|sb_clear[w]))
        sb_row_q[w] <= (sb[w] & ~sb_clear[w]) | set_mask;
    end

    always_ff @(posedge branch_clk) begin
      if (set_here)
        sb_load_q[w] <= (sb_load_q[w] & ~set_mask) | (grant_load ? set_mask : 32'd0);
    end

    gate_scoreboard: assert property (@(posedge clk) disable iff (!rst_n) !(set_here || (|sb_clear[w])) || branch_enable)
      else $error("scoreboard row loads while the scheduler's branch gate is closed");
  end

  assign wb_expected = sb[wb_check_warp][wb_check_reg];
  assign wb_is_load = sb_load_q[wb_check_warp][wb_check_reg];

  // write-around credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit_q <= 3'd4;
      load_credit_q <= 2'd2;
    end else begin
      op_credit_q <= op_credit_q - 3'(issue_now && grant_credit && !grant_load) + 3'(queue_done_valid && !queue_done_load);
      load_credit_q <= load_credit_q - 2'(issue_now && grant_credit && grant_load) + 2'(queue_done_valid && queue_done_load);
    end
  end

  // Results and load events from before a core reset. The capture flop has no reset, so a level
  // sampled at the last edge in reset counts, and a slice whose lanes are reset with it and tie
  // ld_drained high takes an operation in the first cycle after the reset. An input sampled at an
  // edge is taken when ld_drained was high at an earlier edge.
  always_ff @(posedge clk) begin
    drained_q <= ld_drained;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_q <= 1'b0;
    else if (drained_q)
      open_q <= 1'b1;
  end

  assign accepting = open_q || drained_q;
  assign wb_open = accepting;

  // load events and far-load counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      wake_q <= 1'b0;
    end else begin
      stall_q <= ld_stall_valid;
      wake_q <= ld_wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_stall_valid)
      stall_warp_q <= ld_stall_warp;
    if (ld_wake_valid)
      wake_warp_q <= ld_wake_warp;
  end

  assign load_event = (stall_q || wake_q) && open_q;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      stall_hit[w] = stall_q && open_q && (stall_warp_q == 4'(w));
      wake_hit[w] = wake_q && open_q && (wake_warp_q == 4'(w));
      stall_refused[w] = stall_hit[w] && !wake_hit[w] && (far_count_q[w] == 3'd7);
      wake_refused[w] = wake_hit[w] && !stall_hit[w] && (far_count_q[w] == 3'd0);
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      far_next[w] = far_count_q[w];
      if (stall_hit[w] && !wake_hit[w] && !stall_refused[w])
        far_next[w] = far_count_q[w] + 3'd1;
      if (wake_hit[w] && !stall_hit[w] && !wake_refused[w])
        far_next[w] = far_count_q[w] - 3'd1;
    end
  end

  // The counts clear on a registered copy of the reset. An enable read from the reset itself
  // starts on the reset pin, which test mode wires straight through, and synthesis gives such
  // an enable no clock gate. The counts go unread while a slice is in reset.
  always_ff @(posedge clk) begin
    in_reset_q <= !rst_n;
  end

  always_ff @(posedge branch_clk) begin
    if (in_reset_q || stall_q || wake_q)
      far_count_q <= in_reset_q ? '0 : far_next;
  end

  assign stall_error = |stall_refused;
  assign wake_error = |wake_refused;

  // promotion candidate: the oldest ready pending warp
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      tagged_now[w] = 1'b0;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[e] && (entry_warp[e] == 4'(w)))
          tagged_now[w] = 1'b1;
      ready_now[w] = !active[w] && (far_count_q[w] == 3'd0) && (count_q[w] != 2'd0) && !tagged_q[w];
    end
    for (int w = 0; w < 16; w++) begin
      oldest[w] = ready_now[w];
      for (int v = 0; v < 16; v++) begin
        if (v < w) begin
          if (ready_now[v] && older[pair_index(v, w)])
            oldest[w] = 1'b0;
        end else if (v > w) begin
          if (ready_now[v] && !older[pair_index(w, v)])
            oldest[w] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_warp = 4'd0;
    for (int w = 0; w < 16; w++)
      if (oldest[w])
        oldest_warp = oldest_warp | 4'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagged_q <= 16'd0;
      candidate_valid_q <= 1'b0;
      candidate_q <= 4'd0;
    end else begin
      tagged_q <= tagged_now;
      candidate_valid_q <= |ready_now;
      candidate_q <= oldest_warp;
    end
  end

  // fill list of the candidate, in two steps: the lowest four registers of its working set
  // whose scoreboard bit is clear. A pending warp's bits only clear, so the list stays safe.
  assign wset_warp = candidate_q;
  assign fill_candidates = wset_mask & ~sb[candidate_q];
  assign first_pick = lowest_bit(fill_candidates);
  assign second_pick = lowest_bit(fill_candidates & ~first_pick);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid_q <= 1'b0;
    else
      pick_valid_q <= candidate_valid_q;
  end

  always_ff @(posedge branch_clk) begin
    if (candidate_valid_q) begin
      pick_warp_q <= candidate_q;
      pick0_q <= encode32(first_pick);
      pick1_q <= encode32(second_pick);
      pick_count_q <= 2'(|first_pick) + 2'(|second_pick);
      pick_rest_q <= fill_candidates & ~first_pick & ~second_pick;
    end
  end

  assign third_pick = lowest_bit(pick_rest_q);
  assign fourth_pick = lowest_bit(pick_rest_q & ~third_pick);

  always_ff @(posedge clk) begin
    if (!rst_n)
      list_valid_q <= 1'b0;
    else
      list_valid_q <= pick_valid_q;
  end

  always_ff @(posedge branch_clk) begin
    if (pick_valid_q) begin
      list_warp_q <= pick_warp_q;
      list_count_q <= 3'(pick_count_q) + ((pick_count_q == 2'd2) ? (3'(|third_pick) + 3'(|fourth_pick)) : 3'd0);
      list_q <= {encode32(fourth_pick), encode32(third_pick), pick1_q, pick0_q};
    end
  end

  // swap decisions: a demotion first, then a promotion into an empty slot, then a promotion
  // into the slot of an idle warp, then a late drain
  assign engine_ready = swap_idle && swap_open;

  // An idle warp has an empty buffer, no result in flight, no operation in R and no far load.
  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      demotable[s] = slot_valid_q[s] && !filling_q[s];
      idle[s] = slot_valid_q[s] && !filling_q[s];
      for (int w = 0; w < 16; w++) begin
        if (slot_onehot[s][w]) begin
          if ((far_count_q[w] == 3'd0) || nonload_pending_q[w])
            demotable[s] = 1'b0;
          if ((far_count_q[w] != 3'd0) || results_pending_q[w] || (count_q[w] != 2'd0))
            idle[s] = 1'b0;
        end
      end
      if (rq_valid_q && (rq_warp_q == slot_warp_q[s])) begin
        demotable[s] = 1'b0;
        idle[s] = 1'b0;
      end
    end
    empty_any = 1'b0;
    empty_slot = '0;
    idle_any = 1'b0;
    idle_slot = '0;
    for (int s = ACTIVE_WARPS - 1; s >= 0; s--) begin
      if (!slot_valid_q[s]) begin
        empty_any = 1'b1;
        empty_slot = SLOT_BITS'(s);
      end
      if (idle[s]) begin
        idle_any = 1'b1;
        idle_slot = SLOT_BITS'(s);
      end
    end
  end

  // Due demotions are served round-robin from the slot after the engine's last decision, whose
  // slot the landing entry's upper bits hold at all times. While one is due no other kind of
  // decision is taken, so it is passed by at most ACTIVE_WARPS-1 others. The first due slot after
  // each possible engine slot is found from the due flags alone, and the engine slot, a flop,
  // only selects among them, so the rotation adds one multiplexer to the decision path.
  assign engine_slot = fill_land_entry[ENTRY_BITS-1:2];
  assign demote_any = |demotable;

  always_comb begin
    for (int last = 0; last < ACTIVE_WARPS; last++) begin
      first_due[last] = SLOT_BITS'(last);
      for (int k = ACTIVE_WARPS - 1; k >= 1; k--) begin
        if (demotable[(last + k) % ACTIVE_WARPS])
          first_due[last] = SLOT_BITS'((last + k) % ACTIVE_WARPS);
      end
    end
  end

  assign demote_slot = first_due[engine_slot];

  // An idle warp gives up its slot only to a ready pending warp, which always holds an operation.
  assign candidate_ok = candidate_valid_q && list_valid_q && (list_warp_q == candidate_q) && ready_now[candidate_q];
  assign yield_now = !demote_any && !empty_any && idle_any;
  assign old_valid = demote_any || yield_now;
  assign swap_start = engine_ready && (demote_any || ((empty_any || idle_any) && candidate_ok));
  assign target_slot = demote_any ? demote_slot : (empty_any ? empty_slot : idle_slot);

  // entries of each slot at a decision
  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      for (int i = 0; i < 4; i++) begin
        logic owned;
        owned = entry_valid[4 * s + i] && !entry_pinned[4 * s + i] && (entry_warp[4 * s + i] == slot_warp_q[s]);
        slot_drain[s][i] = owned && entry_dirty[4 * s + i] && !entry_pending[4 * s + i];
        slot_free_after_demote[s][i] = !entry_pinned[4 * s + i] && !(owned && entry_pending[4 * s + i]);
        slot_free_when_empty[s][i] = !entry_pinned[4 * s + i];
      end
    end
  end

  assign target_free = old_valid ? slot_free_after_demote[target_slot] : slot_free_when_empty[target_slot];
  assign free_rank[0] = 3'd0;
  assign free_rank[1] = 3'(target_free[0]);
  assign free_rank[2] = 3'(target_free[0]) + 3'(target_free[1]);
  assign free_rank[3] = 3'(target_free[0]) + 3'(target_free[1]) + 3'(target_free[2]);

  // late drains of pinned entries whose load has landed
  always_comb begin
    late_any = 1'b0;
    late_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      late_ready[e] = entry_valid[e] && entry_pinned[e] && !entry_pending[e];
      if (late_ready[e]) begin
        late_any = 1'b1;
        late_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign late_start = engine_ready && !swap_start && late_any;

  // Any decision of this cycle, from flops alone. The queue starts no read-modify-write then,
  // so the engine's first step never meets a bank in the middle of one that started now.
  assign swap_may_start = engine_ready && (demote_any || late_any || ((empty_any || idle_any) && candidate_valid_q));

  always_comb begin
    start_slot = target_slot;
    start_old_valid = old_valid;
    start_old_warp = slot_warp_q[target_slot];
    start_new_valid = candidate_ok;
    start_new_warp = candidate_q;
    start_drain = old_valid ? slot_drain[target_slot] : 4'd0;
    for (int i = 0; i < 4; i++) begin
      start_fill[i] = candidate_ok && target_free[i] && (free_rank[i] < list_count_q);
      start_fill_reg[i] = list_q[free_rank[i][1:0]];
    end
    if (!swap_start) begin
      start_slot = SLOT_BITS'(late_entry >> 2);
      start_old_valid = 1'b0;
      start_new_valid = 1'b0;
      start_drain = 4'd1 << late_entry[1:0];
      start_fill = 4'd0;
    end
  end

  // slot state
  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_slot
    logic start_here;
    logic fill_here;

    assign start_here = swap_start && (start_slot == SLOT_BITS'(s));
    assign fill_here = fill_land && (fill_land_entry[ENTRY_BITS-1:2] == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[s] <= 1'b0;
        filling_q[s] <= 1'b0;
      end else if (start_here) begin
        slot_valid_q[s] <= start_new_valid;
        filling_q[s] <= start_new_valid && (|start_fill);
      end else if (fills_done) begin
        filling_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge branch_clk) begin
      if (start_here)
        slot_warp_q[s] <= start_new_warp;
    end

    // The slot's head register follows the new warp one cycle after a promotion.
    always_ff @(posedge clk) begin
      if (!rst_n)
        fresh_q[s] <= 1'b0;
      else
        fresh_q[s] <= start_here;
    end

    // An empty slot never reads its mask, and a promotion clears it in the slot's fresh cycle,
    // when S does not read it either. The enable then starts at flops rather than at the swap
    // decision, which is too late for a clock gate.
    always_ff @(posedge branch_clk) begin
      if (fresh_q[s] || fill_here)
        cached_q[s] <= (fresh_q[s] ? 32'd0 : cached_q[s]) | (fill_here ? (32'd1 << fill_land_reg) : 32'd0);
    end

    gate_slot: assert property (@(posedge clk) disable iff (!rst_n) !(start_here || fresh_q[s] || fill_here) || branch_enable)
      else $error("slot warp or cached mask loads while the scheduler's branch gate is closed");
  end

  // pending age order: a demoted warp becomes the youngest. Until the first demotion after a
  // reset the order is by warp number, so the bits themselves need no reset.
  assign older = order_live_q ? older_q : {PAIRS{1'b1}};

  always_comb begin
    older_next = older;
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        if (start_old_warp == 4'(i))
          older_next[pair_index(i, j)] = 1'b0;
        if (start_old_warp == 4'(j))
          older_next[pair_index(i, j)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      order_live_q <= 1'b0;
    else if (swap_start && start_old_valid)
      order_live_q <= 1'b1;
  end

  always_ff @(posedge branch_clk) begin
    if (swap_start && start_old_valid)
      older_q <= older_next;
  end

  // wake of the swap engine for work that no load event announced
  always_comb begin
    stalled_active = 1'b0;
    for (int w = 0; w < 16; w++)
      if (active[w] && (far_count_q[w] != 3'd0))
        stalled_active = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      work_waiting_q <= 1'b0;
    else
      work_waiting_q <= stalled_active || ((empty_any || idle_any) && candidate_valid_q) || late_any;
  end

  assign swap_wake = load_event || work_waiting_q;

  // Branch gate of the state above. Every term is a flop or starts at flops, and each covers
  // the enables of some of those registers, so the gate is open whenever one of them loads.
  assign branch_enable = (|(slot_valid_q & head_valid_q)) || cache_done_valid || queue_done_valid
                         || (|fresh_q) || fill_land || in_reset_q || stall_q || wake_q
                         || swap_may_start || candidate_valid_q || pick_valid_q;

  // status
  always_comb begin
    active_count = 5'd0;
    for (int w = 0; w < 16; w++)
      active_count = active_count + 5'(active[w]);
  end

  assign active_warps = active;
  assign pending_count = 5'd16 - active_count;

  // invariants, once the synchronized reset has acted
  // Each register behind the branch gate loads only while the gate is open, checked with its own
  // enable
  gate_request: assert property (@(posedge clk) disable iff (!rst_n) !issue_now || branch_enable)
    else $error("read request loads while the scheduler's branch gate is closed");
  gate_far_count: assert property (@(posedge clk) disable iff (!rst_n) !(in_reset_q || stall_q || wake_q) || branch_enable)
    else $error("far-load counts load while the scheduler's branch gate is closed");
  gate_pick: assert property (@(posedge clk) disable iff (!rst_n) !candidate_valid_q || branch_enable)
    else $error("fill picks load while the scheduler's branch gate is closed");
  gate_list: assert property (@(posedge clk) disable iff (!rst_n) !pick_valid_q || branch_enable)
    else $error("fill list loads while the scheduler's branch gate is closed");
  gate_order: assert property (@(posedge clk) disable iff (!rst_n) !(swap_start && start_old_valid) || branch_enable)
    else $error("age order loads while the scheduler's branch gate is closed");
  assert property (@(posedge clk) disable iff (!rst_n) op_credit_q <= 3'd4)
    else $error("operation credits above the pool size");
  assert property (@(posedge clk) disable iff (!rst_n) load_credit_q <= 2'd2)
    else $error("load credits above the pool size");
  assert property (@(posedge clk) disable iff (!rst_n) !(|(take & full_buffers(count_q))))
    else $error("operation taken into a full buffer");
  assert property (@(posedge clk) disable iff (!rst_n) active_count == 5'(count_ones(slot_valid_q)))
    else $error("a warp sits in two slots");
  assert property (@(posedge clk) disable iff (!rst_n) !(swap_start || late_start) || swap_may_start)
    else $error("decision without the queue held back");
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_now && (|(grant & fresh_q))))
    else $error("operation issued from a slot in its fresh cycle");

  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_row_check
    assert property (@(posedge clk) disable iff (!rst_n) !slot_valid_q[s] || fresh_q[s] || (slot_row_q[s] == sb[slot_warp_q[s]]))
      else $error("slot row out of step with the scoreboard");
  end

  function automatic logic [15:0] full_buffers(input logic [15:0][1:0] counts);
    logic [15:0] result;
    for (int w = 0; w < 16; w++)
      result[w] = counts[w] == 2'd2;
    return result;
  endfunction

  function automatic int count_ones(input logic [ACTIVE_WARPS-1:0] bits);
    int total;
    total = 0;
    for (int s = 0; s < ACTIVE_WARPS; s++)
      total = total + int'(bits[s]);
    return total;
  endfunction

endmodule

// Control state of the slice in core_clk cycles, for the reference model
package rfc_control;

  localparam int WARPS = 16;
  localparam int SLOTS = 4;
  localparam int ENTRIES = 16;
  localparam int BANKS = 4;
  localparam int QUEUE_DEPTH = 6;
  localparam int SWAP_DETECTOR = 4;

  // gates that STATUS reports beside the detectors, in bit order from bit 26
  localparam int GATE_QUEUE = 0;
  localparam int GATE_CACHE = 1;
  localparam int GATE_SCHED = 2;
  localparam int GATE_WB = 3;

  localparam logic [1:0] KIND_MEM = 2'd2;

  localparam int QUEUE_FREE = 0;
  localparam int QUEUE_WAITING = 1;
  localparam int QUEUE_READING = 2;
  localparam int QUEUE_MERGING = 3;
  localparam int QUEUE_RETIRING = 4;

  // an operation as the issue port gives it: type, source a, source b, destination, read a, read b, result
  typedef logic [19:0] op_t;

  function automatic logic [1:0] op_kind(op_t op);
    return op[19:18];
  endfunction

  function automatic int op_src_a(op_t op);
    return int'(op[17:13]);
  endfunction

  function automatic int op_src_b(op_t op);
    return int'(op[12:8]);
  endfunction

  function automatic int op_dst(op_t op);
    return int'(op[7:3]);
  endfunction

  function automatic bit op_rd_a(op_t op);
    return op[2];
  endfunction

  function automatic bit op_rd_b(op_t op);
    return op[1];
  endfunction

  function automatic bit op_wr(op_t op);
    return op[0];
  endfunction

  function automatic int home_bank(int number, int warp);
    return (number + warp) & 3;
  endfunction

  function automatic logic [3:0] half_macros(logic [7:0] mask);
    logic [3:0] result;
    for (int m = 0; m < 4; m++)
      result[m] = mask[2*m] != mask[2*m+1];
    return result;
  endfunction

  // lowest set bit, or -1
  function automatic int lowest(logic [31:0] bits);
    for (int i = 0; i < 32; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

  // Swap engine steps: d0 f0 f1 d1 f2 f3 d2 d3
  localparam bit STEP_IS_FILL[8] = '{0, 1, 1, 0, 1, 1, 0, 0};
  localparam int STEP_ENTRY[8] = '{0, 0, 1, 1, 2, 3, 2, 3};

  // Bounds on a due demotion: the decisions that pass it, and its wait in cycles beyond those in
  // which a fill was held off the cache write port. The engine stays busy after a decision for at
  // most ENGINE_BUSY cycles beyond such port waits.
  localparam int DEMOTION_PASSES = SLOTS - 1;
  localparam int DEMOTION_WAIT = 51;
  localparam int ENGINE_BUSY = 15;

  // A demotion that waited, for the longest-wait figures
  typedef struct {
    int wait_cycles;
    int warp;
    int slot;
    longint from;
    bit cancelled;
    bit reset;
    int served;
    int port_waits;
  } demotion_wait_t;

  // The engine's longest busy time after one decision
  typedef struct {
    int cycles;
    longint from;
    int slot;
    int port_waits;
  } engine_busy_t;

  // Slot decisions, as the directed tests read them back
  localparam int DECISION_DEMOTION = 0;
  localparam int DECISION_PROMOTION = 1;
  localparam int DECISION_GIVE_UP = 2;
  localparam int DECISION_LATE_DRAIN = 3;

  typedef struct {
    longint cycle;
    int kind;
    int slot;
    int pointer;
    logic [SLOTS-1:0] due;
    bit promotion_possible;
    bit give_up_possible;
    int old_warp;
    bit new_valid;
    int new_warp;
    int waited;
    int passes;
    int port_waits;
  } decision_t;

  class control_model;

    // reset synchronizers (stage 2 is the synchronized reset)
    bit core_sync1;
    bit core_sync2;
    bit cfg_sync1;
    bit cfg_sync2;

    // scheduler: buffers, scoreboard, load events and counts
    op_t buffer[WARPS][$];
    logic [15:0] ready_q;
    logic [31:0] sb_row[WARPS];
    bit sb_live[WARPS];
    logic [31:0] sb_load[WARPS];
    int far_count[WARPS];
    logic [15:0] nonload_pending_q;
    logic [15:0] results_pending_q;
    bit drained_q;
    bit open_q;
    bit stall_q;
    bit wake_q;
    int stall_warp_q;
    int wake_warp_q;
    bit in_reset_q;

    // scheduler: slots, pending order, S and the read request
    bit slot_valid[SLOTS];
    int slot_warp[SLOTS];
    bit filling[SLOTS];
    bit fresh[SLOTS];
    logic [31:0] cached[SLOTS];
    bit older_q[WARPS][WARPS];
    bit order_live;
    logic [1:0] last_kind;
    int last_slot;
    int op_credits;
    int load_credits;
    bit rq_valid;
    bit rq_first;
    int rq_warp;
    op_t rq_op;
    bit rq_hit_a;
    bit rq_hit_b;
    bit rq_hit_dst;

    // scheduler: promotion candidate and its fill list
    logic [15:0] tagged_q;
    bit candidate_valid;
    int candidate;
    bit pick_valid;
    int pick_warp;
    int pick0;
    int pick1;
    int pick_count;
    logic [31:0] pick_rest;
    bit list_valid;
    int list_warp;
    int list_count;
    int list_reg[4];
    bit work_waiting;

    // cache entries, writeback stages and operand outputs
    bit entry_valid[ENTRIES];
    bit entry_dirty[ENTRIES];
    bit entry_pending[ENTRIES];
    bit entry_pinned[ENTRIES];
    int tag_warp[ENTRIES];
    int tag_reg[ENTRIES];
    bit wb_valid_q;
    int wb_warp_q;
    int wb_reg_q;
    logic [7:0] wb_mask_q;
    bit wb_write_q;
    bit wb_push_q;
    int wb_entry_q;
    int wb2_warp;
    int wb2_reg;
    logic [7:0] wb2_mask;
    bit wb2_load;
    bit opnd_valid;
    int opnd_warp;
    logic [1:0] opnd_kind;
    int opnd_dst;
    bit opnd_wr;

    // crossbar miss stages and bank activity
    bit wait_a;
    bit wait_b;
    bit stage1_a;
    bit stage1_b;
    bit stage2_a;
    bit stage2_b;
    bit stage3_a;
    bit stage3_b;
    logic [3:0] access_q;

    // write-around queue
    int queue_state[QUEUE_DEPTH];
    int queue_warp[QUEUE_DEPTH];
    int queue_reg[QUEUE_DEPTH];
    int queue_bank[QUEUE_DEPTH];
    bit queue_rmw[QUEUE_DEPTH];
    bit queue_load[QUEUE_DEPTH];
    longint queue_age[QUEUE_DEPTH];
    longint queue_pushes;
    bit done_valid;
    int done_warp;
    int done_reg;
    bit done_load;

    // swap engine
    int swap_slot;
    int swap_new_warp;
    logic [3:0] drain_pending;
    logic [3:0] fill_pending;
    int fill_reg[4];
    int drain_bank[4];
    bit step_valid;
    bit step_drain;
    int step_index;
    int step_bank;
    bit drain_fly;
    bit fly1_valid;
    int fly1_index;
    int fly1_bank;
    bit fly2_valid;
    int fly2_index;
    int fly2_bank;
    bit fill_wait;
    int wait_index;
    int wait_bank;
    logic [3:0] bank_hold;
    logic [3:0] bank_reserved;

    // idle detectors: banks 0 to 3 and the swap engine
    int idle_count[5];
    bit gate_open[5];

    // Enables of the queue's root gate and of the cache, scheduler and writeback branch gates in the
    // cycle that the last edge ended. The edge sets them before it performs a register access.
    logic [3:0] gate_enable;

    // register block, core side
    bit req_sync1;
    bit req_sync2;
    bit core_running;
    bit core_ack;
    logic [31:0] read_word;
    bit wset_strobe;
    int wset_index;
    logic [15:0] wset_written;
    logic [31:0] wset[WARPS];
    logic [3:0] idle_cfg;
    logic [3:0] error;

    // register block, cfg side
    bit cfg_running;
    bit cfg_req;
    bit csr_ack;
    logic [31:0] csr_rdata;
    bit req_we;
    logic [7:0] req_address;
    logic [31:0] req_wdata;
    bit ack_sync1;
    bit ack_sync2;

    // Levels that cross between the clocks, with the value they had before their last change, so
    // that an edge of the other clock at the same time sees the old value.
    bit cfg_req_before;
    realtime cfg_req_changed;
    bit core_ack_before;
    realtime core_ack_changed;

    // core cycle of the last register access performed
    longint performed_cycle;

    // Waits of demotions: from the first cycle in which the warp's far-load count is above zero, and
    // from the first cycle in which its demotion is due, with the decisions served meanwhile
    longint cycle;
    longint stalled_since[SLOTS];
    longint due_since[SLOTS];
    int served_since_stall[SLOTS];
    int served_since_due[SLOTS];
    int port_waits_since_stall[SLOTS];
    int port_waits_since_due[SLOTS];
    bit passes_reported[SLOTS];
    bit wait_reported[SLOTS];
    demotion_wait_t longest_stalled;
    demotion_wait_t longest_due;

    // engine busy time per decision, the slot of the last decision, and the decisions themselves
    longint busy_from;
    int busy_slot;
    int busy_port_waits;
    engine_busy_t longest_busy;
    int decision_slot;
    decision_t decisions[$];

    // broken rules, for the bench to report
    string problems[$];

    function new();
      core_sync1 = 0;
      core_sync2 = 0;
      cfg_sync1 = 0;
      cfg_sync2 = 0;
      drained_q = 1;
      core_ack = 0;
      req_sync1 = 0;
      req_sync2 = 0;
      core_running = 0;
      cfg_running = 0;
      cfg_req = 0;
      csr_ack = 0;
      csr_rdata = '0;
      ack_sync1 = 0;
      ack_sync2 = 0;
      cfg_req_before = 0;
      cfg_req_changed = -1.0;
      core_ack_before = 0;
      core_ack_changed = -1.0;
      req_we = 0;
      req_address = '0;
      req_wdata = '0;
      read_word = '0;
      wset_strobe = 0;
      wset_index = 0;
      performed_cycle = -1;
      gate_enable = '0;
      queue_pushes = 0;
      cycle = 0;
      longest_stalled = '{wait_cycles: -1, warp: -1, slot: -1, from: -1, cancelled: 0, reset: 0, served: 0,
                          port_waits: 0};
      longest_due = longest_stalled;
      longest_busy = '{cycles: -1, from: -1, slot: -1, port_waits: 0};
      busy_from = -1;
      decision_slot = -1;
      for (int w = 0; w < WARPS; w++) begin
        wset[w] = '0;
        sb_row[w] = '0;
        sb_load[w] = '0;
        far_count[w] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_warp[s] = 0;
        cached[s] = '0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        tag_warp[e] = 0;
        tag_reg[e] = 0;
      end
      clear_core();
    endfunction

    // Registers with a synchronous reset, at an edge with the synchronized core reset low
    function void clear_core();
      for (int w = 0; w < WARPS; w++) begin
        buffer[w].delete();
        sb_live[w] = 0;
      end
      ready_q = '0;
      nonload_pending_q = '0;
      results_pending_q = '0;
      open_q = 0;
      stall_q = 0;
      wake_q = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] = 0;
        filling[s] = 0;
        fresh[s] = 0;
        stalled_since[s] = -1;
        due_since[s] = -1;
      end
      order_live = 0;
      last_kind = 2'd0;
      last_slot = 0;
      op_credits = 4;
      load_credits = 2;
      rq_valid = 0;
      rq_first = 0;
      tagged_q = '0;
      candidate_valid = 0;
      candidate = 0;
      pick_valid = 0;
      list_valid = 0;
      work_waiting = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] = 0;
        entry_dirty[e] = 0;
        entry_pending[e] = 0;
        entry_pinned[e] = 0;
      end
      wb_valid_q = 0;
      wb_write_q = 0;
      wb_push_q = 0;
      opnd_valid = 0;
      opnd_warp = 0;
      opnd_kind = 2'd0;
      opnd_dst = 0;
      opnd_wr = 0;
      wait_a = 0;
      wait_b = 0;
      stage1_a = 0;
      stage1_b = 0;
      stage2_a = 0;
      stage2_b = 0;
      stage3_a = 0;
      stage3_b = 0;
      access_q = '0;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        queue_state[q] = QUEUE_FREE;
      done_valid = 0;
      drain_pending = '0;
      fill_pending = '0;
      step_valid = 0;
      drain_fly = 0;
      fly1_valid = 0;
      fly2_valid = 0;
      fill_wait = 0;
      bank_hold = '0;
      bank_reserved = '0;
      for (int d = 0; d < 5; d++) begin
        idle_count[d] = 0;
        gate_open[d] = 1;
      end
    endfunction

    // Outputs and fields that the bench reads

    function bit core_reset();
      return !core_sync2;
    endfunction

    function logic [15:0] active_mask();
      logic [15:0] mask = '0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s])
          mask[slot_warp[s]] = 1'b1;
      return mask;
    endfunction

    function logic [31:0] status();
      logic [15:0] active = active_mask();
      logic [4:0] gates;
      for (int d = 0; d < 5; d++)
        gates[d] = gate_open[d];
      return {2'd0, gate_enable, gates, 5'(WARPS - $countones(active)), active};
    endfunction

    function int slot_of(int warp);
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s] && slot_warp[s] == warp)
          return s;
      return -1;
    endfunction

    function bit hit(int warp, int number);
      int s = slot_of(warp);
      return s >= 0 && cached[s][number];
    endfunction

    function logic [31:0] wset_mask(int warp);
      return wset_written[warp] ? wset[warp] : 32'd0;
    endfunction


    // Asynchronous assertion of a reset
    function void core_reset_asserted();
      core_sync1 = 0;
      core_sync2 = 0;
    endfunction

    function void cfg_reset_asserted();
      cfg_sync1 = 0;
      cfg_sync2 = 0;
    endfunction

    // One rising edge of core_clk, with the inputs of the cycle that it ends
    function void core_edge(bit reset_pin, bit issue_valid, int issue_warp, op_t issue_op, bit stall_valid, int stall_warp,
                            bit wake_valid, int wake_warp, bit ld_drained, bit wb_valid, int wb_warp, int wb_reg,
                            logic [7:0] wb_mask, realtime now);
      bit rst;
      logic [15:0] active;
      logic [31:0] sb[WARPS];
      logic [31:0] sb_clear[WARPS];
      bit accepting;
      bit load_event;
      bit stall_hit[WARPS];
      bit wake_hit[WARPS];
      int far_next[WARPS];
      bit stall_error;
      bit wake_error;
      bit take[WARPS];
      bit pop[WARPS];

      // S
      bit head_valid[SLOTS];
      op_t head[SLOTS];
      bit hit_a[SLOTS];
      bit hit_b[SLOTS];
      bit hit_dst[SLOTS];
      bit is_load[SLOTS];
      bit need_credit[SLOTS];
      bit eligible[SLOTS];
      bit preferred[SLOTS];
      bit contenders[SLOTS];
      bit any_preferred;
      bit any_contender;
      logic [3:0] miss_banks[SLOTS];
      int grant_slot;
      bit allow;
      bit issue_now;
      op_t grant_op;
      int grant_warp;
      bit grant_load;
      bit grant_credit;
      logic [3:0] miss_wake;

      // decisions
      bit engine_idle;
      bit engine_ready;
      bit demotable[SLOTS];
      bit idle[SLOTS];
      bit demote_any;
      int demote_slot;
      bit empty_any;
      int empty_slot;
      bit idle_any;
      int idle_slot;
      bit ready_now[WARPS];
      logic [15:0] tagged_now;
      int oldest_warp;
      bit candidate_ok;
      bit yield_now;
      bit old_valid;
      bit swap_start;
      int target_slot;
      logic [3:0] target_free;
      int free_rank[4];
      bit late_any;
      int late_entry;
      bit late_start;
      bit swap_may_start;
      bit start_kill;
      int start_slot;
      bit start_old_valid;
      int start_old_warp;
      bit start_new_valid;
      int start_new_warp;
      logic [3:0] start_drain;
      logic [3:0] start_fill;
      int start_fill_reg[4];
      bit stalled_active;
      logic [31:0] fill_candidates;
      int first_pick;
      int second_pick;
      int third_pick;
      int fourth_pick;

      // read request and crossbar
      bit read_free;
      bit read_done;
      int bank_a;
      int bank_b;
      bit want_a;
      bit want_b;
      logic [3:0] step_here;
      logic [3:0] miss_free;
      bit grant_a;
      bit grant_b;
      logic [3:0] miss_wait_wake;
      logic [3:0] queue_free;
      logic [3:0] bank_access;
      logic [3:0] bank_busy;

      // cache
      bit set_pending;
      bit write_risk;
      int match_wb;
      int match_dst;
      bit wb_expected;
      bit wb_is_load;
      bit wb_accept;
      bit wb_drop;

      // swap engine
      bit start;
      bit wait_lands;
      bit arrive_lands;
      bit arrive_blocked;
      int land_index;
      bit fill_valid;
      int fill_entry;
      int fill_reg_now;
      bit fills_done;
      bit port_wait;
      bit unresolved_next;
      bit fill_ok;
      logic [3:0] rmw_read;
      logic [3:0] rmw_busy;
      logic [3:0] pend_drain;
      logic [3:0] pend_fill;
      int new_warp;
      int regs[4];
      int drain_banks[4];
      int fill_banks[4];
      int state_fill_banks[4];
      bit next_valid;
      int next_step;
      bit next_drain;
      int next_index;
      int next_bank;
      bit state_valid;
      int state_step;
      bit drain_next;
      logic [3:0] hold_next;
      logic [3:0] reserved_next;
      logic [3:0] swap_bank_wake;

      // queue
      bit merge_active;
      bit queue_eligible[QUEUE_DEPTH];
      int queue_grant;
      bit grant_held;
      bit grant_any;
      int allocate;
      int queue_select;
      bit queue_valid;
      int command_bank;
      logic [3:0] queue_bank_wake;
      bit finishing_any;
      int finish_warp;
      int finish_reg;
      bit finish_load;

      // detectors and register block
      bit detector_active[5];
      bit slot_head;
      bit queue_used;
      bit fresh_any;
      bit req_level;
      bit perform;
      bit write_access;
      logic [31:0] read_value;
      bit wset_hit;
      bit idle_cfg_hit;
      bit status_hit;
      bit error_hit;
      bit unmapped;
      logic [3:0] error_clear;
      logic [3:0] error_raise;
      bit ack_next;
      logic [3:0] threshold;
      bit count_enable;
      bit candidate_valid_now;
      int rq_warp_now;
      op_t rq_op_now;
      int push_warp;
      int push_reg;
      logic [7:0] push_mask;
      bit push_load;

      rst = core_sync2;

      // slots and scoreboard
      active = '0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s])
          active[slot_warp[s]] = 1'b1;
      for (int w = 0; w < WARPS; w++) begin
        sb[w] = sb_live[w] ? sb_row[w] : 32'd0;
        sb_clear[w] = '0;
      end
      if (wb_write_q)
        sb_clear[wb2_warp][wb2_reg] = 1'b1;
      if (done_valid)
        sb_clear[done_warp][done_reg] = 1'b1;

      // load events
      accepting = open_q || drained_q;
      load_event = (stall_q || wake_q) && open_q;
      stall_error = 0;
      wake_error = 0;
      for (int w = 0; w < WARPS; w++) begin
        stall_hit[w] = stall_q && open_q && stall_warp_q == w;
        wake_hit[w] = wake_q && open_q && wake_warp_q == w;
        far_next[w] = far_count[w];
        if (stall_hit[w] && !wake_hit[w]) begin
          if (far_count[w] == 7)
            stall_error = 1;
          else
            far_next[w] = far_count[w] + 1;
        end
        if (wake_hit[w] && !stall_hit[w]) begin
          if (far_count[w] == 0)
            wake_error = 1;
          else
            far_next[w] = far_count[w] - 1;
        end
      end

      // swap engine state seen by S and the decisions
      engine_idle = drain_pending == 0 && fill_pending == 0 && !step_valid && !drain_fly && !fly1_valid && !fly2_valid
                    && !fill_wait;
      engine_ready = engine_idle && gate_open[SWAP_DETECTOR];
      rmw_read = '0;
      rmw_busy = '0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_state[q] == QUEUE_READING)
          rmw_read[queue_bank[q]] = 1'b1;
        if (queue_state[q] == QUEUE_READING || queue_state[q] == QUEUE_MERGING)
          rmw_busy[queue_bank[q]] = 1'b1;
      end
      set_pending = rq_first && op_wr(rq_op) && rq_hit_dst;
      write_risk = set_pending;
      for (int e = 0; e < ENTRIES; e++)
        write_risk |= entry_pending[e];

      // fill landing
      wait_lands = fill_wait && !wb_write_q;
      arrive_lands = fly2_valid && !wb_write_q && !fill_wait;
      arrive_blocked = fly2_valid && !arrive_lands;
      land_index = wait_lands ? wait_index : fly2_index;
      fill_valid = wait_lands || arrive_lands;
      fill_entry = 4 * swap_slot + land_index;
      fill_reg_now = fill_reg[land_index];
      fills_done = fill_valid && fill_pending == 0 && !(step_valid && !step_drain) && !fly1_valid && !(wait_lands && fly2_valid);
      unresolved_next = (step_valid && !step_drain) || fly1_valid || arrive_blocked || (fill_wait && !wait_lands);
      fill_ok = !(write_risk && unresolved_next);

      // S: checks, credits and type affinity
      for (int s = 0; s < SLOTS; s++) begin
        int w = slot_warp[s];
        head_valid[s] = buffer[w].size() != 0;
        head[s] = head_valid[s] ? buffer[w][0] : '0;
        hit_a[s] = cached[s][op_src_a(head[s])];
        hit_b[s] = cached[s][op_src_b(head[s])];
        hit_dst[s] = cached[s][op_dst(head[s])];
        is_load[s] = op_kind(head[s]) == KIND_MEM && op_wr(head[s]);
        need_credit[s] = op_wr(head[s]) && !hit_dst[s];
        eligible[s] = slot_valid[s] && !filling[s] && !fresh[s] && head_valid[s] && far_count[w] == 0
                      && !(op_rd_a(head[s]) && sb[w][op_src_a(head[s])]) && !(op_rd_b(head[s]) && sb[w][op_src_b(head[s])])
                      && !(op_wr(head[s]) && sb[w][op_dst(head[s])]);
        if (need_credit[s] && is_load[s] && load_credits == 0)
          eligible[s] = 0;
        if (need_credit[s] && !is_load[s] && op_credits == 0)
          eligible[s] = 0;
        if (op_wr(head[s]) && fill_wait)
          eligible[s] = 0;
        preferred[s] = eligible[s] && op_kind(head[s]) == last_kind;
        miss_banks[s] = '0;
        if (op_rd_a(head[s]) && !hit_a[s])
          miss_banks[s][home_bank(op_src_a(head[s]), w)] = 1'b1;
        if (op_rd_b(head[s]) && !hit_b[s])
          miss_banks[s][home_bank(op_src_b(head[s]), w)] = 1'b1;
      end
      any_preferred = 0;
      for (int s = 0; s < SLOTS; s++)
        any_preferred |= preferred[s];
      any_contender = 0;
      for (int s = 0; s < SLOTS; s++) begin
        contenders[s] = any_preferred ? preferred[s] : eligible[s];
        any_contender |= contenders[s];
      end
      grant_slot = -1;
      for (int s = last_slot + 1; s < SLOTS; s++)
        if (grant_slot < 0 && contenders[s])
          grant_slot = s;
      for (int s = 0; s < SLOTS; s++)
        if (grant_slot < 0 && contenders[s])
          grant_slot = s;

      // decisions: demotion, promotion into an empty slot, promotion into an idle warp's slot
      for (int s = 0; s < SLOTS; s++) begin
        int w = slot_warp[s];
        demotable[s] = slot_valid[s] && !filling[s] && far_count[w] != 0 && !nonload_pending_q[w];
        idle[s] = slot_valid[s] && !filling[s] && far_count[w] == 0 && !results_pending_q[w] && buffer[w].size() == 0;
        if (rq_valid && rq_warp == w) begin
          demotable[s] = 0;
          idle[s] = 0;
        end
      end
      // round-robin from the slot after the engine's last decision
      demote_any = 0;
      demote_slot = 0;
      for (int k = SLOTS; k >= 1; k--) begin
        int s = (swap_slot + k) % SLOTS;
        if (demotable[s]) begin
          demote_any = 1;
          demote_slot = s;
        end
      end
      empty_any = 0;
      empty_slot = 0;
      idle_any = 0;
      idle_slot = 0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!slot_valid[s]) begin
          empty_any = 1;
          empty_slot = s;
        end
        if (idle[s]) begin
          idle_any = 1;
          idle_slot = s;
        end
      end

      tagged_now = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[e])
          tagged_now[tag_warp[e]] = 1'b1;
      oldest_warp = -1;
      for (int w = 0; w < WARPS; w++)
        ready_now[w] = !active[w] && far_count[w] == 0 && buffer[w].size() != 0 && !tagged_q[w];
      for (int w = 0; w < WARPS; w++) begin
        bit is_oldest = ready_now[w];
        for (int v = 0; v < WARPS; v++)
          if (v != w && ready_now[v] && older(v, w))
            is_oldest = 0;
        if (is_oldest)
          oldest_warp = w;
      end

      candidate_ok = candidate_valid && list_valid && list_warp == candidate && ready_now[candidate];
      yield_now = !demote_any && !empty_any && idle_any;
      old_valid = demote_any || yield_now;
      swap_start = engine_ready && (demote_any || ((empty_any || idle_any) && candidate_ok));
      target_slot = demote_any ? demote_slot : (empty_any ? empty_slot : idle_slot);

      for (int i = 0; i < 4; i++) begin
        int e = 4 * target_slot + i;
        bit owned = entry_valid[e] && !entry_pinned[e] && tag_warp[e] == slot_warp[target_slot];
        target_free[i] = old_valid ? (!entry_pinned[e] && !(owned && entry_pending[e])) : !entry_pinned[e];
        start_drain[i] = old_valid && owned && entry_dirty[e] && !entry_pending[e];
      end
      free_rank[0] = 0;
      for (int i = 1; i < 4; i++)
        free_rank[i] = free_rank[i-1] + int'(target_free[i-1]);

      late_any = 0;
      late_entry = 0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_pinned[e] && !entry_pending[e]) begin
          late_any = 1;
          late_entry = e;
        end
      end
      late_start = engine_ready && !swap_start && late_any;
      swap_may_start = engine_ready && (demote_any || late_any || ((empty_any || idle_any) && candidate_valid));
      start_kill = engine_ready && (demote_any || late_any || (idle_any && candidate_valid));

      start_slot = target_slot;
      start_old_valid = old_valid;
      start_old_warp = slot_warp[target_slot];
      start_new_valid = candidate_ok;
      start_new_warp = candidate;
      for (int i = 0; i < 4; i++) begin
        start_fill[i] = candidate_ok && target_free[i] && free_rank[i] < list_count;
        start_fill_reg[i] = list_reg[free_rank[i] & 3];
      end
      if (!swap_start) begin
        start_slot = late_entry / 4;
        start_old_valid = 0;
        start_new_valid = 0;
        start_drain = 4'd1 << (late_entry % 4);
        start_fill = '0;
      end
      start = swap_start || late_start;

      // swap engine: the next step
      pend_drain = start ? start_drain : drain_pending;
      pend_fill = start ? start_fill : fill_pending;
      new_warp = start ? start_new_warp : swap_new_warp;
      for (int i = 0; i < 4; i++) begin
        regs[i] = start ? start_fill_reg[i] : fill_reg[i];
        drain_banks[i] = start ? home_bank(tag_reg[4 * start_slot + i], tag_warp[4 * start_slot + i]) : drain_bank[i];
        fill_banks[i] = home_bank(regs[i], new_warp);
        state_fill_banks[i] = home_bank(fill_reg[i], swap_new_warp);
      end
      choose_step(pend_drain, pend_fill, drain_banks, fill_banks, rmw_read, fill_ok, next_valid, next_step);
      next_drain = !STEP_IS_FILL[next_step];
      next_index = STEP_ENTRY[next_step];
      next_bank = next_drain ? drain_banks[next_index] : fill_banks[next_index];
      choose_step(drain_pending, fill_pending, drain_bank, state_fill_banks, rmw_read, fill_ok, state_valid, state_step);
      drain_next = state_valid && !STEP_IS_FILL[state_step];

      // S: the grant goes ahead unless R is busy or its port B read meets a drain
      read_done = 0;
      bank_a = home_bank(op_src_a(rq_op), rq_warp);
      bank_b = home_bank(op_src_b(rq_op), rq_warp);
      want_a = rq_first ? (op_rd_a(rq_op) && !rq_hit_a) : wait_a;
      want_b = rq_first ? (op_rd_b(rq_op) && !rq_hit_b) : wait_b;
      read_done = rq_valid && !want_a && !want_b && !stage1_a && !stage1_b && !stage2_a && !stage2_b;
      read_free = !rq_valid || read_done;
      allow = read_free;
      if ((drain_next || start_kill) && grant_slot >= 0)
        if (op_rd_b(head[grant_slot]) && hit_b[grant_slot])
          allow = 0;
      issue_now = allow && any_contender;
      grant_op = grant_slot >= 0 ? head[grant_slot] : '0;
      grant_warp = grant_slot >= 0 ? slot_warp[grant_slot] : 0;
      grant_load = grant_slot >= 0 && is_load[grant_slot];
      grant_credit = grant_slot >= 0 && need_credit[grant_slot];
      miss_wake = (allow && grant_slot >= 0) ? miss_banks[grant_slot] : 4'd0;
      for (int w = 0; w < WARPS; w++) begin
        take[w] = issue_valid && ready_q[w] && issue_warp == w;
        pop[w] = issue_now && grant_warp == w;
      end

      // crossbar: miss reads, then the queue's bank
      step_here = '0;
      if (step_valid)
        step_here[step_bank] = 1'b1;
      miss_free = ~step_here & ~rmw_busy & ~bank_hold;
      grant_a = want_a && miss_free[bank_a];
      grant_b = want_b && miss_free[bank_b] && !(grant_a && bank_a == bank_b);
      miss_wait_wake = '0;
      if (want_a)
        miss_wait_wake[bank_a] = 1'b1;
      if (want_b)
        miss_wait_wake[bank_b] = 1'b1;
      queue_free = ~step_here & ~miss_wait_wake & ~rmw_busy & ~bank_reserved;

      // queue: the oldest waiting entry whose bank is free, none while a merge runs
      merge_active = 0;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        merge_active |= queue_state[q] == QUEUE_MERGING;
      queue_grant = -1;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_eligible[q] = queue_state[q] == QUEUE_WAITING && queue_free[queue_bank[q]] && !merge_active;
        if (queue_eligible[q] && (queue_grant < 0 || queue_age[q] < queue_age[queue_grant]))
          queue_grant = q;
      end
      grant_held = swap_may_start && queue_grant >= 0 && queue_rmw[queue_grant];
      grant_any = queue_grant >= 0 && !grant_held;
      queue_select = -1;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        if (queue_state[q] == QUEUE_MERGING)
          queue_select = q;
      if (!merge_active && grant_any)
        queue_select = queue_grant;
      queue_valid = merge_active || grant_any;
      command_bank = queue_select >= 0 ? queue_bank[queue_select] : 0;
      finishing_any = 0;
      finish_warp = 0;
      finish_reg = 0;
      finish_load = 0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_state[q] == QUEUE_MERGING || (grant_any && q == queue_grant && !queue_rmw[q])) begin
          finishing_any = 1;
          finish_warp = queue_warp[q];
          finish_reg = queue_reg[q];
          finish_load = queue_load[q];
        end
      end
      allocate = -1;
      if (wb_push_q)
        for (int q = QUEUE_DEPTH - 1; q >= 0; q--)
          if (queue_state[q] == QUEUE_FREE)
            allocate = q;
      queue_bank_wake = '0;
      if (wb_push_q)
        queue_bank_wake[home_bank(wb2_reg, wb2_warp)] = 1'b1;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        if (queue_state[q] != QUEUE_FREE)
          queue_bank_wake[queue_bank[q]] = 1'b1;

      bank_access = step_here;
      for (int b = 0; b < BANKS; b++) begin
        if ((grant_a && bank_a == b) || (grant_b && bank_b == b))
          bank_access[b] = 1'b1;
        if (queue_valid && command_bank == b)
          bank_access[b] = 1'b1;
      end
      bank_busy = access_q;
      if (stage1_a || stage2_a)
        bank_busy[bank_a] = 1'b1;
      if (stage1_b || stage2_b)
        bank_busy[bank_b] = 1'b1;

      // swap engine: banks held and reserved from its next state
      hold_next = '0;
      if (next_valid)
        hold_next[next_bank] = 1'b1;
      if (step_valid && !step_drain)
        hold_next[step_bank] = 1'b1;
      if (fly1_valid)
        hold_next[fly1_bank] = 1'b1;
      if (arrive_blocked)
        hold_next[fly2_bank] = 1'b1;
      if (fill_wait && !wait_lands)
        hold_next[wait_bank] = 1'b1;
      reserved_next = hold_next;
      for (int i = 0; i < 4; i++) begin
        if (pend_drain[i] && !(next_valid && next_drain && next_index == i))
          reserved_next[drain_banks[i]] = 1'b1;
        if (pend_fill[i] && !(next_valid && !next_drain && next_index == i))
          reserved_next[fill_banks[i]] = 1'b1;
      end
      swap_bank_wake = bank_reserved;
      if (next_valid)
        swap_bank_wake[next_bank] = 1'b1;

      // cache: writeback compare
      match_wb = -1;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[e] && tag_warp[e] == wb_warp_q && tag_reg[e] == wb_reg_q)
          match_wb = e;
      wb_expected = sb[wb_warp_q][wb_reg_q];
      wb_is_load = sb_load[wb_warp_q][wb_reg_q];
      wb_accept = wb_valid_q && wb_expected;
      wb_drop = wb_valid_q && !wb_expected;
      match_dst = -1;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[e] && tag_warp[e] == rq_warp && tag_reg[e] == op_dst(rq_op))
          match_dst = e;

      stalled_active = 0;
      for (int w = 0; w < WARPS; w++)
        if (active[w] && far_count[w] != 0)
          stalled_active = 1;

      // fill list of the candidate
      fill_candidates = wset_mask(candidate) & ~sb[candidate];
      first_pick = lowest(fill_candidates);
      second_pick = first_pick >= 0 ? lowest(fill_candidates & ~(32'd1 << first_pick)) : -1;
      third_pick = lowest(pick_rest);
      fourth_pick = third_pick >= 0 ? lowest(pick_rest & ~(32'd1 << third_pick)) : -1;

      // gate enables of this cycle, for STATUS
      slot_head = 0;
      fresh_any = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_head |= slot_valid[s] && head_valid[s];
        fresh_any |= fresh[s];
      end
      queue_used = 0;
      for (int q = 0; q < QUEUE_DEPTH; q++)
        queue_used |= queue_state[q] != QUEUE_FREE;
      gate_enable[GATE_QUEUE] = !rst || wb_push_q || queue_used;
      gate_enable[GATE_CACHE] = wb_write_q || fill_valid || (rq_first && op_rd_a(rq_op) && rq_hit_a)
                                || (rq_first && op_rd_b(rq_op) && rq_hit_b) || stage3_a || stage3_b;
      gate_enable[GATE_SCHED] = slot_head || wb_write_q || done_valid || fresh_any || fill_valid || in_reset_q || stall_q
                                || wake_q || swap_may_start || candidate_valid || pick_valid;
      gate_enable[GATE_WB] = wb_valid_q;

      // register block: an access is performed once its request level has crossed
      req_level = req_sync2;
      perform = req_level && !core_ack && core_running;
      wset_hit = req_address[7:4] == 4'h0;
      idle_cfg_hit = req_address == 8'h10;
      status_hit = req_address == 8'h11;
      error_hit = req_address == 8'h12;
      unmapped = !(wset_hit || idle_cfg_hit || status_hit || error_hit);
      write_access = perform && req_we;
      if (req_we || unmapped)
        read_value = '0;
      else if (wset_hit)
        read_value = wset_mask(int'(req_address[3:0]));
      else if (idle_cfg_hit)
        read_value = {28'd0, idle_cfg};
      else if (status_hit)
        read_value = status();
      else
        read_value = {28'd0, error};
      error_clear = (write_access && error_hit) ? req_wdata[3:0] : 4'd0;
      error_raise = {perform && unmapped, stall_error, wb_drop, wake_error};

      // detectors
      for (int b = 0; b < BANKS; b++)
        detector_active[b] = load_event || miss_wake[b] || miss_wait_wake[b] || swap_bank_wake[b] || queue_bank_wake[b]
                             || bank_busy[b];
      detector_active[SWAP_DETECTOR] = load_event || work_waiting || swap_start || late_start || !engine_idle;

      // waits, the engine's busy time and the decision log
      port_wait = arrive_blocked || (fill_wait && !wait_lands);
      if (rst) begin
        if (swap_start || late_start)
          log_decision(!swap_start ? DECISION_LATE_DRAIN
                                   : demote_any ? DECISION_DEMOTION : empty_any ? DECISION_PROMOTION : DECISION_GIVE_UP,
                       start_slot, demotable, empty_any && candidate_ok, idle_any && candidate_ok,
                       start_old_valid ? start_old_warp : -1, start_new_valid, start_new_warp);
        account_demotions(demotable, swap_start && demote_any ? demote_slot : -1, swap_start || late_start, port_wait);
        account_engine(swap_start || late_start, start_slot, engine_idle, port_wait);
      end else begin
        end_waits_at_reset();
      end

      // values that the edge reads after their own registers have changed
      ack_next = perform || (core_ack && req_level);
      threshold = idle_cfg;
      count_enable = in_reset_q || stall_q || wake_q;
      candidate_valid_now = candidate_valid;
      rq_warp_now = rq_warp;
      rq_op_now = rq_op;
      push_warp = wb2_warp;
      push_reg = wb2_reg;
      push_mask = wb2_mask;
      push_load = wb2_load;

      // ----------------------------------------------------------------------------------------------
      // The edge: every register takes its next value from the values above

      if (perform) begin
        performed_cycle = cycle;
      end

      // register block, core side
      if (wset_strobe)
        wset[wset_index] = req_wdata;
      if (!rst) begin
        wset_written = '0;
        idle_cfg = 4'd10;
        error = '0;
      end else begin
        if (wset_strobe)
          wset_written[wset_index] = 1'b1;
        if (write_access && idle_cfg_hit)
          idle_cfg = idle_clamp(req_wdata);
        error = (error & ~error_clear) | error_raise;
      end
      wset_strobe = write_access && wset_hit;
      if (perform) begin
        read_word = read_value;
        wset_index = int'(req_address[3:0]);
      end
      if (ack_next != core_ack) begin
        core_ack_before = core_ack;
        core_ack_changed = now;
      end
      core_ack = ack_next;
      core_running = rst;
      req_sync2 = req_sync1;
      req_sync1 = (cfg_req_changed == now) ? cfg_req_before : cfg_req;

      if (!rst) begin
        clear_core();
      end else begin
        // scoreboard and credits
        for (int w = 0; w < WARPS; w++) begin
          logic [31:0] set_mask = '0;
          if (issue_now && op_wr(grant_op) && grant_warp == w)
            set_mask[op_dst(grant_op)] = 1'b1;
          nonload_pending_q[w] = |(sb[w] & ~sb_load[w]);
          results_pending_q[w] = |sb[w];
          if (set_mask != 0 || sb_clear[w] != 0)
            sb_row[w] = (sb[w] & ~sb_clear[w]) | set_mask;
          if (set_mask != 0) begin
            sb_live[w] = 1;
            sb_load[w] = (sb_load[w] & ~set_mask) | (grant_load ? set_mask : 32'd0);
          end
        end
        op_credits = op_credits - int'(issue_now && grant_credit && !grant_load) + int'(done_valid && !done_load);
        load_credits = load_credits - int'(issue_now && grant_credit && grant_load) + int'(done_valid && done_load);

        // buffers
        for (int w = 0; w < WARPS; w++) begin
          bit stale = ready_q[w] != (accepting && buffer[w].size() != 2);
          if (pop[w])
            void'(buffer[w].pop_front());
          if (take[w])
            buffer[w].push_back(issue_op);
          if (take[w] || pop[w] || stale)
            ready_q[w] = accepting && buffer[w].size() != 2;
        end

        // read request
        if (issue_now) begin
          rq_warp = grant_warp;
          rq_op = grant_op;
          rq_hit_a = hit_a[grant_slot];
          rq_hit_b = hit_b[grant_slot];
          rq_hit_dst = hit_dst[grant_slot];
          last_kind = op_kind(grant_op);
          last_slot = grant_slot;
        end
        rq_valid = issue_now || (rq_valid && !read_done);
        rq_first = issue_now;

        // load event capture
        open_q = open_q || drained_q;
        stall_q = stall_valid;
        wake_q = wake_valid;

        // promotion candidate and fill list
        if (pick_valid) begin
          list_warp = pick_warp;
          list_count = pick_count + ((pick_count == 2) ? int'(third_pick >= 0) + int'(fourth_pick >= 0) : 0);
          list_reg[0] = pick0;
          list_reg[1] = pick1;
          list_reg[2] = third_pick >= 0 ? third_pick : 0;
          list_reg[3] = fourth_pick >= 0 ? fourth_pick : 0;
        end
        list_valid = pick_valid;
        if (candidate_valid) begin
          pick_warp = candidate;
          pick0 = first_pick >= 0 ? first_pick : 0;
          pick1 = second_pick >= 0 ? second_pick : 0;
          pick_count = int'(first_pick >= 0) + int'(second_pick >= 0);
          pick_rest = fill_candidates;
          if (first_pick >= 0)
            pick_rest[first_pick] = 1'b0;
          if (second_pick >= 0)
            pick_rest[second_pick] = 1'b0;
        end
        pick_valid = candidate_valid;
        tagged_q = tagged_now;
        candidate_valid = oldest_warp >= 0;
        candidate = oldest_warp >= 0 ? oldest_warp : 0;

        // slots and the pending order
        for (int s = 0; s < SLOTS; s++) begin
          bit start_here = swap_start && start_slot == s;
          bit fill_here = fill_valid && fill_entry / 4 == s;
          if (fresh[s] || fill_here)
            cached[s] = (fresh[s] ? 32'd0 : cached[s]) | (fill_here ? (32'd1 << fill_reg_now) : 32'd0);
          if (start_here) begin
            slot_valid[s] = start_new_valid;
            filling[s] = start_new_valid && start_fill != 0;
            slot_warp[s] = start_new_warp;
          end else if (fills_done) begin
            filling[s] = 0;
          end
          fresh[s] = start_here;
        end
        if (swap_start && start_old_valid)
          make_youngest(start_old_warp);
        work_waiting = stalled_active || ((empty_any || idle_any) && candidate_valid_now) || late_any;

        // cache entries
        for (int e = 0; e < ENTRIES; e++) begin
          bit demoted = swap_start && start_old_valid && start_slot == e / 4 && entry_valid[e] && !entry_pinned[e]
                        && tag_warp[e] == start_old_warp;
          bit drain_select = step_valid && step_drain && 4 * swap_slot + step_index == e;
          bit fill_select = fill_valid && fill_entry == e;
          bit valid_next = entry_valid[e];
          bit dirty_next = entry_dirty[e];
          bit pending_next = entry_pending[e];
          bit pinned_next = entry_pinned[e];
          if (demoted && entry_pending[e])
            pinned_next = 1;
          if (demoted && !entry_pending[e] && !entry_dirty[e])
            valid_next = 0;
          if (set_pending && match_dst == e)
            pending_next = 1;
          if (wb_write_q && wb_entry_q == e) begin
            dirty_next = 1;
            pending_next = 0;
          end
          if (drain_select) begin
            valid_next = 0;
            dirty_next = 0;
            pinned_next = 0;
          end
          if (fill_select) begin
            valid_next = 1;
            dirty_next = 0;
            pending_next = 0;
            pinned_next = 0;
            tag_warp[e] = swap_new_warp;
            tag_reg[e] = fill_reg_now;
          end
          entry_valid[e] = valid_next;
          entry_dirty[e] = dirty_next;
          entry_pending[e] = pending_next;
          entry_pinned[e] = pinned_next;
        end

        // writeback stages
        if (wb_accept) begin
          wb_entry_q = match_wb;
          wb2_warp = wb_warp_q;
          wb2_reg = wb_reg_q;
          wb2_mask = wb_mask_q;
          wb2_load = wb_is_load;
        end
        wb_write_q = wb_accept && match_wb >= 0;
        wb_push_q = wb_accept && match_wb < 0;

        // operand outputs
        opnd_valid = read_done;
        if (read_done) begin
          opnd_warp = rq_warp_now;
          opnd_kind = op_kind(rq_op_now);
          opnd_dst = op_dst(rq_op_now);
          opnd_wr = op_wr(rq_op_now);
        end

        // crossbar
        wait_a = want_a && !grant_a;
        wait_b = want_b && !grant_b;
        stage3_a = stage2_a;
        stage3_b = stage2_b;
        stage2_a = stage1_a;
        stage2_b = stage1_b;
        stage1_a = grant_a;
        stage1_b = grant_b;
        access_q = bank_access;

        // queue
        for (int q = 0; q < QUEUE_DEPTH; q++) begin
          if (q == allocate) begin
            queue_state[q] = QUEUE_WAITING;
            queue_warp[q] = push_warp;
            queue_reg[q] = push_reg;
            queue_bank[q] = home_bank(push_reg, push_warp);
            queue_rmw[q] = half_macros(push_mask) != 0;
            queue_load[q] = push_load;
            queue_age[q] = queue_pushes++;
          end else if (grant_any && q == queue_grant) begin
            queue_state[q] = queue_rmw[q] ? QUEUE_READING : QUEUE_RETIRING;
          end else if (queue_state[q] == QUEUE_READING) begin
            queue_state[q] = QUEUE_MERGING;
          end else if (queue_state[q] == QUEUE_MERGING) begin
            queue_state[q] = QUEUE_RETIRING;
          end else if (queue_state[q] == QUEUE_RETIRING) begin
            queue_state[q] = QUEUE_FREE;
          end
        end
        if (finishing_any) begin
          done_warp = finish_warp;
          done_reg = finish_reg;
          done_load = finish_load;
        end
        done_valid = finishing_any;

        // swap engine
        if (start) begin
          swap_slot = start_slot;
          swap_new_warp = start_new_warp;
          for (int i = 0; i < 4; i++) begin
            fill_reg[i] = start_fill_reg[i];
            drain_bank[i] = drain_banks[i];
          end
        end
        drain_pending = pend_drain;
        fill_pending = pend_fill;
        if (next_valid) begin
          if (next_drain)
            drain_pending[next_index] = 1'b0;
          else
            fill_pending[next_index] = 1'b0;
        end
        if (arrive_blocked) begin
          wait_index = fly2_index;
          wait_bank = fly2_bank;
        end
        fill_wait = arrive_blocked || (fill_wait && !wait_lands);
        if (fly1_valid) begin
          fly2_index = fly1_index;
          fly2_bank = fly1_bank;
        end
        fly2_valid = fly1_valid;
        if (step_valid && !step_drain) begin
          fly1_index = step_index;
          fly1_bank = step_bank;
        end
        fly1_valid = step_valid && !step_drain;
        drain_fly = step_valid && step_drain;
        if (next_valid) begin
          step_drain = next_drain;
          step_index = next_index;
          step_bank = next_bank;
        end
        step_valid = next_valid;
        bank_hold = hold_next;
        bank_reserved = reserved_next;

        // detectors
        for (int d = 0; d < 5; d++) begin
          if (detector_active[d]) begin
            idle_count[d] = 0;
            gate_open[d] = 1;
          end else if (gate_open[d]) begin
            idle_count[d]++;
            gate_open[d] = idle_count[d] < int'(threshold);
          end
        end
      end

      // registers with no reset
      drained_q = ld_drained;
      if (stall_valid)
        stall_warp_q = stall_warp;
      if (wake_valid)
        wake_warp_q = wake_warp;
      if (count_enable)
        for (int w = 0; w < WARPS; w++)
          far_count[w] = in_reset_q ? 0 : far_next[w];
      in_reset_q = !rst;
      if (wb_valid && accepting) begin
        wb_warp_q = wb_warp;
        wb_reg_q = wb_reg;
        wb_mask_q = wb_mask;
      end
      wb_valid_q = rst && wb_valid && accepting;

      // reset synchronizer
      if (!reset_pin) begin
        core_sync1 = 0;
        core_sync2 = 0;
      end else begin
        core_sync2 = core_sync1;
        core_sync1 = 1;
      end
      cycle++;
    endfunction

    // One rising edge of cfg_clk, with the register port's inputs
    function void cfg_edge(bit reset_pin, bit csr_req_pin, bit csr_we_pin, logic [7:0] csr_addr_pin,
                           logic [31:0] csr_wdata_pin, realtime now);
      bit rst = cfg_sync2;
      bit ack_synced = ack_sync2;
      bit accept = cfg_running && csr_req_pin && !cfg_req && !csr_ack && !ack_synced;
      bit raise_ack = cfg_req && ack_synced && !csr_ack;
      bit drop_request = cfg_req && csr_ack && !csr_req_pin;
      bit drop_ack = csr_ack && !cfg_req && !ack_synced;
      bit req_next = cfg_req;
      cfg_running = rst;
      if (accept) begin
        req_we = csr_we_pin;
        req_address = csr_addr_pin;
        req_wdata = csr_wdata_pin;
      end
      if (!rst) begin
        req_next = 0;
        csr_ack = 0;
        csr_rdata = '0;
      end else begin
        if (accept)
          req_next = 1;
        else if (drop_request)
          req_next = 0;
        if (raise_ack) begin
          csr_ack = 1;
          csr_rdata = read_word;
        end else if (drop_ack) begin
          csr_ack = 0;
          csr_rdata = '0;
        end
      end
      if (req_next != cfg_req) begin
        cfg_req_before = cfg_req;
        cfg_req_changed = now;
      end
      cfg_req = req_next;
      ack_sync2 = ack_sync1;
      ack_sync1 = (core_ack_changed == now) ? core_ack_before : core_ack;
      if (!reset_pin) begin
        cfg_sync1 = 0;
        cfg_sync2 = 0;
      end else begin
        cfg_sync2 = cfg_sync1;
        cfg_sync1 = 1;
      end
    endfunction

    // Pending age order: until the first demotion after a reset, the lower warp number is older.
    function bit older(int first, int second);
      return order_live ? older_q[first][second] : first < second;
    endfunction

    function void make_youngest(int warp);
      if (!order_live)
        for (int v = 0; v < WARPS; v++)
          for (int w = 0; w < WARPS; w++)
            older_q[v][w] = v < w;
      for (int w = 0; w < WARPS; w++) begin
        if (w != warp) begin
          older_q[w][warp] = 1;
          older_q[warp][w] = 0;
        end
      end
      order_live = 1;
    endfunction

    // The first pending step whose bank is free, or the first pending drain when that step is a
    // fill held back.
    function void choose_step(logic [3:0] drains, logic [3:0] fills, int drain_banks[4], int fill_banks[4],
                              logic [3:0] blocked, bit fills_allowed, output bit chosen, output int step);
      bit pending[8];
      bit can_go[8];
      int first = -1;
      int first_drain = -1;
      for (int k = 0; k < 8; k++) begin
        if (STEP_IS_FILL[k]) begin
          pending[k] = fills[STEP_ENTRY[k]];
          can_go[k] = pending[k] && !blocked[fill_banks[STEP_ENTRY[k]]] && fills_allowed;
        end else begin
          pending[k] = drains[STEP_ENTRY[k]];
          can_go[k] = pending[k] && !blocked[drain_banks[STEP_ENTRY[k]]];
        end
        if (pending[k] && first < 0)
          first = k;
        if (pending[k] && !STEP_IS_FILL[k] && first_drain < 0)
          first_drain = k;
      end
      chosen = 0;
      step = first < 0 ? 0 : first;
      if (first >= 0 && can_go[first]) begin
        chosen = 1;
      end else if (first >= 0 && STEP_IS_FILL[first] && first_drain >= 0 && can_go[first_drain]) begin
        chosen = 1;
        step = first_drain;
      end
    endfunction

    function logic [3:0] idle_clamp(logic [31:0] data);
      if (data < 32'd5)
        return 4'd5;
      if (data > 32'd10)
        return 4'd10;
      return data[3:0];
    endfunction

    // A demotion waits until it is decided, the warp's wake cancels it, or a core reset. Each decision
    // of the engine in the meantime passes it, and each cycle in which a fill is held off the write
    // port extends its bound by one. The bounds are checked in every cycle in which it is due, so a
    // wait that a cancel or a reset ends is held to them too.
    function void account_demotions(bit demotable[SLOTS], int demoted_slot, bit decision, bit port_wait);
      if (demoted_slot >= 0 && demoted_slot != next_due(demotable))
        problems.push_back($sformatf("demotion of slot %0d decided, the slot after %0d that is due first is %0d",
                                     demoted_slot, swap_slot, next_due(demotable)));
      for (int s = 0; s < SLOTS; s++) begin
        bit stalled = slot_valid[s] && far_count[slot_warp[s]] != 0;
        bit ends = demoted_slot == s || !stalled;
        if (stalled && stalled_since[s] < 0) begin
          stalled_since[s] = cycle;
          served_since_stall[s] = 0;
          port_waits_since_stall[s] = 0;
        end
        if (demotable[s] && due_since[s] < 0) begin
          due_since[s] = cycle;
          served_since_due[s] = 0;
          port_waits_since_due[s] = 0;
          passes_reported[s] = 0;
          wait_reported[s] = 0;
        end
        if (stalled_since[s] >= 0) begin
          if (ends) begin
            keep_longer(longest_stalled, cycle - stalled_since[s], s, stalled_since[s], demoted_slot != s, 0,
                        served_since_stall[s], port_waits_since_stall[s]);
            stalled_since[s] = -1;
          end else begin
            served_since_stall[s] += int'(decision);
            port_waits_since_stall[s] += int'(port_wait);
          end
        end
        if (due_since[s] >= 0) begin
          if (demotable[s])
            check_wait(s);
          if (ends || !demotable[s]) begin
            keep_longer(longest_due, cycle - due_since[s], s, due_since[s], demoted_slot != s, 0, served_since_due[s],
                        port_waits_since_due[s]);
            due_since[s] = -1;
          end else begin
            served_since_due[s] += int'(decision);
            port_waits_since_due[s] += int'(port_wait);
          end
        end
      end
    endfunction

    // the first due slot after the engine's last decision, or -1
    function int next_due(bit demotable[SLOTS]);
      for (int k = 1; k <= SLOTS; k++)
        if (demotable[(swap_slot + k) % SLOTS])
          return (swap_slot + k) % SLOTS;
      return -1;
    endfunction

    function void check_wait(int s);
      longint waited = cycle - due_since[s];
      if (served_since_due[s] > DEMOTION_PASSES && !passes_reported[s]) begin
        problems.push_back($sformatf("demotion of warp %0d in slot %0d, due since cycle %0d, passed by %0d decisions",
                                     slot_warp[s], s, due_since[s], served_since_due[s]));
        passes_reported[s] = 1;
      end
      if (waited > DEMOTION_WAIT + port_waits_since_due[s] && !wait_reported[s]) begin
        problems.push_back($sformatf("demotion of warp %0d in slot %0d due for %0d cycles, the bound is %0d + %0d",
                                     slot_warp[s], s, waited, DEMOTION_WAIT, port_waits_since_due[s]));
        wait_reported[s] = 1;
      end
    endfunction

    // A core reset ends every wait without a decision, and the engine's work with it.
    function void end_waits_at_reset();
      for (int s = 0; s < SLOTS; s++) begin
        if (stalled_since[s] >= 0)
          keep_longer(longest_stalled, cycle - stalled_since[s], s, stalled_since[s], 0, 1, served_since_stall[s],
                      port_waits_since_stall[s]);
        if (due_since[s] >= 0)
          keep_longer(longest_due, cycle - due_since[s], s, due_since[s], 0, 1, served_since_due[s],
                      port_waits_since_due[s]);
        stalled_since[s] = -1;
        due_since[s] = -1;
      end
      busy_from = -1;
    endfunction

    // The engine's pointer is the slot of its last decision of any kind. Its busy time runs from a
    // decision to the first cycle in which it is idle again.
    function void account_engine(bit decision, int slot, bit idle_now, bit port_wait);
      longint busy;
      if (decision_slot >= 0 && swap_slot != decision_slot)
        problems.push_back($sformatf("engine pointer at slot %0d, the last decision was in slot %0d", swap_slot,
                                     decision_slot));
      if (busy_from >= 0) begin
        if (idle_now) begin
          busy = cycle - busy_from;
          if (busy > ENGINE_BUSY + busy_port_waits)
            problems.push_back($sformatf("engine busy for %0d cycles after the decision in cycle %0d, the bound is %0d + %0d",
                                         busy, busy_from, ENGINE_BUSY, busy_port_waits));
          if (busy > longest_busy.cycles)
            longest_busy = '{cycles: int'(busy), from: busy_from, slot: busy_slot, port_waits: busy_port_waits};
          busy_from = -1;
        end else begin
          busy_port_waits += int'(port_wait);
        end
      end
      if (decision) begin
        busy_from = cycle;
        busy_slot = slot;
        busy_port_waits = 0;
        decision_slot = slot;
      end
    endfunction

    function void log_decision(int kind, int slot, bit demotable[SLOTS], bit promotion_possible, bit give_up_possible,
                               int old_warp, bit new_valid, int new_warp);
      logic [SLOTS-1:0] due;
      bit waiting = kind == DECISION_DEMOTION && due_since[slot] >= 0;
      for (int s = 0; s < SLOTS; s++)
        due[s] = demotable[s];
      decisions.push_back('{cycle: cycle, kind: kind, slot: slot, pointer: swap_slot, due: due,
                            promotion_possible: promotion_possible, give_up_possible: give_up_possible,
                            old_warp: old_warp, new_valid: new_valid, new_warp: new_warp,
                            waited: waiting ? int'(cycle - due_since[slot]) : 0,
                            passes: waiting ? served_since_due[slot] : 0,
                            port_waits: waiting ? port_waits_since_due[slot] : 0});
      if (decisions.size() > 64)
        void'(decisions.pop_front());
    endfunction

    function void keep_longer(ref demotion_wait_t longest, input longint wait_cycles, int slot, longint from, bit cancelled,
                              bit reset, int served, int port_waits);
      if (wait_cycles > longest.wait_cycles)
        longest = '{wait_cycles: int'(wait_cycles), warp: slot_warp[slot], slot: slot, from: from, cancelled: cancelled,
                    reset: reset, served: served, port_waits: port_waits};
    endfunction

  endclass

endpackage

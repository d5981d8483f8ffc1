// Swap engine. A decision lists the drains and fills of one slot, and the engine takes at most
// one step a cycle in the order d0 f0 f1 d1 f2 f3 d2 d3, so every fill lands in an entry whose
// drain was read no later than that cycle. Each step is chosen a cycle ahead, so S can keep
// read port B free for a drain. A fill goes from the SRAM output into the cache write port two
// cycles after its step, or waits in its bank's read-data register while a writeback has it.
module rfc_swap #(
  parameter int ACTIVE_WARPS = 4,
  localparam int ENTRIES = 4 * ACTIVE_WARPS,
  localparam int SLOT_BITS = $clog2(ACTIVE_WARPS),
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [SLOT_BITS-1:0]     start_slot,
  input  logic [3:0]               start_new_warp,
  input  logic [3:0]               start_drain,
  input  logic [3:0]               start_fill,
  input  logic [3:0][4:0]          start_fill_reg,
  input  logic [ENTRIES-1:0][3:0]  entry_warp,
  input  logic [ENTRIES-1:0][4:0]  entry_reg,
  input  logic [3:0]               rmw_read,
  input  logic                     write_port_busy,
  input  logic                     write_risk,

  output logic                     step_valid,
  output logic                     step_drain,
  output logic [ENTRY_BITS-1:0]    step_entry,
  output logic [1:0]               step_bank,
  output logic [6:0]               step_row,
  output logic                     drain_next,
  output logic                     idle,

  output logic                     fill_valid,
  output logic [ENTRY_BITS-1:0]    fill_entry,
  output logic [3:0]               fill_warp,
  output logic [4:0]               fill_reg,
  output logic                     fill_from_read,
  output logic [1:0]               fill_bank,
  output logic [3:0]               fill_capture,
  output logic                     fill_waiting,
  output logic                     fills_done,

  output logic [3:0]               bank_hold,
  output logic [3:0]               bank_reserved,
  output logic [3:0]               bank_wake
);

  // step order: d0 f0 f1 d1 f2 f3 d2 d3
  localparam logic [7:0] STEP_IS_FILL = 8'b0011_0110;
  localparam logic [7:0][1:0] STEP_INDEX = {2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};

  logic [SLOT_BITS-1:0]    slot_q;
  logic [3:0]              new_warp_q;
  logic [3:0]              drain_pending_q;
  logic [3:0]              fill_pending_q;
  logic [3:0][4:0]         fill_reg_q;
  logic [3:0][1:0]         drain_bank_q;
  logic [3:0][6:0]         drain_row_q;
  logic                    step_valid_q;
  logic                    step_drain_q;
  logic [1:0]              step_index_q;
  logic [1:0]              step_bank_q;
  logic [6:0]              step_row_q;
  logic                    drain_fly_q;
  logic                    fly1_valid_q;
  logic [1:0]              fly1_index_q;
  logic [1:0]              fly1_bank_q;
  logic                    fly2_valid_q;
  logic [1:0]              fly2_index_q;
  logic [1:0]              fly2_bank_q;
  logic                    wait_valid_q;
  logic [1:0]              wait_index_q;
  logic [1:0]              wait_bank_q;

  logic                    wait_lands;
  logic                    arrive_lands;
  logic                    arrive_blocked;
  logic [1:0]              land_index;
  logic                    unresolved_next;
  logic                    fill_ok;
  logic [3:0]              pend_drain;
  logic [3:0]              pend_fill;
  logic [3:0]              new_warp;
  logic [3:0][4:0]         regs;
  logic [3:0][1:0]         drain_banks;
  logic [3:0][6:0]         drain_rows;
  logic [3:0][1:0]         fill_banks;
  logic [3:0][6:0]         fill_rows;
  logic [3:0][1:0]         state_fill_banks;
  logic [3:0]              hold_next;
  logic [3:0]              reserved_next;
  logic [3:0]              bank_hold_q;
  logic [3:0]              bank_reserved_q;
  logic                    next_valid;
  logic [2:0]              next_step;
  logic                    state_next_valid;
  logic [2:0]              state_next_step;
  logic                    next_drain;
  logic [1:0]              next_index;
  logic [1:0]              next_bank;
  logic [6:0]              next_row;

  // Picks the first pending step, or the first pending drain when that step is a fill held back.
  function automatic logic [3:0] choose_step(input logic [3:0] drains, input logic [3:0] fills, input logic [3:0][1:0] d_banks, input logic [3:0][1:0] f_banks, input logic [3:0] blocked, input logic fills_allowed);
    logic [7:0] pending;
    logic [7:0] eligible;
    logic       found_first;
    logic [2:0] first;
    logic       found_drain;
    logic [2:0] first_drain;
    logic       chosen;
    logic [2:0] step;
    for (int k = 0; k < 8; k++) begin
      if (STEP_IS_FILL[k]) begin
        pending[k] = fills[STEP_INDEX[k]];
        eligible[k] = fills[STEP_INDEX[k]] && !blocked[f_banks[STEP_INDEX[k]]] && fills_allowed;
      end else begin
        pending[k] = drains[STEP_INDEX[k]];
        eligible[k] = drains[STEP_INDEX[k]] && !blocked[d_banks[STEP_INDEX[k]]];
      end
    end
    found_first = 1'b0;
    first = 3'd0;
    found_drain = 1'b0;
    first_drain = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (pending[k]) begin
        found_first = 1'b1;
        first = 3'(k);
      end
      if (pending[k] && !STEP_IS_FILL[k]) begin
        found_drain = 1'b1;
        first_drain = 3'(k);
      end
    end
    chosen = 1'b0;
    step = first;
    if (found_first && eligible[first]) begin
      chosen = 1'b1;
    end else if (found_first && STEP_IS_FILL[first] && found_drain && eligible[first_drain]) begin
      chosen = 1'b1;
      step = first_drain;
    end
    return {chosen, step};
  endfunction

  // fill landing
  assign wait_lands = wait_valid_q && !write_port_busy;
  assign arrive_lands = fly2_valid_q && !write_port_busy && !wait_valid_q;
  assign arrive_blocked = fly2_valid_q && !arrive_lands;
  assign land_index = wait_lands ? wait_index_q : fly2_index_q;

  assign fill_valid = wait_lands || arrive_lands;
  assign fill_entry = {slot_q, land_index};
  assign fill_warp = new_warp_q;
  assign fill_reg = fill_reg_q[land_index];
  assign fill_from_read = wait_lands;
  assign fill_bank = wait_lands ? wait_bank_q : fly2_bank_q;
  assign fill_capture = arrive_blocked ? (4'd1 << fly2_bank_q) : 4'd0;
  assign fill_waiting = wait_valid_q;

  // With a cached result in flight, a fill is started only when no other fill is unresolved,
  // so at most one fill ever waits in a read-data register.
  assign unresolved_next = (step_valid_q && !step_drain_q) || fly1_valid_q || arrive_blocked || (wait_valid_q && !wait_lands);
  assign fill_ok = !(write_risk && unresolved_next);

  // next step
  assign pend_drain = start ? start_drain : drain_pending_q;
  assign pend_fill = start ? start_fill : fill_pending_q;
  assign new_warp = start ? start_new_warp : new_warp_q;
  assign regs = start ? start_fill_reg : fill_reg_q;

  // Drain banks and rows come from the tags at the decision; a tag stays until its drain.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] warp;
      logic [4:0] register;
      warp = entry_warp[{start_slot, 2'(i)}];
      register = entry_reg[{start_slot, 2'(i)}];
      drain_banks[i] = start ? (register[1:0] + warp[1:0]) : drain_bank_q[i];
      drain_rows[i] = start ? {warp, register[4:2]} : drain_row_q[i];
      fill_banks[i] = regs[i][1:0] + new_warp[1:0];
      fill_rows[i] = {new_warp, regs[i][4:2]};
      state_fill_banks[i] = fill_reg_q[i][1:0] + new_warp_q[1:0];
    end
  end

  // A bank is busy in the next cycle when a read-modify-write read it in this cycle. The queue
  // starts none on a bank that the engine has reserved, nor in a cycle that may start the engine.
  assign {next_valid, next_step} = choose_step(pend_drain, pend_fill, drain_banks, fill_banks, rmw_read, fill_ok);
  assign next_drain = !STEP_IS_FILL[next_step];
  assign next_index = STEP_INDEX[next_step];
  assign next_bank = next_drain ? drain_banks[next_index] : fill_banks[next_index];
  assign next_row = next_drain ? drain_rows[next_index] : fill_rows[next_index];

  // The same choice from the registered state alone, for S, whose own decision stops it
  // from issuing in a cycle that starts the engine.
  assign {state_next_valid, state_next_step} = choose_step(drain_pending_q, fill_pending_q, drain_bank_q, state_fill_banks, rmw_read, fill_ok);
  assign drain_next = state_next_valid && !STEP_IS_FILL[state_next_step];

  // engine state
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= start_slot;
      new_warp_q <= start_new_warp;
      fill_reg_q <= start_fill_reg;
      drain_bank_q <= drain_banks;
      drain_row_q <= drain_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending_q <= 4'd0;
      fill_pending_q <= 4'd0;
      step_valid_q <= 1'b0;
    end else begin
      drain_pending_q <= pend_drain & ~((next_valid && next_drain) ? (4'd1 << next_index) : 4'd0);
      fill_pending_q <= pend_fill & ~((next_valid && !next_drain) ? (4'd1 << next_index) : 4'd0);
      step_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      step_drain_q <= next_drain;
      step_index_q <= next_index;
      step_bank_q <= next_bank;
      step_row_q <= next_row;
    end
  end

  // fills in flight and the waiting fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_fly_q <= 1'b0;
      fly1_valid_q <= 1'b0;
      fly2_valid_q <= 1'b0;
      wait_valid_q <= 1'b0;
    end else begin
      drain_fly_q <= step_valid_q && step_drain_q;
      fly1_valid_q <= step_valid_q && !step_drain_q;
      fly2_valid_q <= fly1_valid_q;
      wait_valid_q <= arrive_blocked || (wait_valid_q && !wait_lands);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q && !step_drain_q) begin
      fly1_index_q <= step_index_q;
      fly1_bank_q <= step_bank_q;
    end
    if (fly1_valid_q) begin
      fly2_index_q <= fly1_index_q;
      fly2_bank_q <= fly1_bank_q;
    end
    if (arrive_blocked) begin
      wait_index_q <= fly2_index_q;
      wait_bank_q <= fly2_bank_q;
    end
  end

  assign step_valid = step_valid_q;
  assign step_drain = step_drain_q;
  assign step_entry = {slot_q, step_index_q};
  assign step_bank = step_bank_q;
  assign step_row = step_row_q;

  assign idle = !((|drain_pending_q) || (|fill_pending_q) || step_valid_q || drain_fly_q || fly1_valid_q || fly2_valid_q || wait_valid_q);
  assign fills_done = fill_valid && !(|fill_pending_q) && !(step_valid_q && !step_drain_q) && !fly1_valid_q && !(wait_lands && fly2_valid_q);

  // Banks in use by the engine, registered from its next state: held against miss reads where a
  // step, a fill in flight or a waiting fill uses the bank, and reserved against the queue for
  // every step still to come as well.
  always_comb begin
    logic [3:0] pending_drain;
    logic [3:0] pending_fill;
    hold_next = 4'd0;
    if (next_valid)
      hold_next[next_bank] = 1'b1;
    if (step_valid_q && !step_drain_q)
      hold_next[step_bank_q] = 1'b1;
    if (fly1_valid_q)
      hold_next[fly1_bank_q] = 1'b1;
    if (arrive_blocked)
      hold_next[fly2_bank_q] = 1'b1;
    if (wait_valid_q && !wait_lands)
      hold_next[wait_bank_q] = 1'b1;
    reserved_next = hold_next;
    pending_drain = pend_drain & ~((next_valid && next_drain) ? (4'd1 << next_index) : 4'd0);
    pending_fill = pend_fill & ~((next_valid && !next_drain) ? (4'd1 << next_index) : 4'd0);
    for (int i = 0; i < 4; i++) begin
      if (pending_drain[i])
        reserved_next[drain_banks[i]] = 1'b1;
      if (pending_fill[i])
        reserved_next[fill_banks[i]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hold_q <= 4'd0;
      bank_reserved_q <= 4'd0;
    end else begin
      bank_hold_q <= hold_next;
      bank_reserved_q <= reserved_next;
    end
  end

  assign bank_hold = bank_hold_q;
  assign bank_reserved = bank_reserved_q;

  always_comb begin
    bank_wake = bank_reserved;
    if (next_valid)
      bank_wake[next_bank] = 1'b1;
  end

  // invariants, once the synchronized reset has acted
  assert property (@(posedge clk) disable iff (!rst_n) !(wait_valid_q && fly2_valid_q && !wait_lands))
    else $error("two fills waiting for the write port");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid && drain_pending_q[land_index]))
    else $error("fill lands before the drain of its entry");
  assert property (@(posedge clk) disable iff (!rst_n) !(start && !idle))
    else $error("swap started while the engine is busy");
  assert property (@(posedge clk) disable iff (!rst_n) start || (drain_next == (next_valid && next_drain)))
    else $error("drain announced to S differs from the step taken");

endmodule

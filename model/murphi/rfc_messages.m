-- Messages between the cache entries of one slot, the write-around queue and one bank

const
  REGS: 2;
  ENTRIES: 2;
  LANES: 2;
  QUEUE_DEPTH: 1;

  -- Rules that the checks added to the specification. Each can be set false
  -- to replay the counterexample that it closes.
  READY_WHEN_UNTAGGED: true;
  ROW_ORDER: true;
  MERGE_IN_ROW_ORDER: true;
  STRAY_ONLY_WHEN_CLEAR: true;

  -- The load unit may wake a warp before the load's writeback arrives.
  -- Set true to keep to the order given at the ports, as the
  -- counterexamples do.
  WAKE_AFTER_WRITEBACK: false;

type
  Warp: scalarset(2);
  Reg: 0..REGS-1;
  Entry: 0..ENTRIES-1;
  Lane: 0..LANES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  WsetMask: 0..(1 << REGS) - 1;
  LaneMask: 1..(1 << LANES) - 1;

  -- a lane is true while it holds the value of the last write in program order
  Data: array [Lane] of boolean;

  Pool: enum {OP_POOL, LOAD_POOL};
  Result: enum {NO_RESULT, ARITH, LOAD};
  FarState: enum {NEAR, FAR, WOKEN};

  RegState: record
    scoreboard: boolean;
    result: Result;
    credited: boolean;
    far: FarState;
  end;

  WarpState: record
    active: boolean;
    far_loads: 0..REGS;
    regs: array [Reg] of RegState;
  end;

  Fill: record
    wanted: boolean;
    reg: Reg;
    read: boolean;
    data: Data;
  end;

  CacheEntry: record
    valid: boolean;
    warp: Warp;
    reg: Reg;
    dirty: boolean;
    pinned: boolean;
    data: Data;
    fill: Fill;
  end;

  Slot: record
    owner: Warp;
    filling: boolean;
    cached: array [Reg] of boolean;
  end;

  QueueEntry: record
    valid: boolean;
    warp: Warp;
    reg: Reg;
    mask: LaneMask;
    merged: boolean;
    data: Data;
  end;

  Drain: record
    valid: boolean;
    data: Data;
  end;

  Miss: record
    valid: boolean;
    warp: Warp;
    reg: Reg;
  end;

var
  warps: array [Warp] of WarpState;
  slot: Slot;
  entries: array [Entry] of CacheEntry;
  queue: array [Pool] of array [QueueIndex] of QueueEntry;
  credits: array [Pool] of 0..QUEUE_DEPTH;
  drains: array [Warp] of array [Reg] of Drain;
  miss: Miss;
  bank: array [Warp] of array [Reg] of Data;

-- functions

function lane_on(mask: LaneMask; l: Lane): boolean;
begin
  return ((mask >> l) & 1) = 1;
end;

function full_mask(mask: LaneMask): boolean;
begin
  return mask = (1 << LANES) - 1;
end;

function fresh(d: Data): boolean;
begin
  return forall l: Lane do d[l] end;
end;

function pool_of(kind: Result): Pool;
begin
  if kind = LOAD then
    return LOAD_POOL;
  else
    return OP_POOL;
  end;
end;

function slot_empty(): boolean;
begin
  return isundefined(slot.owner);
end;

function owns_slot(w: Warp): boolean;
begin
  return !isundefined(slot.owner) & slot.owner = w;
end;

function tagged(e: Entry; w: Warp; r: Reg): boolean;
begin
  return entries[e].valid & entries[e].warp = w & entries[e].reg = r;
end;

function tagged_to_warp(w: Warp): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].warp = w end;
end;

function drain_in_flight(w: Warp; r: Reg): boolean;
begin
  return drains[w][r].valid;
end;

function queue_holds(w: Warp; r: Reg): boolean;
begin
  return exists p: Pool do exists q: QueueIndex do
    queue[p][q].valid & queue[p][q].warp = w & queue[p][q].reg = r
  end end;
end;

function swap_busy(): boolean;
begin
  return (exists e: Entry do entries[e].fill.wanted end)
       | (exists w: Warp do exists r: Reg do drains[w][r].valid end end)
       | (exists e: Entry do
            entries[e].valid & !entries[e].pinned & !owns_slot(entries[e].warp)
          end);
end;

function credit_balance(p: Pool): boolean;
var held: 0..8;
begin
  held := credits[p];
  for q: QueueIndex do
    if queue[p][q].valid then
      held := held + 1;
    end;
  end;
  for w: Warp do
    for r: Reg do
      if warps[w].regs[r].credited & warps[w].regs[r].result != NO_RESULT
         & pool_of(warps[w].regs[r].result) = p then
        held := held + 1;
      end;
    end;
  end;
  return held = QUEUE_DEPTH;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].valid := false;
  entries[e].dirty := false;
  entries[e].pinned := false;
  undefine entries[e].warp;
  undefine entries[e].reg;
  undefine entries[e].data;
end;

procedure clear_fill(e: Entry);
begin
  entries[e].fill.wanted := false;
  entries[e].fill.read := false;
  undefine entries[e].fill.reg;
  undefine entries[e].fill.data;
end;

procedure clear_queue(p: Pool; q: QueueIndex);
begin
  queue[p][q].valid := false;
  queue[p][q].merged := false;
  undefine queue[p][q].warp;
  undefine queue[p][q].reg;
  undefine queue[p][q].mask;
  undefine queue[p][q].data;
end;

procedure clear_drain(w: Warp; r: Reg);
begin
  drains[w][r].valid := false;
  undefine drains[w][r].data;
end;

-- A new write makes every other copy of its lanes stale.
procedure new_value(w: Warp; r: Reg; mask: LaneMask);
begin
  for l: Lane do
    if lane_on(mask, l) then
      bank[w][r][l] := false;
      if drains[w][r].valid then
        drains[w][r].data[l] := false;
      end;
      for e: Entry do
        if tagged(e, w, r) then
          entries[e].data[l] := false;
        end;
        if entries[e].fill.wanted & entries[e].fill.read
           & owns_slot(w) & entries[e].fill.reg = r then
          entries[e].fill.data[l] := false;
        end;
      end;
      for p: Pool do
        for q: QueueIndex do
          if queue[p][q].valid & queue[p][q].warp = w & queue[p][q].reg = r then
            queue[p][q].data[l] := false;
          end;
        end;
      end;
    end;
  end;
end;

procedure finish_far(w: Warp; r: Reg);
begin
  if warps[w].regs[r].far = WOKEN & warps[w].regs[r].result = NO_RESULT then
    warps[w].regs[r].far := NEAR;
  end;
end;

-- reset state: every warp pending, every register written once and at home

startstate "reset"
begin
  for w: Warp do
    warps[w].active := false;
    warps[w].far_loads := 0;
    for r: Reg do
      warps[w].regs[r].scoreboard := false;
      warps[w].regs[r].result := NO_RESULT;
      warps[w].regs[r].credited := false;
      warps[w].regs[r].far := NEAR;
      for l: Lane do
        bank[w][r][l] := true;
      end;
      clear_drain(w, r);
    end;
  end;
  undefine slot.owner;
  slot.filling := false;
  for r: Reg do
    slot.cached[r] := false;
  end;
  for e: Entry do
    clear_entry(e);
    clear_fill(e);
  end;
  for p: Pool do
    credits[p] := QUEUE_DEPTH;
    for q: QueueIndex do
      clear_queue(p, q);
    end;
  end;
  miss.valid := false;
  undefine miss.warp;
  undefine miss.reg;
end;

-- scheduler: promotion and demotion

ruleset w: Warp; wset: WsetMask do
  rule "promote"
    slot_empty() & !warps[w].active & warps[w].far_loads = 0
    & (!READY_WHEN_UNTAGGED | !tagged_to_warp(w))
  ==>
  var next_entry: 0..ENTRIES;
  begin
    warps[w].active := true;
    slot.owner := w;
    for r: Reg do
      slot.cached[r] := false;
    end;

    -- lowest working-set registers into the entries that are not pinned
    next_entry := 0;
    for r: Reg do
      if ((wset >> r) & 1) = 1 & !warps[w].regs[r].scoreboard then
        while next_entry < ENTRIES & entries[next_entry].pinned do
          next_entry := next_entry + 1;
        end;
        if next_entry < ENTRIES then
          entries[next_entry].fill.wanted := true;
          entries[next_entry].fill.reg := r;
          entries[next_entry].fill.read := false;
          undefine entries[next_entry].fill.data;
          next_entry := next_entry + 1;
        end;
      end;
    end;
    slot.filling := exists e: Entry do entries[e].fill.wanted end;
  end;
end;

ruleset w: Warp do
  rule "demote"
    owns_slot(w) & warps[w].far_loads > 0 & !swap_busy()
    & !(exists r: Reg do warps[w].regs[r].result = ARITH end)
  ==>
  begin
    warps[w].active := false;
    undefine slot.owner;
    slot.filling := false;
    for r: Reg do
      slot.cached[r] := false;
    end;
    for e: Entry do
      if entries[e].valid & entries[e].warp = w
         & !entries[e].pinned & !entries[e].dirty then
        clear_entry(e);
      end;
    end;
  end;
end;

-- issue from the warp that owns the slot

ruleset r: Reg; kind: Result do
  rule "issue result"
    kind != NO_RESULT & !slot_empty() & !slot.filling & !miss.valid
    & warps[slot.owner].far_loads = 0
    & !warps[slot.owner].regs[r].scoreboard
    & (slot.cached[r] | credits[pool_of(kind)] > 0)
  ==>
  begin
    alias w: slot.owner do
    alias rs: warps[w].regs[r] do
      rs.scoreboard := true;
      rs.result := kind;
      rs.credited := !slot.cached[r];
      if rs.credited then
        credits[pool_of(kind)] := credits[pool_of(kind)] - 1;
      end;
      if kind = LOAD & slot.cached[r] then
        for e: Entry do
          if tagged(e, w, r) then
            entries[e].pinned := true;
          end;
        end;
      end;
    end;
    end;
  end;
end;

ruleset r: Reg do
  rule "issue read"
    !slot_empty() & !slot.filling & !miss.valid
    & warps[slot.owner].far_loads = 0
    & !warps[slot.owner].regs[r].scoreboard
  ==>
  begin
    alias w: slot.owner do
      if slot.cached[r] then
        for e: Entry do
          if tagged(e, w, r) & !fresh(entries[e].data) then
            error "hit returns a stale value";
          end;
        end;
      else
        miss.valid := true;
        miss.warp := w;
        miss.reg := r;
      end;
    end;
  end;
end;

rule "miss read"
  miss.valid & (!ROW_ORDER | !drain_in_flight(miss.warp, miss.reg))
==>
begin
  if !fresh(bank[miss.warp][miss.reg]) then
    error "miss returns a stale value";
  end;
  miss.valid := false;
  undefine miss.warp;
  undefine miss.reg;
end;

-- load events

ruleset w: Warp; r: Reg do
  rule "ld_stall"
    warps[w].regs[r].result = LOAD & warps[w].regs[r].far = NEAR
  ==>
  begin
    warps[w].regs[r].far := FAR;
    warps[w].far_loads := warps[w].far_loads + 1;
  end;

  rule "ld_wake"
    warps[w].regs[r].far = FAR
    & (!WAKE_AFTER_WRITEBACK | warps[w].regs[r].result = NO_RESULT)
  ==>
  begin
    warps[w].regs[r].far := WOKEN;
    warps[w].far_loads := warps[w].far_loads - 1;
    finish_far(w, r);
  end;
end;

-- writeback port, where lane 1 alone would only mirror lane 0 alone

procedure accept_writeback(w: Warp; r: Reg; mask: LaneMask; credited: boolean;
                           kind: Result; value: boolean);
var hit: boolean;
var placed: boolean;
begin
  new_value(w, r, mask);

  hit := false;
  for e: Entry do
    if tagged(e, w, r) then
      hit := true;
      if credited then
        error "writeback with a credit hits the cache";
      end;
      if !entries[e].pinned & !owns_slot(w) then
        error "writeback lands in an entry listed for its drain";
      end;
      if entries[e].pinned & kind != LOAD then
        error "pinned entry takes a result that is not a load";
      end;
      for l: Lane do
        if lane_on(mask, l) then
          entries[e].data[l] := value;
        end;
      end;
      entries[e].dirty := true;
      entries[e].pinned := false;
      warps[w].regs[r].scoreboard := false;
    end;
  end;

  if !hit then
    if !credited then
      error "writeback goes around the cache without a credit";
    end;
    placed := false;
    for q: QueueIndex do
      alias entry: queue[pool_of(kind)][q] do
        if !placed & !entry.valid then
          placed := true;
          entry.valid := true;
          entry.warp := w;
          entry.reg := r;
          entry.mask := mask;
          entry.merged := false;
          for l: Lane do
            entry.data[l] := lane_on(mask, l) & value;
          end;
        end;
      end;
    end;
    if !placed then
      error "write-around queue overflows";
    end;
  end;
end;

ruleset w: Warp; r: Reg; mask: LaneMask do
  rule "writeback"
    warps[w].regs[r].result != NO_RESULT & lane_on(mask, 0)
  ==>
  var kind: Result;
  begin
    kind := warps[w].regs[r].result;
    warps[w].regs[r].result := NO_RESULT;
    if !warps[w].regs[r].scoreboard then
      -- a stray result took this register's bit, so the real one is dropped
      new_value(w, r, mask);
    else
      accept_writeback(w, r, mask, warps[w].regs[r].credited, kind, true);
      warps[w].regs[r].credited := false;
    end;
    finish_far(w, r);
  end;

  -- Result of an operation issued before a core reset. It is dropped when
  -- the register waits for nothing, and then changes no state at all.
  rule "stray writeback"
    lane_on(mask, 0)
    & (!STRAY_ONLY_WHEN_CLEAR | !warps[w].regs[r].scoreboard)
  ==>
  begin
    if warps[w].regs[r].scoreboard then
      accept_writeback(w, r, mask, warps[w].regs[r].credited,
                       warps[w].regs[r].result, false);
      warps[w].regs[r].credited := false;
    end;
  end;
end;

-- write-around queue to the bank

ruleset p: Pool; q: QueueIndex do
  rule "queue merge"
    queue[p][q].valid & !full_mask(queue[p][q].mask) & !queue[p][q].merged
    & (!MERGE_IN_ROW_ORDER | !drain_in_flight(queue[p][q].warp, queue[p][q].reg))
  ==>
  begin
    alias entry: queue[p][q] do
      for l: Lane do
        if !lane_on(entry.mask, l) then
          entry.data[l] := bank[entry.warp][entry.reg][l];
        end;
      end;
      entry.merged := true;
    end;
  end;

  -- a drain goes to the bank ahead of any later write-around to its row
  rule "queue write"
    queue[p][q].valid
    & (full_mask(queue[p][q].mask) | queue[p][q].merged)
    & !drain_in_flight(queue[p][q].warp, queue[p][q].reg)
  ==>
  begin
    alias entry: queue[p][q] do
      if !warps[entry.warp].regs[entry.reg].scoreboard then
        error "queue write for a register with no pending result";
      end;
      bank[entry.warp][entry.reg] := entry.data;
      warps[entry.warp].regs[entry.reg].scoreboard := false;
      credits[p] := credits[p] + 1;
    end;
    clear_queue(p, q);
  end;
end;

-- swap engine: drains and fills

ruleset e: Entry do
  rule "drain read"
    entries[e].valid & !entries[e].pinned & !owns_slot(entries[e].warp)
    & !drain_in_flight(entries[e].warp, entries[e].reg)
  ==>
  begin
    if !entries[e].dirty then
      error "clean entry of a demoted warp is still tagged";
    end;
    drains[entries[e].warp][entries[e].reg].valid := true;
    drains[entries[e].warp][entries[e].reg].data := entries[e].data;
    clear_entry(e);
  end;

  rule "fill read"
    entries[e].fill.wanted & !entries[e].fill.read
    & (!ROW_ORDER | !drain_in_flight(slot.owner, entries[e].fill.reg))
  ==>
  begin
    entries[e].fill.data := bank[slot.owner][entries[e].fill.reg];
    entries[e].fill.read := true;
  end;

  -- the engine's step order lands a fill only after its entry's drain is read
  rule "fill write"
    entries[e].fill.read & !entries[e].valid
  ==>
  begin
    if entries[e].pinned then
      error "fill lands in a pinned entry";
    end;
    entries[e].valid := true;
    entries[e].warp := slot.owner;
    entries[e].reg := entries[e].fill.reg;
    entries[e].dirty := false;
    entries[e].data := entries[e].fill.data;
    slot.cached[entries[e].fill.reg] := true;
    clear_fill(e);
    slot.filling := exists f: Entry do entries[f].fill.wanted end;
  end;
end;

ruleset w: Warp; r: Reg do
  rule "drain write"
    drains[w][r].valid
  ==>
  begin
    bank[w][r] := drains[w][r].data;
    clear_drain(w, r);
  end;
end;

-- checks

invariant "one owner per register"
  forall w: Warp do forall r: Reg do
    forall e: Entry do forall f: Entry do
      (e != f & tagged(e, w, r)) -> !tagged(f, w, r)
    end end
    & ((exists e: Entry do tagged(e, w, r) end)
       -> (!drain_in_flight(w, r) & !queue_holds(w, r)))
  end end;

invariant "owner holds the last write"
  forall w: Warp do forall r: Reg do
    (!warps[w].regs[r].scoreboard & warps[w].regs[r].result = NO_RESULT)
    -> ((exists e: Entry do tagged(e, w, r) & fresh(entries[e].data) end)
        | (!(exists e: Entry do tagged(e, w, r) end)
           & ((drain_in_flight(w, r) & fresh(drains[w][r].data))
              | (!drain_in_flight(w, r) & fresh(bank[w][r])))))
  end end;

invariant "cached mask matches the tags"
  !slot_empty() ->
    forall r: Reg do
      slot.cached[r] = (exists e: Entry do tagged(e, slot.owner, r) end)
    end;

invariant "credits are conserved"
  forall p: Pool do credit_balance(p) end;

invariant "a pinned entry waits for a load"
  forall e: Entry do
    entries[e].pinned ->
      (entries[e].valid
       & warps[entries[e].warp].regs[entries[e].reg].result = LOAD)
  end;

liveness "every swap and every operation finishes"
  !swap_busy() & !miss.valid
  & (forall w: Warp do forall r: Reg do
       !warps[w].regs[r].scoreboard & warps[w].regs[r].far = NEAR
     end end);

-- Swap and read pipelines of one slot and one bank, one rule firing per core_clk cycle

const
  LANES: 2;
  ENTRIES: 4;
  REGS: 5;
  OWN_OPS: 2;
  FOREIGN_OPS: 1;
  SWAP_LIMIT: 12;
  LAST_FILL_CYCLE: 9;
  LAST_DRAIN_CYCLE: 10;
  MISS_CYCLES: 4;

  -- Rules that the checks added to the specification. Each can be set false
  -- to replay the counterexample that it closes.
  READ_WAITS_FOR_SRAM_OUTPUT: true;

  -- Holding every engine step while a fill waits loses the data of an
  -- entry. Set true to replay that counterexample.
  ENGINE_HOLDS_WHILE_FILL_WAITS: false;

type
  Warp: enum {WARP_A, WARP_B};
  Reg: 0..REGS-1;
  Entry: 0..ENTRIES-1;
  Lane: 0..LANES-1;
  Data: array [Lane] of boolean;
  Result: enum {NO_RESULT, ARITH, LOAD};
  Pool: enum {OP_POOL, LOAD_POOL};
  Purpose: enum {FOR_FILL, FOR_MISS, FOR_MERGE, FOR_DRAIN, FOR_QUEUE};
  Step: 0..8;
  Cycles: 0..15;

  RegState: record
    scoreboard: boolean;
    result: Result;
    arrived: boolean;
    credited: boolean;
  end;

  CacheEntry: record
    valid: boolean;
    warp: Warp;
    reg: Reg;
    dirty: boolean;
    pinned: boolean;
    data: Data;
  end;

  -- one bank access or one word on its way back
  Access: record
    valid: boolean;
    write: boolean;
    purpose: Purpose;
    foreign: boolean;
    warp: Warp;
    reg: Reg;
    entry: Entry;
    pool: Pool;
    held: boolean;
    data: Data;
  end;

  QueueState: enum {Q_FREE, Q_READY, Q_READ_SENT, Q_MERGE, Q_WRITE_SENT};
  QueueEntry: record
    state: QueueState;
    warp: Warp;
    reg: Reg;
    full: boolean;
    data: Data;
  end;

  WbStage: record
    valid: boolean;
    foreign: boolean;
    warp: Warp;
    reg: Reg;
    full: boolean;
    hit: boolean;
    entry: Entry;
  end;

  Operation: record
    valid: boolean;
    foreign: boolean;
    reads: boolean;
    source: Reg;
    miss: boolean;
    requested: boolean;
    age: Cycles;
    delayed: boolean;
  end;

  FillSlot: record
    wanted: boolean;
    issued: boolean;
    reg: Reg;
  end;

  Phase: enum {BEFORE_DECISION, SWAPPING, RUNNING};

var
  phase: Phase;
  regs: array [Warp] of array [Reg] of RegState;
  entries: array [Entry] of CacheEntry;
  cached: array [Reg] of boolean;
  bank: array [Warp] of array [Reg] of Data;
  address_reg: Access;
  sram_out: Access;
  read_data_reg: Access;
  queue: array [Pool] of QueueEntry;
  credits: array [Pool] of 0..1;
  wb_capture: WbStage;
  wb_compare: WbStage;
  request: Operation;
  drain_list: array [Entry] of boolean;
  fills: array [Entry] of FillSlot;
  next_step: Step;
  wset_size: 0..ENTRIES;
  own_left: 0..OWN_OPS;
  foreign_left: 0..FOREIGN_OPS;
  foreign_results: 0..2;
  swap_clock: Cycles;
  last_fill: Cycles;
  contention: boolean;

-- step order of one bank: d0 f0 f1 d1 f2 f3 d2 d3

function step_is_drain(s: Step): boolean;
begin
  return s = 0 | s = 3 | s = 6 | s = 7;
end;

function step_entry(s: Step): Entry;
begin
  switch s
    case 0: return 0;
    case 1: return 0;
    case 2: return 1;
    case 3: return 1;
    case 4: return 2;
    case 5: return 3;
    case 6: return 2;
  else
    return 3;
  end;
end;

function step_has_work(s: Step): boolean;
begin
  if step_is_drain(s) then
    return drain_list[step_entry(s)];
  else
    return fills[step_entry(s)].wanted & !fills[step_entry(s)].issued;
  end;
end;

function tagged(e: Entry; w: Warp; r: Reg): boolean;
begin
  return entries[e].valid & entries[e].warp = w & entries[e].reg = r;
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

function fill_waiting(): boolean;
begin
  return (read_data_reg.valid & read_data_reg.purpose = FOR_FILL)
       | (sram_out.valid & sram_out.purpose = FOR_FILL & sram_out.held);
end;

function merge_holds_bank(): boolean;
begin
  return exists p: Pool do
    queue[p].state = Q_READ_SENT | queue[p].state = Q_MERGE
  end;
end;

function fills_done(): boolean;
begin
  return forall e: Entry do !fills[e].wanted end;
end;

function late_drain(e: Entry): boolean;
begin
  return entries[e].valid & entries[e].warp = WARP_A & !entries[e].pinned
       & !drain_list[e];
end;

function swap_steps_left(): boolean;
begin
  return exists s: Step do s >= next_step & step_has_work(s) end;
end;

function bank_idle(): boolean;
begin
  return !address_reg.valid & !sram_out.valid & !read_data_reg.valid;
end;

function all_done(): boolean;
begin
  return phase = RUNNING & !swap_steps_left() & fills_done()
       & (forall e: Entry do !late_drain(e) & !entries[e].pinned end)
       & bank_idle() & !request.valid & !wb_capture.valid & !wb_compare.valid
       & foreign_results = 0
       & (forall p: Pool do queue[p].state = Q_FREE end)
       & (forall w: Warp do forall r: Reg do !regs[w][r].scoreboard end end);
end;

procedure clear_access(var a: Access);
begin
  a.valid := false;
  a.write := false;
  a.foreign := false;
  a.held := false;
  undefine a.purpose;
  undefine a.warp;
  undefine a.reg;
  undefine a.entry;
  undefine a.pool;
  undefine a.data;
end;

procedure clear_wb(var s: WbStage);
begin
  s.valid := false;
  s.foreign := false;
  s.hit := false;
  undefine s.warp;
  undefine s.reg;
  undefine s.full;
  undefine s.entry;
end;

procedure clear_request(var o: Operation);
begin
  o.valid := false;
  o.foreign := false;
  o.reads := false;
  o.miss := false;
  o.requested := false;
  o.delayed := false;
  undefine o.source;
  undefine o.age;
end;

procedure clear_queue(p: Pool);
begin
  queue[p].state := Q_FREE;
  undefine queue[p].warp;
  undefine queue[p].reg;
  undefine queue[p].full;
  undefine queue[p].data;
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

-- A write taken at the port makes every other copy of its lanes stale.
procedure new_value(w: Warp; r: Reg; full: boolean);
begin
  for l: Lane do
    if full | l = 0 then
      bank[w][r][l] := false;
      for e: Entry do
        if tagged(e, w, r) then
          entries[e].data[l] := false;
        end;
      end;
      for p: Pool do
        if queue[p].state != Q_FREE & queue[p].warp = w & queue[p].reg = r then
          queue[p].data[l] := false;
        end;
      end;
      if address_reg.valid & !address_reg.foreign
         & address_reg.warp = w & address_reg.reg = r then
        address_reg.data[l] := false;
      end;
      if sram_out.valid & !sram_out.foreign
         & sram_out.warp = w & sram_out.reg = r then
        sram_out.data[l] := false;
      end;
      if read_data_reg.valid & !read_data_reg.foreign
         & read_data_reg.warp = w & read_data_reg.reg = r then
        read_data_reg.data[l] := false;
      end;
    end;
  end;
end;

procedure write_fill(e: Entry; word: Access);
begin
  if entries[e].pinned then
    error "fill lands in a pinned entry";
  end;
  if !fresh(word.data) then
    error "fill carries a stale value";
  end;
  entries[e].valid := true;
  entries[e].warp := WARP_B;
  entries[e].reg := word.reg;
  entries[e].dirty := false;
  entries[e].pinned := false;
  entries[e].data := word.data;
  cached[word.reg] := true;
  fills[e].wanted := false;
  fills[e].issued := false;
  undefine fills[e].reg;
  if phase = SWAPPING & !contention then
    last_fill := swap_clock;
  end;
end;

-- Warp A holds the slot with a far load outstanding and warp B waits.
-- Every mix of dirty, clean and pinned entries and working-set sizes runs
-- with warp A's own results only. Other traffic (warp B's operations,
-- other slots' operations and results, a late result of warp A) runs with
-- four dirty entries and four fills, the case that sets the swap time.
ruleset dirty: 0..15; pinned: 0..ENTRIES; wset: 0..ENTRIES; traffic: 0..3 do
  startstate "slot of warp A"
  var mix: 0..15;
  var size: 0..ENTRIES;
  begin
    if traffic = 0 then
      mix := dirty;
      size := wset;
    else
      mix := 15;
      size := ENTRIES;
    end;

    phase := BEFORE_DECISION;
    for w: Warp do
      for r: Reg do
        regs[w][r].scoreboard := false;
        regs[w][r].result := NO_RESULT;
        regs[w][r].arrived := false;
        regs[w][r].credited := false;
        for l: Lane do
          bank[w][r][l] := true;
        end;
      end;
    end;

    -- registers 0 to 3 of warp A sit in entries 0 to 3, dirty ones are newer
    for e: Entry do
      entries[e].valid := true;
      entries[e].warp := WARP_A;
      entries[e].reg := e;
      entries[e].dirty := ((mix >> e) & 1) = 1;
      entries[e].pinned := false;
      for l: Lane do
        entries[e].data[l] := true;
        if entries[e].dirty then
          bank[WARP_A][e][l] := false;
        end;
      end;
      drain_list[e] := false;
      fills[e].wanted := false;
      fills[e].issued := false;
      undefine fills[e].reg;
      cached[e] := false;
    end;
    cached[REGS-1] := false;

    -- the far load that demotes warp A, into a cached register or not
    credits[OP_POOL] := 1;
    credits[LOAD_POOL] := 1;
    if pinned < ENTRIES then
      entries[pinned].pinned := true;
      regs[WARP_A][pinned].scoreboard := true;
      regs[WARP_A][pinned].result := LOAD;
    else
      regs[WARP_A][REGS-1].scoreboard := true;
      regs[WARP_A][REGS-1].result := LOAD;
      regs[WARP_A][REGS-1].credited := true;
      credits[LOAD_POOL] := 0;
    end;

    -- another result of warp A still in flight delays the decision
    if traffic = 2 & pinned != 2 then
      regs[WARP_A][2].scoreboard := true;
      regs[WARP_A][2].result := ARITH;
    end;
    if traffic = 3 then
      foreign_results := 1;
    else
      foreign_results := 0;
    end;

    wset_size := size;
    if traffic = 0 then
      own_left := 0;
      foreign_left := 0;
    else
      own_left := OWN_OPS;
      foreign_left := FOREIGN_OPS;
    end;
    clear_access(address_reg);
    clear_access(sram_out);
    clear_access(read_data_reg);
    for p: Pool do
      clear_queue(p);
    end;
    clear_wb(wb_capture);
    clear_wb(wb_compare);
    clear_request(request);
    next_step := 0;
    undefine swap_clock;
    undefine last_fill;
    contention := false;
  end;
end;

-- Operations that S can select. Warp B's registers 0 to 3 are its working
-- set, and register 4 is never cached.
--   1 read r0        2 read r4
--   3 r1 := r0       4 r4 := arith
--   5 load r1        6 load r4
--   7 foreign hit with a result
--   8 foreign miss with a result
--   9 foreign miss without a result

function op_reads(op: 0..9): boolean;
begin
  return op = 1 | op = 2 | op = 3;
end;

function op_source(op: 0..9): Reg;
begin
  if op = 2 then
    return 4;
  else
    return 0;
  end;
end;

function op_result(op: 0..9): Result;
begin
  switch op
    case 3, 4: return ARITH;
    case 5, 6: return LOAD;
  else
    return NO_RESULT;
  end;
end;

function op_dest(op: 0..9): Reg;
begin
  if op = 3 | op = 5 then
    return 1;
  else
    return 4;
  end;
end;

function can_issue(op: 0..9): boolean;
begin
  if op = 0 then
    return true;
  end;
  if op >= 7 then
    return foreign_left > 0 & (op = 9 | !fill_waiting());
  end;
  if phase = BEFORE_DECISION | !fills_done() | own_left = 0 then
    return false;
  end;
  if op_reads(op) & regs[WARP_B][op_source(op)].scoreboard then
    return false;
  end;
  if op_result(op) != NO_RESULT then
    if fill_waiting() | regs[WARP_B][op_dest(op)].scoreboard then
      return false;
    end;
    if !cached[op_dest(op)] & credits[pool_of(op_result(op))] = 0 then
      return false;
    end;
  end;
  return true;
end;

-- Writebacks that can reach the port: 0 none, 1 foreign, 2 + reg for warp A,
-- 2 + REGS + reg for warp B.

function wb_warp(choice: 0..11): Warp;
begin
  if choice < 2 + REGS then
    return WARP_A;
  else
    return WARP_B;
  end;
end;

function wb_reg(choice: 0..11): Reg;
begin
  if choice < 2 + REGS then
    return choice - 2;
  else
    return choice - 2 - REGS;
  end;
end;

function can_write_back(choice: 0..11): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice = 1 then
    return foreign_results > 0;
  else
    return regs[wb_warp(choice)][wb_reg(choice)].result != NO_RESULT
         & !regs[wb_warp(choice)][wb_reg(choice)].arrived;
  end;
end;

ruleset wb: 0..11; full: boolean; op: 0..9 do
  rule "cycle"
    can_write_back(wb) & (wb >= 2 | full) & can_issue(op) & !all_done()
  ==>
  var start_entries: array [Entry] of CacheEntry;
  var decision: boolean;
  var waiting: boolean;
  var port_busy: boolean;
  var bank_taken: boolean;
  var read_stalls: boolean;
  var found: boolean;
  var step: Step;
  var drained: Entry;
  var drained_valid: boolean;
  var filled: Entry;
  var filled_valid: boolean;
  var out_used: boolean;
  var dreg_free: boolean;
  var areg_next: Access;
  var dreg_next: Access;
  var request_next: Operation;
  var capture_next: WbStage;
  var compare_next: WbStage;
  var hit_found: boolean;
  begin
    -- decisions of this cycle see the flops as they were at its start
    start_entries := entries;
    decision := phase = BEFORE_DECISION & !request.valid
              & !(exists r: Reg do regs[WARP_A][r].result = ARITH end);
    waiting := fill_waiting();
    port_busy := wb_compare.valid & (wb_compare.foreign | wb_compare.hit);
    bank_taken := merge_holds_bank();
    clear_access(areg_next);
    dreg_next := read_data_reg;
    request_next := request;
    drained_valid := false;
    undefine drained;
    filled_valid := false;
    undefine filled;
    out_used := false;

    if phase = SWAPPING & swap_clock < 15 then
      swap_clock := swap_clock + 1;
    end;
    if request.valid & request_next.age < 15 then
      request_next.age := request_next.age + 1;
    end;

    -- writeback, cycle W+1: tag compare
    compare_next := wb_capture;
    if wb_capture.valid & !wb_capture.foreign then
      compare_next.hit := false;
      for e: Entry do
        if tagged(e, wb_capture.warp, wb_capture.reg) then
          compare_next.hit := true;
          compare_next.entry := e;
        end;
      end;
    end;

    -- read-data register: a miss word goes on to the operand register
    dreg_free := !read_data_reg.valid;
    if read_data_reg.valid & read_data_reg.purpose = FOR_MISS then
      if !read_data_reg.foreign & !fresh(read_data_reg.data) then
        error "miss returns a stale value";
      end;
      if !request.delayed & request_next.age != MISS_CYCLES then
        error "miss takes longer than planned without contention";
      end;
      clear_access(dreg_next);
      dreg_free := true;
      clear_request(request_next);
    end;

    -- write port: writeback first, then the oldest waiting fill
    if read_data_reg.valid & read_data_reg.purpose = FOR_FILL & !port_busy then
      write_fill(read_data_reg.entry, read_data_reg);
      filled := read_data_reg.entry;
      filled_valid := true;
      clear_access(dreg_next);
      dreg_free := true;
      port_busy := true;
    end;

    -- SRAM output: a fill goes straight to the write port if it is free
    if sram_out.valid then
      switch sram_out.purpose
        case FOR_FILL:
          if !port_busy then
            write_fill(sram_out.entry, sram_out);
            filled := sram_out.entry;
            filled_valid := true;
            port_busy := true;
            out_used := true;
          elsif dreg_free then
            dreg_next := sram_out;
            dreg_next.held := false;
            dreg_free := false;
            out_used := true;
          end;
        case FOR_MISS:
          if dreg_free then
            dreg_next := sram_out;
            dreg_next.held := false;
            dreg_free := false;
            out_used := true;
          else
            request_next.delayed := true;
          end;
        case FOR_MERGE:
          alias q: queue[sram_out.pool] do
            for l: Lane do
              if !(q.full | l = 0) then
                q.data[l] := sram_out.data[l];
              end;
            end;
            areg_next.valid := true;
            areg_next.write := true;
            areg_next.purpose := FOR_QUEUE;
            areg_next.warp := q.warp;
            areg_next.reg := q.reg;
            areg_next.pool := sram_out.pool;
            areg_next.data := q.data;
            q.state := Q_WRITE_SENT;
          end;
          out_used := true;
          bank_taken := true;
      else
        error "unexpected word at the SRAM output";
      end;
    end;

    -- A read waits in the address register while the word before it cannot
    -- leave the SRAM output, which the macro holds until its next read.
    read_stalls := READ_WAITS_FOR_SRAM_OUTPUT
                 & address_reg.valid & !address_reg.write
                 & sram_out.valid & !out_used;
    if read_stalls then
      areg_next := address_reg;
      bank_taken := true;
      if address_reg.purpose = FOR_MISS then
        request_next.delayed := true;
      end;
    end;

    -- swap engine: next step of the list, then entries unpinned late
    if !bank_taken & phase != BEFORE_DECISION then
      found := false;
      undefine step;
      for s: Step do
        if !found & s >= next_step & step_has_work(s) then
          found := true;
          step := s;
        end;
      end;
      if found then
        if !(ENGINE_HOLDS_WHILE_FILL_WAITS & waiting) then
          if step_is_drain(step) then
            drained := step_entry(step);
            drained_valid := true;
            drain_list[drained] := false;
          else
            areg_next.valid := true;
            areg_next.write := false;
            areg_next.purpose := FOR_FILL;
            areg_next.warp := WARP_B;
            areg_next.reg := fills[step_entry(step)].reg;
            areg_next.entry := step_entry(step);
            fills[step_entry(step)].issued := true;
            bank_taken := true;
          end;
          next_step := step + 1;
        end;
      elsif fills_done() then
        for e: Entry do
          if !drained_valid & late_drain(e) then
            drained := e;
            drained_valid := true;
          end;
        end;
      end;
    end;

    -- drain: read port B in this cycle, bank write data at its end
    if drained_valid then
      alias old: start_entries[drained] do
        if !old.valid | !old.dirty | old.warp != WARP_A then
          error "drain of an entry that holds no dirty register of the old warp";
        end;
        areg_next.valid := true;
        areg_next.write := true;
        areg_next.purpose := FOR_DRAIN;
        areg_next.warp := old.warp;
        areg_next.reg := old.reg;
        areg_next.data := old.data;
      end;
      bank_taken := true;
    end;

    -- a fill lands only in an entry whose drain is read by the same cycle
    if filled_valid then
      if start_entries[filled].valid & !(drained_valid & drained = filled) then
        error "fill lands in an entry whose drain has not been read";
      end;
    end;

    -- writeback, cycle W+2: cache or queue
    if wb_compare.valid & !wb_compare.foreign then
      alias w: wb_compare.warp do
      alias r: wb_compare.reg do
        if wb_compare.hit then
          if !tagged(wb_compare.entry, w, r)
             | (drained_valid & drained = wb_compare.entry) then
            error "writeback lands in an entry already read for its drain";
          end;
          if regs[w][r].credited then
            error "writeback with a credit hits the cache";
          end;
          for l: Lane do
            if wb_compare.full | l = 0 then
              entries[wb_compare.entry].data[l] := true;
            end;
          end;
          entries[wb_compare.entry].dirty := true;
          entries[wb_compare.entry].pinned := false;
          regs[w][r].scoreboard := false;
          regs[w][r].result := NO_RESULT;
          regs[w][r].arrived := false;
        else
          if !regs[w][r].credited then
            error "writeback goes around the cache without a credit";
          end;
          alias q: queue[pool_of(regs[w][r].result)] do
            if q.state != Q_FREE then
              error "write-around queue overflows";
            end;
            q.state := Q_READY;
            q.warp := w;
            q.reg := r;
            q.full := wb_compare.full;
            for l: Lane do
              q.data[l] := wb_compare.full | l = 0;
            end;
          end;
        end;
      end;
      end;
    end;

    -- writeback port, cycle W
    clear_wb(capture_next);
    if wb >= 1 then
      capture_next.valid := true;
      capture_next.full := full;
      if wb = 1 then
        capture_next.foreign := true;
        foreign_results := foreign_results - 1;
      else
        capture_next.warp := wb_warp(wb);
        capture_next.reg := wb_reg(wb);
        regs[wb_warp(wb)][wb_reg(wb)].arrived := true;
        new_value(wb_warp(wb), wb_reg(wb), full);
      end;
      if phase = SWAPPING then
        contention := true;
      end;
    end;

    -- R: a hit reads port B unless a drain has it, a miss asks for the bank
    if request.valid & !request.miss & !(request.reads & drained_valid) then
      if request.reads & !request.foreign then
        hit_found := false;
        for e: Entry do
          if start_entries[e].valid & start_entries[e].warp = WARP_B
             & start_entries[e].reg = request.source then
            hit_found := true;
            if !fresh(start_entries[e].data) then
              error "hit returns a stale value";
            end;
          end;
        end;
        if !hit_found then
          error "predicted hit finds no tag";
        end;
      end;
      clear_request(request_next);
    end;
    if request.valid & request.miss & !request.requested & bank_taken then
      request_next.delayed := true;
    end;
    if request.valid & request.miss & !request.requested & !bank_taken then
      areg_next.valid := true;
      areg_next.write := false;
      areg_next.purpose := FOR_MISS;
      areg_next.foreign := request.foreign;
      if !request.foreign then
        areg_next.warp := WARP_B;
        areg_next.reg := request.source;
      end;
      bank_taken := true;
      request_next.requested := true;
      if phase = SWAPPING then
        contention := true;
      end;
    end;

    -- queue: one bank access a cycle, operations before loads
    for p: Pool do
      if !bank_taken & queue[p].state = Q_READY then
        areg_next.valid := true;
        areg_next.warp := queue[p].warp;
        areg_next.reg := queue[p].reg;
        areg_next.pool := p;
        if queue[p].full then
          areg_next.write := true;
          areg_next.purpose := FOR_QUEUE;
          areg_next.data := queue[p].data;
          queue[p].state := Q_WRITE_SENT;
        else
          areg_next.write := false;
          areg_next.purpose := FOR_MERGE;
          queue[p].state := Q_READ_SENT;
        end;
        bank_taken := true;
        if phase = SWAPPING then
          contention := true;
        end;
      end;
    end;

    -- SRAM: the access registered last cycle is performed at this edge
    if address_reg.valid & !read_stalls then
      if address_reg.write then
        if !address_reg.foreign then
          bank[address_reg.warp][address_reg.reg] := address_reg.data;
        end;
        if address_reg.purpose = FOR_QUEUE then
          regs[address_reg.warp][address_reg.reg].scoreboard := false;
          regs[address_reg.warp][address_reg.reg].result := NO_RESULT;
          regs[address_reg.warp][address_reg.reg].arrived := false;
          regs[address_reg.warp][address_reg.reg].credited := false;
          credits[address_reg.pool] := 1;
          clear_queue(address_reg.pool);
        end;
        if out_used then
          clear_access(sram_out);
        elsif sram_out.valid then
          -- a write leaves the macro's read data as it was
          sram_out.held := true;
        end;
      else
        if sram_out.valid & !out_used then
          error "a waiting word is overwritten at the SRAM output";
        end;
        if address_reg.purpose = FOR_MERGE then
          queue[address_reg.pool].state := Q_MERGE;
        end;
        sram_out := address_reg;
        sram_out.held := false;
        if !address_reg.foreign then
          sram_out.data := bank[address_reg.warp][address_reg.reg];
        end;
      end;
    elsif out_used then
      clear_access(sram_out);
    elsif sram_out.valid then
      sram_out.held := true;
    end;

    -- S: select an operation into R once R empties
    if op != 0 & !request_next.valid then
      request_next.valid := true;
      request_next.requested := false;
      request_next.age := 0;
      request_next.delayed := false;
      if op >= 7 then
        foreign_left := foreign_left - 1;
        request_next.foreign := true;
        request_next.reads := op = 7;
        request_next.miss := op >= 8;
        undefine request_next.source;
        if op <= 8 then
          foreign_results := foreign_results + 1;
        end;
      else
        own_left := own_left - 1;
        request_next.foreign := false;
        request_next.reads := op_reads(op);
        if op_reads(op) then
          request_next.source := op_source(op);
          request_next.miss := !cached[op_source(op)];
        else
          undefine request_next.source;
          request_next.miss := false;
        end;
        if op_result(op) != NO_RESULT then
          alias rs: regs[WARP_B][op_dest(op)] do
            rs.scoreboard := true;
            rs.result := op_result(op);
            rs.arrived := false;
            rs.credited := !cached[op_dest(op)];
            if rs.credited then
              credits[pool_of(op_result(op))] := 0;
            end;
            if op_result(op) = LOAD & cached[op_dest(op)] then
              for e: Entry do
                if tagged(e, WARP_B, op_dest(op)) then
                  entries[e].pinned := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- demotion decision: warp A has no result in flight but loads, R is empty
    if decision then
      phase := SWAPPING;
      swap_clock := 1;
      last_fill := 0;
      contention := areg_next.valid | sram_out.valid | dreg_next.valid
                  | merge_holds_bank() | capture_next.valid | compare_next.valid;
      for e: Entry do
        if start_entries[e].valid & !start_entries[e].pinned then
          if start_entries[e].dirty then
            drain_list[e] := true;
          else
            clear_entry(e);
          end;
        end;
      end;
      step := 0;
      for e: Entry do
        if !start_entries[e].pinned & step < wset_size then
          fills[e].wanted := true;
          fills[e].issued := false;
          fills[e].reg := step;
          step := step + 1;
        end;
      end;
      next_step := 0;
    end;

    -- tag of a drained entry is cleared at the end of its read cycle
    if drained_valid & !(filled_valid & filled = drained) then
      clear_entry(drained);
    end;

    address_reg := areg_next;
    read_data_reg := dreg_next;
    wb_capture := capture_next;
    wb_compare := compare_next;
    request := request_next;

    -- end of the swap: every fill written and every listed drain in its SRAM
    if phase = SWAPPING & fills_done() & !swap_steps_left()
       & !(address_reg.valid & address_reg.purpose = FOR_DRAIN) then
      if !contention then
        if last_fill > SWAP_LIMIT then
          error "swap exceeds its limit without contention";
        end;
        if last_fill > LAST_FILL_CYCLE | swap_clock > LAST_DRAIN_CYCLE then
          error "swap takes longer than planned without contention";
        end;
      end;
      phase := RUNNING;
      undefine swap_clock;
      undefine last_fill;
      contention := false;
    end;
  end;
end;

-- a finished run repeats its last state, which is no deadlock
rule "done"
  all_done()
==>
begin
end;

-- checks

invariant "one owner per register"
  forall w: Warp do forall r: Reg do
    forall e: Entry do forall f: Entry do
      (e != f & tagged(e, w, r)) -> !tagged(f, w, r)
    end end
    & ((exists e: Entry do tagged(e, w, r) end)
       -> !(exists p: Pool do queue[p].state != Q_FREE
                              & queue[p].warp = w & queue[p].reg = r end))
  end end;

invariant "owner holds the last write"
  forall w: Warp do forall r: Reg do
    !regs[w][r].scoreboard ->
      ((exists e: Entry do tagged(e, w, r) & fresh(entries[e].data) end)
       | (!(exists e: Entry do tagged(e, w, r) end)
          & (fresh(bank[w][r])
             | (address_reg.valid & address_reg.purpose = FOR_DRAIN
                & address_reg.warp = w & address_reg.reg = r
                & fresh(address_reg.data)))))
  end end;

invariant "cached mask matches the tags"
  phase != BEFORE_DECISION ->
    forall r: Reg do
      cached[r] = (exists e: Entry do tagged(e, WARP_B, r) end)
    end;

invariant "credits are conserved"
  forall p: Pool do
    credits[p]
    + (queue[p].state != Q_FREE ? 1 : 0)
    + (exists w: Warp do exists r: Reg do
         regs[w][r].credited & regs[w][r].result != NO_RESULT
         & pool_of(regs[w][r].result) = p
         & !(queue[p].state != Q_FREE & queue[p].warp = w & queue[p].reg = r)
       end end ? 1 : 0)
    = 1
  end;

liveness "every swap and every operation finishes"
  all_done();

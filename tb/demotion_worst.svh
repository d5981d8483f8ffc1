// Worst case of the demotion bound, included into the class of timed steps

    // Held results to cached registers, put on the writeback port only while a fill is on its way
    rfc_op pressure_pool[$];
    bit pressure_on;
    int pressure_sent;

    // The warp in slot 0 must wait from the first cycle after the decision that put it there, while
    // the engine still drains the slot, and three swaps of four drains and four fills must pass it.
    // Every fill of those swaps is held off the cache write port for as long as results to cached
    // registers are in flight. Writebacks have priority on the port, and S stops issuing results
    // only once a fill waits, so the lanes can hold back every such result and return one a cycle
    // from the cycle in which a fill reaches the port. The pool is refilled by the warps that were
    // promoted earlier in the wait, which issue results whenever no fill waits.
    localparam int WAITER = 4;
    localparam int PRESSURE_OPS = 40;

    // One held result stays in flight until the last fill before the waiter's decision, because the
    // engine starts a fill only when no earlier fill is unwritten while a result for a cached
    // register is in flight.
    function rfc_op pool_next();
      rfc_op best = null;
      bit last_fill = model.control.swap_slot == SLOTS - 1 && model.control.fill_pending == 0;
      if (pool_ready() < (last_fill ? 1 : 2))
        return null;
      foreach (pressure_pool[i]) begin
        rfc_op op = pressure_pool[i];
        if (op.out < 0 || op.written >= 0 || op.out >= cycle)
          continue;
        if (best == null || op.warp < best.warp || (op.warp == best.warp && op.out < best.out))
          best = op;
      end
      return best;
    endfunction

    // A held result for the port cycle that has just begun, queued before the lanes drive the port at
    // the falling edge. The lanes' own process drives it, because Verilator does not pass a port
    // that a class task writes on to the slice.
    function void send_held(rfc_op op);
      bench_event item = new(EVENT_WB, op.warp, cycle);
      item.number = op.dst;
      item.mask = op.mask;
      item.op = op;
      item.exact = 1;
      wb_queue.push_back(item);
      pressure_sent++;
    endfunction

    function bit port_taken();
      foreach (wb_queue[i])
        if (wb_queue[i].due <= cycle)
          return 1;
      return 0;
    endfunction

    // The model's state is that of the cycle that the rising edge has just begun. A fill stepped in it
    // is at the write port two cycles later, when a result sent now is written. One that is already
    // on its way is still held there then only if a held result went out in the cycle before.
    task hold_fills();
      bit sent_before = 0;
      bit sent_now;
      rfc_op op;
      forever begin
        @(posedge core_clk);
        #(core_period_ns / 8.0);
        sent_now = 0;
        if (pressure_on && !port_taken() && core_running()) begin
          if ((model.control.step_valid && !model.control.step_drain)
              || (sent_before && (model.control.fly1_valid || model.control.fly2_valid || model.control.fill_wait))) begin
            op = pool_next();
            if (op != null) begin
              send_held(op);
              sent_now = 1;
            end
          end
        end
        if (trace && pressure_on)
          note($sformatf("engine step %0d drain %0d fly1 %0d fly2 %0d wait %0d port %0d sent %0d pool %0d",
                         model.control.step_valid, model.control.step_drain, model.control.fly1_valid,
                         model.control.fly2_valid, model.control.fill_wait, model.control.wb_write_q, sent_now,
                         pool_ready()));
        sent_before = sent_now;
      end
    endtask

    function int pool_ready();
      int count = 0;
      foreach (pressure_pool[i])
        count += int'(pressure_pool[i].out >= 0 && pressure_pool[i].out < cycle && pressure_pool[i].written < 0);
      return count;
    endfunction

    function rfc_op held_write(int warp, int number);
      rfc_op op = write_op(warp, number);
      op.manual = 1;
      pressure_pool.push_back(op);
      return op;
    endfunction

    task demotion_worst();
      rfc_control::decision_t found[$];
      rfc_control::decision_t item;
      rfc_op first;
      longint taken;
      longint decided;
      int bound;
      int waited = 0;
      int passes = -1;
      int port_waits = 0;
      int pool_used;

      if (!$value$plusargs("demotion_bound=%d", bound))
        bound = 51;
      fresh_core();
      csr_write(ADDR_IDLE_CFG, 10);

      // warps 0 to 3 in slots 0 to 3, each with r0 to r3 cached and dirty
      for (int w = 0; w < 8; w++)
        set_wset(w, w == WAITER ? 32'h0 : 32'hF);
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 4; r++)
          push(write_op(w, r));
        wait_quiet();
      end
      for (int w = 0; w < 4; w++)
        if (model.slot_of(w) != w)
          fail($sformatf("warp %0d is in slot %0d, expected %0d", w, model.slot_of(w), w));

      // warps 2 and 3 hold a result to each cached register
      pressure_pool.delete();
      pressure_sent = 0;
      pressure_on = 0;
      for (int w = 2; w < 4; w++)
        for (int r = 0; r < 4; r++)
          push(held_write(w, r));
      foreach (pressure_pool[i])
        wait_out(pressure_pool[i]);
      cycles(4);
      fork
        hold_fills();
      join_none

      // The waiter caches nothing, so it is due as soon as its stall is counted, with the four
      // drains of warp 0 still ahead of the engine.
      model.control.decisions.delete();
      first = make_op(WAITER, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0);
      push(first);
      for (int w = 5; w < 8; w++)
        push(make_op(w, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      for (int k = 0; k < PRESSURE_OPS; k++)
        for (int w = 5; w < 7; w++)
          push(held_write(w, k % 4));
      while (first.taken < 0)
        @(core_tick);
      taken = first.taken;
      raw_event(EVENT_STALL, 2, taken + 2);
      raw_event(EVENT_STALL, WAITER, taken + 3);
      raw_event(EVENT_STALL, 1, taken + 4);
      raw_event(EVENT_STALL, 3, taken + 5);
      while (model.control.decisions.size() == 0 && cycle < taken + 40)
        @(core_tick);
      if (model.control.decisions.size() == 0) begin
        fail("warp 4 never took slot 0");
        return;
      end
      item = model.control.decisions[0];
      decided = item.cycle;
      if (item.kind != rfc_control::DECISION_GIVE_UP || item.slot != 0 || item.new_warp != WAITER
          || decided != taken + 4)
        fail($sformatf("first decision of kind %0d in slot %0d for warp %0d in cycle %0d, expected warp 4 taking slot 0 in %0d",
                       item.kind, item.slot, item.new_warp, decided, taken + 4));
      pressure_on = 1;

      // three passes and then the waiter's own decision
      for (int waited_cycles = 0; waited_cycles < 1000; waited_cycles++) begin
        demotions_logged(found);
        if (found.size() != 0 && found[found.size() - 1].old_warp == WAITER)
          break;
        @(core_tick);
      end
      pressure_on = 0;
      pool_used = pressure_sent;

      demotions_logged(found);
      foreach (found[i])
        note($sformatf("demotion of warp %0d in slot %0d in cycle %0d (warp %0d in), due for %0d cycles, %0d passes, %0d write-port waits",
                       found[i].old_warp, found[i].slot, found[i].cycle, found[i].new_valid ? found[i].new_warp : -1,
                       found[i].waited, found[i].passes, found[i].port_waits));
      foreach (found[i])
        if (found[i].old_warp == WAITER) begin
          waited = found[i].waited;
          passes = found[i].passes;
          port_waits = found[i].port_waits;
        end

      // every held result goes back, and the rest run with ordinary lanes
      foreach (pressure_pool[i])
        if (pressure_pool[i].out < 0)
          pressure_pool[i].manual = 0;
      begin
        int k = 0;
        foreach (pressure_pool[i])
          if (pressure_pool[i].manual && pressure_pool[i].out >= 0 && pressure_pool[i].written < 0)
            raw_event(EVENT_WB, pressure_pool[i].warp, cycle + 1 + k++, pressure_pool[i].dst);
      end

      $display("FIGURE demotion_worst_wait %0d", waited);
      $display("worst demotion wait: warp %0d due for %0d cycles, %0d passes, %0d cycles with a fill held off the write port, %0d held results sent, against %0d",
               WAITER, waited, passes, port_waits, pool_used, bound);
      if (model.control.longest_due.wait_cycles != waited)
        fail($sformatf("the run's longest wait once due is %0d cycles, the waiter's is %0d",
                       model.control.longest_due.wait_cycles, waited));
      if (passes != SLOTS - 1)
        fail($sformatf("the waiting demotion was passed %0d times, the stimulus builds three passes", passes));
      if (waited > bound)
        fail($sformatf("demotion of warp %0d due for %0d cycles, over the bound of %0d cycles (%0d write-port waits)",
                       WAITER, waited, bound, port_waits));
      wake_all();
    endtask

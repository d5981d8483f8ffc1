// Runs of the breithorn_rfc testbench, included into its class of timed steps

    // Steps shared by the runs

    function logic [31:0] regs_mask(int registers[$]);
      logic [31:0] mask = '0;
      foreach (registers[i])
        mask[registers[i]] = 1'b1;
      return mask;
    endfunction

    task set_wset(int warp, logic [31:0] mask);
      csr_write(ADDR_WSET + 8'(warp), mask);
    endtask

    // A core reset on its own, then the register block's reset values
    task fresh_core();
      core_reset(3, 0.3);
      wait_core_running();
      cycles(4);
    endtask

    // An active warp with nothing to do gives its slot up through a far load
    task make_room(logic [15:0] keep = '0);
      int warp;
      for (int s = 0; s < SLOTS; s++) begin
        warp = model.warp_in_slot(s);
        if (warp >= 0 && !keep[warp] && !parked_mask[warp] && model.waiting[warp].size() == 0
            && to_issue[warp].size() == 0 && model.far_count[warp] == 0) begin
          push(yield_op(warp));
          return;
        end
      end
    endtask

    // Waits for the work to finish, moving idle warps out of their slots while others wait for one
    task wait_rotating(int limit = 30000, logic [15:0] keep = '0);
      int waited = 0;
      int quiet = 0;
      longint seen = opnd_count;
      while (bench_busy()) begin
        @(core_tick);
        if (opnd_count != seen) begin
          seen = opnd_count;
          quiet = 0;
        end else if (++quiet == 120) begin
          quiet = 0;
          make_room(keep);
        end
        if (++waited > limit) begin
          report_stuck();
          fail($sformatf("time-out: the slice did not finish its work in %0d cycles", limit));
          finish_run();
        end
      end
      cycles(30);
    endtask

    // Every warp takes a slot once more and leaves it, so that all end pending whatever the slots held.
    // The wakes come late because the demotions of one slot can wait behind those of the others.
    task retire_all();
      unpark_all();
      for (int w = 0; w < WARPS; w++)
        push(yield_op(w, 31, 1500));
      wait_rotating();
      check_idle_status();
    endtask

    // Operations out per cycle, from the first to the last operand of a list, leaving out its start
    function real issue_rate(rfc_op ops[$], int skip);
      longint outs[$];
      foreach (ops[i])
        outs.push_back(ops[i].out);
      outs.sort();
      if (outs.size() < skip + 2)
        return 0.0;
      return real'(outs.size() - skip - 1) / real'(outs[outs.size() - 1] - outs[skip]);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Sustained hits on four warps, then idle

    task test_workload();
      rfc_op gate[4];
      rfc_op stream[$];
      rfc_op op;
      logic [1:0] kinds[4] = '{OP_INT, OP_FP, OP_OTHER, OP_MEM};
      longint first_out;
      longint last_taken;
      longint last_out;
      longint count;
      real ipc;
      int target;
      int waited;
      int per_warp = 512;

      default_wb_delay = 2;
      for (int w = 0; w < 4; w++)
        set_wset(w, 32'hF << (4 * w));
      for (int w = 0; w < 4; w++)
        csr_check(ADDR_WSET + 8'(w));

      // working sets, written once; the first operation of each warp promotes it
      for (int w = 0; w < 4; w++)
        for (int k = 0; k < 4; k++)
          push(write_op(w, 4 * w + k));
      wait_quiet();
      csr_check(ADDR_STATUS);

      // The stream waits behind one held result per warp until every buffer is full.
      hold_status_watch();
      for (int w = 0; w < 4; w++) begin
        gate[w] = write_op(w, 4 * w);
        gate[w].manual = 1;
        push(gate[w]);
      end
      foreach (gate[w])
        wait_out(gate[w]);
      for (int k = 0; k < per_warp; k++) begin
        for (int w = 0; w < 4; w++) begin
          target = 4 * w + 1 + k % 3;
          op = alu_op(w, target, 4 * w, target, kinds[(k / 128) % 4]);
          stream.push_back(op);
          push(op);
        end
      end
      waited = 0;
      while (issue_ready[3:0] !== 4'b0000) begin
        @(core_tick);
        if (++waited > 200) begin
          fail("issue_ready stays high for warps whose operations cannot issue");
          break;
        end
      end
      for (int w = 0; w < 4; w++)
        raw_event(EVENT_WB, w, cycle + 1 + w, 4 * w);
      wait_quiet(20000);

      // window from the first operand after the buffers filled to the last one before issue stopped
      first_out = stream[0].out;
      last_taken = 0;
      foreach (stream[i]) begin
        if (stream[i].out < first_out)
          first_out = stream[i].out;
        if (stream[i].taken > last_taken)
          last_taken = stream[i].taken;
      end
      last_out = first_out;
      count = 0;
      foreach (opnd_cycles[i]) begin
        if (opnd_cycles[i] >= first_out && opnd_cycles[i] <= last_taken) begin
          count++;
          if (opnd_cycles[i] > last_out)
            last_out = opnd_cycles[i];
        end
      end
      ipc = real'(count) / real'(last_out - first_out + 1);
      for (int w = 0; w < 4; w++)
        for (int r = 4 * w; r < 4 * w + 4; r++)
          if (!model.hit(w, r))
            fail($sformatf("the workload's r%0d of warp %0d is not cached in the model", r, w));
      figure("load_start_ns", ns_of(first_out));
      figure("load_end_ns", ns_of(last_out + 1));
      figure("hit_ipc", ipc);
      note($sformatf("%0d operations in %0d cycles of the hit window", count, last_out - first_out + 1));
      if (ipc < 1.0)
        fail($sformatf("hit_ipc %0.4f against the target of 1.0", ipc));

      // idle long enough for every detector to close
      cycles(40);
      figure("idle_start_ns", ns_of(cycle));
      cycles(450);
      figure("idle_end_ns", ns_of(cycle));
      status_watch = 1;
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // One-bank swaps of four dirty and four live registers with every unit gated

    task swap_once(int old_warp, int new_warp, int threshold, int fills[$], int scratch);
      rfc_op first;
      rfc_op load;
      longint stall_at;
      csr_write(ADDR_IDLE_CFG, threshold);
      csr_check(ADDR_IDLE_CFG);
      // The load goes out first, so the old warp is never idle while the new one waits with work.
      load = load_op(old_warp, scratch, 8'hFF, 1'b0, 1, 2, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      first = alu_op(new_warp, fills[2], fills[0], fills[1]);
      push(first);
      cycles(threshold + 20);
      csr_check(ADDR_STATUS);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, old_warp, stall_at);
      wait_out(first);
      if (!model.hit(new_warp, fills[0]) || !model.hit(new_warp, fills[1]) || !model.hit(new_warp, fills[2]))
        fail("the promoted warp's first operation does not hit in the model");
      note($sformatf("swap from warp %0d to warp %0d at threshold %0d", old_warp, new_warp, threshold));
      swap_figure(int'(first.out - stall_at - 4));
      raw_event(EVENT_WB, old_warp, cycle + 3, scratch);
      raw_event(EVENT_WAKE, old_warp, cycle + 6);
      wait_quiet();
    endtask

    // Swaps between two warps of every mix of dirty entries, fills and a pinned entry, in one bank
    task swap_mixes();
      int regs_of[2][4] = '{'{0, 4, 8, 12}, '{3, 7, 11, 15}};
      int cached_count[2];
      int active;
      int waiting;
      int fills;
      int dirty;
      int target;
      rfc_op load;
      rfc_op first;
      longint stall_at;

      fresh_core();
      set_wset(1, 32'h8888);
      define_all(1);
      wait_quiet();
      push(yield_op(1, 30));
      wait_quiet();
      set_wset(0, 32'h1111);
      define_all(0);
      wait_quiet();
      occupy('{2, 3, 4});
      cached_count[0] = 4;
      active = 0;
      for (int mix = 0; mix < 30; mix++) begin
        waiting = 1 - active;
        fills = mix % 5;
        dirty = (mix / 5) % 5;
        if (dirty > cached_count[active])
          dirty = cached_count[active];
        set_wset(waiting, regs_mask('{regs_of[waiting][0], regs_of[waiting][1], regs_of[waiting][2],
                                      regs_of[waiting][3]}) & ~(32'hFFFF_FFFF << (4 * fills)));
        for (int i = 0; i < dirty; i++)
          push(write_op(active, regs_of[active][i], mix % 2 ? 8'hFF : 8'h3C));
        wait_quiet();
        // every third mix loads into a cached register, so its entry is pinned through the swap
        target = mix % 3 == 0 && cached_count[active] > 0 ? regs_of[active][mix % cached_count[active]] : 1;
        load = load_op(active, target, 8'h0F, 1'b0, 1, 1, 1);
        load.manual = 1;
        push(load);
        wait_out(load);
        first = read_op(waiting, regs_of[waiting][0], regs_of[waiting][1]);
        push(first);
        push(read_op(waiting, regs_of[waiting][2], regs_of[waiting][3]));
        push(write_op(waiting, regs_of[waiting][3 - mix % 4], 8'hF0));
        cycles(3);
        stall_at = cycle + 1;
        raw_event(EVENT_STALL, active, stall_at);
        raw_event(EVENT_WB, active, stall_at + 1 + mix % 7, target, 8'h0F);
        raw_event(EVENT_WAKE, active, stall_at + 12);
        wait_quiet();
        // Without a pinned entry nothing else uses the bank or the write port, so a swap with fewer
        // drains or fills is never later than the full one.
        if (target == 1 && fills >= 2 && first.out - stall_at - 4 > 9)
          fail($sformatf("a swap of %0d drains and %0d fills took %0d cycles, more than 9", dirty, fills,
                         first.out - stall_at - 4));
        cached_count[waiting] = fills;
        active = waiting;
      end
      read_all(0);
      read_all(1);
      retire_all();
    endtask

    task test_swap();
      int bank_x[$] = '{0, 4, 8, 12};
      int bank_y[$] = '{3, 7, 11, 15};

      // warp 0 and warp 1 keep their working sets in bank 0, at different rows
      set_wset(0, regs_mask(bank_x));
      set_wset(1, regs_mask(bank_y));
      foreach (bank_y[i])
        push(write_op(1, bank_y[i]));
      wait_quiet();
      occupy('{2, 3, 4});
      csr_check(ADDR_STATUS);

      swap_once(1, 0, 10, bank_x, 0);

      foreach (bank_x[i])
        if (i != 2)
          push(write_op(0, bank_x[i]));
      wait_quiet();
      swap_once(0, 1, 5, bank_y, 1);

      foreach (bank_y[i])
        if (i != 2)
          push(write_op(1, bank_y[i]));
      wait_quiet();
      swap_once(1, 0, 7, bank_x, 0);

      // both working sets read back after one more swap
      read_all(0);
      wait_quiet();
      push(read_op(1, 3, 7));
      push(read_op(1, 11, 15));
      push(read_op(1, 0, 0));
      push(yield_op(0));
      wait_quiet();
      check_idle_status();
      swap_mixes();
      idle_warps();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Misses to awake and to gated banks

    task measure_miss(rfc_op op, bit gated);
      int miss;
      bit hits = 1;
      if (gated) begin
        cycles(model.idle_cfg + 20);
        csr_check(ADDR_STATUS);
      end
      push(op);
      wait_out(op);
      miss = int'(op.out - op.taken - 2);
      if (op.rd_a && !model.hit(op.warp, op.src_a) || op.rd_b && !model.hit(op.warp, op.src_b))
        hits = 0;
      note($sformatf("%s %s: %0d cycles", op.text(), gated ? "gated" : "awake", miss));
      if (hits && miss != 1)
        fail($sformatf("a hit took %0d cycles from R to the operand register", miss));
      if (!hits) begin
        miss_figure(miss);
        // one register read twice may be read once or twice
        if (miss != (one_bank(op) ? 5 : 4) && !(op.src_a == op.src_b && op.rd_a && op.rd_b && miss == 5))
          fail($sformatf("a miss took %0d cycles, the pipeline gives %0d", miss, one_bank(op) ? 5 : 4));
      end
      wait_quiet(4000, 2);
    endtask

    // Both sources miss in one bank, which takes one cycle more
    function bit one_bank(rfc_op op);
      return op.rd_a && op.rd_b && op.src_a != op.src_b && !model.hit(op.warp, op.src_a)
             && !model.hit(op.warp, op.src_b) && bank_of(op.warp, op.src_a) == bank_of(op.warp, op.src_b);
    endfunction

    task miss_cases(int warp);
      // bank of register r for this warp is (r + warp) mod 4
      int one_bank_a = ((5 - warp) & 3) | 4;
      int one_bank_b = one_bank_a + 4;
      int other_bank = one_bank_a + 1;
      int cached_reg = 0;
      measure_miss(read_op(warp, cached_reg, cached_reg), 1'b0);
      measure_miss(read_op(warp, one_bank_a, cached_reg), 1'b1);
      measure_miss(read_op(warp, one_bank_a, cached_reg), 1'b0);
      measure_miss(read_op(warp, cached_reg, one_bank_b), 1'b0);
      measure_miss(read_op(warp, one_bank_a, one_bank_b), 1'b1);
      measure_miss(read_op(warp, one_bank_b, one_bank_a), 1'b0);
      measure_miss(read_op(warp, one_bank_a, other_bank), 1'b1);
      measure_miss(read_op(warp, other_bank, one_bank_b), 1'b0);
      measure_miss(make_op(warp, OP_INT, 9, 1'b1, 0, 1'b0, other_bank + 4, 1'b1), 1'b1);
      measure_miss(alu_op(warp, cached_reg, other_bank, one_bank_a + 8), 1'b0);
      measure_miss(alu_op(warp, 12, other_bank + 8, one_bank_b, OP_FP), 1'b1);
      measure_miss(alu_op(warp, 13, 12, 12, OP_MEM), 1'b0);
    endtask

    task test_miss();
      csr_write(ADDR_IDLE_CFG, 10);
      set_wset(0, 32'h1);
      set_wset(5, 32'h1);
      for (int r = 0; r < 16; r++)
        push(write_op(0, r));
      wait_quiet();
      for (int r = 0; r < 16; r++)
        push(write_op(5, r));
      wait_quiet();
      csr_check(ADDR_STATUS);
      miss_cases(0);
      miss_cases(5);
      csr_write(ADDR_IDLE_CFG, 5);
      measure_miss(read_op(0, 1, 5), 1'b1);
      measure_miss(read_op(5, 2, 6), 1'b1);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Lane-masked writebacks to cached and uncached registers

    task test_masks();
      logic [7:0] patterns[$] = '{8'h00, 8'h01, 8'h02, 8'h80, 8'h55, 8'hAA, 8'h0F, 8'hF0, 8'h3C, 8'hC3, 8'h81, 8'h7E,
                                   8'hFF, 8'h10, 8'h08, 8'h96};
      rfc_op op;
      int cached_reg;
      int uncached_reg;
      int load_reg;

      noise = 1;
      fake_offer_percent = 5;
      for (int w = 0; w < 4; w++)
        set_wset(w, 32'hF << (4 * w));
      for (int w = 0; w < 4; w++)
        define_all(w);
      wait_quiet(8000);

      foreach (patterns[i]) begin
        for (int w = 0; w < 4; w++) begin
          cached_reg = 4 * w + i % 4;
          uncached_reg = (4 * w + 16 + i) % 32;
          load_reg = (4 * w + 20 + i % 8) % 32;
          op = write_op(w, cached_reg, patterns[i]);
          op.wb_delay = rng.range(1, 6);
          push(op);
          push(read_op(w, cached_reg, uncached_reg));
          op = write_op(w, uncached_reg, patterns[i], OP_FP);
          op.wb_delay = rng.range(1, 6);
          push(op);
          push(read_op(w, uncached_reg, cached_reg));
          op = load_op(w, load_reg, patterns[(i + 5) % patterns.size()], 1'b0, 1, rng.range(1, 8), 1);
          push(op);
          push(read_op(w, load_reg, uncached_reg));
          op = write_op(w, uncached_reg, ~patterns[i]);
          push(op);
        end
      end
      wait_quiet(12000);

      // new residencies with other working sets, so partly written entries are drained and read from the banks
      for (int w = 4; w < 8; w++) begin
        set_wset(w, 32'h000F_0000);
        define_all(w);
      end
      for (int w = 0; w < 4; w++)
        push(yield_op(w, 30));
      wait_rotating();
      for (int w = 4; w < 8; w++) begin
        foreach (patterns[i]) begin
          op = write_op(w, (16 + i) % 32, patterns[i]);
          op.wb_delay = rng.range(1, 4);
          push(op);
        end
        push(yield_op(w, 30));
      end
      for (int w = 0; w < 4; w++) begin
        set_wset(w, 32'hF0 << (4 * w));
        read_all(w);
      end
      wait_rotating();
      for (int w = 4; w < 8; w++)
        read_all(w);
      wait_rotating();
      every_register_cached();
      retire_all();
    endtask

    // Each register of each warp is written once as a cached and once as an uncached destination, and
    // takes a far load while cached, so its entry is pinned through the demotion that follows.
    task every_register_cached();
      logic [7:0] mask;
      int target;
      int previous;
      rfc_op op;
      for (int group = 0; group < 8; group++) begin
        for (int w = 0; w < WARPS; w++)
          set_wset(w, 32'hF << (4 * group));
        for (int w = 0; w < WARPS; w++) begin
          previous = (4 * group + 28) % REGS;
          push(read_op(w, previous, previous + 1));
          push(read_op(w, previous + 2, previous + 3));
          for (int i = 0; i < 4; i++) begin
            mask = (group + i) % 3 == 0 ? 8'hFF : (group + i) % 3 == 1 ? 8'h5A : 8'h81;
            push(write_op(w, 4 * group + i, mask, 2'(i)));
            target = (4 * group + 4 + i) % REGS;
            push(write_op(w, target, ~mask));
          end
          push(read_op(w, 4 * group, 4 * group + 1));
          push(read_op(w, 4 * group + 2, 4 * group + 3));
          push(read_op(w, (4 * group + 4) % REGS, (4 * group + 6) % REGS));
          for (int i = 0; i < 4; i++) begin
            op = load_op(w, 4 * group + i, 8'h0F << i, 1'b1, 1 + i, 2 + 3 * i, 4 + w % 5);
            push(op);
          end
        end
        wait_rotating();
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Uncached destinations against the credit round trip

    task uncached_stream(int latency, logic [7:0] mask, int per_warp, output real rate);
      rfc_op ops[$];
      rfc_op op;
      for (int k = 0; k < per_warp; k++) begin
        for (int w = 0; w < 4; w++) begin
          op = alu_op(w, 8 + k % 16, 0, 1, k % 2 ? OP_FP : OP_INT);
          op.wb_delay = latency;
          op.mask = mask;
          ops.push_back(op);
          push(op);
        end
      end
      wait_quiet(20000);
      rate = issue_rate(ops, 16);
    endtask

    // The rate may pass 4/(7+L) by the window's rounding only, since a fifth result in flight would have no queue entry.
    task check_uncached(int latency, int round_trip, logic [7:0] mask, string name, real high = 0.0);
      real rate;
      real bound;
      uncached_stream(latency, mask, 48, rate);
      bound = 4.0 / real'(round_trip + latency);
      if (high == 0.0)
        high = bound + 0.03;
      figure(name, rate);
      note($sformatf("uncached rate %0.4f at L=%0d against %0.4f", rate, latency, bound));
      if (rate < bound - 0.01)
        fail($sformatf("%s %0.4f below the credit round trip's %0.4f at L=%0d", name, rate, bound, latency));
      if (rate > high)
        fail($sformatf("%s %0.4f above %0.4f, more results in flight than queue entries", name, rate, high));
    endtask

    task uncached_setup();
      for (int w = 0; w < 4; w++)
        set_wset(w, 32'h3);
      for (int w = 0; w < 4; w++) begin
        push(write_op(w, 0));
        push(write_op(w, 1));
      end
      wait_quiet();
    endtask

    task test_uncached();
      uncached_setup();
      check_uncached(6, 7, 8'hFF, "uncached_ipc_lat6");
      check_uncached(1, 9, 8'h01, "uncached_rmw_ipc");
      check_uncached(2, 7, 8'hFF, "uncached_ipc");
      for (int w = 0; w < 4; w++)
        read_all(w);
      wait_quiet();
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Far loads and wakes in every order

    task loads_setup(int active[$], logic [31:0] wset);
      foreach (active[i]) begin
        set_wset(active[i], wset);
        for (int r = 0; r < 16; r++)
          push(write_op(active[i], r));
        wait_quiet();
      end
    endtask

    // wake before the demotion, stall and wake in one cycle, two far loads of one warp
    task loads_order();
      rfc_op held;
      rfc_op load;
      rfc_op second;
      rfc_op waiting_op;
      rfc_op follow;
      longint at;
      int first_warp;
      int second_warp;

      loads_setup('{0, 1, 2, 3}, 32'hF);
      set_wset(4, 32'h3);
      set_wset(5, 32'h3);

      // warp 4 waits with work, so a wrong demotion of warp 0 would give it the slot
      for (int w = 1; w < 4; w++)
        park(w, 3);
      held = alu_op(0, 5, 0, 1);
      held.manual = 1;
      push(held);
      load = load_op(0, 6, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(held);
      waiting_op = write_op(4, 2);
      push(waiting_op);
      wait_out(load);
      at = cycle + 1;
      raw_event(EVENT_STALL, 0, at);
      raw_event(EVENT_WB, 0, at + 1, 6);
      raw_event(EVENT_WAKE, 0, at + 3);
      cycles(12);
      raw_event(EVENT_WB, 0, cycle + 1, 5);
      follow = read_op(0, 5, 6);
      push(follow);
      // Warp 0 holds a result next, so it never becomes idle and gives no slot to warp 4.
      park(0, 3);
      cycles(20);
      if (waiting_op.out >= 0)
        fail("warp 0 lost its slot to a demotion that its wake had cancelled");
      csr_check(ADDR_STATUS);
      csr_check(ADDR_ERROR);

      // The result that holds the demotion comes long after the stall, when the stall's wakes have
      // run out, and the demotion must still happen before the wake.
      held = alu_op(0, 5, 0, 1);
      held.manual = 1;
      push(held);
      load = load_op(0, 7, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      unpark(0);
      at = cycle + 1;
      raw_event(EVENT_STALL, 0, at);
      raw_event(EVENT_WB, 0, at + 2, 7);
      cycles(40);
      raw_event(EVENT_WB, 0, cycle + 1, 5);
      cycles(40);
      if (waiting_op.out < 0)
        fail("warp 0 kept its slot after its last result, while a far load was still counted");
      raw_event(EVENT_WAKE, 0, cycle + 1);
      follow = read_op(0, 5, 7);
      push(follow);
      make_room(16'h0001);
      wait_out(follow, 4000);
      wait_quiet();
      park(0, 3);
      waiting_op = write_op(4, 3);
      push(waiting_op);
      cycles(20);
      csr_check(ADDR_STATUS);

      // warp 1: stall of its second load and wake of its first in one cycle
      unpark(1);
      load = load_op(1, 6, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      second = load_op(1, 7, 8'h0F, 1'b0, 1, 1, 1);
      second.manual = 1;
      push(load);
      push(second);
      wait_out(second);
      at = cycle + 1;
      raw_event(EVENT_STALL, 1, at);
      raw_event(EVENT_WB, 1, at + 2, 6);
      raw_event(EVENT_STALL, 1, at + 5);
      raw_event(EVENT_WAKE, 1, at + 5);
      follow = read_op(1, 6, 7);
      push(follow);
      wait_out(waiting_op);
      cycles(40);
      if (follow.out >= 0)
        fail("warp 1 issued while its second far load was outstanding");
      raw_event(EVENT_WB, 1, cycle + 1, 7, 8'h0F);
      raw_event(EVENT_WAKE, 1, cycle + 4);
      wait_out(follow, 4000);
      cycles(30);
      csr_check(ADDR_STATUS);

      // warp 2: a load whose result is in before its stall, then stall and wake together
      unpark(2);
      load = load_op(2, 8, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      at = cycle + 1;
      raw_event(EVENT_WB, 2, at, 8);
      raw_event(EVENT_STALL, 2, at + 2);
      raw_event(EVENT_WAKE, 2, at + 2);
      follow = read_op(2, 8, 0);
      push(follow);
      wait_out(follow);

      // warp 3: two far loads, pending until both wakes
      unpark(3);
      unpark(0);
      push(write_op(5, 2));
      load = load_op(3, 9, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      second = load_op(3, 10, 8'hFF, 1'b0, 1, 1, 1);
      second.manual = 1;
      push(load);
      push(second);
      wait_out(second);
      at = cycle + 1;
      raw_event(EVENT_STALL, 3, at);
      raw_event(EVENT_STALL, 3, at + 2);
      raw_event(EVENT_WB, 3, at + 4, 9);
      raw_event(EVENT_WAKE, 3, at + 7);
      follow = read_op(3, 9, 10);
      push(follow);
      cycles(60);
      if (follow.out >= 0)
        fail("warp 3 issued with one of its two far loads outstanding");
      raw_event(EVENT_WB, 3, cycle + 1, 10);
      raw_event(EVENT_WAKE, 3, cycle + 3);
      wait_rotating();

      // stall of one warp and wake of another in one cycle
      fresh_core();
      first_warp = 6;
      second_warp = 11;
      loads_setup('{first_warp, second_warp}, 32'hF);
      load = load_op(first_warp, 11, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      second = load_op(second_warp, 11, 8'hFF, 1'b0, 1, 1, 1);
      second.manual = 1;
      push(second);
      wait_out(load);
      wait_out(second);
      at = cycle + 1;
      raw_event(EVENT_STALL, first_warp, at);
      raw_event(EVENT_WB, first_warp, at + 1, 11);
      raw_event(EVENT_STALL, second_warp, at + 3);
      raw_event(EVENT_WAKE, first_warp, at + 3);
      raw_event(EVENT_WB, second_warp, at + 4, 11);
      raw_event(EVENT_WAKE, second_warp, at + 6);
      push(read_op(first_warp, 11, 1));
      push(read_op(second_warp, 11, 1));
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    // Loads to cached and uncached registers of several warps stay out while arithmetic continues
    task loads_held();
      rfc_op loads[$];
      rfc_op arithmetic[$];
      rfc_op op;
      int waited;
      int load_dst[4] = '{1, 10, 11, 12};
      logic [7:0] load_mask[4] = '{8'h5A, 8'h81, 8'h18, 8'hFF};

      fresh_core();
      loads_setup('{0, 1, 2, 3}, 32'hF);
      for (int w = 4; w < 7; w++) begin
        set_wset(w, 32'hF);
        push(write_op(w, 0));
        push(write_op(w, 1));
      end
      cycles(5);
      for (int w = 0; w < 3; w++) begin
        op = load_op(w, load_dst[w], load_mask[w], 1'b0, 1, 1, 1);
        op.manual = 1;
        loads.push_back(op);
        push(op);
      end
      foreach (loads[i])
        wait_out(loads[i]);
      for (int w = 0; w < 3; w++)
        raw_event(EVENT_STALL, w, cycle + 1 + w);
      cycles(10);

      // arithmetic with uncached destinations on the remaining warps, while both load credits are out
      for (int k = 0; k < 12; k++) begin
        foreach (load_dst[i]) begin
          op = alu_op(i == 3 ? 3 : 4 + i, 16 + k % 8, 0, 1);
          op.wb_delay = 3;
          arithmetic.push_back(op);
          push(op);
        end
      end
      waited = 0;
      foreach (arithmetic[i]) begin
        while (arithmetic[i].written < 0 && waited < 1500) begin
          @(core_tick);
          waited++;
        end
      end
      if (waited >= 1500)
        fail("arithmetic results were held up by far loads");

      // a third uncached load while the load pool is taken
      op = load_op(3, load_dst[3], load_mask[3], 1'b0, 1, 1, 1);
      op.manual = 1;
      loads.push_back(op);
      push(op);
      cycles(30);

      // Results return back to back, the pinned one last, while the two read-modify-writes still hold the
      // load pool, so that one more queue entry would overflow it.
      for (int w = 0; w < 3; w++)
        raw_event(EVENT_WB, w, cycle + 1 + (w + 2) % 3, load_dst[w], load_mask[w]);
      cycles(8);
      for (int w = 0; w < 3; w++)
        raw_event(EVENT_WAKE, w, cycle + 1 + 2 * w);
      wait_out(loads[3]);
      raw_event(EVENT_WB, 3, cycle + 1, load_dst[3], load_mask[3]);
      cycles(10);

      // read everything back in new residencies
      for (int w = 0; w < 4; w++)
        read_all(w);
      wait_rotating();
      for (int w = 4; w < 7; w++)
        read_all(w);
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    // Load results with full and partial masks in the drain window of their warp
    task loads_drain(int bank);
      int bank_regs[$];
      logic [7:0] masks[10] = '{8'hFF, 8'h5A, 8'h01, 8'h80, 8'h00, 8'hA5, 8'h3C, 8'hFF, 8'h0F, 8'hF0};
      rfc_op load;
      int old_warp = 0;
      int new_warp = 4;
      int swap;
      int target;
      longint stall_at;
      longint wake_at;

      // warps 0 and 4 map registers to banks alike, so both working sets share one bank
      for (int r = 0; r < 16; r++)
        if (bank_of(0, r) == bank)
          bank_regs.push_back(r);
      fresh_core();
      set_wset(0, regs_mask(bank_regs));
      set_wset(4, regs_mask(bank_regs));
      for (int r = 0; r < 32; r++)
        push(write_op(0, r));
      wait_quiet();
      occupy('{1, 2, 3});

      for (int d = 0; d < 10; d++) begin
        foreach (bank_regs[i])
          push(write_op(old_warp, bank_regs[i]));
        wait_quiet();
        // even rounds load into a cached register, odd ones into an uncached register of the same bank
        target = d % 2 == 0 ? bank_regs[(d / 2) % 4] : bank + 16 + 4 * ((d / 2) % 4);
        load = load_op(old_warp, target, masks[d], 1'b0, 1, 1, 1);
        load.manual = 1;
        push(load);
        wait_out(load);
        for (int k = 0; k < 4; k++)
          push(read_op(new_warp, bank + 8 * k, bank + 8 * k + 4));
        cycles(3);
        stall_at = cycle + 1;
        wake_at = stall_at + d + 1 > stall_at + 4 ? stall_at + d + 1 : stall_at + 4;
        raw_event(EVENT_STALL, old_warp, stall_at);
        raw_event(EVENT_WB, old_warp, stall_at + d, target, masks[d]);
        raw_event(EVENT_WAKE, old_warp, wake_at + d % 3);
        wait_quiet();
        swap = old_warp;
        old_warp = new_warp;
        new_warp = swap;
      end
      for (int k = 0; k < 4; k++)
        push(read_op(new_warp, bank + 8 * k, bank + 8 * k + 4));
      push(yield_op(old_warp, 30));
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    // ERROR bits 0 and 2 for every warp, and counts that come back to zero after a saturated stall
    task loads_errors();
      rfc_op waiting_ops[WARPS];
      fresh_core();

      // seven stalls for every warp, then the eighth of each warp alone
      for (int k = 0; k < 7; k++)
        for (int w = 0; w < WARPS; w++)
          raw_event(EVENT_STALL, w, cycle + 1 + WARPS * k + w);
      cycles(7 * WARPS + 4);
      csr_check(ADDR_ERROR);
      for (int w = 0; w < WARPS; w++) begin
        raw_event(EVENT_STALL, w, cycle + 1);
        cycles(4);
        csr_expect(ADDR_ERROR, 32'h4, $sformatf("after an eighth stall of warp %0d", w));
        csr_write(ADDR_ERROR, 32'h4);
      end

      // at seven, a stall and a wake in one cycle leave the count alone
      for (int w = 0; w < WARPS; w++) begin
        raw_event(EVENT_STALL, w, cycle + 1 + w);
        raw_event(EVENT_WAKE, w, cycle + 1 + w);
      end
      for (int w = 0; w < WARPS; w++) begin
        waiting_ops[w] = write_op(w, 3);
        push(waiting_ops[w]);
      end
      for (int k = 0; k < 6; k++)
        for (int w = 0; w < WARPS; w++)
          raw_event(EVENT_WAKE, w, cycle + 20 + WARPS * k + w);
      cycles(6 * WARPS + 60);
      csr_check(ADDR_ERROR);
      foreach (waiting_ops[w])
        if (waiting_ops[w].out >= 0)
          fail($sformatf("warp %0d issued with a far load still counted", w));

      // the seventh wake frees every warp, and a wake after it finds the count at zero
      for (int w = 0; w < WARPS; w++)
        raw_event(EVENT_WAKE, w, cycle + 1 + w);
      wait_rotating();
      csr_check(ADDR_ERROR);
      for (int w = 0; w < WARPS; w++) begin
        raw_event(EVENT_WAKE, w, cycle + 1);
        cycles(4);
        csr_expect(ADDR_ERROR, 32'h1, $sformatf("after a wake of warp %0d at count zero", w));
        csr_write(ADDR_ERROR, 32'h1);
      end
      retire_all();
    endtask

    // A load into a pinned entry of each slot and entry returns while two read-modify-writes hold the load
    // pool. The pinned result goes through the cache write port, so it needs no queue entry.
    task loads_pinned_pool();
      rfc_op loads[3];
      int warps[3];
      int dst[3];
      logic [7:0] masks[3] = '{8'h3C, 8'h81, 8'h18};
      fresh_core();
      for (int w = 0; w < 4; w++) begin
        set_wset(w, 32'hF);
        for (int r = 0; r < 16; r++)
          push(write_op(w, r));
        wait_quiet();
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int entry = 0; entry < 4; entry++) begin
          warps = '{slot, (slot + 1) % 4, (slot + 2) % 4};
          dst = '{entry, 10, 11};
          push(write_op(slot, entry));
          foreach (loads[i]) begin
            loads[i] = load_op(warps[i], dst[i], masks[i], 1'b0, 1, 1, 1);
            loads[i].manual = 1;
            push(loads[i]);
          end
          foreach (loads[i])
            wait_out(loads[i]);
          raw_event(EVENT_STALL, slot, cycle + 1);
          cycles(12);
          raw_event(EVENT_WB, warps[1], cycle + 1, dst[1], masks[1]);
          raw_event(EVENT_WB, warps[2], cycle + 2, dst[2], masks[2]);
          raw_event(EVENT_WB, slot, cycle + 3, dst[0], masks[0]);
          raw_event(EVENT_WAKE, slot, cycle + 8);
          push(read_op(slot, entry, 10));
          push(read_op(warps[1], 10, 11));
          push(read_op(warps[2], 11, 10));
          wait_quiet();
        end
      end
      csr_check(ADDR_ERROR);
    endtask

    // A free slot goes to the oldest ready pending warp, and a warp that leaves becomes the youngest.
    // Every warp caches r29, and the active ones hold a result to it so that they keep their slots.
    task loads_promotion_order();
      // promotions into empty slots leave the others in age order
      fresh_core();
      for (int w = 0; w < WARPS; w++)
        set_wset(w, 32'h2000_0000);
      for (int w = 4; w < 8; w++) begin
        push(write_op(w, 0));
        wait_quiet();
        park(w);
      end
      promotion_round('{1, 0, 2}, '{4, 5, 6}, '{0, 1, 2});

      fresh_core();
      for (int w = 0; w < WARPS; w++)
        set_wset(w, 32'h2000_0000);
      for (int w = 0; w < 4; w++) begin
        push(write_op(w, 0));
        wait_quiet();
        if (w != 2)
          park(w);
      end
      push(yield_op(2, 31, 60));
      wait_quiet();
      push(write_op(5, 0));
      wait_quiet();
      park(5);

      // age order now 4, 6 to 15, 2; the slots hold 0, 1, 3 and 5
      promotion_round('{2, 4, 9, 14}, '{0, 1, 3, 5}, '{4, 9, 14, 2});

      // 0, 1, 3 and 5 left last and are the youngest
      promotion_round('{0, 15, 6}, '{4, 9, 14}, '{6, 15, 0});
      unpark_all();
      wait_quiet();
      csr_check(ADDR_STATUS);
    endtask

    // Warps wait ready with a result each to hold, then active warps become idle one at a time, and
    // each slot must go to the next warp of the expected order.
    task promotion_round(int ready[$], int leaving[$], int expected[$]);
      rfc_op waiting_ops[$];
      rfc_op first;
      rfc_op op;
      int waited;
      foreach (ready[i]) begin
        op = write_op(ready[i], 29);
        op.manual = 1;
        waiting_ops.push_back(op);
      end
      foreach (waiting_ops[i])
        push(waiting_ops[i]);
      cycles(30);
      foreach (waiting_ops[i])
        if (waiting_ops[i].out >= 0)
          fail($sformatf("warp %0d issued with every slot taken", waiting_ops[i].warp));
      foreach (leaving[k]) begin
        unpark(leaving[k]);
        first = null;
        waited = 0;
        while (first == null && waited < 2000) begin
          @(core_tick);
          waited++;
          foreach (waiting_ops[i])
            if (waiting_ops[i].out >= 0 && first == null)
              first = waiting_ops[i];
        end
        if (first == null) begin
          fail($sformatf("no waiting warp took the slot of warp %0d", leaving[k]));
          break;
        end
        parked[first.warp] = first;
        parked_mask[first.warp] = 1'b1;
        if (first.warp != expected[k] || !model.is_active(expected[k]))
          fail($sformatf("warp %0d took the slot of warp %0d, the oldest ready pending warp is %0d", first.warp,
                         leaving[k], expected[k]));
        foreach (waiting_ops[i])
          if (waiting_ops[i] == first)
            waiting_ops.delete(i);
        cycles(20);
        csr_check(ADDR_STATUS);
      end
    endtask

    // A result still in flight to any register holds off the demotion that a far load asks for,
    // so a wake before that result cancels it and the warp keeps its slot.
    task loads_held_everywhere();
      rfc_op held[4];
      rfc_op loads[4];
      rfc_op watch;
      int warp;
      logic [3:0] handled;
      longint last;
      for (int group = 0; group < 4; group++) begin
        fresh_core();
        for (int i = 0; i < 4; i++) begin
          push(write_op(4 * group + i, 0));
          wait_quiet();
        end
        for (int r = 0; r < REGS; r++) begin
          for (int i = 0; i < 4; i++) begin
            warp = 4 * group + i;
            held[i] = write_op(warp, r, 8'hFF, 2'((r + i) % 2));
            held[i].manual = 1;
            push(held[i]);
            loads[i] = load_op(warp, (r + 16) % REGS, 8'hFF, 1'b0, 1, 1, 1);
            loads[i].manual = 1;
            push(loads[i]);
          end
          // A warp whose result comes back is idle and gives its slot to the watching warp, so the
          // watch starts once every held result is out and is judged before they return. It
          // produces no result, because the held results take every operation credit.
          foreach (held[i])
            wait_out(held[i]);
          watch = make_op((4 * group + 4) % WARPS, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0);
          push(watch);
          // Only two load credits exist, so each load returns, in the order they go out, before the
          // next can issue.
          handled = '0;
          last = -1;
          while (handled != 4'hF) begin
            @(core_tick);
            for (int i = 0; i < 4; i++) begin
              if (!handled[i] && loads[i].out >= 0 && cycle != last) begin
                warp = 4 * group + i;
                raw_event(EVENT_STALL, warp, cycle + 1);
                raw_event(EVENT_WB, warp, cycle + 2, loads[i].dst);
                raw_event(EVENT_WAKE, warp, cycle + 4);
                handled[i] = 1'b1;
                last = cycle;
              end
            end
          end
          cycles(12);
          if (watch.out >= 0) begin
            fail($sformatf("a warp of %0d to %0d was demoted with a result to r%0d in flight", 4 * group,
                           4 * group + 3, r));
            break;
          end
          for (int i = 0; i < 4; i++)
            raw_event(EVENT_WB, 4 * group + i, cycle + 1 + i, r);
          wait_quiet(4000, 4);
        end
      end
      fresh_core();
    endtask

    task test_loads();
      loads_order();
      loads_held();
      for (int bank = 0; bank < 4; bank++)
        loads_drain(bank);
      loads_promotion_order();
      loads_pinned_pool();
      loads_held_everywhere();
      loads_errors();
      pending_stalls();
      loads_demote_everywhere();
      demotion_order();
      demotion_bound();
    endtask

    // Due demotions are served round-robin from the slot after the engine's last decision. Warps 0
    // to 3 stall together in slots 0 to 3, and each pending warp that takes a slot stalls there in
    // turn. Under a lowest-slot-first order the demotion of warp 3 would wait until no pending warp
    // with work is left; here it is passed by at most three decisions, so STATUS shows warp 3 gone
    // while pending warps with work have not started. The model tells how long it was due.
    task demotion_order();
      rfc_control::decision_t found[$];
      rfc_op first[WARPS];
      rfc_op op;
      logic [31:0] status;
      longint due = -1;
      longint decided = -1;
      int reads = 0;
      int waiting = 0;

      fresh_core();
      for (int w = 0; w < WARPS; w++)
        set_wset(w, 32'hF << (4 * (w % 4)));
      for (int w = 0; w < 4; w++) begin
        push(write_op(w, 31));
        wait_quiet();
      end
      hold_status_watch();
      for (int w = 0; w < WARPS; w++) begin
        for (int k = 0; k < 4; k++) begin
          op = write_op(w, 4 * (w % 4) + k);
          if (k == 0)
            first[w] = op;
          push(op);
        end
        push(yield_op(w, 30, 900));
      end
      model.control.decisions.delete();

      fork
        while (decided < 0 && reads <= 100) begin
          @(core_tick);
          if (model.control.due_since[3] >= 0)
            due = model.control.due_since[3];
          if (!model.is_active(3))
            decided = cycle - 1;
        end
        begin
          do begin
            csr_read(ADDR_STATUS, status);
            if (++reads > 100) begin
              fail("warp 3 never left slot 3");
              break;
            end
          end while (status[3]);
          // pending warps whose first operation was not out when STATUS showed warp 3 gone
          for (int w = 4; w < WARPS; w++)
            if (first[w].out < 0 || first[w].out > model.control.performed_cycle)
              waiting++;
        end
      join
      status_watch = 1;
      note($sformatf("warp 3 was demoted %0d cycles after it was due, in cycle %0d", decided - due, decided));
      if (waiting == 0)
        fail("warp 3 left slot 3 only after every pending warp with work had started");
      demotions_logged(found);
      while (found.size() != 0 && found[0].old_warp != 3)
        void'(found.pop_front());
      if (found.size() == 0)
        fail("no demotion of warp 3 in the model's log");
      else if (found[0].passes > SLOTS - 1 || found[0].waited > 51 + found[0].port_waits)
        fail($sformatf("warp 3 demoted after %0d passes and %0d cycles, %0d with a fill held off the write port",
                       found[0].passes, found[0].waited, found[0].port_waits));
      check_demotion_rule("demotion_order");
      wait_quiet(6000);
    endtask

    task test_demotion_order();
      demotion_order();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Core reset alone: mid-traffic, at each phase of a register access, and what follows it

    task traffic(int count, bit loads, int latency = 8);
      rfc_op op;
      int warp;
      for (int k = 0; k < count; k++) begin
        warp = rng.below(4);
        if (loads && rng.chance(15)) begin
          op = load_op(warp, 8 + rng.below(8), 8'hFF, rng.chance(50), rng.range(1, 3), rng.range(2, 20),
                       rng.range(1, 10));
        end else begin
          op = alu_op(warp, rng.below(16), rng.below(16), rng.below(16), 2'(rng.below(2)));
          op.wb_delay = rng.range(1, latency);
          op.mask = rng.chance(70) ? 8'hFF : 8'(rng.next());
        end
        push(op);
      end
    endtask

    task traffic_setup();
      for (int w = 0; w < 4; w++)
        set_wset(w, 32'h0F0F);
      for (int w = 0; w < 4; w++)
        for (int r = 0; r < 16; r++)
          push(write_op(w, r));
      wait_quiet();
    endtask

    // Waits until enough operations are out with their results still due, and lists them
    task results_in_flight(int count, ref rfc_op list[$]);
      list.delete();
      while (list.size() < count) begin
        list.delete();
        for (int w = 0; w < WARPS; w++)
          foreach (model.results[w][i])
            if (list.size() < count)
              list.push_back(model.results[w][i]);
        if (list.size() < count)
          cycles(1);
        if (!bench_busy()) begin
          fail("the traffic left too few results in flight for the reset test");
          break;
        end
      end
    endtask

    // Register access with a core reset at one of its phases
    task csr_reset_phase(int phase, bit write, int delay);
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] after;
      bit done;

      old_value = 32'hA500_0000 | (phase << 8) | (delay << 1) | write;
      value = 32'h5A00_0000 | (phase << 8) | (delay << 1) | write;
      set_wset(5, old_value);
      cycles(3);
      done = 0;
      fork
        begin
          if (phase == 0)
            wait (core_rst_n === 1'b0);
          csr_access(write, ADDR_WSET + 8'd5, value, data);
          done = 1;
        end
        begin
          case (phase)
            0: begin
              core_rst_n = 1'b0;
              wait (csr_req === 1'b1);
              @(cfg_tick);
              @(cfg_tick);
            end
            1: begin
              wait (csr_req === 1'b1);
              #0.2;
              core_rst_n = 1'b0;
            end
            2: begin
              wait (csr_req === 1'b1);
              @(cfg_tick);
              repeat (delay) @(core_tick);
              #0.3;
              core_rst_n = 1'b0;
            end
            3: begin
              wait (csr_ack === 1'b1);
              #0.2;
              core_rst_n = 1'b0;
            end
            default: begin
              wait (csr_ack === 1'b1);
              wait (csr_req === 1'b0);
              #1.0;
              core_rst_n = 1'b0;
            end
          endcase
          repeat (4) @(core_tick);
          core_rst_n = 1'b1;
        end
      join
      wait_core_running();

      // what the access did, by phase
      case (phase)
        0, 1: begin
          if (!write && data !== '0)
            fail($sformatf("phase %0d: a read waiting out the reset returned %h, not the reset value", phase, data));
          after = write ? value : '0;
        end
        2: begin
          if (!write && data !== '0 && data !== old_value)
            fail($sformatf("phase 2: a read cut by a reset returned %h", data));
          after = '1;
        end
        default: begin
          if (!write && data !== old_value)
            fail($sformatf("phase %0d: an acknowledged read returned %h, expected %h", phase, data, old_value));
          after = '0;
        end
      endcase
      csr_read(ADDR_WSET + 8'd5, data);
      if (after === '1) begin
        if (data !== '0 && !(write && data === value))
          fail($sformatf("phase 2: WSET[5] is %h after a write cut by a reset", data));
      end else if (data !== after) begin
        fail($sformatf("phase %0d %s: WSET[5] is %h, expected %h", phase, write ? "write" : "read", data, after));
      end
      model.wset[5] = data;
    endtask

    // A request raised in the first register-port cycle after a core reset ends
    task csr_after_reset(bit write);
      logic [31:0] data;
      realtime start;
      @(cfg_tick);
      repeat (4) @(core_tick);
      core_rst_n = 1'b0;
      @(cfg_tick);
      start = $realtime;
      // the third rising edge with the reset released comes within a core cycle before the next cfg_clk falling edge
      while ($realtime < start + cfg_period_ns - 3.0 * core_period_ns)
        @(core_tick);
      core_rst_n = 1'b1;
      if (write) begin
        model.wset[6] = 32'h0BAD_F00D;
        csr_access(1'b1, ADDR_WSET + 8'd6, 32'h0BAD_F00D, data);
        csr_check(ADDR_WSET + 8'd6);
      end else begin
        csr_check(ADDR_IDLE_CFG);
      end
      wait_core_running();
    endtask

    task test_reset_core();
      rfc_op in_flight[$];
      rfc_op first;
      rfc_op stalled;
      longint release_at;

      // reset in mid-traffic, then writebacks of lost operations and load events around its end
      traffic_setup();
      traffic(400, 1);
      cycles(100);
      results_in_flight(4, in_flight);
      core_rst_n = 1'b0;
      cycles(4);
      release_at = cycle;
      // Edges 1 and 2 with the reset released are still in reset, so these are ignored.
      raw_event(EVENT_WB, in_flight[0].warp, release_at + 1, in_flight[0].dst);
      raw_event(EVENT_WAKE, 6, release_at + 1);
      raw_event(EVENT_STALL, 7, release_at + 1);
      // The third edge takes a dropped writeback, a wake at count zero and a stall, all ahead of the first issue.
      raw_event(EVENT_WB, in_flight[1].warp, release_at + 2, in_flight[1].dst);
      raw_event(EVENT_WAKE, 8, release_at + 2);
      raw_event(EVENT_STALL, 9, release_at + 2);
      core_rst_n = 1'b1;
      first = write_op(7, 4);
      stalled = write_op(9, 4);
      push(first);
      push(stalled);
      wait_out(first);
      if (first.taken != release_at + 3)
        fail($sformatf("the first operation after the reset was taken %0d cycles after the third edge",
                       first.taken - release_at - 2));
      cycles(60);
      if (stalled.out >= 0)
        fail("warp 9 issued although a stall was taken at the third edge");
      raw_event(EVENT_WAKE, 9, cycle + 1);
      wait_quiet();
      // nothing is cached now, so entries from before the reset must not take these writes
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 16; r++)
          push(write_op(w, r, r % 3 == 0 ? 8'h3C : 8'hFF));
        read_all(w);
      end
      wait_rotating();
      csr_expect(ADDR_ERROR, 32'h3, "after the first cycles out of a core reset");
      csr_write(ADDR_ERROR, 32'h3);
      for (int w = 0; w < 4; w++)
        csr_check(ADDR_WSET + 8'(w));
      csr_check(ADDR_IDLE_CFG);

      // credits are still four: the queue stays full at a long lane latency and loses nothing
      fresh_core();
      traffic_setup();
      traffic(60, 0, 24);
      cycles(20);
      results_in_flight(5, in_flight);
      core_rst_n = 1'b0;
      cycles(3);
      release_at = cycle;
      raw_event(EVENT_WAKE, 6, release_at + 1);
      raw_event(EVENT_STALL, 0, release_at + 1);
      core_rst_n = 1'b1;
      foreach (in_flight[i])
        raw_event(EVENT_WB, in_flight[i].warp, release_at + 2 + i, in_flight[i].dst);
      cycles(12);
      uncached_setup();
      check_uncached(10, 7, 8'hFF, "uncached_ipc_after_reset", 4.5 / 17.0);
      for (int w = 0; w < 4; w++)
        read_all(w);
      wait_quiet();
      csr_expect(ADDR_ERROR, 32'h2, "after writebacks of lost operations");
      csr_write(ADDR_ERROR, 32'h2);

      // each phase of a read and of a write, with traffic running
      hold_status_watch();
      for (int phase = 0; phase < 5; phase++) begin
        for (int write = 0; write < 2; write++) begin
          traffic_setup();
          traffic(40, 0);
          csr_reset_phase(phase, write[0], 0);
          wait_quiet(6000, 5);
        end
      end
      for (int delay = 1; delay < 14; delay += 3) begin
        csr_reset_phase(2, 1'b1, delay);
        csr_reset_phase(2, 1'b0, delay);
      end
      csr_after_reset(1'b0);
      csr_after_reset(1'b1);
      status_watch = 1;
      wait_quiet();
      check_idle_status();
      reset_loads();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Register-port reset alone, in mid-handshake, with a request held through it

    task wait_ack(logic level);
      int waited = 0;
      while (csr_ack !== level) begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail($sformatf("csr_ack does not go to %b", level));
          break;
        end
      end
    endtask

    task cfg_reset_case(int phase, bit second_write);
      logic [31:0] old_value;
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] data;
      int waited;

      old_value = 32'h1100_0000 | phase;
      first_value = 32'h2200_0000 | phase;
      second_value = 32'h3300_0000 | (phase << 4) | second_write;
      set_wset(9, old_value);
      set_wset(10, second_write ? 32'h0 : second_value);
      hold_status_watch();

      // the first access: a write of WSET[9]
      @(cfg_tick);
      if (phase != 4) begin
        csr_req_next = 1'b1;
        csr_we_next = 1'b1;
        csr_addr_next = ADDR_WSET + 8'd9;
        csr_wdata_next = first_value;
      end
      case (phase)
        0: @(cfg_tick);
        1: begin
          wait_ack(1'b1);
        end
        2: begin
          wait_ack(1'b1);
          csr_req_next = 1'b0;
          @(cfg_tick);
          if (csr_ack !== 1'b1)
            note("the acknowledge fell within one cycle of the request");
        end
        3: cfg_cycles(2);
        default: ;
      endcase

      // reset part-way into a cfg_clk cycle, with the second request on the port
      #1.7;
      cfg_rst_n = 1'b0;
      csr_req_next = 1'b1;
      csr_we_next = second_write;
      csr_addr_next = ADDR_WSET + 8'd10;
      csr_wdata_next = second_value;
      cfg_cycles(2);
      if (csr_ack !== 1'b0)
        fail("csr_ack still high in register-port reset");
      cfg_rst_n = 1'b1;

      // the held request is performed once
      waited = 0;
      while (csr_ack !== 1'b1) begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail($sformatf("phase %0d: the request held through the reset was not acknowledged", phase));
          break;
        end
      end
      data = csr_rdata;
      if (!second_write && data !== second_value)
        fail($sformatf("phase %0d: the read held through the reset returned %h, expected %h", phase, data,
                       second_value));
      csr_req_next = 1'b0;
      wait_ack(1'b0);
      cfg_cycles(3);

      csr_read(ADDR_WSET + 8'd9, data);
      if (data !== old_value && data !== first_value)
        fail($sformatf("phase %0d: WSET[9] is %h after a write cut by a register-port reset", phase, data));
      if ((phase == 1 || phase == 2) && data !== first_value)
        fail($sformatf("phase %0d: an acknowledged write of WSET[9] was lost, it reads %h", phase, data));
      model.wset[9] = data;
      model.wset[10] = second_value;
      csr_check(ADDR_WSET + 8'd10);
      status_watch = 1;
    endtask

    task test_reset_cfg();
      real nominal = core_period_ns;
      traffic_setup();
      for (int phase = 0; phase < 5; phase++) begin
        traffic(60, 1);
        cfg_reset_case(phase, 1'b0);
        traffic(60, 1);
        cfg_reset_case(phase, 1'b1);
      end
      wait_quiet(8000);

      // The same with core_clk near the slowest that the handshake allows, where the acknowledge
      // of an access cut by the reset can still be on its way back when the reset ends.
      core_period_ns = 6.5;
      for (int phase = 0; phase < 5; phase++) begin
        traffic(20, 0);
        cfg_reset_case(phase, 1'b0);
        cfg_reset_case(phase, 1'b1);
      end
      wait_quiet(8000);
      core_period_ns = nominal;
      cycles(10);
      for (int w = 0; w < 4; w++)
        read_all(w);
      wait_quiet();
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Constrained-random traffic over all warps

    bit random_done;

    task random_registers();
      logic [31:0] data;
      logic [7:0] address;
      while (!random_done) begin
        case (rng.below(6))
          0, 1: begin
            address = 8'(rng.below(16));
            csr_write(address, rng.chance(20) ? 32'(rng.next()) : 32'h1 << rng.below(32) | 32'h1 << rng.below(32));
          end
          2: begin
            address = 8'(rng.below(16));
            csr_check(address);
          end
          3: begin
            csr_write(ADDR_IDLE_CFG, rng.below(16));
            csr_check(ADDR_IDLE_CFG);
          end
          4: csr_read(ADDR_STATUS, data);
          default: cfg_cycles(rng.range(1, 20));
        endcase
      end
    endtask

    function rfc_op random_op(int warp, logic [31:0] favourite);
      rfc_op op;
      int pick_reg;
      int regs[3];
      for (int i = 0; i < 3; i++) begin
        do
          pick_reg = rng.below(REGS);
        while (rng.chance(60) && !favourite[pick_reg]);
        regs[i] = pick_reg;
      end
      op = make_op(warp, 2'(rng.below(4)), regs[0], rng.chance(80), regs[1], rng.chance(75), regs[2], rng.chance(60));
      op.wb_delay = rng.range(1, 12);
      case (rng.below(20))
        0: op.mask = 8'h00;
        1, 2: op.mask = 8'h1 << rng.below(8);
        3, 4: op.mask = rng.chance(50) ? 8'h55 : 8'hAA;
        5, 6, 7, 8, 9: op.mask = 8'(rng.next());
        default: op.mask = 8'hFF;
      endcase
      if (op.is_load() && rng.chance(70)) begin
        op.far = 1;
        op.stall_delay = rng.range(1, 4);
        op.wb_delay = rng.range(1, 30);
        op.wake_delay = rng.range(1, 20);
      end
      return op;
    endfunction

    task test_random();
      logic [31:0] favourite[WARPS];
      int length;
      noise = 1;
      issue_random = 1;
      offer_percent = 85;
      fake_offer_percent = 5;
      for (int w = 0; w < WARPS; w++) begin
        favourite[w] = 32'h1 << rng.below(32) | 32'h1 << rng.below(32) | 32'h1 << rng.below(32)
                     | 32'h1 << rng.below(32) | 32'h1 << rng.below(32);
        set_wset(w, rng.chance(80) ? favourite[w] : 32'(rng.next()));
      end
      csr_write(ADDR_IDLE_CFG, rng.range(5, 10));
      random_done = 0;
      fork
        random_registers();
      join_none
      for (int w = 0; w < WARPS; w++)
        define_all(w);
      for (int w = 0; w < WARPS; w++) begin
        length = rng.range(60, 120);
        for (int k = 0; k < length; k++)
          push(random_op(w, favourite[w]));
        push(yield_op(w, rng.below(REGS)));
      end
      wait_rotating(60000);
      random_done = 1;
      cfg_cycles(30);

      // every register read back, four warps at a time
      for (int w = 0; w < WARPS; w++) begin
        read_all(w);
        push(yield_op(w, 31));
      end
      wait_rotating(30000);
      csr_check(ADDR_IDLE_CFG);
      retire_all();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Register map

    task test_registers();
      logic [7:0] unmapped[$] = '{8'h13, 8'h14, 8'h1F, 8'h20, 8'h30, 8'h40, 8'h7F, 8'h80, 8'h90, 8'hF0, 8'hFE, 8'hFF};
      logic [31:0] data;

      // reset values
      cycles(20);
      for (int a = 0; a <= ADDR_ERROR; a++)
        csr_check(8'(a));

      // working sets: patterns, then read back
      for (int w = 0; w < WARPS; w++)
        set_wset(w, 32'h1 << (2 * w) ^ {w[3:0], ~w[3:0], 24'hC3A55A} ^ (w % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF));
      for (int w = 0; w < WARPS; w++)
        csr_check(ADDR_WSET + 8'(w));
      for (int w = 0; w < WARPS; w++)
        set_wset(w, ~model.wset[w]);
      for (int w = WARPS - 1; w >= 0; w--)
        csr_check(ADDR_WSET + 8'(w));

      // idle threshold clamping
      for (int value = 0; value < 16; value++) begin
        csr_write(ADDR_IDLE_CFG, value);
        csr_check(ADDR_IDLE_CFG);
      end

      // unmapped addresses read 0, ignore writes and set ERROR bit 3
      foreach (unmapped[i]) begin
        csr_expect(unmapped[i], 32'h0, "(unmapped)");
        csr_expect(ADDR_ERROR, 32'h8, "after an unmapped read");
        csr_write(ADDR_ERROR, 32'h8);
        csr_check(ADDR_ERROR);
        csr_write(unmapped[i], 32'hFFFF_FFFF);
        csr_expect(ADDR_ERROR, 32'h8, "after an unmapped write");
        csr_write(ADDR_ERROR, 32'hFFFF_FFF7);
        csr_expect(ADDR_ERROR, 32'h8, "after clearing other bits");
        csr_write(ADDR_ERROR, 32'h8);
      end
      for (int w = 0; w < WARPS; w++)
        csr_check(ADDR_WSET + 8'(w));
      csr_check(ADDR_IDLE_CFG);

      // every ERROR bit set, then cleared a pair at a time
      raw_event(EVENT_WAKE, 12, cycle + 2);
      raw_event(EVENT_WB, 3, cycle + 3, 7);
      for (int k = 0; k < 8; k++)
        raw_event(EVENT_STALL, 12, cycle + 4 + k);
      cycles(16);
      csr_check(8'h55);
      csr_check(ADDR_ERROR);
      csr_write(ADDR_ERROR, 32'h5);
      csr_check(ADDR_ERROR);
      csr_write(ADDR_ERROR, 32'h0);
      csr_check(ADDR_ERROR);
      csr_write(ADDR_ERROR, 32'hA);
      csr_check(ADDR_ERROR);
      for (int k = 0; k < 7; k++)
        raw_event(EVENT_WAKE, 12, cycle + 1 + k);
      cycles(12);
      csr_check(ADDR_ERROR);

      // STATUS: active warps and pending count, and each gate open while its unit has work
      for (int w = 0; w < WARPS; w++)
        set_wset(w, 32'h0);
      push(write_op(2, 5));
      push(write_op(5, 5));
      push(write_op(8, 5));
      wait_quiet();
      csr_check(ADDR_STATUS);
      for (int r = 0; r < 8; r++)
        push(write_op(2, r));
      wait_quiet();
      csr_write(ADDR_IDLE_CFG, 10);
      for (int bank = 0; bank < 4; bank++)
        status_with_bank_busy(bank);
      status_with_load_events();
      check_idle_status();
    endtask

    // Misses keep one bank's gate open while STATUS is read
    bit background;

    task status_with_bank_busy(int bank);
      int first = (bank - 2) & 3;
      background = 1;
      fork
        begin
          while (background) begin
            push(read_op(2, first, first + 4));
            while (to_issue[2].size() != 0 || model.waiting[2].size() != 0)
              @(core_tick);
          end
        end
      join_none
      cycles(30);
      csr_check(ADDR_STATUS, 5'b1 << bank);
      csr_check(ADDR_STATUS, 5'b1 << bank);
      background = 0;
      wait_quiet();
    endtask

    // Load events wake every bank and the swap engine
    task status_with_load_events();
      background = 1;
      fork
        begin
          while (background) begin
            raw_event(EVENT_STALL, 14, cycle + 1);
            raw_event(EVENT_WAKE, 14, cycle + 3);
            cycles(5);
          end
        end
      join_none
      cycles(20);
      csr_check(ADDR_STATUS, 5'b11111);
      background = 0;
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Counterexamples of the ordering models, replayed at the ports

    // Write-around traffic of one warp against the credit round trip
    task single_warp_rate(int warp, int source);
      rfc_op ops[$];
      rfc_op op;
      real rate;
      for (int k = 0; k < 48; k++) begin
        op = alu_op(warp, 16 + k % 8, source, source);
        op.wb_delay = 2;
        ops.push_back(op);
        push(op);
      end
      wait_quiet(8000);
      rate = issue_rate(ops, 8);
      note($sformatf("write-around rate of warp %0d: %0.4f", warp, rate));
      if (rate < 4.0 / 9.0 - 0.01)
        fail($sformatf("write-around rate %0.4f after the sequence, a credit was lost", rate));
    endtask

    // Counterexamples 1 to 3: warp 5 comes back while the entry of its loaded r9 is still pinned
    task ce_pinned(int number);
      rfc_op load;
      rfc_op op;
      longint at;
      fresh_core();
      set_wset(5, 32'h0000_0200);
      for (int r = 0; r < 16; r++)
        push(write_op(5, r));
      wait_quiet();
      load = load_op(5, 9, number == 3 ? 8'hFF : 8'h01, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      raw_event(EVENT_STALL, 5, cycle + 1);
      cycles(8);
      if (number != 1)
        set_wset(5, 32'h0);
      // The next operations wait in the buffer, so they go in the first cycle that warp 5 can issue.
      if (number == 3) begin
        op = write_op(5, 9, 8'h01);
        push(op);
      end else begin
        push(make_op(5, OP_INT, 0, 1'b0, 9, 1'b1, 9, 1'b1));
        if (number == 1)
          push(write_op(5, 9));
      end
      at = cycle + 1;
      raw_event(EVENT_WB, 5, at, 9, number == 3 ? 8'hFF : 8'h01);
      raw_event(EVENT_WAKE, 5, at + 1);
      wait_quiet();
      push(read_op(5, 9, 0));
      wait_quiet();
      if (number == 1)
        single_warp_rate(5, 9);
      csr_check(ADDR_ERROR);
    endtask

    // Counterexamples 4 and 5: writebacks on the write port while a one-bank swap fills, in any bank
    task ce_write_port(bit traffic, int bank);
      int bank_x[$];
      int bank_y[$];
      rfc_op reads[$];
      rfc_op held[$];
      rfc_op load;
      rfc_op op;
      rfc_op miss;
      longint stall_at;
      int other_reg = 4 + ((bank - 2) & 3);

      // warp 0 keeps its working set in the bank, and so does warp 1, at other rows
      for (int r = 0; r < 16; r++) begin
        if (bank_of(0, r) == bank)
          bank_x.push_back(r);
        if (bank_of(1, r) == bank)
          bank_y.push_back(r);
      end
      fresh_core();
      set_wset(0, regs_mask(bank_x));
      set_wset(1, regs_mask(bank_y));
      set_wset(2, 32'hF);
      set_wset(3, 32'hF);

      // warp 1 writes its working set and leaves, so it waits ready with values in the bank
      foreach (bank_y[i])
        push(write_op(1, bank_y[i]));
      wait_quiet();
      push(yield_op(1, 31));
      wait_quiet();
      for (int r = 0; r < 16; r++)
        push(write_op(0, r));
      wait_quiet();
      foreach (bank_x[i])
        push(write_op(0, bank_x[i]));
      wait_quiet();
      for (int w = 2; w < 4; w++)
        for (int r = 0; r < 8; r++)
          push(write_op(w, r));
      wait_quiet();
      occupy('{4});
      park(2, 3);
      park(3, 3);
      load = load_op(0, bank_x[0], 8'h01, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      reads.push_back(read_op(1, bank_y[0], bank_y[1]));
      reads.push_back(read_op(1, bank_y[2], bank_y[3]));
      foreach (reads[i])
        push(reads[i]);
      if (traffic) begin
        for (int w = 2; w < 4; w++) begin
          op = alu_op(w, 0, 1, 2);
          op.manual = 1;
          held.push_back(op);
          push(op);
        end
        foreach (held[i])
          wait_out(held[i]);
      end
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, 0, stall_at);

      // the demotion decision comes two cycles after the stall at the port
      if (traffic) begin
        raw_event(EVENT_WB, 2, stall_at + 3, 0);
        raw_event(EVENT_WB, 0, stall_at + 4, bank_x[0], 8'h01);
        raw_event(EVENT_WB, 3, stall_at + 5, 0);
      end else begin
        raw_event(EVENT_WB, 0, stall_at + 3, bank_x[0], 8'h01);
      end
      raw_event(EVENT_WAKE, 0, stall_at + 12);

      // a miss of warp 2 in the same bank meets the fills on their way
      while (cycle < stall_at + bank + (traffic ? 1 : 3))
        @(core_tick);
      miss = read_op(2, other_reg, other_reg);
      push(miss);
      foreach (reads[i])
        wait_out(reads[i]);
      wait_out(miss);

      // warp 0 comes back and reads every register
      unpark_all();
      read_all(0);
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    // Counterexample 6: a result from before a core reset, sent before the first issue after it
    task ce_reset_result(bit cached);
      rfc_op old_op;
      rfc_op new_op;
      longint release_at;
      fresh_core();
      set_wset(2, cached ? 32'h10 : 32'h0);
      for (int r = 0; r < 8; r++)
        push(write_op(2, r));
      wait_quiet();
      old_op = write_op(2, 4);
      old_op.manual = 1;
      push(old_op);
      wait_out(old_op);
      cycles(2);
      core_rst_n = 1'b0;
      cycles(3);
      release_at = cycle;
      core_rst_n = 1'b1;
      raw_event(EVENT_WB, 2, release_at + 2, 4);
      wait_core_running();
      cycles(2);
      set_wset(2, cached ? 32'h10 : 32'h0);
      new_op = write_op(2, 4);
      push(new_op);
      push(read_op(2, 4, 4));
      wait_quiet();
      csr_expect(ADDR_ERROR, 32'h2, "after a result from before the reset");
      csr_write(ADDR_ERROR, 32'h2);
    endtask

    task test_ordering();
      ce_pinned(1);
      ce_pinned(2);
      ce_pinned(3);
      for (int bank = 0; bank < 4; bank++) begin
        ce_write_port(1'b1, bank);
        ce_write_port(1'b0, bank);
      end
      ce_reset_result(1'b0);
      ce_reset_result(1'b1);
      check_idle_status();

      // Review cases on the same rules. They also run alone, but the bench is held to twelve runs.
      test_late_load_prefetch();
      test_slow_lanes();
      test_fill_pressure();
    endtask

    // ---------------------------------------------------------------------------------------------
    // A load that lands after its warp's far loads are over, with a slot free for the warp

    // Warp 0 has r1, r2, r3 and r5 cached. A near load into r5 (number 5), or into an uncached r9
    // that joins the working set (number 9), is still due when warp 0 is demoted by a far load to
    // r20. In form 0 the far load's wake comes after its own writeback, as the load unit sends it.
    // In form 1 there is no far load, and the near load's own wake comes ahead of its data, which
    // the interface does not allow but the slice must survive. Warp 1 then frees slot 1, and the
    // near load's data arrives `delay` cycles after that.
    task late_load_round(int form, int number, int delay, logic [7:0] mask);
      rfc_op hold;
      rfc_op near;
      rfc_op far;
      rfc_op leave;
      rfc_op follow;
      rfc_op probe;
      longint stall_at;
      longint free_at;

      fresh_core();
      set_wset(0, 32'h0000_002E);
      for (int r = 0; r < 24; r++)
        push(write_op(0, r));
      wait_quiet();
      occupy('{1, 2, 3});
      if (number == 9)
        set_wset(0, 32'h0000_020E);

      near = load_op(0, number, mask, 1'b0, 1, 1, 1);
      near.manual = 1;
      push(near);
      if (form == 0) begin
        far = load_op(0, 20, 8'hFF, 1'b0, 1, 1, 1);
        far.manual = 1;
        push(far);
      end
      follow = read_op(0, number, 1);
      push(follow);
      wait_out(form == 0 ? far : near);
      // Warp 4 gets work only now, while warp 0 has results in flight and is not idle. It takes
      // slot 0 at the demotion and keeps it with a held result, so that warp 0 can only come back
      // through the slot that warp 1 leaves.
      push(write_op(4, 2));
      hold = write_op(4, 29);
      hold.manual = 1;
      push(hold);
      parked[4] = hold;
      parked_mask[4] = 1'b1;
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, 0, stall_at);
      if (form == 0)
        raw_event(EVENT_WB, 0, stall_at + 1, 20);
      raw_event(EVENT_WAKE, 0, stall_at + 3);
      cycles(10);
      if (model.is_active(0))
        fail("warp 0 kept its slot with a far load counted and only loads in flight");

      // The slot that warp 1 leaves is the first that warp 0 could take. It is free about four
      // cycles after warp 1's operand, and a negative delay sends the data before warp 1 issues.
      leave = yield_op(1, 31, 300);
      if (delay < 0) begin
        raw_event(EVENT_WB, 0, cycle + 1, number, mask);
        cycles(-delay);
      end
      unpark(1);
      push(leave);
      wait_out(leave);
      free_at = cycle + 4;
      if (delay >= 0)
        raw_event(EVENT_WB, 0, free_at + delay, number, mask);
      wait_out(follow);
      if (follow.out <= near.written)
        fail($sformatf("warp 0 read r%0d in cycle %0d, before its load landed in cycle %0d", number, follow.out,
                       near.written));

      // With nothing else in flight, a filled r5 hits. Whether r9 is filled depends on the cycle in
      // which its bit clears, which the model does not follow.
      cycles(6);
      probe = read_op(0, number, 2);
      push(probe);
      wait_out(probe);
      if (number == 5 && !model.hit(0, 5))
        fail("the model does not fill r5 at warp 0's return");
      if (number == 5 && probe.out - probe.taken != HIT_LATENCY)
        fail($sformatf("r%0d of warp 0 was not filled at the return (%0d cycles from issue)", number,
                       probe.out - probe.taken));
      note($sformatf("late load form %0d into r%0d, data %0d cycles after the free slot: read in cycle %0d, load in %0d",
                     form, number, delay, follow.out, near.written));
      unpark_all();
      wait_quiet();
      csr_check(ADDR_ERROR);
    endtask

    task test_late_load_prefetch();
      int delays[$] = '{-6, -1, 0, 1, 2, 3, 4, 5, 7, 10};
      logic [7:0] masks[3] = '{8'h01, 8'hFF, 8'h5A};
      foreach (delays[i]) begin
        late_load_round(0, 5, delays[i], masks[i % 3]);
        late_load_round(1, 5, delays[i], masks[(i + 1) % 3]);
        late_load_round(0, 9, delays[i], masks[(i + 2) % 3]);
      end
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Slow lanes: a demotion that waits for a late result until every bank gate has closed

    // Warp 0 holds four dirty registers of one bank, and pending warp 1 fills four of its own from
    // that bank. The threshold is 5. Warp 0 takes a far load while an arithmetic result of it is
    // due `latency` cycles after its operand, so the demotion is decided after the gates closed.
    // The far load's own data comes well after the swap, into a pinned entry or around the cache.
    // Three other warps, which change from round to round, hold the other slots with no work.
    task slow_lanes_round(int bank, int latency, bit pinned, bit cached_result, int fillers[$], bit read_status);
      int bank_x[$];
      int bank_y[$];
      rfc_op reads[$];
      rfc_op held;
      rfc_op load;
      longint stall_at;
      logic [31:0] status;

      for (int r = 0; r < 16; r++) begin
        if (bank_of(0, r) == bank)
          bank_x.push_back(r);
        if (bank_of(1, r) == bank)
          bank_y.push_back(r);
      end
      fresh_core();
      csr_write(ADDR_IDLE_CFG, 5);
      set_wset(0, regs_mask(bank_x));
      set_wset(1, regs_mask(bank_y));
      foreach (bank_y[i])
        push(write_op(1, bank_y[i]));
      wait_quiet();
      push(yield_op(1, 31));
      wait_quiet();
      for (int r = 0; r < 32; r++)
        push(write_op(0, r));
      wait_quiet();
      occupy(fillers);
      hold_status_watch();
      cycles(20);

      // With every slot taken and no far load counted, the engine has no work and its gate closes.
      csr_read(ADDR_STATUS, status);
      if (status[25:21] != 5'b00000)
        fail($sformatf("STATUS %h with nothing to do: a gate is open", status));

      held = alu_op(0, cached_result ? bank_x[1] : 17, bank_x[2], bank_x[3]);
      held.wb_delay = latency;
      held.mask = 8'hA5;
      push(held);
      load = load_op(0, pinned ? bank_x[0] : 24, 8'h3C, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      // Warp 1 gets its reads only now, while warp 0 has results in flight and is not idle, so
      // that the demotion and not an idle warp hands it slot 0.
      reads.push_back(read_op(1, bank_y[0], bank_y[1]));
      reads.push_back(read_op(1, bank_y[2], bank_y[3]));
      foreach (reads[i])
        push(reads[i]);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, 0, stall_at);
      raw_event(EVENT_WB, 0, stall_at + latency + 40, load.dst, load.mask);
      raw_event(EVENT_WAKE, 0, stall_at + latency + 42);

      // Every bank gate is closed while the demotion waits, and the engine keeps its own open.
      if (read_status) begin
        cycles(12);
        csr_read(ADDR_STATUS, status);
        if (status[25:21] != 5'b10000 || !status[0])
          fail($sformatf("STATUS %h while warp 0 waits for its result: wrong gates open or warp 0 gone", status));
        if (held.written >= 0)
          fail("the result that holds the demotion came before STATUS was read");
      end

      status_watch = 1;
      foreach (reads[i])
        wait_out(reads[i]);
      if (held.written < 0 || reads[0].out <= held.written)
        fail($sformatf("warp 1 issued in cycle %0d, before warp 0's result in cycle %0d", reads[0].out, held.written));
      note($sformatf("bank %0d, latency %0d: result in cycle %0d, stall in %0d, warp 1 out in %0d", bank, latency,
                     held.written, stall_at, reads[0].out));

      // warp 0 returns and reads every register, its drained ones and the late load among them
      while (load.written < 0)
        cycles(1);
      read_all(0);
      unpark_all();
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    task test_slow_lanes();
      int latencies[3] = '{12, 20, 28};
      int round = 0;
      int fillers[$];
      for (int bank = 0; bank < 4; bank++) begin
        foreach (latencies[i]) begin
          fillers = '{2 + (3 * round) % 14, 2 + (3 * round + 1) % 14, 2 + (3 * round + 2) % 14};
          slow_lanes_round(bank, latencies[i], (bank + i) % 2 == 0, i != 2, fillers, 1'b0);
          round++;
        end
      end
      slow_lanes_round(2, 120, 1'b1, 1'b1, '{2, 3, 4}, 1'b1);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Fill pressure: four fills from one bank while results take the write port every cycle

    // Warps 2 and 3 keep one result a cycle coming back into cached registers, at lane latency
    // `latency`, and warp 4 holds stores that miss in the swap's bank. Warp 0 is demoted `offset`
    // cycles into that stream, with four dirty registers (or three and a pinned one) in the bank,
    // and warp 1 fills its four working-set registers from the same bank.
    task fill_pressure_round(int bank, int offset, int latency, bit pinned, logic [1:0] kind);
      int bank_x[$];
      int bank_y[$];
      rfc_op reads[$];
      rfc_op stream[$];
      rfc_op gates[$];
      rfc_op load;
      rfc_op op;
      longint stall_at;
      int overlap;
      int store_reg = 4 + bank;

      for (int r = 0; r < 16; r++) begin
        if (bank_of(0, r) == bank)
          bank_x.push_back(r);
        if (bank_of(1, r) == bank)
          bank_y.push_back(r);
      end
      fresh_core();
      set_wset(0, regs_mask(bank_x));
      set_wset(1, regs_mask(bank_y));
      for (int w = 2; w < 5; w++)
        set_wset(w, 32'hF);
      foreach (bank_y[i])
        push(write_op(1, bank_y[i]));
      wait_quiet();
      push(yield_op(1, 31));
      wait_quiet();
      for (int r = 0; r < 16; r++)
        push(write_op(0, r));
      wait_quiet();
      for (int w = 2; w < 5; w++)
        for (int r = 0; r < 8; r++)
          push(write_op(w, r));
      wait_quiet();
      // Warp 4 holds a result until its stores come, so that it is not idle and hands warp 1 no slot.
      park(4);
      // warp 0's far load goes out first, and its stall is placed in the stream
      load = load_op(0, pinned ? bank_x[0] : 24, 8'h01, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      // Warps 2 and 3 write r0 to r3 in turn, so no scoreboard bit holds the stream up once it
      // runs. Each first waits behind a held result to r0, so that both buffers are full at the
      // start. Warp 4's stores come once the stream runs. In an INT stream the type preference
      // keeps them waiting until a waiting fill stops every result. A stream of loads into cached
      // registers has the stores' type, so a store can also wait in R while a fill is on its way.
      for (int w = 2; w < 4; w++) begin
        op = write_op(w, 0);
        op.manual = 1;
        gates.push_back(op);
        push(op);
      end
      for (int k = 0; k < 48; k++) begin
        for (int w = 2; w < 4; w++) begin
          op = write_op(w, k % 4, k % 5 == 0 ? 8'h0F : 8'hFF, kind);
          op.wb_delay = latency;
          stream.push_back(op);
          push(op);
        end
      end
      foreach (gates[i])
        wait_out(gates[i]);
      // Warp 1 gets its reads only now that every active warp has work, so that no idle warp hands
      // it a slot before the demotion, and they are taken before the stream needs the issue port.
      // They are of the stream's type, so that type preference does not hold them back.
      reads.push_back(read_op(1, bank_y[0], bank_y[1], kind));
      reads.push_back(read_op(1, bank_y[2], bank_y[3], kind));
      foreach (reads[i])
        push(reads[i]);
      cycles(8);
      foreach (gates[i])
        raw_event(EVENT_WB, gates[i].warp, cycle + 1 + i, 0);
      wait_out(stream[0]);
      for (int k = 0; k < 4; k++)
        push(make_op(4, OP_MEM, 0, 1'b0, store_reg, 1'b1, k, 1'b1));
      cycles(offset);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, 0, stall_at);
      raw_event(EVENT_WB, 0, stall_at + 3, load.dst, load.mask);
      raw_event(EVENT_WAKE, 0, stall_at + 12);
      foreach (reads[i])
        wait_out(reads[i], 4000);

      // The planned steps put the four fills at the write port in D+4, D+5, D+7 and D+8, and the
      // stream's results must hold the port in those cycles.
      overlap = 0;
      foreach (stream[i])
        if (stream[i].written >= stall_at + 4 && stream[i].written <= stall_at + 8)
          overlap++;
      note($sformatf("bank %0d, offset %0d, L=%0d, %s: %0d of 5 writebacks in the planned fill cycles, warp 1 out %0d cycles after the stall",
                     bank, offset, latency, type_name(kind), overlap, reads[0].out - stall_at));
      if (overlap < (kind == OP_INT ? 4 : 2))
        fail($sformatf("only %0d writebacks in the planned fill cycles, the run does not load the write port", overlap));

      read_all(0);
      read_all(1);
      unpark(4);
      wait_rotating();
      csr_check(ADDR_ERROR);
    endtask

    // A swap with one fill and no drain, so that no later step holds the bank while the fill
    // waits. Eight held results of warps 2 and 3 come back in a burst that keeps the fill
    // waiting, and a store of warp 4 that misses in the bank sits in R from about `store_at`
    // cycles after the stall.
    task fill_alone_round(int bank, int store_at);
      int fill_reg = (bank + 3) & 3;
      int store_reg = 4 + bank;
      rfc_op held[$];
      rfc_op read;
      rfc_op load;
      rfc_op op;
      bench_event item;
      longint stall_at;

      fresh_core();
      set_wset(0, 32'h0);
      set_wset(1, 32'h1 << fill_reg);
      for (int w = 2; w < 5; w++)
        set_wset(w, 32'hF);
      push(write_op(1, fill_reg));
      wait_quiet();
      push(yield_op(1, 31));
      wait_quiet();
      push(write_op(0, 24));
      wait_quiet();
      for (int w = 2; w < 5; w++)
        for (int r = 0; r < 8; r++)
          push(write_op(w, r));
      wait_quiet();
      park(4);
      load = load_op(0, 24, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      for (int k = 0; k < 8; k++) begin
        op = write_op(2 + k % 2, k / 2);
        op.manual = 1;
        held.push_back(op);
        push(op);
      end
      foreach (held[i])
        wait_out(held[i]);
      wait_out(load);
      // Warp 1 gets its read only now that every active warp holds a result, warp 4 the parked one,
      // so that no idle warp hands it a slot. It is ready before the stall.
      read = read_op(1, fill_reg, fill_reg);
      push(read);
      while (to_issue[1].size() != 0)
        @(core_tick);
      cycles(2);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, 0, stall_at);
      raw_event(EVENT_WAKE, 0, stall_at + 20);
      foreach (held[i]) begin
        item = new(EVENT_WB, held[i].warp, stall_at + 1);
        item.number = held[i].dst;
        item.op = held[i];
        wb_queue.push_back(item);
      end
      while (cycle < stall_at + store_at - 2)
        @(core_tick);
      push(make_op(4, OP_MEM, 0, 1'b0, store_reg, 1'b1, 0, 1'b1));
      wait_out(read, 4000);
      raw_event(EVENT_WB, 0, cycle + 1, 24);
      unpark(4);
      wait_rotating();
    endtask

    task test_fill_pressure();
      for (int bank = 0; bank < 4; bank++)
        for (int offset = 0; offset < 6; offset++)
          fill_pressure_round(bank, 4 + offset, 1 + offset % 3, (offset / 2) % 2 == 1, offset % 2 ? OP_MEM : OP_INT);
      for (int bank = 0; bank < 4; bank++)
        for (int store_at = 1; store_at < 4; store_at++)
          fill_alone_round(bank, store_at);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Active warps that run out of work give their slots to pending warps that have some

    task idle_warps();
      rfc_op held[4];
      rfc_op waiting_op;
      rfc_op returning;

      // Warps 0 to 3 take the slots and finish, and then twelve pending warps get work.
      fresh_core();
      for (int w = 0; w < 4; w++) begin
        set_wset(w, 32'h21);
        push(write_op(w, 0));
        push(write_op(w, 1, 8'h5A));
      end
      wait_quiet();
      csr_check(ADDR_STATUS);
      for (int w = 4; w < WARPS; w++) begin
        set_wset(w, 32'h3 << (w % 8));
        push(write_op(w, 2));
        push(write_op(w, 3, 8'h81));
        push(read_op(w, 2, 3));
      end
      wait_quiet(4000);
      csr_check(ADDR_STATUS);

      // An active warp with a result in flight keeps its slot.
      fresh_core();
      for (int w = 0; w < 4; w++) begin
        set_wset(w, 32'h21);
        push(write_op(w, 0));
        wait_quiet();
      end
      for (int w = 0; w < 4; w++) begin
        held[w] = write_op(w, 5, 8'h3C);
        held[w].manual = 1;
        push(held[w]);
      end
      foreach (held[w])
        wait_out(held[w]);
      raw_event(EVENT_WB, 3, cycle + 1, 5, 8'h3C);
      raw_event(EVENT_WB, 1, cycle + 2, 5, 8'h3C);
      cycles(20);
      csr_check(ADDR_STATUS);

      // Warps 1 and 3 are idle when warp 6 gets work, and warp 1 in the lower slot leaves.
      waiting_op = write_op(6, 1);
      push(waiting_op);
      wait_out(waiting_op);
      cycles(20);
      csr_check(ADDR_STATUS);

      // Warp 1 comes back in the place of warp 6, whose slot is now the lowest idle one.
      returning = read_op(1, 0, 5);
      push(returning);
      wait_out(returning);
      cycles(20);
      csr_check(ADDR_STATUS);
      if (held[0].written >= 0 || held[2].written >= 0)
        fail("a held result was written");
      raw_event(EVENT_WB, 0, cycle + 1, 5, 8'h3C);
      raw_event(EVENT_WB, 2, cycle + 2, 5, 8'h3C);

      // every warp reads its registers back, and warp 6 takes the lowest slot once all are idle
      for (int w = 0; w < 4; w++)
        push(read_op(w, 0, 5));
      wait_quiet();
      csr_check(ADDR_STATUS);
      push(read_op(6, 1, 1));
      wait_quiet();
      csr_check(ADDR_STATUS);
      csr_check(ADDR_ERROR);
    endtask

    task test_idle_warps();
      idle_warps();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Far-load stalls for pending warps are counted like any other

    task pending_stalls();
      rfc_op first;
      rfc_op second;
      rfc_op follow;
      rfc_op never;

      fresh_core();
      for (int w = 0; w < 4; w++) begin
        push(write_op(w, 0));
        wait_quiet();
      end

      // Warp 3 has two loads out. The first stall demotes it, and the second comes while it is pending.
      first = load_op(3, 9, 8'hFF, 1'b0, 1, 1, 1);
      first.manual = 1;
      second = load_op(3, 10, 8'h0F, 1'b0, 1, 1, 1);
      second.manual = 1;
      push(first);
      push(second);
      wait_out(second);
      raw_event(EVENT_STALL, 3, cycle + 1);
      cycles(20);
      csr_check(ADDR_STATUS);
      raw_event(EVENT_STALL, 3, cycle + 1);
      raw_event(EVENT_WB, 3, cycle + 3, 9);
      raw_event(EVENT_WAKE, 3, cycle + 5);
      follow = read_op(3, 9, 10);
      push(follow);
      cycles(60);
      if (follow.out >= 0)
        fail("warp 3 was promoted at its first wake with its second far load still out");
      csr_check(ADDR_STATUS);
      csr_check(ADDR_ERROR);
      raw_event(EVENT_WB, 3, cycle + 1, 10, 8'h0F);
      raw_event(EVENT_WAKE, 3, cycle + 3);
      wait_out(follow);

      // Warp 12 has never been active: two stalls, then one wake, hold its work back.
      never = write_op(12, 4);
      raw_event(EVENT_STALL, 12, cycle + 1);
      raw_event(EVENT_STALL, 12, cycle + 2);
      raw_event(EVENT_WAKE, 12, cycle + 4);
      cycles(6);
      push(never);
      cycles(60);
      if (never.out >= 0)
        fail("warp 12 issued with one far load still counted");
      raw_event(EVENT_WAKE, 12, cycle + 1);
      wait_quiet();
      csr_check(ADDR_STATUS);
      csr_check(ADDR_ERROR);
    endtask

    // An arithmetic result to any register holds off the demotion that a far load asks for, and a
    // load result to any register does not.
    task loads_demote_everywhere();
      rfc_op held;
      rfc_op load;
      rfc_op watch;
      int waited;
      fresh_core();
      for (int w = 0; w < 4; w++) begin
        push(write_op(w, 0));
        wait_quiet();
        if (w != 0)
          park(w);
      end
      for (int r = 0; r < REGS; r++) begin
        held = write_op(0, r, 8'hFF, 2'(r % 2));
        held.manual = 1;
        load = load_op(0, (r + 16) % REGS, 8'hFF, 1'b0, 1, 1, 1);
        load.manual = 1;
        push(held);
        push(load);
        wait_out(load);
        // The watch produces no result, because the held result takes the last operation credit.
        watch = make_op(4, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0);
        push(watch);
        while (watch.taken < 0)
          @(core_tick);
        raw_event(EVENT_STALL, 0, cycle + 1);
        cycles(30);
        if (watch.out >= 0)
          fail($sformatf("warp 0 was demoted with a result to r%0d in flight", r));
        raw_event(EVENT_WB, 0, cycle + 1, r);
        waited = 0;
        while (watch.out < 0 && waited < 40) begin
          @(core_tick);
          waited++;
        end
        if (watch.out < 0)
          fail($sformatf("warp 0 kept its slot with only its far load to r%0d out", load.dst));
        raw_event(EVENT_WB, 0, cycle + 1, load.dst);
        raw_event(EVENT_WAKE, 0, cycle + 3);
        push(read_op(0, r, load.dst));
        wait_quiet();
      end
      unpark_all();
      wait_quiet();
      csr_check(ADDR_ERROR);
    endtask

    task test_pending_stalls();
      pending_stalls();
      loads_demote_everywhere();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Results and load events from before a core reset, from lanes and a load unit that keep them

    // Warp 0 has a far load to r5 out over the reset, and warp 1 one whose stall is still to come.
    // After the reset warp 0 writes r5 again and takes a new far load, which the old result and the
    // old wake must not touch.
    task reset_old_load(bit cached);
      rfc_op old_load[2];
      rfc_op fresh[$];
      rfc_op op;
      longint released;

      fresh_core();
      set_wset(0, cached ? 32'h20 : 32'h0);
      for (int r = 0; r < 8; r++)
        push(write_op(0, r));
      wait_quiet();
      old_load[0] = load_op(0, 5, 8'hFF, 1'b1, 1, 40, 12);
      old_load[1] = load_op(1, 6, 8'h0F, 1'b1, 25, 30, 6);
      foreach (old_load[i])
        push(old_load[i]);
      foreach (old_load[i])
        wait_out(old_load[i]);
      cycles(4);

      lanes_kept = 1;
      core_rst_n = 1'b0;
      cycles(3);
      core_rst_n = 1'b1;
      released = cycle;
      lanes_kept = 0;
      set_wset(0, cached ? 32'h20 : 32'h0);
      op = write_op(0, 5, 8'h3C);
      op.wb_delay = 6;
      fresh.push_back(op);
      fresh.push_back(read_op(0, 5, 5));
      fresh.push_back(load_op(0, 7, 8'hFF, 1'b1, 2, 8, 30));
      fresh.push_back(read_op(0, 7, 5));
      fresh.push_back(write_op(1, 6, 8'hF0));
      fresh.push_back(read_op(1, 6, 6));
      foreach (fresh[i])
        push(fresh[i]);
      wait_quiet();
      if (fresh[0].taken <= released + 2)
        fail("an operation was taken while results from before the reset were still due");
      csr_expect(ADDR_ERROR, 32'h0, "after results and wakes from before a core reset");
      csr_check(ADDR_STATUS);
    endtask

    // A core reset in mid-traffic with far loads, while the lanes keep what is in flight
    task reset_traffic_kept();
      fresh_core();
      traffic_setup();
      traffic(300, 1, 12);
      cycles(150);
      lanes_kept = 1;
      core_rst_n = 1'b0;
      cycles(2);
      core_rst_n = 1'b1;
      lanes_kept = 0;
      traffic_setup();
      traffic(200, 1, 12);
      wait_quiet(8000);
      for (int w = 0; w < 4; w++)
        read_all(w);
      wait_quiet();
      csr_check(ADDR_ERROR);
    endtask

    task reset_loads();
      reset_old_load(1'b0);
      reset_old_load(1'b1);
      reset_traffic_kept();
      check_idle_status();
    endtask

    task test_reset_loads();
      reset_loads();
    endtask

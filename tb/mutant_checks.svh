// Directed checks added to existing runs for rules that the runs left open

    // ---------------------------------------------------------------------------------------------
    // Register-port resets at the slowest core clock that the handshake allows

    // A write of WSET[3] is cut by a register-port reset pulse that falls between two cfg_clk edges,
    // so the cfg side leaves reset as early as it can. At this clock ratio the acknowledge of the
    // cut write can still be on its way back then. The master drops the write in the reset and holds
    // a read of WSET[4] instead, with csr_wdata at 0. The read must return WSET[4], and WSET[3] must
    // hold its old or its new value.
    task slow_core_cfg_reset(int round, int edges);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;

      old_value = 32'h3C00_0000 | round;
      new_value = 32'hC300_0000 | (round << 8);
      set_wset(3, old_value);

      @(cfg_tick);
      csr_req_next = 1'b1;
      csr_we_next = 1'b1;
      csr_addr_next = ADDR_WSET + 8'd3;
      csr_wdata_next = new_value;
      @(cfg_tick);

      // The write is on the port for `edges` rising edges, the first of which accepts it. The pulse
      // starts 1 ns after the last of them, and the read goes on the port at the next falling edge,
      // so the first rising edge in reset already sees it. After a single edge the core side
      // performs the write only after that edge, so a request field that loads in reset shows.
      // Whole nanoseconds keep the four-state simulator's pulse clear of the edges.
      cfg_cycles(edges - 1);
      #(cfg_period_ns / 2.0 + 1.0);
      if (csr_ack === 1'b1) begin
        note($sformatf("round %0d: the write was acknowledged before the reset", round));
        csr_req_next = 1'b0;
        wait_ack(1'b0);
        model.wset[3] = new_value;
        return;
      end
      cfg_rst_n = 1'b0;
      csr_we_next = 1'b0;
      csr_addr_next = ADDR_WSET + 8'd4;
      csr_wdata_next = '0;
      #2.0;
      cfg_rst_n = 1'b1;

      wait_ack(1'b1);
      data = csr_rdata;
      if (data !== model.wset[4])
        fail($sformatf("round %0d: the read held through a register-port reset returned %h, WSET[4] is %h", round,
                       data, model.wset[4]));
      csr_req_next = 1'b0;
      wait_ack(1'b0);

      csr_read(ADDR_WSET + 8'd3, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("round %0d: WSET[3] is %h after a register-port reset cut its write of %h over %h", round,
                       data, new_value, old_value));
      model.wset[3] = data;
      csr_check(ADDR_WSET + 8'd4);
      csr_check(ADDR_WSET + 8'd5);
    endtask

    task slow_core_cfg_resets();
      real nominal = core_period_ns;
      set_wset(4, 32'h0F0F_4444);
      set_wset(5, 32'h5555_F0F0);
      hold_status_watch();
      core_period_ns = 6.9;
      cycles(2);
      for (int round = 0; round < 48; round++) begin
        cfg_cycles(round % 5);
        slow_core_cfg_reset(round, 1 + round % 3);
      end
      core_period_ns = nominal;
      cycles(10);
      status_watch = 1;
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Scoreboard clears from the cache and from the queue in one cycle

    // Warp `warp` caches four registers. A result to each goes into the cache two cycles after a
    // result to an uncached register of the same warp has gone to the queue, or four cycles after one
    // that needs a read-modify-write, so both clear the scoreboard in one cycle. An operation that
    // reads both registers must then issue.
    task clears_together(int warp, int group);
      rfc_op cached;
      rfc_op around;
      rfc_op reader;
      int number;
      int other;
      logic [7:0] mask;
      int gap;

      set_wset(warp, 32'hF << (4 * group));
      push(make_op(warp, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet(4000, 8);
      for (int i = 0; i < 4; i++) begin
        number = 4 * group + i;
        other = (number + 4 + 8 * (i % 2)) % REGS;
        mask = i % 2 == 0 ? 8'hFF : 8'h01;
        gap = i % 2 == 0 ? 2 : 4;
        cached = write_op(warp, number, 8'h3C);
        cached.manual = 1;
        around = write_op(warp, other, mask);
        around.manual = 1;
        push(cached);
        push(around);
        wait_out(around);
        raw_event(EVENT_WB, warp, cycle + 1, other, mask);
        raw_event(EVENT_WB, warp, cycle + 1 + gap, number, 8'h3C);
        reader = read_op(warp, number, other);
        push(reader);
        wait_out(reader, 200);
      end
      push(yield_op(warp, (4 * group + 20) % REGS, 40));
      wait_quiet();
    endtask

    task clears_every_register();
      fresh_core();
      for (int group = 0; group < 8; group++)
        for (int w = 0; w < WARPS; w++)
          clears_together(w, group);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Fills: every register at every place of the fill list, and all four entries after late drains

    // A read issued alone into an empty buffer, while nothing else is in flight, hits in 3 cycles.
    task expect_hit(int warp, int number, string what);
      rfc_op probe = read_op(warp, number, number);
      push(probe);
      wait_out(probe);
      if (probe.out - probe.taken != HIT_LATENCY)
        fail($sformatf("r%0d of warp %0d took %0d cycles from issue, not a hit, %s", number, warp,
                       probe.out - probe.taken, what));
      if (!model.hit(warp, number))
        fail($sformatf("the model does not cache r%0d of warp %0d, %s", number, warp, what));
    endtask

    // Working sets of four registers from r`low` up, cut at r31, so that r`low + i` is fill i. Each
    // warp in turn takes a slot, reads its fills, and leaves by a far load.
    task fill_positions();
      logic [31:0] mask;
      int warp;
      fresh_core();
      for (int low = 0; low < REGS; low++) begin
        warp = low % WARPS;
        mask = 32'hF << low;
        set_wset(warp, mask);
        push(make_op(warp, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
        wait_quiet(4000, 8);
        for (int r = low; r < REGS && r < low + 4; r++)
          expect_hit(warp, r, $sformatf("fill %0d of the working set %h", r - low, mask));
        push(yield_op(warp, (low + 16) % REGS, 20));
        wait_quiet();
      end
      check_idle_status();
    endtask

    // Warp `pinned` sits in slot `slot` with r0 to r3 cached and clean, takes a far load into each and
    // is demoted, so all four entries are pinned. The loads land, the entries are drained late, and
    // warp `later` then takes the slot with a working set of four and must hit on all four.
    task refill_after_pins(int slot, int pinned, int filler[3], int between, int later);
      rfc_op loads[4];
      rfc_op first;
      longint stall_at;
      int next_filler = 0;

      fresh_core();
      set_wset(pinned, 32'h0000_000F);
      set_wset(later, 32'h0F00_0000);
      for (int s = 0; s < SLOTS; s++) begin
        if (s == slot) begin
          push(make_op(pinned, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
          wait_quiet();
        end else begin
          occupy('{filler[next_filler]});
          next_filler++;
        end
      end
      if (model.slot_of(pinned) != slot)
        fail($sformatf("warp %0d went to slot %0d, not %0d", pinned, model.slot_of(pinned), slot));

      for (int i = 0; i < 4; i++) begin
        loads[i] = load_op(pinned, i, 8'hFF, 1'b0, 1, 1, 1);
        loads[i].manual = 1;
        push(loads[i]);
      end
      foreach (loads[i])
        wait_out(loads[i]);
      first = make_op(between, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0);
      push(first);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, pinned, stall_at);
      wait_out(first);
      for (int i = 0; i < 4; i++)
        raw_event(EVENT_WB, pinned, cycle + 2 + 3 * i, i, 8'hFF);
      raw_event(EVENT_WAKE, pinned, cycle + 16);
      wait_quiet();
      if (model.slot_of(between) != slot)
        fail($sformatf("warp %0d did not take slot %0d", between, slot));

      // warp `between` leaves, and only warp `later` is ready for its slot
      push(yield_op(between, 31, 60));
      push(make_op(later, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet(4000, 8);
      if (model.slot_of(later) != slot)
        fail($sformatf("warp %0d did not take slot %0d", later, slot));
      for (int r = 24; r < 28; r++)
        expect_hit(later, r, $sformatf("in slot %0d after its four pinned entries were drained", slot));
      unpark_all();
      wait_quiet();
    endtask

    task fill_checks();
      fill_positions();
      for (int slot = 0; slot < SLOTS; slot++)
        refill_after_pins(slot, 4 * slot + 1, '{4 * slot + 2, 4 * slot + 3, (4 * slot + 4) % WARPS},
                          (4 * slot + 5) % WARPS, (4 * slot + 6) % WARPS);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Pending age order across promotions into empty slots

    // Warp 5 in slot 1 and then warp 6 in slot 0 leave by far loads while no warp is ready, so both
    // slots are empty. Warps 7 and 8 then fill slots 0 and 1, which moves no pending warp in the age
    // order. Warp 0 never left a slot and is older than 5, which is older than 6, so with all three
    // ready and every slot taken, the slots that free go to 0, 5 and 6 in that order.
    task order_after_empty_slots();
      fresh_core();
      push(make_op(6, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet();
      push(make_op(5, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet();
      occupy('{10, 11});
      if (model.slot_of(6) != 0 || model.slot_of(5) != 1)
        fail("warps 6 and 5 are not in slots 0 and 1");
      push(yield_op(5, 31, 40));
      wait_quiet();
      push(yield_op(6, 31, 40));
      wait_quiet();
      occupy('{7});
      occupy('{8});
      if (model.slot_of(7) != 0 || model.slot_of(8) != 1)
        fail("warps 7 and 8 did not take slots 0 and 1");
      promotion_round('{6, 0, 5}, '{8, 7, 10}, '{0, 5, 6});
      unpark_all();
      wait_quiet();
      csr_check(ADDR_STATUS);
    endtask

    // ---------------------------------------------------------------------------------------------
    // A demotion that waits for a late result, for every warp

    // Warp `warp` takes a far load while an arithmetic result of it comes back 40 cycles after its
    // operand, with the threshold at 5, so every gate has closed before the demotion can be decided.
    // The engine must keep its own clock while the far load is counted, so the pending warp with work
    // gets the slot soon after the result, long before the far load's wake.
    task held_demotion(int warp);
      rfc_op held;
      rfc_op load;
      rfc_op waiting_op;
      longint stall_at;
      int pending = (warp + 4) % WARPS;

      fresh_core();
      csr_write(ADDR_IDLE_CFG, 5);
      push(make_op(warp, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      wait_quiet();
      occupy('{(warp + 1) % WARPS, (warp + 2) % WARPS, (warp + 3) % WARPS});
      cycles(20);

      held = alu_op(warp, 17, 18, 19);
      held.wb_delay = 40;
      push(held);
      load = load_op(warp, 24, 8'hFF, 1'b0, 1, 1, 1);
      load.manual = 1;
      push(load);
      wait_out(load);
      waiting_op = make_op(pending, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0);
      push(waiting_op);
      stall_at = cycle + 1;
      raw_event(EVENT_STALL, warp, stall_at);
      raw_event(EVENT_WB, warp, stall_at + 200, 24);
      raw_event(EVENT_WAKE, warp, stall_at + 202);
      wait_out(waiting_op, 400);
      note($sformatf("warp %0d: result held to cycle %0d, warp %0d out in %0d", warp, held.written, pending,
                     waiting_op.out));
      if (held.written < 0 || waiting_op.out <= held.written || waiting_op.out > held.written + 30)
        fail($sformatf("warp %0d out in cycle %0d, warp %0d's held result in %0d and its wake due in %0d", pending,
                       waiting_op.out, warp, held.written, stall_at + 202));
      unpark_all();
      wait_quiet();
    endtask

    task held_demotions();
      for (int w = 0; w < WARPS; w++)
        held_demotion(w);
      check_idle_status();
    endtask

    // ---------------------------------------------------------------------------------------------

    // The checks run at the end of existing runs, or alone by their own names.
    task mutant_checks(string name);
      case (name)
        "reset_cfg", "slow_core_cfg_resets": slow_core_cfg_resets();
        "uncached", "clears_every_register": clears_every_register();
        "masks", "fill_checks": fill_checks();
        "loads", "order_after_empty_slots": order_after_empty_slots();
        "ordering", "held_demotions": held_demotions();
        default: ;
      endcase
    endtask

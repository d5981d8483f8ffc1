// Directed checks of the round-robin demotion order and its bound, included into the class of timed steps

    // Decisions from the model's log

    function void demotions_logged(ref rfc_control::decision_t found[$]);
      found.delete();
      foreach (model.control.decisions[i])
        if (model.control.decisions[i].kind == rfc_control::DECISION_DEMOTION)
          found.push_back(model.control.decisions[i]);
    endfunction

    task wait_demotions(int count, int limit = 600);
      rfc_control::decision_t found[$];
      int waited = 0;
      demotions_logged(found);
      while (found.size() < count) begin
        @(core_tick);
        if (++waited > limit) begin
          fail($sformatf("%0d of %0d demotions decided in %0d cycles", found.size(), count, limit));
          return;
        end
        demotions_logged(found);
      end
    endtask

    // The slot after the pointer that is due first
    function int first_due(int pointer, logic [3:0] due);
      for (int k = 1; k <= SLOTS; k++)
        if (due[(pointer + k) % SLOTS])
          return (pointer + k) % SLOTS;
      return -1;
    endfunction

    // Every demotion in the log goes to the first due slot after the engine's last decision, and is
    // passed by at most three decisions and due for at most 51 cycles beyond the write-port waits.
    function void check_demotion_rule(string what);
      rfc_control::decision_t item;
      foreach (model.control.decisions[i]) begin
        item = model.control.decisions[i];
        if (item.kind != rfc_control::DECISION_DEMOTION)
          continue;
        if (item.slot != first_due(item.pointer, item.due))
          fail($sformatf("%s: slot %0d demoted in cycle %0d with slots %b due after slot %0d", what, item.slot,
                         item.cycle, item.due, item.pointer));
        if (item.passes > SLOTS - 1 || item.waited > 51 + item.port_waits)
          fail($sformatf("%s: slot %0d demoted in cycle %0d after %0d cycles and %0d passes, %0d write-port waits",
                         what, item.slot, item.cycle, item.waited, item.passes, item.port_waits));
      end
    endfunction

    // The demotions logged, by slot and with their passes, against the expected ones
    function void expect_demotions(int slots[$], int passes[$], string what);
      rfc_control::decision_t found[$];
      demotions_logged(found);
      if (found.size() != slots.size()) begin
        fail($sformatf("%s: %0d demotions decided, expected %0d", what, found.size(), slots.size()));
        return;
      end
      foreach (slots[i]) begin
        if (found[i].slot != slots[i] || found[i].passes != passes[i])
          fail($sformatf("%s: demotion %0d in slot %0d after %0d passes (cycle %0d), expected slot %0d after %0d",
                         what, i, found[i].slot, found[i].passes, found[i].cycle, slots[i], passes[i]));
        if (found[i].waited > 51 + found[i].port_waits)
          fail($sformatf("%s: slot %0d waited %0d cycles with %0d write-port waits", what, found[i].slot,
                         found[i].waited, found[i].port_waits));
      end
      check_demotion_rule(what);
    endfunction

    // Wakes for every far load still counted, then the work of the round
    task wake_all();
      for (int w = 0; w < WARPS; w++)
        for (int k = 0; k < model.far_count[w]; k++)
          raw_event(EVENT_WAKE, w, cycle + 1 + 8 * w + k);
      cycles(8 * WARPS + 8);
      unpark_all();
      wait_rotating();
    endtask

    // Warps 0 to 3 take slots 0 to 3 with r0 to r3 written, and all but the warp in slot p hold a
    // result to their cached r0. Warp 4 then takes slot p from the idle warp there, so the engine's
    // last decision is in slot p. Warp 4 caches four registers and its operation has no result.
    task pointer_setup(int p, output longint decided);
      rfc_control::decision_t item;
      int waited = 0;
      fresh_core();
      for (int w = 0; w < 5; w++)
        set_wset(w, 32'hF);
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 4; r++)
          push(write_op(w, r));
        wait_quiet();
      end
      for (int w = 0; w < 4; w++)
        if (w != p)
          park(w, 0);
      model.control.decisions.delete();
      push(make_op(4, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      while (model.control.decisions.size() == 0 && waited < 200) begin
        @(core_tick);
        waited++;
      end
      decided = -1;
      if (model.control.decisions.size() == 0) begin
        fail($sformatf("warp 4 never took slot %0d", p));
        return;
      end
      item = model.control.decisions[0];
      decided = item.cycle;
      if (item.kind != rfc_control::DECISION_GIVE_UP || item.slot != p || item.new_warp != 4)
        fail($sformatf("first decision of kind %0d in slot %0d for warp %0d, expected warp 4 taking slot %0d",
                       item.kind, item.slot, item.new_warp, p));
    endtask

    // While the engine swaps warp 4 into slot p, warp 4 stalls and the three others stall and get
    // their results back, so that all four slots are due when the engine is next idle.
    task stall_all(int p);
      longint base = cycle;
      int k = 0;
      raw_event(EVENT_STALL, 4, base + 1);
      for (int w = 0; w < 4; w++) begin
        if (w == p)
          continue;
        parked_mask[w] = 1'b0;
        raw_event(EVENT_WB, w, base + 1 + k, parked[w].dst);
        raw_event(EVENT_STALL, w, base + 2 + k);
        k++;
      end
    endtask

    // All four slots due at once with the engine's last decision in slot p. They are served from
    // slot p+1 on, and the one in slot p is passed by the other three. With a wake, the warp in slot
    // p+2 has its count back at zero in the cycle in which its demotion would be decided (cancel: it
    // keeps its slot, and slot p+3 is decided in that cycle), or one cycle after (it is demoted). The
    // first demotion drains four registers and brings no warp in, so the engine is idle again after
    // 6 cycles.
    task all_due_round(int p, int wake);
      rfc_control::decision_t found[$];
      longint decided;
      int order[$];
      int passes[$];
      int woken = (p + 2) % SLOTS;
      string what = $sformatf("all four due after slot %0d", p);

      if (wake == 1)
        what = {what, ", wake seen in the decision cycle"};
      else if (wake == 2)
        what = {what, ", wake seen a cycle late"};
      pointer_setup(p, decided);
      stall_all(p);
      wait_demotions(1);
      demotions_logged(found);
      if (found.size() != 0 && found[0].due != 4'hF)
        fail($sformatf("%s: slots %b due at the first demotion, expected all four", what, found[0].due));
      if (wake != 0 && found.size() != 0)
        raw_event(EVENT_WAKE, model.warp_in_slot(woken), found[0].cycle + 6 - 3 + wake);
      for (int k = 1; k <= SLOTS; k++) begin
        if (wake == 1 && (p + k) % SLOTS == woken)
          continue;
        order.push_back((p + k) % SLOTS);
        passes.push_back(passes.size());
      end
      wait_demotions(order.size());
      cycles(20);
      demotions_logged(found);
      if (found.size() > 1 && found[1].cycle != found[0].cycle + 6)
        fail($sformatf("%s: second demotion %0d cycles after the first, a swap of four drains takes 6", what,
                       found[1].cycle - found[0].cycle));
      if (wake == 1 && found.size() > 1 && found[1].due[woken])
        fail($sformatf("%s: slot %0d still due in the cycle of its wake", what, woken));
      expect_demotions(order, passes, what);
      if (found.size() != 0)
        note($sformatf("%s: slot %0d demoted %0d cycles after it was due, %0d passes", what, found[found.size() - 1].slot,
                       found[found.size() - 1].waited, found[found.size() - 1].passes));
      wake_all();
    endtask

    // A due demotion competes with a promotion into an empty slot (if empty) and with an idle warp's
    // give-up. Warp 8's first operation is taken in k+1, so a promotion is possible from k+5, which
    // is the first cycle that sees the stall of warp 2 at the port in k+3. Warp 0 holds a result and
    // a far load, so the engine keeps its clock. The demotion goes first, then the promotion into the
    // empty slot 3, then warp 1 gives up slot 1.
    task competing_decisions(bit empty);
      rfc_control::decision_t item;
      int kinds[$];
      int slots[$];
      int warps[$];
      longint k;
      string what = "demotion against a give-up";

      if (empty)
        what = "demotion against a promotion and a give-up";
      fresh_core();
      for (int w = 0; w < 4; w++) begin
        set_wset(w, 32'hF);
        for (int r = 0; r < 4; r++)
          push(write_op(w, r));
        wait_quiet();
      end
      park(0, 0);
      park(1, 0);
      park(2, 0);
      if (empty) begin
        raw_event(EVENT_STALL, 3, cycle + 1);
        cycles(20);
        if (model.slot_of(3) >= 0)
          fail($sformatf("%s: warp 3 kept slot 3 after its far load", what));
      end else begin
        park(3, 0);
      end
      unpark(1);
      unpark(2);
      cycles(10);
      raw_event(EVENT_STALL, 0, cycle + 1);
      cycles(6);
      model.control.decisions.delete();

      k = cycle;
      push(make_op(8, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      raw_event(EVENT_STALL, 2, k + 3);
      cycles(2);
      push(make_op(9, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      cycles(2);
      push(make_op(10, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
      kinds = empty ? '{rfc_control::DECISION_DEMOTION, rfc_control::DECISION_PROMOTION, rfc_control::DECISION_GIVE_UP}
                    : '{rfc_control::DECISION_DEMOTION, rfc_control::DECISION_GIVE_UP};
      slots = empty ? '{2, 3, 1} : '{2, 1};
      warps = empty ? '{8, 9, 10} : '{8, 9};
      for (int waited = 0; model.control.decisions.size() < kinds.size() && waited < 300; waited++)
        @(core_tick);
      if (model.control.decisions.size() < kinds.size()) begin
        fail($sformatf("%s: %0d decisions, expected %0d", what, model.control.decisions.size(), kinds.size()));
      end else begin
        item = model.control.decisions[0];
        if (item.cycle != k + 5 || !item.due[2] || !item.give_up_possible || item.promotion_possible != empty)
          fail($sformatf("%s: first decision in cycle %0d with slots %b due, promotion %0d, give-up %0d, expected all in cycle %0d",
                         what, item.cycle, item.due, item.promotion_possible, item.give_up_possible, k + 5));
        foreach (kinds[i]) begin
          item = model.control.decisions[i];
          if (item.kind != kinds[i] || item.slot != slots[i] || !item.new_valid || item.new_warp != warps[i])
            fail($sformatf("%s: decision %0d of kind %0d in slot %0d for warp %0d, expected kind %0d in slot %0d for warp %0d",
                           what, i, item.kind, item.slot, item.new_warp, kinds[i], slots[i], warps[i]));
        end
      end
      check_demotion_rule(what);
      wake_all();
    endtask

    // A stall first seen in the cycle in which another slot's demotion is decided joins the due
    // slots in that cycle. The pointer is slot 1, so slot 3 comes before slot 0. Warp `held` is due
    // from W+4, when its result to a cached register written in W is clear, and warp `late` stalls at
    // the port in W+2. The first in the order is decided in W+4 and the other is passed once.
    task stall_in_decision_cycle(int held, int late);
      rfc_control::decision_t found[$];
      longint decided;
      longint written;
      int first;
      string what = $sformatf("slot %0d due in the decision cycle of slot %0d", late, held);

      pointer_setup(1, decided);
      wait_quiet(4000, 30, 16'h000D);
      unpark(late);
      cycles(10);
      raw_event(EVENT_STALL, held, cycle + 1);
      cycles(6);
      model.control.decisions.delete();
      written = cycle + 2;
      parked_mask[held] = 1'b0;
      raw_event(EVENT_WB, held, written, parked[held].dst);
      raw_event(EVENT_STALL, late, written + 2);
      wait_demotions(2);
      demotions_logged(found);
      first = first_due(1, (4'd1 << held) | (4'd1 << late));
      if (found.size() != 0 && (found[0].cycle != written + 4 || found[0].due != ((4'd1 << held) | (4'd1 << late))))
        fail($sformatf("%s: first demotion in cycle %0d with slots %b due, expected both in cycle %0d", what,
                       found[0].cycle, found[0].due, written + 4));
      expect_demotions('{first, first == held ? late : held}, '{0, 1}, what);
      wake_all();
    endtask

    // A core reset while demotions wait ends their waits. After it warps 0 to 3 are promoted into
    // slots 0 to 3, and the demotion of warp 1 that follows is passed by none of those promotions.
    task reset_while_waiting();
      rfc_control::decision_t found[$];
      longint decided;
      int waiting = 0;

      pointer_setup(1, decided);
      stall_all(1);
      wait_demotions(1);
      cycles(3);
      for (int s = 0; s < SLOTS; s++)
        waiting += int'(model.control.due_since[s] >= 0);
      if (waiting != 3)
        fail($sformatf("%0d demotions wait at the core reset, expected 3", waiting));
      core_reset(3, 0.3);
      wait_core_running();
      cycles(4);
      for (int s = 0; s < SLOTS; s++)
        if (model.control.due_since[s] >= 0)
          fail($sformatf("slot %0d still waits after a core reset", s));
      model.control.decisions.delete();
      for (int w = 0; w < 4; w++) begin
        push(make_op(w, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
        wait_quiet();
        park(w, 29);
      end
      unpark(1);
      cycles(10);
      raw_event(EVENT_STALL, 1, cycle + 1);
      wait_demotions(1);
      cycles(10);
      expect_demotions('{1}, '{0}, "first demotion after a core reset");
      demotions_logged(found);
      if (found.size() != 0 && found[0].waited != 0)
        fail($sformatf("warp 1 waited %0d cycles after a core reset with the engine idle", found[0].waited));
      wake_all();
    endtask

    task demotion_bound();
      for (int p = 0; p < SLOTS; p++)
        all_due_round(p, 0);
      all_due_round(1, 1);
      all_due_round(1, 2);
      competing_decisions(1'b1);
      competing_decisions(1'b0);
      stall_in_decision_cycle(0, 3);
      stall_in_decision_cycle(3, 0);
      reset_while_waiting();
    endtask

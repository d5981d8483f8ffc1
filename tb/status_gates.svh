// Directed checks of the STATUS gate bits, run at the end of the register-port run

    // Core cycles from the cycle in which a placed read lists its events to the cycle in which the
    // core side performs it, for a request raised 0, 1 or 2 cfg_clk cycles after the listing, as
    // the last such read measured it. The two clocks drift, so each read measures it again.
    int status_lead[3];

    // cases that the checks reached, by name
    int status_cases[string];

    function void status_case(string name);
      status_cases[name] = status_cases.exists(name) ? status_cases[name] + 1 : 1;
    endfunction

    function bench_event placed_event(int kind, int warp, int offset, int number = 0, logic [7:0] mask = 8'hFF);
      bench_event item = new(kind, warp, offset);
      item.number = number;
      item.mask = mask;
      item.data = rng.word();
      item.exact = 1;
      return item;
    endfunction

    task offer_at(rfc_op op, longint at);
      fork
        begin
          while (cycle < at)
            @(core_tick);
          push(op);
        end
      join_none
    endtask

    // Reads STATUS with events and operations placed at cycles counted from the cycle in which they
    // are listed. The request goes on the port raise_after cfg_clk cycles later. Gives the word, the
    // cycle in which the core side performed the read and the cycle from which the offsets count.
    // Where release_at is 0 or more, core_rst_n falls at the next falling edge of core_clk and rises in
    // the cycle release_at cycles after the listing, so that the first edge with core_rst_n high ends it.
    task placed_status_read(bench_event events[$], rfc_op ops[$], int op_offsets[$], int raise_after,
                            output logic [31:0] data, output longint performed, output longint base,
                            input int release_at = -1);
      longint raised;
      int waited;
      while (csr_busy)
        @(cfg_tick);
      csr_busy = 1;
      @(cfg_tick);
      waited = 0;
      while (csr_ack !== 1'b0) begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high before a placed STATUS read");
          break;
        end
      end

      // core reset, events and operations
      base = cycle;
      if (release_at >= 0) begin
        fork
          begin
            @(core_tick);
            core_rst_n = 1'b0;
            while (cycle < base + release_at)
              @(core_tick);
            core_rst_n = 1'b1;
          end
        join_none
      end
      foreach (events[i]) begin
        events[i].due += base;
        if (events[i].kind == EVENT_WB)
          wb_queue.push_back(events[i]);
        else if (events[i].kind == EVENT_STALL)
          stall_queue.push_back(events[i]);
        else
          wake_queue.push_back(events[i]);
      end
      foreach (ops[i])
        offer_at(ops[i], base + op_offsets[i]);

      // the read
      repeat (raise_after)
        @(cfg_tick);
      csr_req_next = 1'b1;
      csr_we_next = 1'b0;
      csr_addr_next = ADDR_STATUS;
      csr_wdata_next = '0;
      raised = cycle;
      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("no csr_ack for a placed STATUS read");
          break;
        end
      end while (csr_ack !== 1'b1);
      data = csr_rdata;
      csr_req_next = 1'b0;
      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high after a placed STATUS read");
          break;
        end
      end while (csr_ack !== 1'b0);
      csr_busy = 0;
      performed = model.control.performed_cycle;
      status_lead[raise_after] = int'(performed - base);
    endtask

    // The fewest cfg_clk cycles to wait before the request so that an event can go out distance
    // cycles ahead of the read, at least two cycles after it is listed
    function int raise_for(int distance);
      for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++)
        if (status_lead[wait_cycles] - distance >= 2)
          return wait_cycles;
      fail($sformatf("no placed read reaches %0d cycles back", distance));
      return 2;
    endfunction

    // The offset that puts an event distance cycles ahead of the read
    function int read_minus(int distance, int raise_after);
      return status_lead[raise_after] - distance;
    endfunction

    // Bits 31:21 of a placed read against the expected enables, and the detectors where asked
    function void expect_gates(string what, logic [31:0] data, int distance, logic [3:0] branches,
                               logic [4:0] gates = '0, bit check_detectors = 1);
      if (data[31:30] !== 2'b00 || data[29:26] !== branches || (check_detectors && data[25:21] !== gates))
        fail($sformatf("STATUS %h read %0d cycles after %s: expected 0 in bits 31:30, enables %b in bits 29:26%s", data,
                       distance, what, branches, check_detectors ? $sformatf(" and detectors %b in bits 25:21", gates) : ""));
    endfunction

    // ---------------------------------------------------------------------------------------------
    // The first read after a core reset

    // A read set on the port during a core reset is performed in the cycle that the fourth edge with
    // core_rst_n high ends. Only events at the third edge can set bits 29:26 in it.
    task status_after_core_reset(int events_kind, logic [31:0] expected, logic [31:0] error_expected, string what);
      logic [31:0] data;
      longint released;
      bench_event item;

      fork
        begin
          #0.3;
          core_rst_n = 1'b0;
          repeat (20)
            @(core_tick);
          // release only once the request waits on the core side
          while (!model.control.req_sync2)
            @(core_tick);
          repeat (2)
            @(core_tick);
          released = cycle;
          case (events_kind)
            // a stall and a wake of one warp, taken
            1: begin
              raw_event(EVENT_STALL, 5, released + 2);
              raw_event(EVENT_WAKE, 5, released + 2);
            end
            // a writeback with no result due, dropped
            2: raw_event(EVENT_WB, 3, released + 2, 7);
            // the same kinds from before the reset, which hold ld_drained low until they have gone out
            3: begin
              item = new(EVENT_STALL, 5, released + 2);
              item.exact = 1;
              item.old = 1;
              stall_queue.push_back(item);
              item = new(EVENT_WB, 3, released + 2);
              item.number = 7;
              item.data = rng.word();
              item.exact = 1;
              item.old = 1;
              wb_queue.push_back(item);
            end
            default: ;
          endcase
          core_rst_n = 1'b1;
        end
        begin
          repeat (5)
            @(core_tick);
          csr_read(ADDR_STATUS, data);
        end
      join

      if (model.control.performed_cycle != released + 3)
        fail($sformatf("the STATUS read that waited out a core reset was performed %0d cycles after the first edge with core_rst_n high, not 3",
                       model.control.performed_cycle - released));
      if (data !== expected)
        fail($sformatf("STATUS reads %h right after a core reset with %s, expected %h", data, what, expected));
      else
        status_case({"reset value with ", what});
      wait_core_running();
      cycles(20);
      csr_expect(ADDR_ERROR, error_expected, {"after a core reset with ", what});
      csr_write(ADDR_ERROR, 32'hF);
    endtask

    // ---------------------------------------------------------------------------------------------
    // One-cycle pulses on a quiet slice, read in every cycle around them

    // A writeback with no result due opens only the writeback gate, in W+1.
    task writeback_pulse();
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;

      for (int k = -1; k <= 3; k++) begin
        events.delete();
        raise = raise_for(k);
        events.push_back(placed_event(EVENT_WB, 3, read_minus(k, raise), 7));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        expect_gates("a dropped writeback at the port", data, distance, {distance == 1, 3'b000});
        if (distance == 1)
          status_case("writeback gate opens");
        if (distance == 2)
          status_case("writeback gate closes");
        cycles(16);
      end
      csr_expect(ADDR_ERROR, 32'h2, "after dropped writebacks");
      csr_write(ADDR_ERROR, 32'hF);
    endtask

    // A stall and a wake of one pending warp in one cycle leave its count alone, open the scheduler's
    // gate in W+1 and wake every detector, which opens in W+2 and closes after IDLE_CFG quiet cycles.
    task load_event_pulse(int threshold);
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;
      bit detectors;

      for (int k = -1; k <= threshold + 3; k++) begin
        events.delete();
        raise = raise_for(k);
        events.push_back(placed_event(EVENT_STALL, 5, read_minus(k, raise)));
        events.push_back(placed_event(EVENT_WAKE, 5, read_minus(k, raise)));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        detectors = distance >= 2 && distance <= threshold + 1;
        expect_gates("a stall and a wake of warp 5", data, distance, {1'b0, distance == 1, 2'b00},
                     detectors ? 5'h1F : 5'h00);
        if (distance == 1)
          status_case("scheduler gate opens");
        if (distance == 2)
          status_case("scheduler gate closes");
        if (distance == 2)
          status_case("detectors open");
        if (distance == threshold + 2)
          status_case("detectors close");
        cycles(threshold + 6);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Writebacks of warp 0, which holds slot 0 with r0 to r3 cached

    // A result to a cached register: the writeback gate in W+1, then the cache write and the
    // scoreboard clear in W+2.
    task cached_writeback_pulse();
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      rfc_op op;
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;

      for (int k = -1; k <= 4; k++) begin
        op = write_op(0, 1);
        op.manual = 1;
        push(op);
        wait_out(op);
        if (!model.hit(0, 1))
          fail("r1 of warp 0 is not cached in the model");
        cycles(16);
        events.delete();
        raise = raise_for(k);
        events.push_back(placed_event(EVENT_WB, 0, read_minus(k, raise), 1));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        expect_gates("a writeback to a cached register", data, distance,
                     {distance == 1, distance == 2, distance == 2, 1'b0});
        if (distance == 2)
          status_case("cache gate opens");
        if (distance == 3)
          status_case("cache gate closes");
        cycles(16);
      end
    endtask

    // A result to an uncached register goes through the queue: pushed in W+2 and retired with its
    // credit in W+4, or in W+6 when a lane pair is split and the bank's row is read and merged first.
    task uncached_writeback_pulse(logic [7:0] mask, int retire);
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      rfc_op op;
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;

      for (int k = 0; k <= retire + 2; k++) begin
        op = write_op(0, 20, mask);
        op.manual = 1;
        push(op);
        wait_out(op);
        cycles(16);
        events.delete();
        raise = raise_for(k);
        events.push_back(placed_event(EVENT_WB, 0, read_minus(k, raise), 20, mask));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        expect_gates($sformatf("a writeback with mask %h to an uncached register", mask), data, distance,
                     {distance == 1, distance == retire, 1'b0, distance >= 2 && distance <= retire}, '0, 1'b0);
        if (distance == 2)
          status_case("queue gate opens");
        if (distance == retire + 1)
          status_case("queue gate closes");
        cycles(16);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Operand loads: a source that hits loads in R (t+2), one that misses in R4 (t+5), and the
    // slot's head is valid in S (t+1)

    task operand_pulse(int source_a, int source_b, bit hit_a, bit hit_b);
      bench_event no_events[$];
      rfc_op ops[$];
      int offsets[$];
      rfc_op op;
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;
      bit cache;

      for (int k = -1; k <= 6; k++) begin
        op = read_op(0, source_a, source_b);
        ops.delete();
        offsets.delete();
        ops.push_back(op);
        raise = raise_for(k + 1);
        offsets.push_back(read_minus(k + 1, raise));
        placed_status_read(no_events, ops, offsets, raise, data, performed, base);
        wait_out(op);
        distance = int'(performed - op.taken);
        cache = (distance == 2 && (hit_a || hit_b)) || (distance == 5 && !(hit_a && hit_b));
        expect_gates($sformatf("r%0d and r%0d of warp 0 taken", source_a, source_b), data, distance,
                     {1'b0, distance == 1, cache, 1'b0}, '0, 1'b0);
        if (distance == 2 && (hit_a || hit_b))
          status_case("cache gate opens for a hit");
        if (distance == 5 && !(hit_a || hit_b))
          status_case("cache gate opens for a miss");
        cycles(16);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // A burst of sixteen results to cached registers of warps 0 to 3, in sixteen cycles

    task writeback_burst();
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      rfc_op held[$];
      rfc_op op;
      int distances[$] = '{0, 1, 2, 9, 16, 17, 18};
      logic [31:0] data;
      longint performed;
      longint base;
      int distance;
      int raise;
      bit inside_burst;

      foreach (distances[d]) begin
        held.delete();
        for (int w = 0; w < 4; w++) begin
          for (int r = 0; r < 4; r++) begin
            op = write_op(w, 4 * w + r);
            op.manual = 1;
            push(op);
            held.push_back(op);
          end
        end
        foreach (held[i])
          wait_out(held[i]);
        foreach (held[i])
          if (!model.hit(held[i].warp, held[i].dst))
            fail($sformatf("r%0d of warp %0d is not cached in the model", held[i].dst, held[i].warp));
        cycles(16);
        events.delete();
        raise = raise_for(distances[d]);
        foreach (held[i])
          events.push_back(placed_event(EVENT_WB, held[i].warp, read_minus(distances[d], raise) + i, held[i].dst));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        inside_burst = distance >= 2 && distance <= 17;
        expect_gates("the first writeback of a burst of sixteen", data, distance,
                     {distance >= 1 && distance <= 16, inside_burst, inside_burst, 1'b0});
        if (distance >= 2 && distance <= 16)
          status_case("read during a writeback burst");
        cycles(16);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Swaps: a pending warp's first operation makes an idle warp give up its slot, four cycles later
    // at the earliest. The scheduler's gate is open from two cycles before the decision (the
    // candidate) to two after it (the new warp's head), and the engine's from the decision on.

    task swap_reads();
      bench_event no_events[$];
      rfc_op ops[$];
      int offsets[$];
      rfc_op op;
      logic [31:0] data;
      longint performed;
      longint base;
      longint decided;
      int distance;
      int raise;
      int warp;

      for (int w = 4; w < WARPS; w++)
        set_wset(w, 32'h000F_0000);
      for (int k = -3; k <= 12; k++) begin
        warp = 4 + (k + 3) % 12;
        op = read_op(warp, 16, 17);
        ops.delete();
        offsets.delete();
        ops.push_back(op);
        // the operation is taken a cycle after it is offered, and the decision comes four later
        raise = raise_for(k + 5);
        offsets.push_back(read_minus(k + 5, raise));
        placed_status_read(no_events, ops, offsets, raise, data, performed, base);
        wait_out(op);
        decided = -1;
        foreach (model.control.decisions[i])
          if (model.control.decisions[i].new_valid && model.control.decisions[i].new_warp == warp
              && model.control.decisions[i].cycle >= op.taken)
            decided = model.control.decisions[i].cycle;
        distance = int'(performed - decided);
        if (decided < 0)
          fail($sformatf("no promotion of warp %0d after its first operation", warp));
        else if (data[31:30] !== 2'b00 || data[29] !== 1'b0 || data[26] !== 1'b0)
          fail($sformatf("STATUS %h read %0d cycles after a swap decision: a writeback or queue enable is high",
                         data, distance));
        else if (distance >= -2 && distance <= 2 && data[28] !== 1'b1)
          fail($sformatf("STATUS %h read %0d cycles after a swap decision: the scheduler's enable is low", data,
                         distance));
        else if (distance >= 0 && distance <= 6 && data[25] !== 1'b1)
          fail($sformatf("STATUS %h read %0d cycles after a swap decision: the engine's gate is closed", data,
                         distance));
        if (decided >= 0 && distance >= 1 && distance <= 12 && data[27] === 1'b1)
          status_case("read during a swap with the cache gate open");
        if (decided >= 0 && distance >= 0 && distance <= 8)
          status_case("read during a swap");
        wait_quiet();
        cycles(20);
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // A read that the core side performs while cfg_rst_n is asserted is never returned, and the next
    // read carries the enables of its own cycle.

    task status_in_cfg_reset();
      bench_event events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      bench_event item;
      logic [31:0] data;
      longint performed;
      longint base;
      longint asserted;
      int distance;
      int raise;
      int waited;
      int shift;

      // the read cut by the reset, with a dropped writeback placed so that W+1 is its cycle
      hold_status_watch();
      shift = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        csr_busy = 1;
        @(cfg_tick);
        csr_req_next = 1'b1;
        csr_we_next = 1'b0;
        csr_addr_next = ADDR_STATUS;
        item = placed_event(EVENT_WB, 3, cycle + read_minus(1, 0) + shift, 7);
        wb_queue.push_back(item);
        waited = 0;
        while (!model.control.req_sync1) begin
          @(core_tick);
          if (++waited > 60) begin
            fail("the STATUS request did not reach the core side");
            break;
          end
        end
        #0.2;
        cfg_rst_n = 1'b0;
        csr_req_next = 1'b0;
        asserted = cycle;
        cfg_cycles(2);
        performed = model.control.performed_cycle;
        if (performed < asserted)
          fail("the STATUS read was not performed while cfg_rst_n was asserted");
        cfg_rst_n = 1'b1;
        cfg_cycles(4);
        csr_busy = 0;
        cycles(16);
        if (performed == item.due + 1) begin
          status_case("read performed in a register-port reset with a gate open");
          break;
        end
        shift += int'(performed - item.due - 1);
      end

      // The next read, on a quiet slice. The cut read saw bit 29 high, so this one also shows that
      // its word is not the cut one.
      events.delete();
      placed_status_read(events, no_ops, no_offsets, 0, data, performed, base);
      expect_gates("a register-port reset that cut a read", data, 0, 4'b0000);
      if (data[29:21] === '0)
        status_case("first read after a register-port reset");
      cycles(16);

      // reads in W+2 and W+1 of a dropped writeback
      for (int k = 2; k >= 1; k--) begin
        events.delete();
        raise = raise_for(k);
        events.push_back(placed_event(EVENT_WB, 3, read_minus(k, raise), 7));
        placed_status_read(events, no_ops, no_offsets, raise, data, performed, base);
        distance = int'(performed - events[0].due);
        expect_gates("a dropped writeback after a register-port reset", data, distance, {distance == 1, 3'b000});
        if (distance == 1)
          status_case("writeback gate opens after a register-port reset");
        cycles(16);
      end
      csr_write(ADDR_ERROR, 32'hF);
    endtask

    // ---------------------------------------------------------------------------------------------
    // A core reset that falls in the cycle whose ending edge performs a read. The read is still
    // performed at that edge, with bits 25:0 and 29:27 as they stood before the reset, and bit 26
    // reads 1 because the queue's enable takes the synchronized reset, which asserts at once. A
    // negative fraction gives the same read without the reset.

    task status_racing_core_reset(real fraction, bit with_writebacks);
      logic [31:0] data;
      logic [31:0] expected;
      longint listed;
      longint fell;
      realtime edge_time;
      realtime period;
      realtime high;
      bit placed;
      int waited;
      string what;

      // warp 0 active on a quiet slice
      set_wset(0, 32'h0000_000F);
      push(write_op(0, 0));
      wait_quiet();
      cycles(20);
      expected = {2'b00, with_writebacks, 3'b000, 5'b00000, 5'd15, 16'h0001};
      what = $sformatf("a core reset %0.2f of a cycle after the edge before the read", fraction);
      if (with_writebacks)
        what = {what, ", in a stream of dropped writebacks"};
      @(posedge core_clk);
      edge_time = $realtime;
      @(negedge core_clk);
      high = $realtime - edge_time;
      @(posedge core_clk);
      period = $realtime - edge_time;

      while (csr_busy)
        @(cfg_tick);
      csr_busy = 1;
      @(cfg_tick);
      waited = 0;
      while (csr_ack !== 1'b0) begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high before a STATUS read against a core reset");
          break;
        end
      end
      csr_req_next = 1'b1;
      csr_we_next = 1'b0;
      csr_addr_next = ADDR_STATUS;
      csr_wdata_next = '0;

      // The read cannot be placed on a cycle in advance, so a writeback in every cycle until well
      // after it keeps bit 29 high in the cycle of the read. The reset drops those still listed.
      if (with_writebacks)
        for (int k = 1; k <= 48; k++)
          wb_queue.push_back(placed_event(EVENT_WB, 3, cycle + k, 7));

      // With the request level through the first synchronizer stage, the next edge raises the
      // synchronized level and the one after performs the read.
      waited = 0;
      do begin
        @(core_tick);
        if (++waited > 40) begin
          fail("the STATUS request did not reach the core side");
          break;
        end
      end while (!(model.control.req_sync1 && !model.control.req_sync2));
      listed = cycle;
      @(posedge core_clk);
      edge_time = $realtime;

      // An offset in the low phase counts from the bench's own step at the falling edge, so that the
      // bench sees the reset after its checks of that cycle. At a coarse time precision an offset can
      // round onto an edge, and that placement is skipped.
      placed = 0;
      fell = -1;
      if (fraction >= 0.0) begin
        if (fraction * period < high) begin
          #(fraction * period);
          placed = $realtime > edge_time && $realtime < edge_time + high;
        end else begin
          @(core_tick);
          #(fraction * period - high);
          placed = $realtime < edge_time + period;
        end
        if (placed) begin
          core_rst_n = 1'b0;
          fell = cycle;
        end else begin
          note($sformatf("no core reset placed for %s: the offset fell on an edge", what));
        end
      end

      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("no csr_ack for a STATUS read against a core reset");
          break;
        end
      end while (csr_ack !== 1'b1);
      data = csr_rdata;
      csr_req_next = 1'b0;
      waited = 0;
      do begin
        @(cfg_tick);
        if (++waited > 80) begin
          fail("csr_ack stays high after a STATUS read against a core reset");
          break;
        end
      end while (csr_ack !== 1'b0);
      csr_busy = 0;

      if (model.control.performed_cycle != listed + 1)
        fail($sformatf("the STATUS read with %s was performed %0d cycles after the first synchronizer stage took it, not 1",
                       what, model.control.performed_cycle - listed));
      if (!placed) begin
        if (data !== expected)
          fail($sformatf("STATUS reads %h with no reset placed for %s, expected %h", data, what, expected));
        else if (fraction < 0.0 && with_writebacks)
          status_case("the read against a core reset without it, in a stream of writebacks");
        else if (fraction < 0.0)
          status_case("the read against a core reset without it");
      end else begin
        if (fell != model.control.performed_cycle)
          fail($sformatf("core_rst_n fell in cycle %0d, not in the cycle %0d of the read", fell,
                         model.control.performed_cycle));
        if (data[31:30] !== 2'b00 || data[29:27] !== expected[29:27] || data[25:0] !== expected[25:0])
          fail($sformatf("STATUS reads %h with %s: expected %h in bits 29:27 and 25:0, as before the reset", data,
                         what, expected));
        else if (data[26] !== 1'b1)
          fail($sformatf("STATUS reads %h with %s: bit 26 is not 1", data, what));
        else if (with_writebacks)
          status_case("read performed as core_rst_n falls, in a stream of writebacks");
        else
          status_case("read performed as core_rst_n falls");
        note($sformatf("STATUS reads %h with %s", data, what));
        cycles(4);
        core_rst_n = 1'b1;
        wait_core_running();
      end

      // The reset clears the flag of the dropped writebacks.
      wait_quiet();
      csr_expect(ADDR_ERROR, (with_writebacks && !placed) ? 32'h2 : 32'h0, {"after ", what});
      csr_write(ADDR_ERROR, 32'hF);
    endtask

    // Detector bits of a quiet slice after a core reset. They reset open and close at the reset value
    // of IDLE_CFG (10), so a read performed at the 12th edge with core_rst_n high still sees them and
    // one at the 13th does not. The release is placed from the register port's lead, measured just
    // before, and a read that lands on another edge is checked all the same and tried again.
    task detectors_after_core_reset();
      bench_event no_events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      logic [31:0] data;
      logic [31:0] expected;
      longint performed;
      longint base;
      int edge_number;
      int target;
      int release_at;

      for (int attempt = 0; attempt < 8; attempt++) begin
        if (!status_cases.exists("detectors open at the 12th edge after a core reset"))
          target = 12;
        else if (!status_cases.exists("detectors closed at the 13th edge after a core reset"))
          target = 13;
        else
          break;
        // the lead of this stretch, from a read without a reset
        placed_status_read(no_events, no_ops, no_offsets, 2, data, performed, base);
        expect_gates("a quiet stretch", data, 0, 4'b0000);
        cycles(16);

        release_at = status_lead[2] - target + 1;
        if (release_at < 4) begin
          fail($sformatf("no placed read reaches the %0dth edge after a core reset", target));
          break;
        end
        placed_status_read(no_events, no_ops, no_offsets, 2, data, performed, base, release_at);
        edge_number = int'(performed - (base + release_at)) + 1;
        note($sformatf("STATUS reads %h at edge %0d with core_rst_n high", data, edge_number));
        expected = {6'b000000, edge_number <= 12 ? 5'h1F : 5'h00, 5'd16, 16'h0000};
        if (data !== expected)
          fail($sformatf("STATUS reads %h at edge %0d with core_rst_n high, expected %h", data, edge_number, expected));
        else if (edge_number == 12)
          status_case("detectors open at the 12th edge after a core reset");
        else if (edge_number == 13)
          status_case("detectors closed at the 13th edge after a core reset");
        cycles(16);
      end
    endtask

    // ---------------------------------------------------------------------------------------------

    task status_gates();
      bench_event no_events[$];
      rfc_op no_ops[$];
      int no_offsets[$];
      logic [31:0] data;
      longint performed;
      longint base;
      string needed[$] = '{"reset value with no event", "reset value with a stall and a wake",
                           "reset value with a dropped writeback", "reset value with events ignored for ld_drained",
                           "writeback gate opens", "writeback gate closes", "scheduler gate opens",
                           "scheduler gate closes", "detectors open", "detectors close", "cache gate opens",
                           "cache gate closes", "queue gate opens", "queue gate closes", "cache gate opens for a hit",
                           "cache gate opens for a miss", "read during a writeback burst", "read during a swap",
                           "read during a swap with the cache gate open",
                           "read performed in a register-port reset with a gate open",
                           "first read after a register-port reset",
                           "writeback gate opens after a register-port reset",
                           "the read against a core reset without it",
                           "the read against a core reset without it, in a stream of writebacks",
                           "read performed as core_rst_n falls",
                           "read performed as core_rst_n falls, in a stream of writebacks",
                           "detectors open at the 12th edge after a core reset",
                           "detectors closed at the 13th edge after a core reset"};
      real fractions[$] = '{-1.0, 0.1, 0.3, 0.5, 0.7, 0.9};

      hold_status_watch();
      csr_write(ADDR_ERROR, 32'hF);

      // reset value
      status_after_core_reset(0, 32'h03F0_0000, 32'h0, "no event");
      status_after_core_reset(1, 32'h13F0_0000, 32'h0, "a stall and a wake");
      status_after_core_reset(2, 32'h23F0_0000, 32'h2, "a dropped writeback");
      status_after_core_reset(3, 32'h13F0_0000, 32'h0, "events ignored for ld_drained");

      // the register port's lead on a quiet slice
      cycles(20);
      for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
        placed_status_read(no_events, no_ops, no_offsets, wait_cycles, data, performed, base);
        expect_gates("a quiet stretch", data, 0, 4'b0000);
        note($sformatf("STATUS performed %0d core cycles after a listing, with the request %0d cfg_clk cycles later",
                       status_lead[wait_cycles], wait_cycles));
      end

      writeback_pulse();
      load_event_pulse(10);

      // warp 0 in slot 0 with r0 to r3 cached
      set_wset(0, 32'h0000_000F);
      push(write_op(0, 0));
      wait_quiet();
      cycles(20);
      cached_writeback_pulse();
      uncached_writeback_pulse(8'hFF, 4);
      uncached_writeback_pulse(8'h01, 6);
      operand_pulse(0, 1, 1'b1, 1'b1);
      operand_pulse(8, 9, 1'b0, 1'b0);
      operand_pulse(2, 10, 1'b1, 1'b0);

      // warps 1 to 3 in slots 1 to 3, each with four cached registers
      for (int w = 1; w < 4; w++) begin
        set_wset(w, 32'hF << (4 * w));
        push(write_op(w, 4 * w));
        wait_quiet();
      end
      cycles(20);
      writeback_burst();
      swap_reads();
      status_in_cfg_reset();

      // core resets against a read, from a slice with every warp pending
      core_reset(8, 0.3);
      wait_core_running();
      cycles(20);
      foreach (fractions[i]) begin
        status_racing_core_reset(fractions[i], 1'b0);
        status_racing_core_reset(fractions[i], 1'b1);
      end
      detectors_after_core_reset();
      cycles(20);

      foreach (needed[i])
        if (!status_cases.exists(needed[i]))
          fail($sformatf("STATUS case not reached: %s", needed[i]));
        else
          note($sformatf("STATUS case reached %0d times: %s", status_cases[needed[i]], needed[i]));
      status_watch = 1;
      check_idle_status();
    endtask

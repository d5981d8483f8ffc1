// Directed checks of the clock-gating arrangement, run at the end of the core-reset run

    // A core reset while warps 0 to 3 have cached entries and the slice is idle, so that the cache's
    // branch gate is shut through the reset. Entries left valid would keep warp 0 from ever being
    // promoted again.
    task gated_cache_reset();
      rfc_op first;

      fresh_core();
      for (int w = 0; w < 4; w++) begin
        set_wset(w, regs_mask('{0, 1, 2, 3}));
        push(read_op(w, 0, 1));
      end
      wait_quiet();
      cycles(10);
      core_reset(3, 0.3);
      wait_core_running();
      cycles(4);

      for (int w = 0; w < 4; w++)
        csr_check(ADDR_WSET + 8'(w));
      first = read_op(0, 2, 3);
      push(first);
      wait_out(first, 200);
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 4; r++)
          push(write_op(w, r));
        read_all(w);
      end
      wait_rotating();
    endtask

    // A register-port reset at every core cycle around the access to WSET[3], so that one lands
    // between the access and the mask write a cycle later. The mask must keep its old value or
    // take the new one, and no other mask may change.
    task cfg_reset_in_write();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;

      for (int w = 0; w < 3; w++)
        set_wset(w, 32'h0101_0101 << w);
      hold_status_watch();
      for (int delay = 0; delay < 36; delay++) begin
        old_value = 32'hA500_0000 | delay;
        new_value = 32'h5A00_0000 | (delay << 8);
        set_wset(3, old_value);
        cfg_cycles(2);
        @(cfg_tick);
        csr_req_next = 1'b1;
        csr_we_next = 1'b1;
        csr_addr_next = ADDR_WSET + 8'd3;
        csr_wdata_next = new_value;
        repeat (delay) @(core_tick);
        #0.2;
        cfg_rst_n = 1'b0;
        csr_req_next = 1'b0;
        cfg_cycles(2);
        cfg_rst_n = 1'b1;
        cfg_cycles(4);
        if (csr_ack !== 1'b0)
          fail($sformatf("csr_ack high after a register-port reset %0d core cycles into a write", delay));
        csr_read(ADDR_WSET + 8'd3, data);
        if (data !== old_value && data !== new_value)
          fail($sformatf("WSET[3] reads %h after a register-port reset %0d core cycles into a write of %h over %h",
                         data, delay, new_value, old_value));
        model.wset[3] = data;
        for (int w = 0; w < 3; w++)
          csr_check(ADDR_WSET + 8'(w));
      end
      status_watch = 1;
    endtask

    // The detectors reset open. A STATUS read that waits out a core reset is performed in the first
    // cycles after it, before the reset threshold of 10 runs out, and sees every gate open.
    task detectors_after_reset();
      logic [31:0] data;
      logic [31:0] expected;

      hold_status_watch();
      fork
        begin
          #0.3;
          core_rst_n = 1'b0;
          repeat (40) @(core_tick);
          core_rst_n = 1'b1;
        end
        begin
          repeat (5) @(core_tick);
          csr_read(ADDR_STATUS, data);
        end
      join
      expected = model.status(5'h1F);
      if (data !== expected)
        fail($sformatf("STATUS reads %h right after a core reset, expected %h with every gate open", data, expected));
      wait_core_running();
      cycles(20);
      status_watch = 1;
      check_idle_status();
    endtask

    task review_checks();
      gated_cache_reset();
      cfg_reset_in_write();
      detectors_after_reset();
    endtask

// Four-state reset from an unknown start: no control output may be unknown once both resets are out
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHAINS = 24;

  logic                core_clk;
  logic                cfg_clk;
  logic                core_rst_n;
  logic                cfg_rst_n;
  logic                issue_valid;
  logic [15:0]         issue_ready;
  logic [3:0]          issue_warp;
  logic [1:0]          issue_type;
  logic [4:0]          issue_src_a;
  logic [4:0]          issue_src_b;
  logic [4:0]          issue_dst;
  logic                issue_rd_a;
  logic                issue_rd_b;
  logic                issue_wr;
  logic                ld_stall_valid;
  logic [3:0]          ld_stall_warp;
  logic                ld_wake_valid;
  logic [3:0]          ld_wake_warp;
  logic                ld_drained;
  logic                opnd_valid;
  logic [3:0]          opnd_warp;
  logic [1:0]          opnd_type;
  logic [4:0]          opnd_dst;
  logic                opnd_wr;
  logic [255:0]        opnd_a;
  logic [255:0]        opnd_b;
  logic                wb_valid;
  logic [3:0]          wb_warp;
  logic [4:0]          wb_reg;
  logic [7:0]          wb_mask;
  logic [255:0]        wb_data;
  logic                csr_req;
  logic                csr_we;
  logic [7:0]          csr_addr;
  logic [31:0]         csr_wdata;
  logic                csr_ack;
  logic [31:0]         csr_rdata;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  breithorn_rfc dut (.*);

  realtime core_period_ns;
  realtime cfg_period_ns;
  int reset_cycles;
  int check_cycles;
  bit core_checking;
  bit cfg_checking;
  logic [15:0] ready_unknown;
  logic valid_unknown;
  logic write_unknown;
  logic [CHAINS-1:0] scan_unknown;
  logic ack_unknown;
  int core_samples;
  int cfg_samples;
  int unknown_samples;
  bit done;

  // Clocks at their functional rates, cfg_clk offset so that the two drift
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
      cfg_period_ns = 10.0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 64;
  end

  initial begin
    #0.001;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  // Idle inputs, functional mode, both resets asserted from the start
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {issue_valid, issue_warp, issue_type, issue_src_a, issue_src_b, issue_dst} = '0;
    {issue_rd_a, issue_rd_b, issue_wr} = '0;
    {ld_stall_valid, ld_stall_warp, ld_wake_valid, ld_wake_warp} = '0;
    ld_drained = 1'b1;
    {wb_valid, wb_warp, wb_reg, wb_mask} = '0;
    wb_data = '0;
    {csr_req, csr_we, csr_addr, csr_wdata} = '0;
  end

  // Release: cfg_rst_n part-way into a cfg_clk cycle, then core_rst_n between core_clk edges
  initial begin
    repeat (reset_cycles) @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // Each domain is out of reset from its third rising edge with the reset high.
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (3) @(posedge core_clk);
    $display("RESET_X core out of reset at %0t", $realtime);
    core_checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    wait (cfg_samples >= 4);
    done = 1'b1;
  end

  initial begin
    wait (cfg_rst_n === 1'b1);
    repeat (3) @(posedge cfg_clk);
    $display("RESET_X cfg out of reset at %0t", $realtime);
    cfg_checking = 1'b1;
  end

  // Unknown bits after reset, sampled at each falling edge of the output's clock
  initial begin
    ready_unknown = '0;
    valid_unknown = 1'b0;
    write_unknown = 1'b0;
    scan_unknown = '0;
    ack_unknown = 1'b0;
  end

  always @(negedge core_clk) begin
    if (core_checking && !done) begin
      core_samples++;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        ready_unknown[bit_index] |= $isunknown(issue_ready[bit_index]);
      for (int bit_index = 0; bit_index < CHAINS; bit_index++)
        scan_unknown[bit_index] |= $isunknown(scan_out[bit_index]);
      valid_unknown |= $isunknown(opnd_valid);
      write_unknown |= $isunknown(opnd_wr);
      if ($isunknown({issue_ready, opnd_valid, opnd_wr, scan_out})) begin
        if (unknown_samples < 5)
          $display("RESET_X unknown at %0t: issue_ready %b opnd_valid %b opnd_wr %b scan_out %b", $realtime,
                   issue_ready, opnd_valid, opnd_wr, scan_out);
        unknown_samples++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking && !done) begin
      cfg_samples++;
      ack_unknown |= $isunknown(csr_ack);
      if ($isunknown(csr_ack)) begin
        if (unknown_samples < 5)
          $display("RESET_X unknown at %0t: csr_ack %b", $realtime, csr_ack);
        unknown_samples++;
      end
    end
  end

  // Verdict
  initial begin
    wait (done);
    $display("RESET_X output issue_ready unknown_bits %b", ready_unknown);
    $display("RESET_X output opnd_valid unknown_bits %b", valid_unknown);
    $display("RESET_X output opnd_wr unknown_bits %b", write_unknown);
    $display("RESET_X output csr_ack unknown_bits %b", ack_unknown);
    $display("RESET_X output scan_out unknown_bits %b", scan_unknown);
    $display("RESET_X data opnd_a %0d opnd_b %0d csr_rdata %0d bits unknown at the end", $countbits(opnd_a, 'x, 'z),
             $countbits(opnd_b, 'x, 'z), $countbits(csr_rdata, 'x, 'z));
    $display("RESET_X samples core %0d cfg %0d unknown %0d", core_samples, cfg_samples, unknown_samples);
    if (core_samples == 0 || cfg_samples == 0)
      $display("RESET X FAIL: no samples after reset");
    else if ({ready_unknown, valid_unknown, write_unknown, ack_unknown, scan_unknown} != '0)
      $display("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

  initial begin
    #100000;
    $display("RESET X FAIL: watchdog");
    $finish;
  end

endmodule

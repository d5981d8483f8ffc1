// Scan shift through every chain of the netlist, against streams computed from the chain list
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;
  localparam realtime PERIOD_NS = 10.0;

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

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  logic [CHAINS-1:0] checked [MAX_CYCLES];
  int checked_bits [CHAINS];
  int wrong_bits [CHAINS];
  int unknown_bits [CHAINS];
  int cycles;
  string folder;

  // Both clocks at the shift rate, in phase
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // Shift mode, resets released and every functional input idle
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    {issue_valid, issue_warp, issue_type, issue_src_a, issue_src_b, issue_dst} = '0;
    {issue_rd_a, issue_rd_b, issue_wr} = '0;
    {ld_stall_valid, ld_stall_warp, ld_wake_valid, ld_wake_warp} = '0;
    ld_drained = 1'b1;
    {wb_valid, wb_warp, wb_reg, wb_mask} = '0;
    wb_data = '0;
    {csr_req, csr_we, csr_addr, csr_wdata} = '0;
  end

  initial begin
    if (!$value$plusargs("patterns=%s", folder)) begin
      $display("SCAN_ERROR no +patterns=FOLDER");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles >= MAX_CYCLES) begin
      $display("SCAN_ERROR no +cycles=N below %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb({folder, "/stimulus.mem"}, stimulus, 0, cycles);
    $readmemb({folder, "/expected.mem"}, expected, 0, cycles - 1);
    $readmemb({folder, "/checked.mem"}, checked, 0, cycles - 1);

    // Observe each chain's output at the falling edge, then present the next input bit.
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      $display("SCAN_OUT %0d %b", cycle, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[cycle][chain] === 1'b1) begin
          checked_bits[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown_bits[chain]++;
          else if (scan_out[chain] !== expected[cycle][chain])
            wrong_bits[chain]++;
        end
      end
      scan_in = stimulus[cycle + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN_CHAIN %0d checked %0d mismatches %0d unknown %0d", chain, checked_bits[chain],
               wrong_bits[chain], unknown_bits[chain]);
    $display("SCAN_SHIFT_DONE %0d cycles", cycles);
    $finish;
  end

endmodule

// Crossbar between the cache strip and the four banks. Each cycle it gives every bank at
// most one access: the swap engine's step first, then a miss read of the request in R, then
// the write-around queue. It tracks the miss reads of R through the bank pipeline and
// returns their words from the read-data registers, and it routes fills and drains.
module rfc_xbar (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 request_valid,
  input  logic                 request_first,
  input  logic [3:0]           request_warp,
  input  logic [4:0]           request_src_a,
  input  logic [4:0]           request_src_b,
  input  logic                 request_rd_a,
  input  logic                 request_rd_b,
  input  logic                 request_hit_a,
  input  logic                 request_hit_b,
  output logic                 read_done,
  output logic                 miss_load_a,
  output logic                 miss_load_b,
  output logic [255:0]         miss_data_a,
  output logic [255:0]         miss_data_b,
  output logic [3:0]           miss_wait_wake,

  input  logic                 step_valid,
  input  logic                 step_drain,
  input  logic [1:0]           step_bank,
  input  logic [6:0]           step_row,
  input  logic [255:0]         drain_data,
  input  logic [3:0]           swap_hold,
  input  logic [3:0]           swap_reserved,
  input  logic                 fill_from_read,
  input  logic [1:0]           fill_bank,
  input  logic [3:0]           fill_capture,
  output logic [255:0]         fill_data,

  output logic [3:0]           queue_free,
  input  logic                 queue_valid,
  input  logic [1:0]           queue_bank,
  input  logic                 queue_write,
  input  logic [3:0]           queue_macros,
  input  logic [6:0]           queue_row,
  input  logic                 queue_merge,
  input  logic [7:0]           queue_mask,
  input  logic [255:0]         queue_data,
  input  logic [3:0]           rmw_busy,

  output logic [3:0]           bank_access,
  output logic [3:0]           bank_write,
  output logic [3:0][3:0]      bank_macros,
  output logic [3:0][6:0]      bank_row,
  output logic [3:0][255:0]    bank_write_data,
  output logic [3:0]           bank_load_read,
  input  logic [3:0][255:0]    bank_sram_data,
  input  logic [3:0][255:0]    bank_read_data,
  output logic [3:0]           bank_busy
);

  logic        wait_a_q;
  logic        wait_b_q;
  logic        stage1_a_q;
  logic        stage1_b_q;
  logic        stage2_a_q;
  logic        stage2_b_q;
  logic        stage3_a_q;
  logic        stage3_b_q;
  logic [3:0]  access_q;

  logic [1:0]  bank_a;
  logic [1:0]  bank_b;
  logic [6:0]  row_a;
  logic [6:0]  row_b;
  logic        want_a;
  logic        want_b;
  logic [3:0]  step_here;
  logic [3:0]  miss_free;
  logic        grant_a;
  logic        grant_b;
  logic [3:0]  miss_a_here;
  logic [3:0]  miss_b_here;
  logic [3:0]  queue_here;

  // miss reads of the request in R
  assign bank_a = request_src_a[1:0] + request_warp[1:0];
  assign bank_b = request_src_b[1:0] + request_warp[1:0];
  assign row_a = {request_warp, request_src_a[4:2]};
  assign row_b = {request_warp, request_src_b[4:2]};
  assign want_a = request_first ? (request_rd_a && !request_hit_a) : wait_a_q;
  assign want_b = request_first ? (request_rd_b && !request_hit_b) : wait_b_q;

  always_comb begin
    step_here = 4'd0;
    if (step_valid)
      step_here[step_bank] = 1'b1;
  end

  // A miss keeps off banks where a fill is in flight or waiting in the read-data register.
  assign miss_free = ~step_here & ~rmw_busy & ~swap_hold;
  assign grant_a = want_a && miss_free[bank_a];
  assign grant_b = want_b && miss_free[bank_b] && !(grant_a && (bank_a == bank_b));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_a_q <= 1'b0;
      wait_b_q <= 1'b0;
      stage1_a_q <= 1'b0;
      stage1_b_q <= 1'b0;
      stage2_a_q <= 1'b0;
      stage2_b_q <= 1'b0;
      stage3_a_q <= 1'b0;
      stage3_b_q <= 1'b0;
    end else begin
      wait_a_q <= want_a && !grant_a;
      wait_b_q <= want_b && !grant_b;
      stage1_a_q <= grant_a;
      stage1_b_q <= grant_b;
      stage2_a_q <= stage1_a_q;
      stage2_b_q <= stage1_b_q;
      stage3_a_q <= stage2_a_q;
      stage3_b_q <= stage2_b_q;
    end
  end

  assign read_done = request_valid && !want_a && !want_b && !stage1_a_q && !stage1_b_q && !stage2_a_q && !stage2_b_q;
  assign miss_load_a = stage3_a_q;
  assign miss_load_b = stage3_b_q;
  assign miss_data_a = bank_read_data[bank_a];
  assign miss_data_b = bank_read_data[bank_b];

  always_comb begin
    miss_wait_wake = 4'd0;
    if (want_a)
      miss_wait_wake[bank_a] = 1'b1;
    if (want_b)
      miss_wait_wake[bank_b] = 1'b1;
  end

  // bank arbitration: swap step, then miss, then queue
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      miss_a_here[b] = grant_a && (bank_a == 2'(b));
      miss_b_here[b] = grant_b && (bank_b == 2'(b));
      queue_here[b] = queue_valid && (queue_bank == 2'(b));
    end
  end

  // The queue keeps off any bank that the miss in R wants, granted or not, so that its choice
  // does not wait for the miss arbitration.
  assign queue_free = ~step_here & ~miss_wait_wake & ~rmw_busy & ~swap_reserved;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_access[b] = step_here[b] || miss_a_here[b] || miss_b_here[b] || queue_here[b];
      if (step_here[b]) begin
        bank_write[b] = step_drain;
        bank_macros[b] = 4'hF;
        bank_row[b] = step_row;
      end else if (miss_a_here[b]) begin
        bank_write[b] = 1'b0;
        bank_macros[b] = 4'hF;
        bank_row[b] = row_a;
      end else if (miss_b_here[b]) begin
        bank_write[b] = 1'b0;
        bank_macros[b] = 4'hF;
        bank_row[b] = row_b;
      end else begin
        bank_write[b] = queue_write;
        bank_macros[b] = queue_macros;
        bank_row[b] = queue_row;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (step_here[b])
          bank_write_data[b][32 * lane +: 32] = drain_data[32 * lane +: 32];
        else if (queue_merge && !queue_mask[lane])
          bank_write_data[b][32 * lane +: 32] = bank_sram_data[b][32 * lane +: 32];
        else
          bank_write_data[b][32 * lane +: 32] = queue_data[32 * lane +: 32];
      end
    end
  end

  // read-data register loads: miss words two cycles after the grant, and blocked fills
  always_comb begin
    bank_load_read = fill_capture;
    if (stage2_a_q)
      bank_load_read[bank_a] = 1'b1;
    if (stage2_b_q)
      bank_load_read[bank_b] = 1'b1;
  end

  // fill path into the cache write port
  assign fill_data = fill_from_read ? bank_read_data[fill_bank] : bank_sram_data[fill_bank];

  // bank pipeline activity
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_q <= 4'd0;
    else
      access_q <= bank_access;
  end

  always_comb begin
    bank_busy = access_q;
    if (stage1_a_q || stage2_a_q)
      bank_busy[bank_a] = 1'b1;
    if (stage1_b_q || stage2_b_q)
      bank_busy[bank_b] = 1'b1;
  end

  // invariants, once the synchronized reset has acted
  assert property (@(posedge clk) disable iff (!rst_n) !((stage2_a_q || stage2_b_q) && (|fill_capture) && (((fill_capture >> bank_a) & 4'(stage2_a_q)) != 4'd0 || ((fill_capture >> bank_b) & 4'(stage2_b_q)) != 4'd0)))
    else $error("miss word and fill load one read-data register");
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_valid && !queue_merge && !queue_free[queue_bank]))
    else $error("queue access to a bank that is not free");

endmodule

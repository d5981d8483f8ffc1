// Flop register cache of four entries for each active slot. In R the request's warp and source
// numbers are compared with every tag, and the one-hot matches select 256 bits for each read
// port into the operand registers. A writeback is compared a cycle after its capture and then
// written with its lane enables or pushed to the write-around queue. Drains use read port B.
module rfc_cache #(
  parameter int ACTIVE_WARPS = 4,
  localparam int ENTRIES = 4 * ACTIVE_WARPS,
  localparam int SLOT_BITS = $clog2(ACTIVE_WARPS),
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     cache_clk,
  input  logic                     wb_clk,
  input  logic                     rst_n,

  input  logic                     request_first,
  input  logic [3:0]               request_warp,
  input  logic [1:0]               request_type,
  input  logic [4:0]               request_src_a,
  input  logic [4:0]               request_src_b,
  input  logic [4:0]               request_dst,
  input  logic                     request_rd_a,
  input  logic                     request_rd_b,
  input  logic                     request_wr,
  input  logic                     request_hit_a,
  input  logic                     request_hit_b,
  input  logic                     request_hit_dst,
  input  logic                     read_done,
  input  logic                     miss_load_a,
  input  logic                     miss_load_b,
  input  logic [255:0]             miss_data_a,
  input  logic [255:0]             miss_data_b,

  output logic                     opnd_valid,
  output logic [3:0]               opnd_warp,
  output logic [1:0]               opnd_type,
  output logic [4:0]               opnd_dst,
  output logic                     opnd_wr,
  output logic [255:0]             opnd_a,
  output logic [255:0]             opnd_b,

  input  logic                     wb_valid,
  input  logic [3:0]               wb_warp,
  input  logic [4:0]               wb_reg,
  input  logic [7:0]               wb_mask,
  input  logic [255:0]             wb_data,
  output logic [3:0]               wb_check_warp,
  output logic [4:0]               wb_check_reg,
  input  logic                     wb_expected,
  input  logic                     wb_is_load,
  output logic                     wb_drop,
  output logic                     wb_enable,
  output logic                     cache_done_valid,
  output logic [3:0]               cache_done_warp,
  output logic [4:0]               cache_done_reg,
  output logic                     write_port_busy,
  output logic                     queue_push,
  output logic [3:0]               queue_push_warp,
  output logic [4:0]               queue_push_reg,
  output logic [7:0]               queue_push_mask,
  output logic                     queue_push_load,
  output logic [255:0]             queue_push_data,

  input  logic                     swap_start,
  input  logic [SLOT_BITS-1:0]     start_slot,
  input  logic                     start_old_valid,
  input  logic [3:0]               start_old_warp,
  input  logic                     drain_valid,
  input  logic [ENTRY_BITS-1:0]    drain_entry,
  output logic [255:0]             drain_data,
  input  logic                     fill_valid,
  input  logic [ENTRY_BITS-1:0]    fill_entry,
  input  logic [3:0]               fill_warp,
  input  logic [4:0]               fill_reg,
  input  logic [255:0]             fill_data,

  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_dirty,
  output logic [ENTRIES-1:0]       entry_pending,
  output logic [ENTRIES-1:0]       entry_pinned,
  output logic [ENTRIES-1:0][3:0]  entry_warp,
  output logic [ENTRIES-1:0][4:0]  entry_reg,
  output logic                     write_risk,
  output logic                     clock_enable
);

  // entries
  logic [ENTRIES-1:0]         valid_q;
  logic [ENTRIES-1:0]         dirty_q;
  logic [ENTRIES-1:0]         pending_q;
  logic [ENTRIES-1:0]         pinned_q;
  logic [ENTRIES-1:0][3:0]    tag_warp_q;
  logic [ENTRIES-1:0][4:0]    tag_reg_q;
  logic [ENTRIES-1:0][255:0]  data_q;

  // operand registers
  logic                       opnd_valid_q;
  logic [3:0]                 opnd_warp_q;
  logic [1:0]                 opnd_type_q;
  logic [4:0]                 opnd_dst_q;
  logic                       opnd_wr_q;
  logic [255:0]               opnd_a_q;
  logic [255:0]               opnd_b_q;

  // writeback capture and compare stages
  logic                       wb_valid_q;
  logic [3:0]                 wb_warp_q;
  logic [4:0]                 wb_reg_q;
  logic [7:0]                 wb_mask_q;
  logic [255:0]               wb_data_q;
  logic                       wb_write_q;
  logic                       wb_push_q;
  logic [ENTRIES-1:0]         wb_entry_q;
  logic [3:0]                 wb2_warp_q;
  logic [4:0]                 wb2_reg_q;
  logic [7:0]                 wb2_mask_q;
  logic                       wb2_load_q;
  logic [255:0]               wb2_data_q;

  logic [ENTRIES-1:0]         match_a;
  logic [ENTRIES-1:0]         match_b;
  logic [ENTRIES-1:0]         match_dst;
  logic [ENTRIES-1:0]         match_wb;
  logic [ENTRIES-1:0]         select_b;
  logic [ENTRIES-1:0]         drain_select;
  logic [ENTRIES-1:0]         fill_select;
  logic [ENTRIES-1:0]         write_entry;
  logic [255:0]               port_a;
  logic [255:0]               port_b;
  logic                       load_a;
  logic                       load_b;
  logic                       wb_accept;
  logic                       set_pending;
  logic [255:0]               write_data;
  logic [7:0]                 lane_enable;

  // tag compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic warp_hit;
      warp_hit = valid_q[e] && (tag_warp_q[e] == request_warp);
      match_a[e] = warp_hit && (tag_reg_q[e] == request_src_a);
      match_b[e] = warp_hit && (tag_reg_q[e] == request_src_b);
      match_dst[e] = warp_hit && (tag_reg_q[e] == request_dst);
      match_wb[e] = valid_q[e] && (tag_warp_q[e] == wb_warp_q) && (tag_reg_q[e] == wb_reg_q);
      drain_select[e] = drain_valid && (drain_entry == ENTRY_BITS'(e));
      fill_select[e] = fill_valid && (fill_entry == ENTRY_BITS'(e));
    end
  end

  // Read port B serves the drains too. S keeps a new request out of R in a drain cycle, but a
  // request waiting for a miss still holds its tags, so a drain masks its match.
  assign select_b = (drain_valid ? {ENTRIES{1'b0}} : match_b) | drain_select;

  // read ports
  always_comb begin
    port_a = 256'd0;
    port_b = 256'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      port_a = port_a | ({256{match_a[e]}} & data_q[e]);
      port_b = port_b | ({256{select_b[e]}} & data_q[e]);
    end
  end

  assign drain_data = port_b;

  // operand registers
  assign load_a = (request_first && request_rd_a && request_hit_a) || miss_load_a;
  assign load_b = (request_first && request_rd_b && request_hit_b) || miss_load_b;

  always_ff @(posedge cache_clk) begin
    if (load_a)
      opnd_a_q <= miss_load_a ? miss_data_a : port_a;
  end

  always_ff @(posedge cache_clk) begin
    if (load_b)
      opnd_b_q <= miss_load_b ? miss_data_b : port_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      opnd_valid_q <= 1'b0;
    else
      opnd_valid_q <= read_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_warp_q <= 4'd0;
      opnd_type_q <= 2'd0;
      opnd_dst_q <= 5'd0;
      opnd_wr_q <= 1'b0;
    end else if (read_done) begin
      opnd_warp_q <= request_warp;
      opnd_type_q <= request_type;
      opnd_dst_q <= request_dst;
      opnd_wr_q <= request_wr;
    end
  end

  assign opnd_valid = opnd_valid_q;
  assign opnd_warp = opnd_warp_q;
  assign opnd_type = opnd_type_q;
  assign opnd_dst = opnd_dst_q;
  assign opnd_wr = opnd_wr_q;
  assign opnd_a = opnd_a_q;
  assign opnd_b = opnd_b_q;

  // writeback capture
  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_valid_q <= 1'b0;
    else
      wb_valid_q <= wb_valid;
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      wb_warp_q <= wb_warp;
      wb_reg_q <= wb_reg;
      wb_mask_q <= wb_mask;
      wb_data_q <= wb_data;
    end
  end

  // writeback compare
  assign wb_check_warp = wb_warp_q;
  assign wb_check_reg = wb_reg_q;
  assign wb_accept = wb_valid_q && wb_expected;
  assign wb_drop = wb_valid_q && !wb_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write_q <= 1'b0;
      wb_push_q <= 1'b0;
    end else begin
      wb_write_q <= wb_accept && (|match_wb);
      wb_push_q <= wb_accept && !(|match_wb);
    end
  end

  // The second stage loads only on an accept, which needs the registered valid, so its branch
  // gate opens on that flop alone.
  assign wb_enable = wb_valid_q;

  always_ff @(posedge wb_clk) begin
    if (wb_accept) begin
      wb_entry_q <= match_wb;
      wb2_warp_q <= wb_warp_q;
      wb2_reg_q <= wb_reg_q;
      wb2_mask_q <= wb_mask_q;
      wb2_load_q <= wb_is_load;
      wb2_data_q <= wb_data_q;
    end
  end

  // writeback into the cache or around it
  assign cache_done_valid = wb_write_q;
  assign cache_done_warp = wb2_warp_q;
  assign cache_done_reg = wb2_reg_q;
  assign write_port_busy = wb_write_q;
  assign queue_push = wb_push_q;
  assign queue_push_warp = wb2_warp_q;
  assign queue_push_reg = wb2_reg_q;
  assign queue_push_mask = wb2_mask_q;
  assign queue_push_load = wb2_load_q;
  assign queue_push_data = wb2_data_q;

  // write port: writebacks first, then fills
  assign write_entry = wb_write_q ? wb_entry_q : fill_select;
  assign write_data = wb_write_q ? wb2_data_q : fill_data;
  assign lane_enable = wb_write_q ? wb2_mask_q : 8'hFF;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge cache_clk) begin
        if (write_entry[e] && lane_enable[lane])
          data_q[e][32 * lane +: 32] <= write_data[32 * lane +: 32];
      end
    end

    always_ff @(posedge cache_clk) begin
      if (fill_select[e]) begin
        tag_warp_q[e] <= fill_warp;
        tag_reg_q[e] <= fill_reg;
      end
    end
  end

  // entry state
  assign set_pending = request_first && request_wr && request_hit_dst;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    logic demoted;
    logic valid_next;
    logic dirty_next;
    logic pending_next;
    logic pinned_next;

    assign demoted = swap_start && start_old_valid && (start_slot == SLOT_BITS'(e / 4)) && valid_q[e] && !pinned_q[e] && (tag_warp_q[e] == start_old_warp);

    always_comb begin
      valid_next = valid_q[e];
      dirty_next = dirty_q[e];
      pending_next = pending_q[e];
      pinned_next = pinned_q[e];
      if (demoted && pending_q[e])
        pinned_next = 1'b1;
      if (demoted && !pending_q[e] && !dirty_q[e])
        valid_next = 1'b0;
      if (set_pending && match_dst[e])
        pending_next = 1'b1;
      if (wb_write_q && wb_entry_q[e]) begin
        dirty_next = 1'b1;
        pending_next = 1'b0;
      end
      if (drain_select[e]) begin
        valid_next = 1'b0;
        dirty_next = 1'b0;
        pinned_next = 1'b0;
      end
      if (fill_select[e]) begin
        valid_next = 1'b1;
        dirty_next = 1'b0;
        pending_next = 1'b0;
        pinned_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        dirty_q[e] <= 1'b0;
        pending_q[e] <= 1'b0;
        pinned_q[e] <= 1'b0;
      end else begin
        valid_q[e] <= valid_next;
        dirty_q[e] <= dirty_next;
        pending_q[e] <= pending_next;
        pinned_q[e] <= pinned_next;
      end
    end
  end

  assign entry_valid = valid_q;
  assign entry_dirty = dirty_q;
  assign entry_pending = pending_q;
  assign entry_pinned = pinned_q;
  assign entry_warp = tag_warp_q;
  assign entry_reg = tag_reg_q;

  // A cached result in flight may take the write port within two cycles.
  assign write_risk = (|pending_q) || set_pending;

  // branch gate: the strip is clocked only in cycles that write an entry or an operand
  assign clock_enable = wb_write_q || fill_valid || load_a || load_b;

  // invariants, once the synchronized reset has acted
  // $countones in place of $onehot0, which the formal check's front end does not read; both leave
  // unknown bits out
  assert property (@(posedge clk) disable iff (!rst_n) ($countones(match_a) <= 1) && ($countones(match_b) <= 1)
                   && ($countones(match_dst) <= 1) && ($countones(match_wb) <= 1))
    else $error("a tag matches more than one entry");
  assert property (@(posedge clk) disable iff (!rst_n) !(request_first && request_rd_a) || ((|match_a) == request_hit_a))
    else $error("predicted hit of source A differs from the tag match");
  assert property (@(posedge clk) disable iff (!rst_n) !(request_first && request_rd_b) || ((|match_b) == request_hit_b))
    else $error("predicted hit of source B differs from the tag match");
  assert property (@(posedge clk) disable iff (!rst_n) !(request_first && request_wr) || ((|match_dst) == request_hit_dst))
    else $error("predicted hit of the destination differs from the tag match");
  assert property (@(posedge clk) disable iff (!rst_n) !(load_a || load_b || (|write_entry)) || clock_enable)
    else $error("cache register loads while the branch gate is closed");
  gate_writeback: assert property (@(posedge clk) disable iff (!rst_n) !wb_accept || wb_enable)
    else $error("writeback second stage loads while its branch gate is closed");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid && wb_write_q))
    else $error("fill and writeback on the write port in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(|(fill_select & valid_q & ~drain_select)))
    else $error("fill lands in an entry whose drain is not yet read");
  assert property (@(posedge clk) disable iff (!rst_n) !(request_first && request_rd_b && request_hit_b && (|drain_select)))
    else $error("drain and read request on port B in one cycle");

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag_check
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) !(valid_q[e] && valid_q[f] && (tag_warp_q[e] == tag_warp_q[f]) && (tag_reg_q[e] == tag_reg_q[f])))
        else $error("a register is tagged in two entries");
    end
  end

endmodule

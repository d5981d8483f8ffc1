// Write-around queue for writebacks to registers that are not cached. The oldest entry whose
// bank is free is written each cycle. A macro with only one lane enabled is read first and
// merged with the entry two cycles later, so such an entry holds its bank for three cycles.
// An entry retires, and its credit returns, at the edge where the SRAM takes the write.
module rfc_wbq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [3:0]   push_warp,
  input  logic [4:0]   push_reg,
  input  logic [7:0]   push_mask,
  input  logic         push_load,
  input  logic [255:0] push_data,

  input  logic [3:0]   bank_free,
  input  logic         hold_rmw,
  output logic         command_valid,
  output logic [1:0]   command_bank,
  output logic         command_write,
  output logic [3:0]   command_macros,
  output logic [6:0]   command_row,
  output logic         command_merge,
  output logic [7:0]   command_mask,
  output logic [255:0] command_data,
  output logic [3:0]   rmw_read,
  output logic [3:0]   rmw_busy,

  output logic         done_valid,
  output logic [3:0]   done_warp,
  output logic [4:0]   done_reg,
  output logic         done_load,
  output logic [3:0]   bank_wake,
  output logic         clock_enable
);

  localparam int DEPTH = 6;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] READING = 3'd2;
  localparam logic [2:0] MERGING = 3'd3;
  localparam logic [2:0] RETIRING = 3'd4;

  function automatic int pair_index(input int i, input int j);
    return i * DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic [3:0] full_macros(input logic [7:0] mask);
    logic [3:0] result;
    for (int m = 0; m < 4; m++)
      result[m] = mask[2 * m] && mask[2 * m + 1];
    return result;
  endfunction

  function automatic logic [3:0] any_macros(input logic [7:0] mask);
    logic [3:0] result;
    for (int m = 0; m < 4; m++)
      result[m] = mask[2 * m] || mask[2 * m + 1];
    return result;
  endfunction

  logic [DEPTH-1:0][2:0]    state_q;
  logic [DEPTH-1:0][3:0]    warp_q;
  logic [DEPTH-1:0][4:0]    reg_q;
  logic [DEPTH-1:0][7:0]    mask_q;
  logic [DEPTH-1:0]         load_q;
  logic [DEPTH-1:0][255:0]  data_q;
  logic [PAIRS-1:0]         older_q;

  logic [DEPTH-1:0][1:0]    bank;
  logic [DEPTH-1:0][1:0]    bank_q;
  logic [DEPTH-1:0]         rmw_q;
  logic                     push_rmw;
  logic                     grant_held;
  logic [DEPTH-1:0]         waiting;
  logic [DEPTH-1:0]         eligible;
  logic [DEPTH-1:0]         grant;
  logic [DEPTH-1:0]         merging;
  logic [DEPTH-1:0]         retiring;
  logic [DEPTH-1:0]         allocate;
  logic [DEPTH-1:0]         select;
  logic                     merge_active;
  logic                     grant_any;
  logic [1:0]               push_bank;
  logic [3:0]               select_half;
  logic [3:0]               select_any;
  logic [DEPTH-1:0]         rmw_entry;
  logic [DEPTH-1:0]         finishing;
  logic [3:0]               finish_warp;
  logic [4:0]               finish_reg;
  logic                     finish_load;
  logic                     done_valid_q;
  logic [3:0]               done_warp_q;
  logic [4:0]               done_reg_q;
  logic                     done_load_q;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      waiting[e] = state_q[e] == WAITING;
      merging[e] = state_q[e] == MERGING;
      retiring[e] = state_q[e] == RETIRING;
    end
  end

  assign merge_active = |merging;

  // oldest waiting entry whose bank is free; none while a merge takes the data path
  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      eligible[e] = waiting[e] && bank_free[bank[e]] && !merge_active;
    for (int e = 0; e < DEPTH; e++) begin
      grant[e] = eligible[e];
      for (int v = 0; v < DEPTH; v++) begin
        if (v < e) begin
          if (eligible[v] && older_q[pair_index(v, e)])
            grant[e] = 1'b0;
        end else if (v > e) begin
          if (eligible[v] && !older_q[pair_index(e, v)])
            grant[e] = 1'b0;
        end
      end
    end
  end

  // A read-modify-write that would start in a cycle that may start the swap engine waits, so
  // that the engine's first step never meets a bank in the middle of one.
  assign grant_held = hold_rmw && (|(grant & rmw_entry));
  assign grant_any = (|grant) && !grant_held;

  // allocation into the lowest free entry
  always_comb begin
    allocate = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (push && (state_q[e] == FREE)) begin
        allocate = '0;
        allocate[e] = 1'b1;
      end
    end
  end

  assign push_bank = push_reg[1:0] + push_warp[1:0];
  assign push_rmw = (any_macros(push_mask) & ~full_macros(push_mask)) != 4'd0;
  assign bank = bank_q;
  assign rmw_entry = rmw_q;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n)
        state_q[e] <= FREE;
      else if (allocate[e])
        state_q[e] <= WAITING;
      else if (grant[e] && grant_any)
        state_q[e] <= rmw_entry[e] ? READING : RETIRING;
      else if (state_q[e] == READING)
        state_q[e] <= MERGING;
      else if (state_q[e] == MERGING)
        state_q[e] <= RETIRING;
      else if (state_q[e] == RETIRING)
        state_q[e] <= FREE;
    end

    always_ff @(posedge clk) begin
      if (allocate[e]) begin
        warp_q[e] <= push_warp;
        reg_q[e] <= push_reg;
        bank_q[e] <= push_bank;
        mask_q[e] <= push_mask;
        rmw_q[e] <= push_rmw;
        load_q[e] <= push_load;
        data_q[e] <= push_data;
      end
    end
  end

  // age order: a new entry is the youngest
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (allocate[i])
          older_q[pair_index(i, j)] <= 1'b0;
        else if (allocate[j])
          older_q[pair_index(i, j)] <= 1'b1;
      end
    end
  end

  // bank command
  assign select = merge_active ? merging : (grant_any ? grant : '0);

  always_comb begin
    command_bank = 2'd0;
    command_row = 7'd0;
    command_mask = 8'd0;
    command_data = 256'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (select[e]) begin
        command_bank = command_bank | bank[e];
        command_row = command_row | {warp_q[e], reg_q[e][4:2]};
        command_mask = command_mask | mask_q[e];
        command_data = command_data | data_q[e];
      end
    end
  end

  assign select_half = any_macros(command_mask) & ~full_macros(command_mask);
  assign select_any = any_macros(command_mask);
  assign command_valid = merge_active || grant_any;
  assign command_merge = merge_active;
  assign command_write = merge_active || (select_half == 4'd0);
  assign command_macros = command_write ? select_any : select_half;

  always_comb begin
    rmw_read = 4'd0;
    rmw_busy = 4'd0;
    bank_wake = 4'd0;
    if (push)
      bank_wake[push_bank] = 1'b1;
    for (int e = 0; e < DEPTH; e++) begin
      if (state_q[e] == READING)
        rmw_read[bank[e]] = 1'b1;
      if ((state_q[e] == READING) || (state_q[e] == MERGING))
        rmw_busy[bank[e]] = 1'b1;
      if (state_q[e] != FREE)
        bank_wake[bank[e]] = 1'b1;
    end
  end

  // retirement, registered as the write goes to its bank so that the scoreboard clear and the
  // credit come straight from flops at the SRAM edge
  always_comb begin
    finishing = merging | (grant_any ? (grant & ~rmw_entry) : '0);
    finish_warp = 4'd0;
    finish_reg = 5'd0;
    finish_load = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (finishing[e]) begin
        finish_warp = finish_warp | warp_q[e];
        finish_reg = finish_reg | reg_q[e];
        finish_load = finish_load | load_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid_q <= 1'b0;
    else
      done_valid_q <= |finishing;
  end

  always_ff @(posedge clk) begin
    if (|finishing) begin
      done_warp_q <= finish_warp;
      done_reg_q <= finish_reg;
      done_load_q <= finish_load;
    end
  end

  assign done_valid = done_valid_q;
  assign done_warp = done_warp_q;
  assign done_reg = done_reg_q;
  assign done_load = done_load_q;

  // Enable of the queue's root gate. Every register here changes only in reset, on a push or
  // while an entry is in use, so the gate opens exactly then.
  assign clock_enable = !rst_n || push || (state_q != {DEPTH{FREE}});

  // invariants, once the synchronized reset has acted
  assert property (@(posedge clk) disable iff (!rst_n) !push || (|allocate))
    else $error("write-around queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(retiring))
    else $error("two queue entries retire in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) done_valid_q == (|retiring))
    else $error("queue retirement out of step with its entries");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(merging))
    else $error("two queue entries merge in one cycle");

endmodule

// Top level of Breithorn-RFC, one 8-lane register-file slice of a shader sub-core
module breithorn_rfc #(
  parameter int ACTIVE_WARPS = 4,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   issue_valid,
  output logic [15:0]            issue_ready,
  input  logic [3:0]             issue_warp,
  input  logic [1:0]             issue_type,
  input  logic [4:0]             issue_src_a,
  input  logic [4:0]             issue_src_b,
  input  logic [4:0]             issue_dst,
  input  logic                   issue_rd_a,
  input  logic                   issue_rd_b,
  input  logic                   issue_wr,

  input  logic                   ld_stall_valid,
  input  logic [3:0]             ld_stall_warp,
  input  logic                   ld_wake_valid,
  input  logic [3:0]             ld_wake_warp,
  input  logic                   ld_drained,

  output logic                   opnd_valid,
  output logic [3:0]             opnd_warp,
  output logic [1:0]             opnd_type,
  output logic [4:0]             opnd_dst,
  output logic                   opnd_wr,
  output logic [255:0]           opnd_a,
  output logic [255:0]           opnd_b,

  input  logic                   wb_valid,
  input  logic [3:0]             wb_warp,
  input  logic [4:0]             wb_reg,
  input  logic [7:0]             wb_mask,
  input  logic [255:0]           wb_data,

  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [7:0]             csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRIES = 4 * ACTIVE_WARPS;
  localparam int SLOT_BITS = $clog2(ACTIVE_WARPS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  rfc_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  rfc_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // interconnect
  logic                          load_event;
  logic                          wb_open;
  logic                          request_valid;
  logic                          request_first;
  logic [3:0]                    request_warp;
  logic [1:0]                    request_type;
  logic [4:0]                    request_src_a;
  logic [4:0]                    request_src_b;
  logic [4:0]                    request_dst;
  logic                          request_rd_a;
  logic                          request_rd_b;
  logic                          request_wr;
  logic                          request_hit_a;
  logic                          request_hit_b;
  logic                          request_hit_dst;
  logic                          read_done;
  logic [3:0]                    miss_wake;
  logic                          miss_load_a;
  logic                          miss_load_b;
  logic [255:0]                  miss_data_a;
  logic [255:0]                  miss_data_b;
  logic [3:0]                    miss_wait_wake;

  logic [3:0]                    wb_check_warp;
  logic [4:0]                    wb_check_reg;
  logic                          wb_expected;
  logic                          wb_is_load;
  logic                          wb_drop;
  logic                          cache_done_valid;
  logic [3:0]                    cache_done_warp;
  logic [4:0]                    cache_done_reg;
  logic                          write_port_busy;
  logic                          write_risk;
  logic                          queue_push;
  logic [3:0]                    queue_push_warp;
  logic [4:0]                    queue_push_reg;
  logic [7:0]                    queue_push_mask;
  logic                          queue_push_load;
  logic [255:0]                  queue_push_data;
  logic                          queue_done_valid;
  logic [3:0]                    queue_done_warp;
  logic [4:0]                    queue_done_reg;
  logic                          queue_done_load;

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            entry_dirty;
  logic [ENTRIES-1:0]            entry_pending;
  logic [ENTRIES-1:0]            entry_pinned;
  logic [ENTRIES-1:0][3:0]       entry_warp;
  logic [ENTRIES-1:0][4:0]       entry_reg;

  logic                          swap_start;
  logic                          late_start;
  logic [SLOT_BITS-1:0]          start_slot;
  logic                          start_old_valid;
  logic [3:0]                    start_old_warp;
  logic [3:0]                    start_new_warp;
  logic [3:0]                    start_drain;
  logic [3:0]                    start_fill;
  logic [3:0][4:0]               start_fill_reg;
  logic                          swap_wake;
  logic                          swap_idle;
  logic                          drain_next;
  logic                          step_valid;
  logic                          step_drain;
  logic [ENTRY_BITS-1:0]         step_entry;
  logic [1:0]                    step_bank;
  logic [6:0]                    step_row;
  logic [255:0]                  drain_data;
  logic                          fill_valid;
  logic [ENTRY_BITS-1:0]         fill_entry;
  logic [3:0]                    fill_warp;
  logic [4:0]                    fill_reg;
  logic                          fill_from_read;
  logic [1:0]                    fill_bank;
  logic [3:0]                    fill_capture;
  logic                          fill_waiting;
  logic                          fills_done;
  logic [255:0]                  fill_data;
  logic [3:0]                    swap_hold;
  logic [3:0]                    swap_reserved;
  logic [3:0]                    swap_bank_wake;

  logic [3:0]                    queue_free;
  logic                          queue_valid;
  logic [1:0]                    queue_bank;
  logic                          queue_write;
  logic [3:0]                    queue_macros;
  logic [6:0]                    queue_row;
  logic                          queue_merge;
  logic [7:0]                    queue_mask;
  logic [255:0]                  queue_data;
  logic                          swap_may_start;
  logic [3:0]                    rmw_read;
  logic [3:0]                    rmw_busy;
  logic [3:0]                    queue_bank_wake;

  logic [3:0]                    bank_access;
  logic [3:0]                    bank_write;
  logic [3:0][3:0]               bank_macros;
  logic [3:0][6:0]               bank_row;
  logic [3:0][255:0]             bank_write_data;
  logic [3:0]                    bank_load_read;
  logic [3:0][255:0]             bank_sram_data;
  logic [3:0][255:0]             bank_read_data;
  logic [3:0]                    bank_busy;

  logic [3:0]                    idle_threshold;
  logic [3:0]                    wset_warp;
  logic [31:0]                   wset_mask;
  logic [15:0]                   active_warps;
  logic [4:0]                    pending_count;
  logic                          wake_error;
  logic                          stall_error;

  logic [3:0]                    bank_wake;
  logic [3:0]                    bank_enable;
  logic [3:0]                    bank_open;
  logic [3:0]                    bank_clk;
  logic                          swap_enable;
  logic                          swap_open;
  logic                          swap_clk;
  logic                          cache_enable;
  logic                          cache_clk;
  logic                          queue_enable;
  logic                          queue_clk;
  logic                          sched_enable;
  logic                          sched_clk;
  logic                          wb_enable;
  logic                          wb_clk;
  logic                          wset_enable;
  logic                          wset_clk;

  // scheduler, its slot, scoreboard and decision state on a branch gate
  rfc_clock_gate u_gate_sched (
    .clk         (core_clk),
    .enable      (sched_enable),
    .test_enable (test_mode),
    .gated_clk   (sched_clk)
  );

  rfc_sched #(
    .ACTIVE_WARPS (ACTIVE_WARPS)
  ) u_sched (
    .clk               (core_clk),
    .branch_clk        (sched_clk),
    .rst_n             (core_rst_sync_n),
    .branch_enable     (sched_enable),
    .issue_valid       (issue_valid),
    .issue_warp        (issue_warp),
    .issue_type        (issue_type),
    .issue_src_a       (issue_src_a),
    .issue_src_b       (issue_src_b),
    .issue_dst         (issue_dst),
    .issue_rd_a        (issue_rd_a),
    .issue_rd_b        (issue_rd_b),
    .issue_wr          (issue_wr),
    .issue_ready       (issue_ready),
    .ld_stall_valid    (ld_stall_valid),
    .ld_stall_warp     (ld_stall_warp),
    .ld_wake_valid     (ld_wake_valid),
    .ld_wake_warp      (ld_wake_warp),
    .ld_drained        (ld_drained),
    .load_event        (load_event),
    .wb_open           (wb_open),
    .request_valid     (request_valid),
    .request_first     (request_first),
    .request_warp      (request_warp),
    .request_type      (request_type),
    .request_src_a     (request_src_a),
    .request_src_b     (request_src_b),
    .request_dst       (request_dst),
    .request_rd_a      (request_rd_a),
    .request_rd_b      (request_rd_b),
    .request_wr        (request_wr),
    .request_hit_a     (request_hit_a),
    .request_hit_b     (request_hit_b),
    .request_hit_dst   (request_hit_dst),
    .read_done         (read_done),
    .miss_wake         (miss_wake),
    .wb_check_warp     (wb_check_warp),
    .wb_check_reg      (wb_check_reg),
    .wb_expected       (wb_expected),
    .wb_is_load        (wb_is_load),
    .cache_done_valid  (cache_done_valid),
    .cache_done_warp   (cache_done_warp),
    .cache_done_reg    (cache_done_reg),
    .queue_done_valid  (queue_done_valid),
    .queue_done_warp   (queue_done_warp),
    .queue_done_reg    (queue_done_reg),
    .queue_done_load   (queue_done_load),
    .entry_valid       (entry_valid),
    .entry_dirty       (entry_dirty),
    .entry_pending     (entry_pending),
    .entry_pinned      (entry_pinned),
    .entry_warp        (entry_warp),
    .swap_idle         (swap_idle),
    .swap_open         (swap_open),
    .drain_next        (drain_next),
    .fill_waiting      (fill_waiting),
    .fill_land         (fill_valid),
    .fill_land_entry   (fill_entry),
    .fill_land_reg     (fill_reg),
    .fills_done        (fills_done),
    .swap_start        (swap_start),
    .late_start        (late_start),
    .start_slot        (start_slot),
    .start_old_valid   (start_old_valid),
    .start_old_warp    (start_old_warp),
    .start_new_warp    (start_new_warp),
    .start_drain       (start_drain),
    .start_fill        (start_fill),
    .start_fill_reg    (start_fill_reg),
    .swap_wake         (swap_wake),
    .swap_may_start    (swap_may_start),
    .wset_warp         (wset_warp),
    .wset_mask         (wset_mask),
    .active_warps      (active_warps),
    .pending_count     (pending_count),
    .wake_error        (wake_error),
    .stall_error       (stall_error)
  );

  // register cache on its branch gate, and the writeback's second stage on another
  rfc_clock_gate u_gate_wb (
    .clk         (core_clk),
    .enable      (wb_enable),
    .test_enable (test_mode),
    .gated_clk   (wb_clk)
  );

  rfc_clock_gate u_gate_cache (
    .clk         (core_clk),
    .enable      (cache_enable),
    .test_enable (test_mode),
    .gated_clk   (cache_clk)
  );

  rfc_cache #(
    .ACTIVE_WARPS (ACTIVE_WARPS)
  ) u_cache (
    .clk               (core_clk),
    .cache_clk         (cache_clk),
    .wb_clk            (wb_clk),
    .rst_n             (core_rst_sync_n),
    .request_first     (request_first),
    .request_warp      (request_warp),
    .request_type      (request_type),
    .request_src_a     (request_src_a),
    .request_src_b     (request_src_b),
    .request_dst       (request_dst),
    .request_rd_a      (request_rd_a),
    .request_rd_b      (request_rd_b),
    .request_wr        (request_wr),
    .request_hit_a     (request_hit_a),
    .request_hit_b     (request_hit_b),
    .request_hit_dst   (request_hit_dst),
    .read_done         (read_done),
    .miss_load_a       (miss_load_a),
    .miss_load_b       (miss_load_b),
    .miss_data_a       (miss_data_a),
    .miss_data_b       (miss_data_b),
    .opnd_valid        (opnd_valid),
    .opnd_warp         (opnd_warp),
    .opnd_type         (opnd_type),
    .opnd_dst          (opnd_dst),
    .opnd_wr           (opnd_wr),
    .opnd_a            (opnd_a),
    .opnd_b            (opnd_b),
    .wb_valid          (wb_valid && wb_open),
    .wb_warp           (wb_warp),
    .wb_reg            (wb_reg),
    .wb_mask           (wb_mask),
    .wb_data           (wb_data),
    .wb_check_warp     (wb_check_warp),
    .wb_check_reg      (wb_check_reg),
    .wb_expected       (wb_expected),
    .wb_is_load        (wb_is_load),
    .wb_drop           (wb_drop),
    .wb_enable         (wb_enable),
    .cache_done_valid  (cache_done_valid),
    .cache_done_warp   (cache_done_warp),
    .cache_done_reg    (cache_done_reg),
    .write_port_busy   (write_port_busy),
    .queue_push        (queue_push),
    .queue_push_warp   (queue_push_warp),
    .queue_push_reg    (queue_push_reg),
    .queue_push_mask   (queue_push_mask),
    .queue_push_load   (queue_push_load),
    .queue_push_data   (queue_push_data),
    .swap_start        (swap_start),
    .start_slot        (start_slot),
    .start_old_valid   (start_old_valid),
    .start_old_warp    (start_old_warp),
    .drain_valid       (step_valid && step_drain),
    .drain_entry       (step_entry),
    .drain_data        (drain_data),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_warp         (fill_warp),
    .fill_reg          (fill_reg),
    .fill_data         (fill_data),
    .entry_valid       (entry_valid),
    .entry_dirty       (entry_dirty),
    .entry_pending     (entry_pending),
    .entry_pinned      (entry_pinned),
    .entry_warp        (entry_warp),
    .entry_reg         (entry_reg),
    .write_risk        (write_risk),
    .clock_enable      (cache_enable)
  );

  // swap engine, on its own root gate
  rfc_idle u_idle_swap (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .threshold (idle_threshold),
    .wake      (swap_wake || swap_start || late_start),
    .busy      (!swap_idle),
    .enable    (swap_enable),
    .is_open   (swap_open)
  );

  rfc_clock_gate u_gate_swap (
    .clk         (core_clk),
    .enable      (swap_enable),
    .test_enable (test_mode),
    .gated_clk   (swap_clk)
  );

  rfc_swap #(
    .ACTIVE_WARPS (ACTIVE_WARPS)
  ) u_swap (
    .clk             (swap_clk),
    .rst_n           (core_rst_sync_n),
    .start           (swap_start || late_start),
    .start_slot      (start_slot),
    .start_new_warp  (start_new_warp),
    .start_drain     (start_drain),
    .start_fill      (start_fill),
    .start_fill_reg  (start_fill_reg),
    .entry_warp      (entry_warp),
    .entry_reg       (entry_reg),
    .rmw_read        (rmw_read),
    .write_port_busy (write_port_busy),
    .write_risk      (write_risk),
    .step_valid      (step_valid),
    .step_drain      (step_drain),
    .step_entry      (step_entry),
    .step_bank       (step_bank),
    .step_row        (step_row),
    .drain_next      (drain_next),
    .idle            (swap_idle),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_warp       (fill_warp),
    .fill_reg        (fill_reg),
    .fill_from_read  (fill_from_read),
    .fill_bank       (fill_bank),
    .fill_capture    (fill_capture),
    .fill_waiting    (fill_waiting),
    .fills_done      (fills_done),
    .bank_hold       (swap_hold),
    .bank_reserved   (swap_reserved),
    .bank_wake       (swap_bank_wake)
  );

  // crossbar
  rfc_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .request_valid   (request_valid),
    .request_first   (request_first),
    .request_warp    (request_warp),
    .request_src_a   (request_src_a),
    .request_src_b   (request_src_b),
    .request_rd_a    (request_rd_a),
    .request_rd_b    (request_rd_b),
    .request_hit_a   (request_hit_a),
    .request_hit_b   (request_hit_b),
    .read_done       (read_done),
    .miss_load_a     (miss_load_a),
    .miss_load_b     (miss_load_b),
    .miss_data_a     (miss_data_a),
    .miss_data_b     (miss_data_b),
    .miss_wait_wake  (miss_wait_wake),
    .step_valid      (step_valid),
    .step_drain      (step_drain),
    .step_bank       (step_bank),
    .step_row        (step_row),
    .drain_data      (drain_data),
    .swap_hold       (swap_hold),
    .swap_reserved   (swap_reserved),
    .fill_from_read  (fill_from_read),
    .fill_bank       (fill_bank),
    .fill_capture    (fill_capture),
    .fill_data       (fill_data),
    .queue_free      (queue_free),
    .queue_valid     (queue_valid),
    .queue_bank      (queue_bank),
    .queue_write     (queue_write),
    .queue_macros    (queue_macros),
    .queue_row       (queue_row),
    .queue_merge     (queue_merge),
    .queue_mask      (queue_mask),
    .queue_data      (queue_data),
    .rmw_busy        (rmw_busy),
    .bank_access     (bank_access),
    .bank_write      (bank_write),
    .bank_macros     (bank_macros),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .bank_load_read  (bank_load_read),
    .bank_sram_data  (bank_sram_data),
    .bank_read_data  (bank_read_data),
    .bank_busy       (bank_busy)
  );

  // write-around queue, on its own root gate
  rfc_clock_gate u_gate_queue (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  rfc_wbq u_wbq (
    .clk            (queue_clk),
    .rst_n          (core_rst_sync_n),
    .push           (queue_push),
    .push_warp      (queue_push_warp),
    .push_reg       (queue_push_reg),
    .push_mask      (queue_push_mask),
    .push_load      (queue_push_load),
    .push_data      (queue_push_data),
    .bank_free      (queue_free),
    .hold_rmw     (swap_may_start),
    .command_valid  (queue_valid),
    .command_bank   (queue_bank),
    .command_write  (queue_write),
    .command_macros (queue_macros),
    .command_row    (queue_row),
    .command_merge  (queue_merge),
    .command_mask   (queue_mask),
    .command_data   (queue_data),
    .rmw_read       (rmw_read),
    .rmw_busy       (rmw_busy),
    .done_valid     (queue_done_valid),
    .done_warp      (queue_done_warp),
    .done_reg       (queue_done_reg),
    .done_load      (queue_done_load),
    .bank_wake      (queue_bank_wake),
    .clock_enable   (queue_enable)
  );

  // banks, each on its own root gate
  assign bank_wake = {4{load_event}} | miss_wake | miss_wait_wake | swap_bank_wake | queue_bank_wake;

  rfc_idle u_idle_bank0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .threshold (idle_threshold),
    .wake      (bank_wake[0]),
    .busy      (bank_busy[0]),
    .enable    (bank_enable[0]),
    .is_open   (bank_open[0])
  );

  rfc_idle u_idle_bank1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .threshold (idle_threshold),
    .wake      (bank_wake[1]),
    .busy      (bank_busy[1]),
    .enable    (bank_enable[1]),
    .is_open   (bank_open[1])
  );

  rfc_idle u_idle_bank2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .threshold (idle_threshold),
    .wake      (bank_wake[2]),
    .busy      (bank_busy[2]),
    .enable    (bank_enable[2]),
    .is_open   (bank_open[2])
  );

  rfc_idle u_idle_bank3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .threshold (idle_threshold),
    .wake      (bank_wake[3]),
    .busy      (bank_busy[3]),
    .enable    (bank_enable[3]),
    .is_open   (bank_open[3])
  );

  rfc_clock_gate u_gate_bank0 (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[0])
  );

  rfc_clock_gate u_gate_bank1 (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[1])
  );

  rfc_clock_gate u_gate_bank2 (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[2])
  );

  rfc_clock_gate u_gate_bank3 (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (bank_clk[3])
  );

  rfc_bank u_bank0 (
    .clk          (bank_clk[0]),
    .rst_n        (core_rst_sync_n),
    .access       (bank_access[0]),
    .write        (bank_write[0]),
    .macro_enable (bank_macros[0]),
    .row          (bank_row[0]),
    .write_data   (bank_write_data[0]),
    .load_read    (bank_load_read[0]),
    .sram_data    (bank_sram_data[0]),
    .read_data    (bank_read_data[0])
  );

  rfc_bank u_bank1 (
    .clk          (bank_clk[1]),
    .rst_n        (core_rst_sync_n),
    .access       (bank_access[1]),
    .write        (bank_write[1]),
    .macro_enable (bank_macros[1]),
    .row          (bank_row[1]),
    .write_data   (bank_write_data[1]),
    .load_read    (bank_load_read[1]),
    .sram_data    (bank_sram_data[1]),
    .read_data    (bank_read_data[1])
  );

  rfc_bank u_bank2 (
    .clk          (bank_clk[2]),
    .rst_n        (core_rst_sync_n),
    .access       (bank_access[2]),
    .write        (bank_write[2]),
    .macro_enable (bank_macros[2]),
    .row          (bank_row[2]),
    .write_data   (bank_write_data[2]),
    .load_read    (bank_load_read[2]),
    .sram_data    (bank_sram_data[2]),
    .read_data    (bank_read_data[2])
  );

  rfc_bank u_bank3 (
    .clk          (bank_clk[3]),
    .rst_n        (core_rst_sync_n),
    .access       (bank_access[3]),
    .write        (bank_write[3]),
    .macro_enable (bank_macros[3]),
    .row          (bank_row[3]),
    .write_data   (bank_write_data[3]),
    .load_read    (bank_load_read[3]),
    .sram_data    (bank_sram_data[3]),
    .read_data    (bank_read_data[3])
  );

  // register port and register block
  // register block, its WSET masks and read word on a branch gate
  rfc_clock_gate u_gate_wset (
    .clk         (core_clk),
    .enable      (wset_enable),
    .test_enable (test_mode),
    .gated_clk   (wset_clk)
  );

  rfc_csr u_csr (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .core_clk       (core_clk),
    .wset_clk       (wset_clk),
    .core_rst_n     (core_rst_sync_n),
    .wset_enable    (wset_enable),
    .status_word    ({wb_enable, sched_enable, cache_enable, queue_enable, swap_open, bank_open, pending_count,
                      active_warps}),
    .error_set      ({stall_error, wb_drop, wake_error}),
    .wset_warp      (wset_warp),
    .wset_mask      (wset_mask),
    .idle_threshold (idle_threshold)
  );

  // invariants in operation, once the synchronized core reset has acted
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || test_mode) (bank_access & ~bank_open) == 4'd0)
    else $error("bank access while its clock is gated");
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || test_mode) !(swap_start || late_start) || swap_open)
    else $error("swap started while the engine clock is gated");

endmodule

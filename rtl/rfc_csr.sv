// Register port and register block. The cfg_clk side takes a request from the port, holds its
// fields and raises a request level, which crosses to core_clk. The core side performs the access
// once, holds the read word and raises an acknowledge level, which crosses back and raises csr_ack.
// Both levels return low before csr_ack falls, so every access is a full four-phase handshake.
module rfc_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        core_clk,
  input  logic        wset_clk,
  input  logic        core_rst_n,
  output logic        wset_enable,
  input  logic [29:0] status_word,
  input  logic [2:0]  error_set,
  input  logic [3:0]  wset_warp,
  output logic [31:0] wset_mask,
  output logic [3:0]  idle_threshold
);

  localparam logic [7:0] IDLE_CFG_ADDRESS = 8'h10;
  localparam logic [7:0] STATUS_ADDRESS = 8'h11;
  localparam logic [7:0] ERROR_ADDRESS = 8'h12;
  localparam logic [3:0] IDLE_MIN = 4'd5;
  localparam logic [3:0] IDLE_MAX = 4'd10;

  logic        cfg_running_q;
  logic        cfg_req_q;
  logic        req_we_q;
  logic [7:0]  req_address_q;
  logic [31:0] req_wdata_q;
  logic        ack_synced;
  logic        csr_ack_q;
  logic [31:0] csr_rdata_q;
  logic        accept_request;
  logic        raise_ack;
  logic        drop_request;
  logic        drop_ack;

  logic        core_running_q;
  logic        req_synced;
  logic        core_ack_q;
  logic [31:0] read_word_q;
  logic        perform;
  logic        write_access;
  logic        wset_hit;
  logic        idle_cfg_hit;
  logic        status_hit;
  logic        error_hit;
  logic        unmapped;
  logic [31:0] read_value;
  logic        wset_write_q;
  logic [3:0]  wset_index_q;
  logic [15:0] wset_write;
  logic [31:0] wset_q [16];
  logic [15:0] wset_written_q;
  logic [3:0]  idle_cfg_q;
  logic [3:0]  idle_cfg_value;
  logic [3:0]  error_q;
  logic [3:0]  error_clear;
  logic [3:0]  error_raise;

  // cfg side: handshake steps
  // A registered copy of the reset gates the accept, so the fields and the request level load
  // together at an edge where the reset asserts.
  always_ff @(posedge cfg_clk) begin
    cfg_running_q <= cfg_rst_n;
  end

  // After a cfg reset the acknowledge of an abandoned request can still be high, so a new
  // request also waits for the synchronized acknowledge to fall.
  assign accept_request = cfg_running_q && csr_req && !cfg_req_q && !csr_ack_q && !ack_synced;
  assign raise_ack = cfg_req_q && ack_synced && !csr_ack_q;
  assign drop_request = cfg_req_q && csr_ack_q && !csr_req;
  assign drop_ack = csr_ack_q && !cfg_req_q && !ack_synced;

  // cfg side: request fields
  // No reset, because the core side may still be sampling them when a cfg reset arrives.
  always_ff @(posedge cfg_clk) begin
    if (accept_request) begin
      req_we_q <= csr_we;
      req_address_q <= csr_addr;
      req_wdata_q <= csr_wdata;
    end
  end

  // cfg side: request level, port acknowledge and read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
      csr_ack_q <= 1'b0;
      csr_rdata_q <= 32'd0;
    end else begin
      if (accept_request)
        cfg_req_q <= 1'b1;
      else if (drop_request)
        cfg_req_q <= 1'b0;

      if (raise_ack) begin
        csr_ack_q <= 1'b1;
        csr_rdata_q <= read_word_q;
      end else if (drop_ack) begin
        csr_ack_q <= 1'b0;
        csr_rdata_q <= 32'd0;
      end
    end
  end

  assign csr_ack = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

  rfc_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (core_ack_q),
    .sync_out (ack_synced)
  );

  // core side: handshake
  rfc_sync u_req_sync (
    .clk      (core_clk),
    .async_in (cfg_req_q),
    .sync_out (req_synced)
  );

  // The synchronized reset asserts asynchronously. A registered copy gates the access, so the
  // acknowledge and the read word always take the same decision at an edge.
  always_ff @(posedge core_clk) begin
    core_running_q <= core_rst_n;
  end

  assign perform = req_synced && !core_ack_q && core_running_q;

  // The acknowledge and the read word ignore the core reset, so a reset can neither cut an
  // acknowledge short nor change a word that the cfg side is sampling.
  always_ff @(posedge core_clk) begin
    core_ack_q <= perform || (core_ack_q && req_synced);
  end

  always_ff @(posedge wset_clk) begin
    if (perform)
      read_word_q <= read_value;
  end

  // core side: address decode
  assign wset_hit = req_address_q[7:4] == 4'h0;
  assign idle_cfg_hit = req_address_q == IDLE_CFG_ADDRESS;
  assign status_hit = req_address_q == STATUS_ADDRESS;
  assign error_hit = req_address_q == ERROR_ADDRESS;
  assign unmapped = !(wset_hit || idle_cfg_hit || status_hit || error_hit);
  assign write_access = perform && req_we_q;

  // core side: read word, zero after a write
  always_comb begin
    if (req_we_q || unmapped)
      read_value = 32'd0;
    else if (wset_hit)
      read_value = wset_written_q[req_address_q[3:0]] ? wset_q[req_address_q[3:0]] : 32'd0;
    else if (idle_cfg_hit)
      read_value = {28'd0, idle_cfg_q};
    else if (status_hit)
      read_value = {2'd0, status_word};
    else
      read_value = {28'd0, error_q};
  end

  // WSET
  // A mask is written one cycle after the access, from a strobe and index registered here. An
  // enable decoded straight from the held address would start on the untimed crossing, and
  // synthesis then keeps a multiplexer on all 512 bits instead of clock gates. The cfg side
  // holds the word until well after the acknowledge, so it is still stable at that edge.
  always_ff @(posedge core_clk) begin
    wset_write_q <= write_access && wset_hit;
  end

  always_ff @(posedge wset_clk) begin
    if (perform)
      wset_index_q <= req_address_q[3:0];
  end

  assign wset_write = wset_write_q ? 16'd1 << wset_index_q : 16'd0;

  // The masks themselves have no reset, so that synthesis gates them on the write alone. A flag per
  // warp records a write since the last core reset, and an unwritten mask reads as 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      wset_written_q <= 16'd0;
    else
      wset_written_q <= wset_written_q | wset_write;
  end

  for (genvar warp = 0; warp < 16; warp++) begin : g_wset
    always_ff @(posedge wset_clk) begin
      if (wset_write[warp])
        wset_q[warp] <= req_wdata_q;
    end
  end

  assign wset_mask = wset_written_q[wset_warp] ? wset_q[wset_warp] : 32'd0;

  // Branch gate of the read word, the index and the masks: an access is performed only while the
  // request level is high, and a mask is written from the strobe registered after it.
  assign wset_enable = req_synced || wset_write_q;

  gate_register_block: assert property (@(posedge core_clk) disable iff (!core_rst_n) !(perform || (|wset_write)) || wset_enable)
    else $error("register block word, index or mask loads while its branch gate is closed");

  // IDLE_CFG, clamped to 5 to 10 cycles on write
  always_comb begin
    if (req_wdata_q < {28'd0, IDLE_MIN})
      idle_cfg_value = IDLE_MIN;
    else if (req_wdata_q > {28'd0, IDLE_MAX})
      idle_cfg_value = IDLE_MAX;
    else
      idle_cfg_value = req_wdata_q[3:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      idle_cfg_q <= IDLE_MAX;
    else if (write_access && idle_cfg_hit)
      idle_cfg_q <= idle_cfg_value;
  end

  assign idle_threshold = idle_cfg_q;

  // ERROR: a set in the cycle of a clearing write wins
  assign error_clear = (write_access && error_hit) ? req_wdata_q[3:0] : 4'd0;
  assign error_raise = {perform && unmapped, error_set};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      error_q <= 4'd0;
    else
      error_q <= (error_q & ~error_clear) | error_raise;
  end

endmodule

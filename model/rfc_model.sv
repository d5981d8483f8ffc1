// Reference model of the Breithorn-RFC slice as seen at its ports
package rfc_model;
  import rfc_control::control_model;

  localparam int WARPS = 16;
  localparam int REGS = 32;
  localparam int LANES = 8;
  localparam int SLOTS = 4;
  localparam int FAR_MAX = 7;

  localparam logic [1:0] OP_INT = 2'd0;
  localparam logic [1:0] OP_FP = 2'd1;
  localparam logic [1:0] OP_MEM = 2'd2;
  localparam logic [1:0] OP_OTHER = 2'd3;

  localparam logic [7:0] ADDR_WSET = 8'h00;
  localparam logic [7:0] ADDR_IDLE_CFG = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_ERROR = 8'h12;

  localparam int ERROR_WAKE = 0;
  localparam int ERROR_WRITEBACK = 1;
  localparam int ERROR_STALL = 2;
  localparam int ERROR_ADDRESS = 3;

  localparam logic [31:0] IDLE_CFG_RESET = 32'd10;

  // hit latency from the issue port, and the first S cycle after a writeback
  localparam int HIT_LATENCY = 3;
  localparam int WRITE_TO_OPERAND = 5;

  typedef logic [255:0] word_t;

  function automatic int bank_of(int warp, int number);
    return ((number & 3) + (warp & 3)) & 3;
  endfunction

  function automatic logic [31:0] idle_clamp(logic [31:0] data);
    if (data[3:0] < 4'd5)
      return 32'd5;
    if (data[3:0] > 4'd10)
      return 32'd10;
    return {28'd0, data[3:0]};
  endfunction

  function automatic word_t lane_mask(logic [7:0] mask);
    word_t bits = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        bits[32*lane +: 32] = '1;
    return bits;
  endfunction

  function automatic string type_name(logic [1:0] kind);
    case (kind)
      OP_INT: return "INT";
      OP_FP: return "FP";
      OP_MEM: return "MEM";
      default: return "OTHER";
    endcase
  endfunction

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class rfc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int count);
      if (count <= 1)
        return 0;
      return int'(next() % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function word_t word();
      word_t value;
      for (int part = 0; part < 4; part++)
        value[64*part +: 64] = next();
      return value;
    endfunction
  endclass

  // One operation, with what the lanes and the load unit will do with it
  class rfc_op;
    int id;
    int warp;
    logic [1:0] kind;
    int src_a;
    int src_b;
    int dst;
    bit rd_a;
    bit rd_b;
    bit wr;

    // lanes and load unit
    bit manual;
    int wb_delay;
    logic [7:0] mask;
    bit far;
    int stall_delay;
    int wake_delay;
    bit preset;
    word_t data;

    // history, in core_clk cycles at the ports
    longint taken;
    longint out;
    longint written;
    longint stalled;

    function new(int id, int warp, logic [1:0] kind, int src_a, int src_b, int dst, bit rd_a, bit rd_b, bit wr);
      this.id = id;
      this.warp = warp;
      this.kind = kind;
      this.src_a = src_a;
      this.src_b = src_b;
      this.dst = dst;
      this.rd_a = rd_a;
      this.rd_b = rd_b;
      this.wr = wr;
      manual = 0;
      wb_delay = 2;
      mask = 8'hFF;
      far = 0;
      stall_delay = 1;
      wake_delay = 1;
      preset = 0;
      data = '0;
      taken = -1;
      out = -1;
      written = -1;
      stalled = -1;
    endfunction

    function bit is_load();
      return kind == OP_MEM && wr;
    endfunction

    function string text();
      return $sformatf("op %0d warp %0d %s a=r%0d%s b=r%0d%s dst=r%0d%s", id, warp, type_name(kind),
                       src_a, rd_a ? "" : "(unread)", src_b, rd_b ? "" : "(unread)", dst, wr ? "" : "(no result)");
    endfunction
  endclass

  // Architectural state of the slice and the rules that decide what the ports may show
  class rfc_slice;
    // register file, with the lanes that hold a defined value
    word_t value[WARPS][REGS];
    logic [7:0] known[WARPS][REGS];
    longint written_at[WARPS][REGS];

    // operations taken and not yet out, and results not yet written
    rfc_op waiting[WARPS][$];
    rfc_op results[WARPS][$];

    // far loads, with the cycles in which a count was above zero
    int far_count[WARPS];
    longint far_from[WARPS];
    longint far_low[WARPS][$];
    longint far_high[WARPS][$];

    // register block
    logic [31:0] wset[WARPS];
    logic [31:0] idle_cfg;
    logic [3:0] error;

    // slots, cache entries and the rest of the control state, cycle by cycle
    control_model control;

    // After a core reset, inputs are taken from the edge after ld_drained is first sampled high, and
    // issue_ready can rise one edge after that.
    bit open;
    longint open_edge;

    function new();
      for (int w = 0; w < WARPS; w++) begin
        far_count[w] = 0;
        far_from[w] = -1;
      end
      control = new();
      reset_core(0);
    endfunction

    function void reset_core(longint cycle);
      for (int w = 0; w < WARPS; w++) begin
        for (int r = 0; r < REGS; r++) begin
          value[w][r] = '0;
          known[w][r] = '0;
          written_at[w][r] = -100;
        end
        waiting[w].delete();
        results[w].delete();
        if (far_count[w] > 0 && far_from[w] >= 0) begin
          far_low[w].push_back(far_from[w]);
          far_high[w].push_back(cycle);
        end
        far_count[w] = 0;
        far_from[w] = -1;
        wset[w] = '0;
      end
      open = 0;
      open_edge = 0;
      idle_cfg = IDLE_CFG_RESET;
      error = '0;
    endfunction

    // ld_drained sampled at an edge from the second with core_rst_n high
    function void drained(logic level, longint cycle);
      if (!open && level === 1'b1) begin
        open = 1;
        open_edge = cycle;
      end
    endfunction

    // issue_ready may be high in the cycle that the core_clk counter shows
    function bit ready_due(longint cycle);
      return open && cycle >= open_edge + 2;
    endfunction

    // Issue port

    function void take(rfc_op op, longint cycle);
      op.taken = cycle;
      waiting[op.warp].push_back(op);
    endfunction

    function int outstanding(int warp);
      return waiting[warp].size();
    endfunction

    function bit busy();
      for (int w = 0; w < WARPS; w++)
        if (waiting[w].size() != 0 || results[w].size() != 0)
          return 1;
      return 0;
    endfunction

    function bit far_blocked(int warp, longint from, longint to);
      if (to < from)
        return 0;
      if (far_from[warp] >= 0 && far_from[warp] <= from)
        return 1;
      foreach (far_low[warp][i])
        if (far_low[warp][i] <= from && far_high[warp][i] >= to)
          return 1;
      return 0;
    endfunction

    function bit result_waits(int warp, int number);
      foreach (results[warp][i])
        if (results[warp][i].dst == number)
          return 1;
      return 0;
    endfunction

    function string hazard(int warp, int number, longint cycle, string role);
      if (result_waits(warp, number))
        return $sformatf("%s r%0d still waits for an earlier result", role, number);
      if (written_at[warp][number] + WRITE_TO_OPERAND > cycle)
        return $sformatf("%s r%0d was written at the port in cycle %0d, too late for this operand", role, number,
                         written_at[warp][number]);
      return "";
    endfunction

    function string lane_compare(string port, int warp, int number, word_t seen);
      for (int lane = 0; lane < LANES; lane++)
        if (known[warp][number][lane] && seen[32*lane +: 32] !== value[warp][number][32*lane +: 32])
          return $sformatf("%s lane %0d is %h, r%0d of warp %0d holds %h", port, lane, seen[32*lane +: 32], number,
                           warp, value[warp][number][32*lane +: 32]);
      return "";
    endfunction

    // Operand port: the operation that must be out, and everything wrong with what was seen
    function string operand(int warp, logic [1:0] kind, int dst, bit wr, word_t a, word_t b, longint cycle,
                            output rfc_op op);
      string problem;
      op = null;
      if (waiting[warp].size() == 0)
        return $sformatf("opnd_valid for warp %0d with no operation of that warp due", warp);
      op = waiting[warp].pop_front();
      op.out = cycle;
      if (kind !== op.kind || dst !== op.dst || wr !== op.wr)
        return $sformatf("fields type %0d dst r%0d wr %0d for %s", kind, dst, wr, op.text());
      if (cycle - op.taken < HIT_LATENCY)
        return $sformatf("%s out %0d cycles after it was taken", op.text(), cycle - op.taken);
      if (far_blocked(warp, op.taken - 2, cycle - 3))
        return $sformatf("%s issued while its warp waited for a far load", op.text());
      if (op.rd_a) begin
        problem = hazard(warp, op.src_a, cycle, "source a");
        if (problem == "")
          problem = lane_compare("opnd_a", warp, op.src_a, a);
        if (problem != "")
          return {op.text(), ": ", problem};
      end
      if (op.rd_b) begin
        problem = hazard(warp, op.src_b, cycle, "source b");
        if (problem == "")
          problem = lane_compare("opnd_b", warp, op.src_b, b);
        if (problem != "")
          return {op.text(), ": ", problem};
      end
      if (op.wr) begin
        problem = hazard(warp, op.dst, cycle, "destination");
        if (problem != "")
          return {op.text(), ": ", problem};
        results[warp].push_back(op);
      end
      return "";
    endfunction

    // Writeback port: 1 when the write is taken, 0 when it is dropped
    function bit writeback(int warp, int number, logic [7:0] mask, word_t data, longint cycle);
      word_t bits;
      foreach (results[warp][i]) begin
        if (results[warp][i].dst == number) begin
          results[warp][i].written = cycle;
          results[warp].delete(i);
          bits = lane_mask(mask);
          value[warp][number] = (value[warp][number] & ~bits) | (data & bits);
          known[warp][number] |= mask;
          written_at[warp][number] = cycle;
          return 1;
        end
      end
      error[ERROR_WRITEBACK] = 1'b1;
      return 0;
    endfunction

    // Load events of one cycle
    function void load_events(bit stall, int stall_warp, bit wake, int wake_warp, longint cycle);
      if (stall && wake && stall_warp == wake_warp)
        return;
      if (stall) begin
        if (far_count[stall_warp] == FAR_MAX)
          error[ERROR_STALL] = 1'b1;
        else begin
          if (far_count[stall_warp] == 0)
            far_from[stall_warp] = cycle;
          far_count[stall_warp]++;
        end
      end
      if (wake) begin
        if (far_count[wake_warp] == 0)
          error[ERROR_WAKE] = 1'b1;
        else begin
          far_count[wake_warp]--;
          if (far_count[wake_warp] == 0) begin
            far_low[wake_warp].push_back(far_from[wake_warp]);
            far_high[wake_warp].push_back(cycle);
            far_from[wake_warp] = -1;
          end
        end
      end
    endfunction

    // Register block

    function bit mapped(logic [7:0] address);
      return address <= ADDR_ERROR;
    endfunction

    function logic [31:0] csr_read(logic [7:0] address, logic [4:0] gates);
      if (address < ADDR_IDLE_CFG)
        return wset[address[3:0]];
      if (address == ADDR_IDLE_CFG)
        return idle_cfg;
      if (address == ADDR_STATUS)
        return status(gates);
      if (address == ADDR_ERROR)
        return {28'd0, error};
      error[ERROR_ADDRESS] = 1'b1;
      return '0;
    endfunction

    function void csr_write(logic [7:0] address, logic [31:0] data);
      if (address < ADDR_IDLE_CFG)
        wset[address[3:0]] = data;
      else if (address == ADDR_IDLE_CFG)
        idle_cfg = idle_clamp(data);
      else if (address == ADDR_ERROR)
        error &= ~data[3:0];
      else if (address != ADDR_STATUS)
        error[ERROR_ADDRESS] = 1'b1;
    endfunction

    // Slots, from the control state

    function logic [15:0] active_mask();
      return control.active_mask();
    endfunction

    // gates: banks 0 to 3 and the swap engine; branches: the queue, cache, scheduler and writeback gates
    function logic [31:0] status(logic [4:0] gates, logic [3:0] branches = '0);
      logic [15:0] active = active_mask();
      return {2'd0, branches, gates, 5'(WARPS - $countones(active)), active};
    endfunction

    function int slot_of(int warp);
      return control.slot_of(warp);
    endfunction

    function int warp_in_slot(int slot);
      return control.slot_valid[slot] ? control.slot_warp[slot] : -1;
    endfunction

    function bit is_active(int warp);
      return slot_of(warp) >= 0;
    endfunction

    function bit hit(int warp, int number);
      return control.hit(warp, number);
    endfunction
  endclass

endpackage

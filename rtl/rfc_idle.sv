// Idle detector that drives the enable of one root clock gate
module rfc_idle (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] threshold,
  input  logic       wake,
  input  logic       busy,
  output logic       enable,
  output logic       is_open
);

  logic       active;
  logic [3:0] idle_count_q;
  logic [3:0] idle_count_next;
  logic       enable_q;

  assign active = wake || busy;
  assign idle_count_next = idle_count_q + 4'd1;

  // The count stops when the gate closes, so four bits never wrap.
  always_ff @(posedge clk) begin
    if (!rst_n || active) begin
      idle_count_q <= 4'd0;
      enable_q <= 1'b1;
    end else if (enable_q) begin
      idle_count_q <= idle_count_next;
      enable_q <= idle_count_next < threshold;
    end
  end

  assign enable = enable_q;
  assign is_open = enable_q;

endmodule

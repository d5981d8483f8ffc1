// Value-change dump of the slice over one window of a testbench run, for power analysis
`timescale 1ns/1ps
module power_window;
  string file_name;
  real from_ns;
  real to_ns;

  // The dump closes with every value at the window's end, so that the file spans exactly the window,
  // and the run stops there.
  initial begin
    if ($value$plusargs("power_vcd=%s", file_name)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: the window needs +power_from_ns and a later +power_to_ns");
        $finish;
      end
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, breithorn_rfc_tb.dut);
      #(to_ns - from_ns);
      $dumpall;
      $dumpflush;
      $display("POWER WINDOW %0.3f %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule

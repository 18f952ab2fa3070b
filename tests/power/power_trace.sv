// The top-level testbench with its activity traced over one window for power
module power_trace;

  tenby_wsb_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // The run stops at the window's end, since only the window's activity is wanted.
  initial begin
    if ($value$plusargs("trace_file=%s", file)) begin
      if (!$value$plusargs("trace_start_ns=%f", start_ns) || !$value$plusargs("trace_end_ns=%f", end_ns)) begin
        $display("TRACE ERROR: no window");
        $finish;
      end
      #(start_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #((end_ns - start_ns) * 1ns);
      $display("TRACE DONE %0d ns to %0d ns", longint'(start_ns), longint'(end_ns));
      $finish;
    end
  end

endmodule

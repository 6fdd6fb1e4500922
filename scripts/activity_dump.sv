// Testbench top that records the switching activity of the design under test.
module bzura_activity;

  bzura_tb bench ();

  string path;
  longint from_ns;

  // The three runs load the same weights first, so the record starts with the
  // traffic (+activity_from_ns) to compare the traffic phases alone.
  initial begin
    if (!$value$plusargs("activity_from_ns=%d", from_ns))
      from_ns = 0;
    if ($value$plusargs("activity=%s", path)) begin
      #(from_ns * 1ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule

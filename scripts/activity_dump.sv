// Testbench top that records the switching activity of the design under test.
module bzura_activity;

  bzura_tb bench ();

  string path;

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule

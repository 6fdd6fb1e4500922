module bzura_activity;

  bzura_tb bench ();

  string path;
  longint from_ns;

  // Start the record at +activity_from_ns, because the three runs load the
  // same weights first and only their traffic phases are compared.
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

module bzura_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;             // the only chain on ring_clk
  localparam int EXTRA_CYCLES = 64;           // checked beyond the longest chain
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_REPORTS = 10;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bzura dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND CHECK
  // The pattern enters at scan_in[chain] on each falling edge and is sampled at scan_out[chain] before
  // the same edge. A flop's SI reaches its QN inverted, so a chain of odd length returns the complement.
  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  task automatic shift_chain(int chain);
    bit pattern [];
    int cycles;
    bit expected;
    logic seen;

    cycles = longest + EXTRA_CYCLES;
    pattern = new[cycles];
    foreach (pattern[cycle])
      pattern[cycle] = 1'($urandom());

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == RING_CHAIN)
        @(negedge ring_clk);
      else
        @(negedge clk);
      if (cycle >= length[chain]) begin
        expected = pattern[cycle - length[chain]] ^ length[chain][0];
        seen = scan_out[chain];
        checked[chain]++;
        if (seen !== expected) begin
          errors[chain]++;
          if (errors[chain] <= MAX_REPORTS)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
        end
      end
      scan_in[chain] = pattern[cycle];
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    int failed;

    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d checked %4d errors %4d", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0 || !done[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule

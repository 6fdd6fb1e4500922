module bzura_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;           // reset reaches the output registers
  localparam int CORE_CYCLES = 200;
  localparam int RING_CYCLES = 12;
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

  int   error_count = 0;
  logic core_done = 1'b0;
  logic ring_done = 1'b0;

  task automatic report(string what, int cycle, logic [63:0] got);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $error("%s is %h at cycle %0d, expected 0", what, got, cycle);
  endtask

  // CORE CLOCK
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 64'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    for (int cycle = 0; cycle < RESET_CYCLES + CORE_CYCLES || !ring_done; cycle++) begin
      if (cycle >= SETTLE_CYCLES) begin
        if (out_valid !== 1'b0)
          report("out_valid", cycle, {63'd0, out_valid});
        if (out_data !== 64'd0)
          report("out_data", cycle, out_data);
        if (scan_out !== 16'd0)
          report("scan_out", cycle, {48'd0, scan_out});
      end
      rst_n = cycle >= RESET_CYCLES;
      #0.346 clk = 1'b1;
      #0.347 clk = 1'b0;
    end
    core_done = 1'b1;
  end

  // RING CLOCK
  initial begin
    ring_clk = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    for (int cycle = 0; cycle < RESET_CYCLES + RING_CYCLES; cycle++) begin
      if (cycle >= SETTLE_CYCLES) begin
        if (ring_out_valid !== 1'b0)
          report("ring_out_valid", cycle, {63'd0, ring_out_valid});
        if (ring_out_data !== 32'd0)
          report("ring_out_data", cycle, {32'd0, ring_out_data});
      end
      ring_rst_n = cycle >= RESET_CYCLES;
      #12.5 ring_clk = 1'b1;
      #12.5 ring_clk = 1'b0;
    end
    ring_done = 1'b1;
  end

  // VERDICT
  initial begin
    wait (core_done && ring_done);
    $display("four-state reset check: %0d unknown or non-zero output samples", error_count);
    if (error_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule

module bzura_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 8;
  localparam int SETTLE_CYCLES = 3;           // reset reaches the output registers
  localparam int XCHECK_CYCLES = 10;
  localparam longint WATCHDOG_PS = 64'd5_000_000_000;   // 5 ms, any run
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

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

  // CASE FILES
  logic [31:0]  run_lines [int];
  logic [159:0] core_lines [int];             // widest line, so one loader serves all
  logic [159:0] ring_lines [int];
  logic [159:0] out_lines [int];
  logic [159:0] ringout_lines [int];

  int core_count;
  int ring_count;
  int out_count;
  int ringout_count;

  string  test_name;
  string  case_folder;
  real    period_ns;
  longint core_ps;
  longint ring_ps;
  longint end_ps;
  int     core_cycles;
  int     ring_cycles;
  longint core_start_ps;                      // run.hex line 2 if present: clk starts this late

  // RUN STATE
  int error_count;
  int core_next;
  int ring_next;
  int out_next;
  int ringout_next;
  logic [31:0] core_next_cycle;
  logic [31:0] ring_next_cycle;
  logic [31:0] out_next_cycle;
  logic [31:0] ringout_next_cycle;
  logic [32:0] ringout_expected;
  logic        ringout_started;

  int core_reset_cycle;
  int core_release_cycle;
  int ring_reset_cycle;
  int ring_release_cycle;

  int   score_count;
  int   new_set_count;
  logic new_set_seen;
  int   ring_checked;

  logic        first_score_seen;
  logic        load_sustained;
  logic [11:0] first_crossing;
  int          last_score_cycle;
  int          interval_count;
  int          max_interval;
  longint      traffic_start_ns = -1;     // first constituent word, the start of the power window

  // REPORTING
  logic run_over;

  task automatic finish_run(string reason);
    if (run_over)
      return;
    run_over = 1'b1;
    $display("test %s: %0d core cycles, %0d ring cycles", test_name, core_cycles, ring_cycles);
    $display("score words %0d of %0d checked (%0d on a new weight set), ring cycles checked %0d",
             score_count, out_count, new_set_count, ring_checked);
    $display("mismatches %0d", error_count);
    if (test_name == "workload" && interval_count > 0)
      $display("FIGURE jet_interval_cycles %0d", max_interval);
    if (traffic_start_ns >= 0)
      $display("FIGURE traffic_start_ns %0d", traffic_start_ns);
    if (reason != "")
      $display("%s", reason);
    if (error_count == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic mismatch(string what, int cycle, logic [63:0] expected, logic [63:0] got);
    if (run_over)
      return;
    error_count++;
    $display("MISMATCH %s at cycle %0d: expected %h, got %h", what, cycle, expected, got);
    if (error_count >= MAX_ERRORS)
      finish_run("too many mismatches, run stopped");
  endtask

  task automatic setup_error(string reason);
    if (run_over)
      return;
    run_over = 1'b1;
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // FILE LOADING
  function automatic logic readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Test a key before reading it, because Verilator adds a missing key on a read.
  task automatic load_file(string name, int top, ref logic [159:0] lines [int], output int count);
    string path;
    logic [31:0] previous;

    path = {case_folder, "/", name};
    count = 0;
    if (!readable(path)) begin
      setup_error({"cannot read ", path});
      return;
    end
    $readmemh(path, lines);

    previous = 32'd0;
    while (lines.exists(count)) begin
      if (lines[count][top -: 32] == END_MARK)
        return;
      if (count > 0 && lines[count][top -: 32] <= previous) begin
        setup_error({path, " is not sorted by cycle"});
        return;
      end
      previous = lines[count][top -: 32];
      count++;
    end
    setup_error({path, " has no end line"});
  endtask

  task automatic load_cases();
    string path;

    path = {case_folder, "/run.hex"};
    if (!readable(path)) begin
      setup_error({"cannot read ", path});
      return;
    end
    $readmemh(path, run_lines);
    if (!run_lines.exists(0) || !run_lines.exists(1)) begin
      setup_error({path, " needs the cycle count and the ring period"});
      return;
    end

    load_file("core.hex", 99, core_lines, core_count);
    if (!run_over)
      load_file("ring.hex", 71, ring_lines, ring_count);
    if (!run_over)
      load_file("out.hex", 159, out_lines, out_count);
    if (!run_over)
      load_file("ringout.hex", 71, ringout_lines, ringout_count);
  endtask

  function automatic logic [31:0] line_cycle(int index, int count, logic [31:0] cycle);
    return (index < count) ? cycle : END_MARK;
  endfunction

  // CORE DOMAIN
  task automatic check_core(int cycle);
    logic checking;
    logic [63:0] new_word;
    logic [63:0] old_word;

    checking = core_reset_cycle >= 0 && cycle >= core_reset_cycle + SETTLE_CYCLES;

    if (core_release_cycle >= 0 && cycle >= core_release_cycle + XCHECK_CYCLES) begin
      if ($isunknown(out_valid))
        mismatch("out_valid unknown", cycle, 64'd0, {63'd0, out_valid});
      if ($isunknown(scan_out))
        mismatch("scan_out unknown", cycle, 64'd0, {48'd0, scan_out});
    end

    if (out_next_cycle == cycle) begin
      new_word = out_lines[out_next][127:64];
      old_word = out_lines[out_next][63:0];
      out_next++;
      out_next_cycle = line_cycle(out_next, out_count, out_lines[out_next][159:128]);
      score_count++;
      if (out_valid !== 1'b1)
        mismatch("out_valid", cycle, 64'd1, {63'd0, out_valid});
      // A jet that both sets score alike closes the commit window, so a later reload starts afresh.
      else if (new_word == old_word) begin
        new_set_seen = 1'b0;
        if (out_data !== new_word)
          mismatch("out_data", cycle, new_word, out_data);
      end
      else if (out_data === new_word) begin
        new_set_seen = 1'b1;
        new_set_count++;
      end
      else if (out_data === old_word) begin
        if (new_set_seen)
          mismatch("out_data on the old set after the new one", cycle, new_word, out_data);
      end
      else
        mismatch("out_data (either set)", cycle, new_word, out_data);
    end
    else if (checking) begin
      if (out_valid !== 1'b0)
        mismatch("out_valid", cycle, 64'd0, {63'd0, out_valid});
      else if (out_data !== 64'd0)
        mismatch("out_data while idle", cycle, 64'd0, out_data);
    end

    // Throughput counts only from the second event on, because the first may be partial.
    if (checking && out_valid === 1'b1) begin
      if (!first_score_seen) begin
        first_score_seen = 1'b1;
        first_crossing = out_data[63:52];
      end
      else if (load_sustained) begin
        interval_count++;
        if (cycle - last_score_cycle > max_interval)
          max_interval = cycle - last_score_cycle;
      end
      else if (out_data[63:52] != first_crossing)
        load_sustained = 1'b1;
      last_score_cycle = cycle;
    end
  endtask

  task automatic drive_core(int cycle);
    if (core_next_cycle == cycle) begin
      rst_n = core_lines[core_next][65];
      in_valid = core_lines[core_next][64];
      in_data = core_lines[core_next][63:0];
      core_next++;
      core_next_cycle = line_cycle(core_next, core_count, core_lines[core_next][99:68]);
    end

    if (in_valid === 1'b1 && traffic_start_ns < 0)
      traffic_start_ns = $time;
    if (rst_n !== 1'b1 && core_reset_cycle < 0)
      core_reset_cycle = cycle;
    if (rst_n === 1'b1 && core_reset_cycle >= 0 && core_release_cycle < 0)
      core_release_cycle = cycle;
  endtask

  task automatic run_core();
    real high_ns;
    real low_ns;

    high_ns = (core_ps / 2) / 1000.0;
    low_ns = (core_ps - core_ps / 2) / 1000.0;
    // rst_n is low and clk stands still until the core clock starts
    if (core_start_ps > 0)
      #(core_start_ps / 1000.0);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      check_core(cycle);
      drive_core(cycle);
      #(high_ns) clk = 1'b1;
      #(low_ns) clk = 1'b0;
    end
  endtask

  // RING DOMAIN
  task automatic check_ring(int cycle);
    if (ring_release_cycle >= 0 && cycle >= ring_release_cycle + XCHECK_CYCLES)
      if ($isunknown(ring_out_valid))
        mismatch("ring_out_valid unknown", cycle, 64'd0, {63'd0, ring_out_valid});

    if (ringout_next_cycle == cycle) begin
      ringout_expected = ringout_lines[ringout_next][32:0];
      ringout_started = 1'b1;
      ringout_next++;
      ringout_next_cycle = line_cycle(ringout_next, ringout_count, ringout_lines[ringout_next][71:40]);
    end

    if (ringout_started && ring_reset_cycle >= 0 && cycle >= ring_reset_cycle + SETTLE_CYCLES) begin
      ring_checked++;
      if ({ring_out_valid, ring_out_data} !== ringout_expected)
        mismatch("ring_out {valid, data}", cycle, {31'd0, ringout_expected}, {31'd0, ring_out_valid, ring_out_data});
    end
  endtask

  task automatic drive_ring(int cycle);
    if (ring_next_cycle == cycle) begin
      ring_rst_n = ring_lines[ring_next][33];
      ring_in_valid = ring_lines[ring_next][32];
      ring_in_data = ring_lines[ring_next][31:0];
      ring_next++;
      ring_next_cycle = line_cycle(ring_next, ring_count, ring_lines[ring_next][71:40]);
    end

    if (ring_rst_n !== 1'b1 && ring_reset_cycle < 0)
      ring_reset_cycle = cycle;
    if (ring_rst_n === 1'b1 && ring_reset_cycle >= 0 && ring_release_cycle < 0)
      ring_release_cycle = cycle;
  endtask

  task automatic run_ring();
    real high_ns;
    real low_ns;

    high_ns = (ring_ps / 2) / 1000.0;
    low_ns = (ring_ps - ring_ps / 2) / 1000.0;
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      check_ring(cycle);
      drive_ring(cycle);
      #(high_ns) ring_clk = 1'b1;
      #(low_ns) ring_clk = 1'b0;
    end
  endtask

  // END OF RUN
  task automatic final_checks();
    if (core_reset_cycle < 0)
      finish_run("rst_n was never asserted");
    if (ring_reset_cycle < 0)
      finish_run("ring_rst_n was never asserted");
    if (core_next != core_count || ring_next != ring_count)
      finish_run("stimulus lines past the end of the run");
    if (out_next != out_count)
      finish_run($sformatf("%0d score words listed past the end of the run", out_count - out_next));
    if (ringout_next != ringout_count)
      finish_run("ring_out lines listed past the end of the run");
    if (test_name == "workload" && interval_count == 0)
      finish_run("no sustained load seen in the workload");
    finish_run("");
  endtask

  // SETUP
  task automatic start_run();
    if (!$value$plusargs("test=%s", test_name))
      setup_error("no +test=NAME given");
    period_ns = 0.693;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_ps = longint'(period_ns * 1000.0 + 0.5);
    if (core_ps < 2)
      setup_error("+period_ns is too small");
    if (run_over)
      return;

    case_folder = {"tests/cases/", test_name};
    load_cases();
    if (run_over)
      return;
    core_cycles = int'(run_lines[0]);
    ring_ps = longint'(run_lines[1]);
    if (ring_ps < 2)
      setup_error("the ring period in run.hex is too small");
    if (run_over)
      return;
    core_start_ps = run_lines.exists(2) ? longint'(run_lines[2]) : 0;
    end_ps = core_start_ps + longint'(core_cycles) * core_ps;
    ring_cycles = int'((end_ps + ring_ps - 1) / ring_ps);

    core_next = 0;
    ring_next = 0;
    out_next = 0;
    ringout_next = 0;
    core_next_cycle = line_cycle(0, core_count, core_lines[0][99:68]);
    ring_next_cycle = line_cycle(0, ring_count, ring_lines[0][71:40]);
    out_next_cycle = line_cycle(0, out_count, out_lines[0][159:128]);
    ringout_next_cycle = line_cycle(0, ringout_count, ringout_lines[0][71:40]);

    fork
      run_core();
      run_ring();
    join
    final_checks();
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 64'd0;
    ring_clk = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    run_over = 1'b0;
    error_count = 0;
    core_reset_cycle = -1;
    core_release_cycle = -1;
    ring_reset_cycle = -1;
    ring_release_cycle = -1;
    score_count = 0;
    new_set_count = 0;
    new_set_seen = 1'b0;
    ring_checked = 0;
    first_score_seen = 1'b0;
    load_sustained = 1'b0;
    first_crossing = 12'd0;
    last_score_cycle = 0;
    interval_count = 0;
    max_interval = 0;
    ringout_expected = 33'd0;
    ringout_started = 1'b0;
    core_cycles = 0;
    ring_cycles = 0;
    out_count = 0;

    start_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_PS / 1000.0);
    finish_run($sformatf("watchdog: the run did not end within %0d ns", WATCHDOG_PS / 1000));
  end

endmodule

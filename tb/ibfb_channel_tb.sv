// ---------------------------------------------------------------
// ibfb_channel_tb.sv : self-checking testbench of the channel partition
// ---------------------------------------------------------------

module ibfb_channel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 8192;
  localparam int TURN      = 512;

  // ---------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------

  logic        clk_smp;
  logic        rst_smp_n;
  logic [13:0] pu_a;
  logic [13:0] pu_b;
  logic        pu_valid;
  logic [8:0]  slot;
  logic        swap;
  logic        reg_sel;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [15:0] kick;
  logic        kick_valid;
  logic        swap_done;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ibfb_channel dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .pu_a       (pu_a),
    .pu_b       (pu_b),
    .pu_valid   (pu_valid),
    .slot       (slot),
    .swap       (swap),
    .reg_sel    (reg_sel),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .kick       (kick),
    .kick_valid (kick_valid),
    .swap_done  (swap_done),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------

  real smp_period;

  initial begin
    smp_period = 8.474;
    void'($value$plusargs("period_ns=%f", smp_period));
    clk_smp = 1'b0;
    forever begin
      #(smp_period / 2.0);
      clk_smp = !clk_smp;
    end
  end

  // ---------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------

  int fail_total;
  int fail_seen [string];

  initial fail_total = 0;

  function automatic void fail(input string kind, input string text);
    int seen;
    seen = fail_seen.exists(kind) ? fail_seen[kind] : 0;
    if (seen < 10)
      $display("FAIL %s: %s (t=%0t)", kind, text, $realtime);
    else if (seen == 10)
      $display("FAIL %s: further failures of this kind not shown", kind);
    fail_seen[kind] = seen + 1;
    fail_total++;
  endfunction

  task automatic finish_bench();
    if (fail_total > 0)
      $display("BENCH FAIL (%0d failures)", fail_total);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  real watchdog_ns;

  initial begin
    watchdog_ns = 200.0e3;
    #1;
    wait ($realtime > watchdog_ns);
    fail("watchdog", $sformatf("run exceeded %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------
  // Bit 82 of a stimulus word, bit 50 of an expected word and bit 32 of a
  // meta word stay set where the file has no line.

  logic [32:0] meta_mem   [4];
  logic [82:0] stim_mem   [MAX_LINES + 1];
  logic [50:0] expect_mem [MAX_LINES + 1];
  logic [49:0] seen_mem   [MAX_LINES];

  string case_root;
  int    case_lines;
  bit    case_loaded;

  task automatic load_case(input string name);
    string folder;
    bit bad;
    folder = {case_root, "/", name, "/"};
    case_loaded = 1'b0;
    for (int i = 0; i < 4; i++)
      meta_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i <= MAX_LINES; i++) begin
      stim_mem[i] = {1'b1, 82'd0};
      expect_mem[i] = {1'b1, 50'd0};
    end

    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[0][32] !== 1'b0) begin
      fail("case_file", $sformatf("%smeta.hex is missing", folder));
      return;
    end
    case_lines = int'(meta_mem[0][31:0]);
    if (case_lines < 1 || case_lines > MAX_LINES) begin
      fail("case_file", $sformatf("%smeta.hex gives %0d lines, outside 1 to %0d", folder, case_lines, MAX_LINES));
      return;
    end

    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    bad = 1'b0;
    for (int i = 0; i < case_lines; i++)
      if (stim_mem[i][82] !== 1'b0 || expect_mem[i][50] !== 1'b0)
        bad = 1'b1;
    if (bad || stim_mem[case_lines][82] !== 1'b1 || expect_mem[case_lines][50] !== 1'b1) begin
      fail("case_file", $sformatf("%sstim.hex or expect.hex does not hold %0d lines", folder, case_lines));
      return;
    end
    if (stim_mem[0][81] !== 1'b0) begin
      fail("case_file", $sformatf("%sstim.hex does not start in reset", folder));
      return;
    end
    case_loaded = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------

  task automatic drive_line(input logic [81:0] word);
    rst_smp_n = word[81];
    slot      = word[80:72];
    swap      = word[71];
    pu_valid  = word[70];
    pu_a      = word[69:56];
    pu_b      = word[55:42];
    reg_sel   = word[41];
    reg_write = word[40];
    reg_addr  = word[39:32];
    reg_wdata = word[31:0];
  endtask

  // scan_mode high for the first nanosecond holds the synchronized reset
  // released, so that its fall resets the flops on gated clocks from any
  // power-on state
  initial begin
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    drive_line({1'b1, 81'd0});
    #0.5;
    rst_smp_n = 1'b0;
    #0.5;
    scan_mode = 1'b0;
  end

  // ---------------------------------------------------------------
  // Case player
  // ---------------------------------------------------------------
  // Line i is driven at the falling edge before clk_smp edge i, which
  // captures it, and the outputs that edge i launches are compared at the
  // falling edge after it.

  int kicks_valid;
  int reads_compared;

  task automatic play_case(input string name);
    logic [49:0] expected;
    logic [49:0] actual;
    load_case(name);
    if (!case_loaded)
      return;
    kicks_valid = 0;
    reads_compared = 0;

    @(negedge clk_smp);
    drive_line(stim_mem[0][81:0]);
    for (int i = 0; i < case_lines; i++) begin
      @(negedge clk_smp);
      actual = {kick_valid, kick, swap_done, reg_rdata};
      expected = expect_mem[i][49:0];
      seen_mem[i] = actual;
      if (actual[49:33] !== expected[49:33])
        fail("kick", $sformatf("line %0d: kick_valid %0d kick %0d, expected %0d and %0d", i,
                               actual[49], $signed(actual[48:33]), expected[49], $signed(expected[48:33])));
      if (actual[32] !== expected[32])
        fail("swap_done", $sformatf("line %0d: swap_done %0d, expected %0d", i, actual[32], expected[32]));
      if (actual[31:0] !== expected[31:0])
        fail("read_data", $sformatf("line %0d: reg_rdata %08h, expected %08h", i, actual[31:0], expected[31:0]));
      if (actual[49])
        kicks_valid++;
      if (i > 0 && stim_mem[i - 1][41] && !stim_mem[i - 1][40])
        reads_compared++;
      if (i + 1 < case_lines)
        drive_line(stim_mem[i + 1][81:0]);
    end
    $display("%s: %0d lines compared, %0d with kick_valid high, %0d reads", name, case_lines, kicks_valid,
             reads_compared);
  endtask

  // ---------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------

  task automatic figure_slices_per_cycle();
    int start;
    int window;
    int count;
    start = -1;
    for (int i = 0; i < case_lines; i++)
      if (seen_mem[i][49]) begin
        start = i;
        break;
      end
    if (start < 0) begin
      fail("figure", "workload: no line with kick_valid high");
      return;
    end
    window = ((case_lines - start) / TURN) * TURN;
    if (window < 4 * TURN) begin
      fail("figure", $sformatf("workload: only %0d lines of kicks after priming, at least 2048 needed", window));
      return;
    end
    count = 0;
    for (int i = start; i < start + window; i++)
      if (seen_mem[i][49])
        count++;
    $display("workload: kicks with kick_valid over lines %0d to %0d: %0d", start, start + window - 1, count);
    $display("FIGURE slices_per_cycle %0.4f", real'(count) / real'(window));
  endtask

  // N counts the edges from the capture of the impulse's pair to the launch
  // of the first kick that it changes, and the top's registers on both
  // sides add one cycle each
  task automatic figure_latency();
    int impulse;
    int first_kick;
    impulse = -1;
    for (int i = 0; i < case_lines; i++)
      if (stim_mem[i][70] && stim_mem[i][69:42] != '0) begin
        impulse = i;
        break;
      end
    if (impulse < 0) begin
      fail("figure", "latency: the case holds no impulse");
      return;
    end
    first_kick = -1;
    for (int i = impulse; i < case_lines; i++)
      if (seen_mem[i][48:33] != '0) begin
        first_kick = i;
        break;
      end
    if (first_kick < 0) begin
      fail("figure", "latency: the impulse changed no kick");
      return;
    end
    $display("latency: pair captured on line %0d, first changed kick launched on line %0d, N = %0d",
             impulse, first_kick, first_kick - impulse);
    $display("FIGURE latency_cycles %0d", first_kick - impulse + 2);
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  string test_name;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/channel_cases";
    void'($value$plusargs("cases=%s", case_root));
    case_lines = 0;
    case_loaded = 1'b0;
    $display("test %s, clk_smp period %0.3f ns", test_name, smp_period);

    case (test_name)
      "workload": begin
        play_case("workload");
        if (case_loaded)
          figure_slices_per_cycle();
      end
      "latency": begin
        play_case("latency");
        if (case_loaded)
          figure_latency();
      end
      "registers", "swap", "breaks", "invalid", "notch_offsets", "history", "saturation", "reset":
        play_case(test_name);
      default:
        fail("test", $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

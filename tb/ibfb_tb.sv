// ---------------------------------------------------------------
// ibfb_tb.sv : self-checking testbench of the ibfb top
// ---------------------------------------------------------------

module ibfb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------

  localparam int MAX_LINES = 16384;
  localparam int MAX_REGS  = 4096;
  localparam int RING      = 64;
  localparam real AHB_PERIOD = 20.0;

  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG      = 14'h0004;
  localparam logic [13:0] ADDR_LINK        = 14'h0008;
  localparam logic [13:0] ADDR_CONTROL     = 14'h0010;
  localparam logic [13:0] ADDR_STATUS      = 14'h0014;
  localparam logic [13:0] ADDR_ALIGN       = 14'h0018;
  localparam logic [13:0] ADDR_KICK_ENABLE = 14'h001C;
  localparam logic [13:0] ADDR_OBS0        = 14'h2000;
  localparam logic [13:0] ADDR_OBS1        = 14'h2800;
  localparam logic [31:0] ID_VALUE         = 32'h1BFB_0100;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // ---------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------

  logic         clk_smp;
  logic         rst_smp_n;
  logic [111:0] pu_data;
  logic         pu_valid;
  logic         rev_marker;
  logic [63:0]  kick_data;
  logic [3:0]   kick_valid;
  logic         clk_ahb;
  logic         rst_ahb_n;
  logic         ahb_hsel;
  logic [13:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         clk_scan;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ibfb dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .pu_data       (pu_data),
    .pu_valid      (pu_valid),
    .rev_marker    (rev_marker),
    .kick_data     (kick_data),
    .kick_valid    (kick_valid),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master master (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  // clk_smp can be stopped (held low) and clk_ahb can have one low phase
  // stretched, which places its rising edges against clk_smp where a test
  // needs them. clk_ahb can also be stopped low, and then rises as soon as
  // ahb_running is set again, once its low phase has lasted half a period.

  real smp_period;
  bit  smp_running;
  real ahb_stretch;
  bit  ahb_running;

  initial begin
    smp_period = 8.474;
    smp_running = 1'b1;
    void'($value$plusargs("period_ns=%f", smp_period));
    clk_smp = 1'b0;
    forever begin
      #(smp_period / 2.0);
      if (smp_running || clk_smp)
        clk_smp = !clk_smp;
    end
  end

  initial begin
    ahb_stretch = 0.0;
    ahb_running = 1'b1;
    clk_ahb = 1'b0;
    forever begin
      #(AHB_PERIOD / 2.0);
      if (!ahb_running)
        wait (ahb_running);
      clk_ahb = 1'b1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 1'b0;
      if (ahb_stretch > 0.0) begin
        #(ahb_stretch);
        ahb_stretch = 0.0;
      end
    end
  end

  // scan_mode high for the first nanosecond, with every clock low and both
  // resets asserted: each synchronized reset is held released, then falls,
  // so that flops on gated clocks see their reset edge at power-on
  initial begin
    clk_scan = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    scan_mode = 1'b0;
  end

  longint edge_count;
  real    edge_time;

  initial begin
    edge_count = 0;
    edge_time = 0.0;
  end

  always @(posedge clk_smp) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
  end

  function automatic real time_of_edge(input longint edge_number);
    return edge_time + real'(edge_number - edge_count) * smp_period;
  endfunction

  // ---------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------

  int fail_total;
  int fail_seen [string];
  int bus_checked;

  initial begin
    fail_total = 0;
    bus_checked = 0;
  end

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
    $display("ahb_hrdata checked in every cycle, %0d write values compared", bus_checked);
    if (master.errors > 0)
      fail_total += master.errors;
    if (fail_total > 0)
      $display("BENCH FAIL (%0d failures)", fail_total);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  real watchdog_ns;

  initial begin
    watchdog_ns = 2.0e6;
    #1;
    wait ($realtime > watchdog_ns);
    fail("watchdog", $sformatf("run exceeded %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // ---------------------------------------------------------------
  // Coefficient set and channel model
  // ---------------------------------------------------------------
  // The model follows the specification's arithmetic slice by slice. It
  // judges the arm race, where the turn on which a swap lands is not known
  // ahead, by trying the old and the armed set on each whole turn.

  class coeff_set;
    logic [15:0] wa0 [16];
    logic [15:0] wa1 [16];
    logic [15:0] wb0 [16];
    logic [15:0] wb1 [16];
    logic [2:0]  phase [16];
    logic [3:0]  history_offset [16];
    logic [4:0]  notch_offset [16];
    logic [15:0] tap [8][8];
    logic [3:0]  shift;
    logic [15:0] gain;
    logic [14:0] limit;

    function new();
      for (int s = 0; s < 16; s++) begin
        wa0[s] = '0;
        wa1[s] = '0;
        wb0[s] = '0;
        wb1[s] = '0;
        phase[s] = '0;
        history_offset[s] = '0;
        notch_offset[s] = '0;
      end
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 8; k++)
          tap[p][k] = '0;
      shift = '0;
      gain = '0;
      limit = '0;
    endfunction

    function coeff_set copy();
      coeff_set result;
      result = new this;
      return result;
    endfunction

    function void set_word(input int offset, input logic [31:0] data);
      int s;
      s = (offset >> 2) & 15;
      if (offset < 'h040) begin
        wa0[s] = data[15:0];
        wa1[s] = data[31:16];
      end
      else if (offset < 'h080) begin
        wb0[s] = data[15:0];
        wb1[s] = data[31:16];
      end
      else if (offset < 'h0C0) begin
        phase[s] = data[2:0];
        history_offset[s] = data[11:8];
        notch_offset[s] = data[20:16];
      end
      else if (offset >= 'h100 && offset < 'h200)
        tap[((offset - 'h100) >> 2) / 8][((offset - 'h100) >> 2) % 8] = data[15:0];
      else if (offset == 'h200)
        shift = data[3:0];
      else if (offset == 'h204)
        gain = data[15:0];
      else if (offset == 'h208)
        limit = data[14:0];
    endfunction

    function logic [31:0] get_word(input int offset);
      int s;
      s = (offset >> 2) & 15;
      if (offset < 'h040)
        return {wa1[s], wa0[s]};
      if (offset < 'h080)
        return {wb1[s], wb0[s]};
      if (offset < 'h0C0)
        return {11'd0, notch_offset[s], 4'd0, history_offset[s], 5'd0, phase[s]};
      if (offset >= 'h100 && offset < 'h200)
        return {16'd0, tap[((offset - 'h100) >> 2) / 8][((offset - 'h100) >> 2) % 8]};
      if (offset == 'h200)
        return {28'd0, shift};
      if (offset == 'h204)
        return {16'd0, gain};
      if (offset == 'h208)
        return {17'd0, limit};
      return '0;
    endfunction
  endclass

  class channel_model;
    int          taps;
    longint      history_a [512];
    longint      history_b [512];
    longint      notch [512];
    longint      delay_line [8];
    int          priming_left;
    int          last_slot;
    bit          fresh;

    function new(input int taps_value);
      taps = taps_value;
      for (int s = 0; s < 512; s++) begin
        history_a[s] = 0;
        history_b[s] = 0;
        notch[s] = 0;
      end
      for (int k = 0; k < 8; k++)
        delay_line[k] = 0;
      priming_left = 0;
      last_slot = 511;
      fresh = 1'b1;
    endfunction

    function channel_model copy();
      channel_model result;
      result = new this;
      return result;
    endfunction

    function void step(input coeff_set set, input int slot, input longint sample_a, input longint sample_b,
                       input bit valid, output bit kick_valid_out, output longint kick);
      int slice;
      bit priming;
      longint a_now;
      longint b_now;
      longint a_last;
      longint b_last;
      longint sum;
      longint y;
      longint acc;
      longint f;
      longint r;
      longint d;
      longint r_new;
      longint v;
      longint limit;
      int read_slot;

      slice = slot % 16;
      if (fresh || slot != (last_slot + 1) % 512)
        priming_left = 512;
      fresh = 1'b0;
      last_slot = slot;
      priming = priming_left > 0;

      // combiner
      read_slot = (slot + int'(set.history_offset[slice])) % 512;
      a_last = priming ? 0 : history_a[read_slot];
      b_last = priming ? 0 : history_b[read_slot];
      a_now = valid ? sample_a : 0;
      b_now = valid ? sample_b : 0;
      sum = longint'($signed(set.wa0[slice])) * a_now + longint'($signed(set.wb0[slice])) * b_now
          + longint'($signed(set.wa1[slice])) * a_last + longint'($signed(set.wb1[slice])) * b_last;
      y = (sum + 8192) >>> 14;
      history_a[slot] = a_now;
      history_b[slot] = b_now;

      // filter
      acc = longint'($signed(set.tap[set.phase[slice]][0])) * y;
      for (int k = 1; k < taps; k++)
        acc += longint'($signed(set.tap[set.phase[slice]][k])) * delay_line[k - 1];
      for (int k = 7; k > 0; k--)
        delay_line[k] = delay_line[k - 1];
      delay_line[0] = y;
      f = (acc + 8192) >>> 14;
      if (f > 524287)
        f = 524287;
      if (f < -524288)
        f = -524288;

      // notch
      read_slot = (slot + int'($signed(set.notch_offset[slice])) + 512) % 512;
      r = priming ? 0 : notch[read_slot];
      d = (f <<< 12) - r;
      r_new = valid ? r + (d >>> set.shift) : r;
      notch[slot] = r_new;

      // gain and saturation
      v = (d * longint'($signed(set.gain)) + (longint'(1) <<< 23)) >>> 24;
      limit = longint'(set.limit);
      if (v > limit)
        v = limit;
      if (v < -limit)
        v = -limit;
      kick_valid_out = valid && !priming;
      kick = kick_valid_out ? v : 0;
      if (priming_left > 0)
        priming_left--;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------
  // Every array has one bit above the file's width, set before reading, so
  // a short or missing file is seen.

  logic [116:0] stim_mem [MAX_LINES];
  logic [68:0]  kick_mem [MAX_LINES + 24];
  logic [96:0]  regs_mem [MAX_REGS];
  logic [32:0]  obs_mem  [1024];
  logic [32:0]  meta_mem [16];

  string case_root;
  string case_name;
  int    case_lines;
  int    case_regs;
  bit    case_has_obs;
  int    case_first;
  int    case_align [8];
  bit    case_loaded;

  task automatic load_case(input string name);
    string folder;
    bit bad;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    case_loaded = 1'b0;
    for (int i = 0; i < 16; i++)
      meta_mem[i] = {1'b1, 32'd0};
    for (int i = 0; i < MAX_LINES; i++)
      stim_mem[i] = {1'b1, 116'd0};
    for (int i = 0; i < MAX_LINES + 24; i++)
      kick_mem[i] = {1'b1, 68'd0};
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[i] = {1'b1, 96'd0};
    for (int i = 0; i < 1024; i++)
      obs_mem[i] = {1'b1, 32'd0};

    $readmemh({folder, "meta.hex"}, meta_mem);
    bad = 1'b0;
    for (int i = 0; i < 12; i++)
      if (meta_mem[i][32] !== 1'b0)
        bad = 1'b1;
    if (bad) begin
      fail("case_file", $sformatf("%smeta.hex is missing or short", folder));
      return;
    end
    case_lines = int'(meta_mem[0][31:0]);
    case_regs = int'(meta_mem[1][31:0]);
    case_has_obs = meta_mem[2][0];
    case_first = int'(meta_mem[3][31:0]);
    for (int p = 0; p < 8; p++)
      case_align[p] = int'(meta_mem[4 + p][31:0]);
    if (case_lines < 1 || case_lines > MAX_LINES - 1 || case_regs > MAX_REGS - 1 || case_first > case_lines + 24) begin
      fail("case_file", $sformatf("%smeta.hex holds S=%0d R=%0d first=%0d, outside the testbench's limits",
                                  folder, case_lines, case_regs, case_first));
      return;
    end

    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "kick.hex"}, kick_mem);
    if (case_regs > 0)
      $readmemh({folder, "regs.hex"}, regs_mem);
    if (case_has_obs)
      $readmemh({folder, "obs.hex"}, obs_mem);

    if (stim_mem[case_lines - 1][116] !== 1'b0 || stim_mem[case_lines][116] !== 1'b1)
      bad = 1'b1;
    for (int i = 0; i < case_lines; i++)
      if (stim_mem[i][116] !== 1'b0)
        bad = 1'b1;
    if (bad) begin
      fail("case_file", $sformatf("%sstim.hex does not hold %0d lines", folder, case_lines));
      return;
    end
    for (int i = 0; i < case_lines + 24; i++)
      if (kick_mem[i][68] !== 1'b0)
        bad = 1'b1;
    if (bad || kick_mem[case_lines + 24][68] !== 1'b1) begin
      fail("case_file", $sformatf("%skick.hex does not hold %0d lines", folder, case_lines + 24));
      return;
    end
    for (int i = 0; i < case_regs; i++)
      if (regs_mem[i][96] !== 1'b0)
        bad = 1'b1;
    if (bad || regs_mem[case_regs][96] !== 1'b1) begin
      fail("case_file", $sformatf("%sregs.hex does not hold %0d lines", folder, case_regs));
      return;
    end
    if (case_has_obs) begin
      for (int i = 0; i < 1024; i++)
        if (obs_mem[i][32] !== 1'b0)
          bad = 1'b1;
      if (bad) begin
        fail("case_file", $sformatf("%sobs.hex does not hold 1024 lines", folder));
        return;
      end
    end
    if (stim_mem[0][113] !== 1'b1)
      fail("case_file", $sformatf("%sstim.hex line 0 has no marker", folder));
    case_loaded = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Sample-clock process state
  // ---------------------------------------------------------------

  typedef enum int {PINS_ZERO, PINS_CASE, PINS_RANDOM} pin_mode_t;

  pin_mode_t pin_mode;
  bit        marker_request;
  bit        start_request;
  bit        case_running;
  bit        case_kicks_done;
  longint    line0_edge;
  int        current_line;
  int        random_range;
  int        random_invalid_percent;

  logic [111:0] ring_data   [RING];
  logic         ring_valid  [RING];
  logic         ring_marker [RING];
  int           ring_slot   [RING];
  bit           ring_slot_known [RING];

  logic [3:0]   seen_valid   [MAX_LINES + 24];
  logic [63:0]  seen_data    [MAX_LINES + 24];

  int       kick_errors;
  int       pin_slot;
  bit       pin_slot_known;
  longint   last_marker_edge;
  longint   smp_reset_edges;
  bit       smp_reset_seen;

  // kick enables as the pins must show them
  logic [3:0] enable_written;
  logic [3:0] enable_in_force;
  longint     enable_write_edge;
  logic [3:0] enable_write_value;
  bit         enable_trace;

  initial begin
    pin_mode = PINS_ZERO;
    marker_request = 1'b0;
    start_request = 1'b0;
    case_running = 1'b0;
    case_kicks_done = 1'b0;
    line0_edge = 0;
    current_line = -1000000;
    random_range = 2048;
    random_invalid_percent = 0;
    kick_errors = 0;
    pin_slot = 0;
    pin_slot_known = 1'b0;
    last_marker_edge = 0;
    smp_reset_edges = 0;
    smp_reset_seen = 1'b0;
    enable_written = 4'hF;
    enable_in_force = 4'hF;
    enable_write_edge = -1;
    enable_write_value = 4'hF;
    enable_trace = 1'b0;
    for (int i = 0; i < RING; i++) begin
      ring_data[i] = '0;
      ring_valid[i] = 1'b0;
      ring_marker[i] = 1'b0;
      ring_slot[i] = 0;
      ring_slot_known[i] = 1'b0;
    end
    pu_data = '0;
    pu_valid = 1'b0;
    rev_marker = 1'b0;
  end

  // capture emulation from the kick pins
  bit          capture_waiting;
  bit          capture_running;
  bit          capture_complete;
  longint      capture_arm_edge;
  int          capture_count;
  logic [31:0] capture_obs [1024];

  initial begin
    capture_waiting = 1'b0;
    capture_running = 1'b0;
    capture_complete = 1'b0;
    capture_arm_edge = 0;
    capture_count = 0;
    for (int i = 0; i < 1024; i++)
      capture_obs[i] = '0;
  end

  // model tracking for the arm race
  bit          model_running;
  longint      model_first_pair;
  int          model_align [8];

  // Ring index of an edge
  function automatic int ring_at(input longint edge_number);
    return int'(((edge_number % RING) + RING) % RING);
  endfunction

  function automatic logic [13:0] pickup(input logic [111:0] data, input int p);
    return data[14 * p +: 14];
  endfunction

  function automatic longint signed14(input logic [13:0] value);
    return longint'($signed(value));
  endfunction

  always @(negedge clk_smp) begin
    longint e;
    int j;
    int i;
    int ring_index;
    logic [111:0] next_data;
    logic next_valid;
    logic next_marker;
    logic [67:0] expected;
    e = edge_count;

    // reset of the sample domain
    // Outputs are judged from the second edge of a reset on, once it has acted
    if (!rst_smp_n) begin
      smp_reset_edges++;
      if (smp_reset_edges >= 2)
        smp_reset_seen = 1'b1;
      if (smp_reset_edges >= 2 && (kick_valid !== 4'd0 || kick_data !== 64'd0))
        fail("kick_in_reset", $sformatf("kick_valid %h kick_data %h while rst_smp_n is asserted", kick_valid, kick_data));
    end
    else
      smp_reset_edges = 0;

    // kick is zero when its kick_valid is low
    if (smp_reset_seen) begin
      for (int c = 0; c < 4; c++)
        if (kick_valid[c] !== 1'b1 && kick_data[16 * c +: 16] !== 16'd0)
          fail("kick_not_zero", $sformatf("channel %0d kick %h with kick_valid %b", c, kick_data[16 * c +: 16], kick_valid[c]));
    end

    // slot of the pair leaving the alignment output register at edge e
    ring_index = ring_at(e);
    if (ring_marker[ring_at(e - 4)] && e >= 4) begin
      ring_slot[ring_index] = 0;
      ring_slot_known[ring_index] = 1'b1;
    end
    else begin
      ring_slot[ring_index] = (ring_slot[ring_at(e - 1)] + 1) % 512;
      ring_slot_known[ring_index] = ring_slot_known[ring_at(e - 1)] && rst_smp_n;
    end

    // slot of the kick at the pins
    pin_slot = ring_slot[ring_at(e - 13)];
    pin_slot_known = ring_slot_known[ring_at(e - 13)];

    // kick enables
    // A write placed on edge e is applied after the load of edge e, so that
    // a write on a boundary edge governs the turn after it.
    if (!rst_smp_n) begin
      enable_written = 4'hF;
      enable_in_force = 4'hF;
    end
    else begin
      if (pin_slot_known && pin_slot == 0) begin
        enable_in_force = enable_written;
        if (case_running && enable_trace && e - line0_edge < case_lines + 24) begin
          if (ring_marker[ring_at(e - 17)])
            $display("%s: kick line %0d starts a turn after a marker, enables in force 0x%h", case_name, e - line0_edge,
                     enable_in_force);
          else
            $display("%s: kick line %0d starts a turn after a wrap, enables in force 0x%h", case_name, e - line0_edge,
                     enable_in_force);
        end
      end
      if (e == enable_write_edge)
        enable_written = enable_write_value;
    end
    for (int c = 0; c < 4; c++)
      if (!enable_in_force[c] && (kick_valid[c] !== 1'b0 || kick_data[16 * c +: 16] !== 16'd0))
        fail("kick_enable", $sformatf("channel %0d disabled, but kick_valid %b kick %h", c, kick_valid[c],
                                      kick_data[16 * c +: 16]));

    // case kicks
    if (case_running) begin
      j = int'(e - line0_edge);
      if (j >= 0 && j < case_lines + 24) begin
        seen_valid[j] = kick_valid;
        seen_data[j] = kick_data;
        if (j < case_first) begin
          if (kick_valid !== 4'd0 || kick_data !== 64'd0) begin
            kick_errors++;
            fail("kick", $sformatf("%s line %0d: kick_valid %h kick_data %h before the first compared line",
                                   case_name, j, kick_valid, kick_data));
          end
        end
        else begin
          expected = kick_mem[j][67:0];
          for (int c = 0; c < 4; c++)
            if (!enable_in_force[c]) begin
              expected[64 + c] = 1'b0;
              expected[16 * c +: 16] = 16'd0;
            end
          if ({kick_valid, kick_data} !== expected) begin
            kick_errors++;
            fail("kick", $sformatf("%s line %0d: kick_valid %h kick_data %h, expected %h %h", case_name, j,
                                   kick_valid, kick_data, expected[67:64], expected[63:0]));
          end
        end
        if (j == case_lines + 23)
          case_kicks_done = 1'b1;
      end
    end

    // capture emulation
    if (capture_waiting || capture_running) begin
      i = ring_at(e - 13);
      if (capture_waiting && e > capture_arm_edge && ring_slot_known[i] && ring_slot[i] == 0) begin
        capture_waiting = 1'b0;
        capture_running = 1'b1;
        capture_count = 0;
      end
      if (capture_running) begin
        if (!ring_slot_known[i])
          fail("capture", "slot of a captured kick is not known to the testbench");
        capture_obs[ring_slot[i]] = kick_data[31:0];
        capture_obs[512 + ring_slot[i]] = kick_data[63:32];
        capture_count++;
        if (capture_count == 512) begin
          capture_running = 1'b0;
          capture_complete = 1'b1;
        end
      end
    end

    // arm race model
    if (model_running && e - 13 >= model_first_pair)
      model_pair(e - 13);

    // pins for edge e + 1
    next_data = '0;
    next_valid = 1'b0;
    next_marker = 1'b0;
    if (start_request) begin
      start_request = 1'b0;
      line0_edge = e + 2;
      case_running = 1'b1;
      case_kicks_done = 1'b0;
      pin_mode = PINS_CASE;
    end
    case (pin_mode)
      PINS_CASE: begin
        i = int'(e + 1 - line0_edge);
        current_line = i;
        if (i == -1)
          next_marker = 1'b1;
        else if (i >= 0 && i < case_lines) begin
          next_data = stim_mem[i][111:0];
          next_valid = stim_mem[i][112];
          next_marker = stim_mem[i][113];
        end
      end
      PINS_RANDOM: begin
        for (int p = 0; p < 8; p++)
          next_data[14 * p +: 14] = 14'($signed($urandom_range(2 * random_range - 1)) - random_range);
        next_valid = ($urandom_range(99) >= random_invalid_percent);
      end
      default: ;
    endcase
    if (marker_request) begin
      marker_request = 1'b0;
      next_marker = 1'b1;
    end
    if (next_marker)
      last_marker_edge = e + 1;
    pu_data = next_data;
    pu_valid = next_valid;
    rev_marker = next_marker;
    ring_index = ring_at(e + 1);
    ring_data[ring_index] = next_data;
    ring_valid[ring_index] = next_valid;
    ring_marker[ring_index] = next_marker;
  end

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  longint smp_release_edge;

  initial begin
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    smp_release_edge = 0;
  end

  // Both resets, held for eight clk_ahb cycles
  task automatic reset_both();
    @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (8) @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b1;
    rst_ahb_n = 1'b1;
    smp_release_edge = edge_count;
    case_running = 1'b0;
  endtask

  task automatic reset_smp_only(input int ahb_cycles);
    @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b0;
    repeat (ahb_cycles) @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b1;
    smp_release_edge = edge_count;
  endtask

  // ---------------------------------------------------------------
  // Register access helpers
  // ---------------------------------------------------------------

  function automatic logic [13:0] page(input int channel);
    return 14'h0400 + 14'(channel * 'h400);
  endfunction

  // Single accesses go through one service process, so that each call
  // site stays small when the tasks are inlined.
  typedef enum int {ACCESS_READ, ACCESS_WRITE, ACCESS_EXPECT, ACCESS_REFUSED_READ, ACCESS_REFUSED_WRITE,
                    ACCESS_ANY_READ, ACCESS_ANY_WRITE} access_kind_t;

  std::semaphore access_lock = new(1);
  bit            access_request;
  access_kind_t  access_kind;
  logic [13:0]   access_address;
  logic [31:0]   access_data;
  logic [2:0]    access_size;
  string         access_what;
  logic [31:0]   access_read_data;
  logic          access_error;

  initial access_request = 1'b0;

  // A test that takes the master for its own transfer reserves the bus
  // first, so that no single access starts meanwhile. The semaphores are
  // not fair, and a process that polls STATUS would keep the master.
  bit bus_reserved;

  initial bus_reserved = 1'b0;

  task automatic access(input access_kind_t kind, input logic [13:0] address, input logic [31:0] data,
                        input logic [2:0] size, input string what, output logic [31:0] read_data, output logic error);
    wait (!bus_reserved);
    access_lock.get(1);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_size = size;
    access_what = what;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_read_data;
    error = access_error;
    access_lock.put(1);
  endtask

  initial forever begin
    bit write;
    wait (access_request);
    write = access_kind inside {ACCESS_WRITE, ACCESS_REFUSED_WRITE, ACCESS_ANY_WRITE};
    master.acquire();
    master.clear();
    master.add(NONSEQ, write, access_address, access_data, access_size);
    master.run();
    access_read_data = master.result_rdata[0];
    access_error = master.result_error[0] || master.result_aborted[0];
    master.release_bus();
    case (access_kind)
      ACCESS_READ, ACCESS_WRITE:
        if (access_error)
          fail("register", $sformatf("%s: %s of 0x%04h got ERROR", access_what, write ? "write" : "read", access_address));
      ACCESS_EXPECT:
        if (access_error)
          fail("register", $sformatf("%s: read of 0x%04h got ERROR", access_what, access_address));
        else if (access_read_data !== access_data)
          fail("register", $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", access_what, access_address,
                                     access_read_data, access_data));
      ACCESS_REFUSED_READ, ACCESS_REFUSED_WRITE:
        if (!access_error)
          fail("register", $sformatf("%s: %s of 0x%04h size %0d got OKAY, expected ERROR", access_what,
                                     write ? "write" : "read", access_address, access_size));
      default: ;
    endcase
    access_request = 1'b0;
  end

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    logic error;
    access(ACCESS_READ, address, '0, 3'd2, "read", data, error);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(ACCESS_WRITE, address, data, 3'd2, "write", unused, error);
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] unused;
    logic error;
    access(ACCESS_EXPECT, address, expected, 3'd2, what, unused, error);
  endtask

  task automatic reg_expect_error(input logic write, input logic [13:0] address, input logic [31:0] data,
                                  input logic [2:0] size, input string what);
    logic [31:0] unused;
    logic error;
    access(write ? ACCESS_REFUSED_WRITE : ACCESS_REFUSED_READ, address, data, size, what, unused, error);
  endtask

  task automatic bus_read(input logic [13:0] address, output logic [31:0] data, output logic error);
    access(ACCESS_ANY_READ, address, '0, 3'd2, "", data, error);
  endtask

  task automatic bus_write(input logic [13:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    access(ACCESS_ANY_WRITE, address, data, 3'd2, "", unused, error);
  endtask

  // Poll STATUS until its masked value matches
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int smp_cycles,
                             input string what, output bit ok);
    logic [31:0] data;
    logic error;
    longint deadline;
    deadline = edge_count + smp_cycles;
    ok = 1'b0;
    while (!ok) begin
      bus_read(ADDR_STATUS, data, error);
      if (!error && (data & mask) == value)
        ok = 1'b1;
      else if (edge_count > deadline) begin
        fail("status", $sformatf("%s: STATUS reads 0x%08h%s after %0d cycles", what, data, error ? " (ERROR)" : "", smp_cycles));
        return;
      end
    end
  endtask

  int taps;

  task automatic read_taps();
    logic [31:0] data;
    reg_read(ADDR_CONFIG, data);
    taps = int'(data[3:0]);
    if (taps < 3 || taps > 6) begin
      fail("register", $sformatf("CONFIG.TAPS reads %0d, outside 3 to 6", taps));
      taps = 4;
    end
  endtask

  // Read a block of words back to back into block_data
  logic [31:0] block_data [1024];
  int          block_errors;

  task automatic read_block(input logic [13:0] base, input int count);
    master.acquire();
    master.clear();
    for (int i = 0; i < count; i++)
      master.add(i == 0 ? NONSEQ : SEQ, 1'b0, base + 14'(4 * i), '0);
    master.run();
    block_errors = 0;
    for (int i = 0; i < count; i++) begin
      block_data[i] = master.result_rdata[i];
      if (master.result_error[i] || master.result_aborted[i])
        block_errors++;
    end
    master.release_bus();
  endtask

  // ---------------------------------------------------------------
  // Read data bus
  // ---------------------------------------------------------------
  // A page, ALIGN or KICK_ENABLE access that the bridge may still finish
  // after its response, or one cut by rst_ahb_n, leaves the value that the
  // next write there returns unknown until a read of it.

  logic [31:0] bus_expected;
  int          bus_reset_edges;
  bit          bus_armed;
  bit          bus_phase;
  logic [13:0] bus_address;
  bit          bus_is_write;
  int          bus_waits;
  logic [31:0] channel_last_read [4];
  bit          channel_last_known [4];
  logic [15:0] align_last;
  bit          align_known;
  logic [3:0]  kick_enable_last;
  bit          kick_enable_known;
  bit          bus_untracked;

  initial begin
    bus_expected = '0;
    bus_reset_edges = 0;
    bus_armed = 1'b0;
    bus_phase = 1'b0;
    bus_address = '0;
    bus_is_write = 1'b0;
    bus_waits = 0;
    bus_untracked = 1'b0;
    align_last = '0;
    align_known = 1'b1;
    kick_enable_last = 4'hF;
    kick_enable_known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      channel_last_read[c] = '0;
      channel_last_known[c] = 1'b1;
    end
  end

  function automatic int page_channel(input logic [13:0] address);
    if (address >= 14'h0400 && address < 14'h1400)
      return int'((address - 14'h0400) >> 10);
    return -1;
  endfunction

  // Expectations lost with an access
  function automatic void bus_lost(input logic [13:0] address);
    int c;
    c = page_channel(address);
    if (c >= 0)
      channel_last_known[c] = 1'b0;
    if (address == ADDR_ALIGN)
      align_known = 1'b0;
    if (address == ADDR_KICK_ENABLE)
      kick_enable_known = 1'b0;
  endfunction

  // Channels' read data cleared by rst_smp_n
  always @(negedge rst_smp_n) begin
    for (int c = 0; c < 4; c++) begin
      channel_last_read[c] = '0;
      channel_last_known[c] = 1'b1;
    end
    align_known = 1'b0;
    kick_enable_last = 4'hF;
    kick_enable_known = 1'b1;
  end

  // One check per clk_ahb cycle
  always @(negedge clk_ahb) begin
    int c;
    logic [31:0] expected;
    bit known;

    if (!rst_ahb_n) begin
      bus_reset_edges++;
      bus_armed = 1'b1;
      if (bus_phase)
        bus_lost(bus_address);
      bus_phase = 1'b0;
      bus_expected = '0;
      if (bus_reset_edges >= 2 && ahb_hrdata !== 32'd0)
        fail("hrdata", $sformatf("ahb_hrdata 0x%08h while rst_ahb_n is asserted", ahb_hrdata));
    end
    else if (bus_armed) begin
      bus_reset_edges = 0;
      c = page_channel(bus_address);
      if (bus_phase && ahb_hreadyout && !ahb_hresp) begin
        // A test that judges these values itself sets bus_untracked
        if (bus_untracked)
          bus_lost(bus_address);
        else if (!bus_is_write) begin
          if (c >= 0) begin
            channel_last_read[c] = ahb_hrdata;
            channel_last_known[c] = 1'b1;
          end
          if (bus_address == ADDR_ALIGN) begin
            align_last = ahb_hrdata[15:0];
            align_known = 1'b1;
          end
          if (bus_address == ADDR_KICK_ENABLE) begin
            if (ahb_hrdata[31:4] !== 28'd0 || (kick_enable_known && ahb_hrdata[3:0] !== kick_enable_last))
              fail("hrdata", $sformatf("KICK_ENABLE reads 0x%08h, last written 0x%h%s", ahb_hrdata, kick_enable_last,
                                       kick_enable_known ? "" : " (not known)"));
            kick_enable_last = ahb_hrdata[3:0];
            kick_enable_known = 1'b1;
          end
        end
        else begin
          known = 1'b1;
          expected = '0;
          if (c >= 0) begin
            known = channel_last_known[c];
            expected = channel_last_read[c];
          end
          else if (bus_address == ADDR_ALIGN) begin
            known = align_known;
            expected = {16'd0, align_last};
            align_last = ahb_hwdata[15:0];
            align_known = 1'b1;
          end
          else if (bus_address == ADDR_KICK_ENABLE) begin
            known = kick_enable_known;
            expected = {28'd0, kick_enable_last};
            kick_enable_last = ahb_hwdata[3:0];
            kick_enable_known = 1'b1;
          end
          else if (bus_address == ADDR_STATUS) begin
            known = 1'b0;
            if (ahb_hrdata[31:4] !== 28'd0)
              fail("hrdata", $sformatf("write of STATUS leaves ahb_hrdata 0x%08h", ahb_hrdata));
          end
          if (known) begin
            bus_checked++;
            if (ahb_hrdata !== expected)
              fail("hrdata", $sformatf("write of 0x%04h leaves ahb_hrdata 0x%08h, expected 0x%08h", bus_address,
                                       ahb_hrdata, expected));
          end
        end
        bus_expected = ahb_hrdata;
      end
      else begin
        if (ahb_hrdata !== bus_expected)
          fail("hrdata", $sformatf("ahb_hrdata 0x%08h changed to 0x%08h outside the end of an OKAY transfer",
                                   bus_expected, ahb_hrdata));
        bus_expected = ahb_hrdata;
        if (bus_phase && ahb_hreadyout && ahb_hresp && bus_waits > 8)
          bus_lost(bus_address);
      end

      // transfer whose data phase starts at the coming rising edge
      if (ahb_hready) begin
        bus_phase = ahb_hsel && ahb_htrans[1];
        bus_address = ahb_haddr;
        bus_is_write = ahb_hwrite;
        bus_waits = 0;
      end
      else
        bus_waits++;
    end
  end

  // ---------------------------------------------------------------
  // Register program of a case
  // ---------------------------------------------------------------

  int  op_next;
  bit  ops_done;

  task automatic run_op(input int k);
    logic [31:0] line;
    logic [15:0] operation;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    bit ok;
    int mismatches;

    line = regs_mem[k][95:64];
    operation = regs_mem[k][63:48];
    address = regs_mem[k][47:32];
    data = regs_mem[k][31:0];
    if (address[15:14] != 2'b00 || address[1:0] != 2'b00) begin
      fail("case_file", $sformatf("%s regs line %0d: address 0x%04h outside the window", case_name, k, address));
      return;
    end
    case (operation)
      16'd0: begin
        bus_write(address[13:0], data, error);
        if (error)
          fail("register", $sformatf("%s op %0d (line %0d): write 0x%08h to 0x%04h got ERROR", case_name, k, line, data, address));
      end
      16'd1: begin
        bus_write(address[13:0], data, error);
        if (error)
          fail("register", $sformatf("%s op %0d (line %0d): write 0x%08h to 0x%04h got ERROR", case_name, k, line, data, address));
        poll_status(32'h1, 32'h0, 2200, $sformatf("%s op %0d: SWAP_ARMED clear", case_name, k), ok);
      end
      16'd2: begin
        bus_read(address[13:0], read_data, error);
        if (error)
          fail("register", $sformatf("%s op %0d (line %0d): read of 0x%04h got ERROR", case_name, k, line, address));
        else if (read_data !== data)
          fail("register", $sformatf("%s op %0d (line %0d): 0x%04h reads 0x%08h, expected 0x%08h", case_name, k, line,
                                     address, read_data, data));
      end
      16'd3: begin
        bus_write(address[13:0], data, error);
        if (!error)
          fail("register", $sformatf("%s op %0d (line %0d): write 0x%08h to 0x%04h got OKAY, expected ERROR", case_name,
                                     k, line, data, address));
      end
      16'd4: begin
        if (!case_has_obs)
          fail("case_file", $sformatf("%s op %0d: capture readback without obs.hex", case_name, k));
        poll_status(32'h8, 32'h8, 3000, $sformatf("%s op %0d: CAPTURE_DONE", case_name, k), ok);
        if (ok) begin
          mismatches = 0;
          for (int half = 0; half < 2; half++) begin
            read_block(half == 0 ? ADDR_OBS0 : ADDR_OBS1, 512);
            if (block_errors > 0)
              fail("observe", $sformatf("%s: %0d OBS%0d reads got ERROR", case_name, block_errors, half));
            for (int s = 0; s < 512; s++)
              if (block_data[s] !== obs_mem[512 * half + s][31:0]) begin
                mismatches++;
                fail("observe", $sformatf("%s OBS%0d word %0d reads 0x%08h, expected 0x%08h", case_name, half, s,
                                          block_data[s], obs_mem[512 * half + s][31:0]));
              end
          end
          $display("%s: observation buffers read back, %0d mismatches", case_name, mismatches);
        end
      end
      default:
        fail("case_file", $sformatf("%s regs line %0d: operation %0d unknown", case_name, k, operation));
    endcase
  endtask

  // The program runs in its own process: the preamble on request, then
  // the case's operations at their lines.
  typedef enum int {OPS_IDLE, OPS_PREAMBLE, OPS_CASE} ops_mode_t;

  ops_mode_t ops_mode;

  initial ops_mode = OPS_IDLE;

  initial forever begin
    wait (ops_mode != OPS_IDLE);
    while (op_next < case_regs) begin
      if (ops_mode == OPS_PREAMBLE && regs_mem[op_next][95:64] != 32'hFFFF_FFFF)
        break;
      if (ops_mode == OPS_CASE) begin
        if (regs_mem[op_next][95:64] == 32'hFFFF_FFFF) begin
          fail("case_file", $sformatf("%s regs line %0d: preamble operation after the preamble", case_name, op_next));
          op_next++;
          continue;
        end
        wait (case_running && current_line >= int'(regs_mem[op_next][95:64]));
      end
      run_op(op_next);
      op_next++;
    end
    if (ops_mode == OPS_CASE)
      ops_done = 1'b1;
    ops_mode = OPS_IDLE;
  end

  // ---------------------------------------------------------------
  // Case player
  // ---------------------------------------------------------------

  typedef enum int {RESET_BOTH, RESET_SMP} case_reset_t;

  longint quiet_from_edge;

  // Start a case: reset, preamble, marker line, and then the lines and the
  // program run on their own. Returns once line 0 is being driven. One
  // process serves every caller.
  bit          case_request;
  string       case_request_name;
  case_reset_t case_request_reset;

  initial case_request = 1'b0;

  task automatic start_case(input string name, input case_reset_t reset_kind);
    case_request_name = name;
    case_request_reset = reset_kind;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  initial forever begin
    wait (case_request);
    load_case(case_request_name);
    if (case_loaded) begin
      case_running = 1'b0;
      pin_mode = PINS_ZERO;
      if (case_request_reset == RESET_BOTH)
        reset_both();
      else if (case_request_reset == RESET_SMP)
        reset_smp_only(8);
      repeat (4) @(posedge clk_ahb);
      quiet_from_edge = edge_count;
      op_next = 0;
      ops_done = 1'b0;
      ops_mode = OPS_PREAMBLE;
      wait (ops_mode == OPS_IDLE);
      wait (edge_count >= smp_release_edge + 1100 && edge_count >= quiet_from_edge + 600);
      @(negedge clk_ahb);
      start_request = 1'b1;
      wait (case_running && current_line >= 0);
      ops_mode = OPS_CASE;
    end
    case_request = 1'b0;
  end

  task automatic finish_case();
    if (!case_loaded)
      return;
    wait (case_kicks_done && ops_done);
    case_running = 1'b0;
    pin_mode = PINS_ZERO;
    $display("%s: %0d lines played, %0d kick mismatches", case_name, case_lines, kick_errors);
  endtask

  task automatic play_case(input string name, input case_reset_t reset_kind);
    start_case(name, reset_kind);
    finish_case();
  endtask

  // ---------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------

  task automatic figure_slices_per_cycle();
    int start;
    int window;
    int count [4];
    int least;
    start = -1;
    for (int j = case_first; j < case_lines + 14; j++)
      if (seen_valid[j] === 4'hF) begin
        start = j;
        break;
      end
    if (start < 0) begin
      fail("figure", "workload: no line with kick_valid high on every channel");
      return;
    end
    window = ((case_lines + 14 - start) / 512) * 512;
    if (window < 2048) begin
      fail("figure", $sformatf("workload: only %0d lines of kicks after priming, at least 2048 needed", window));
      return;
    end
    least = window;
    for (int c = 0; c < 4; c++) begin
      count[c] = 0;
      for (int j = start; j < start + window; j++)
        if (seen_valid[j][c] === 1'b1)
          count[c]++;
      if (count[c] < least)
        least = count[c];
    end
    $display("workload: kicks with kick_valid over lines %0d to %0d: %0d %0d %0d %0d", start, start + window - 1,
             count[0], count[1], count[2], count[3]);
    $display("FIGURE slices_per_cycle %0.4f", real'(least) / real'(window));
  endtask

  task automatic figure_latency();
    int impulse;
    int first_kick;
    for (int p = 0; p < 8; p++)
      if (case_align[p] != 3)
        fail("figure", $sformatf("latency: pickup %0d has alignment %0d, not 3", p, case_align[p]));
    impulse = -1;
    for (int i = 0; i < case_lines; i++)
      if (stim_mem[i][112] && stim_mem[i][111:0] != '0) begin
        impulse = i;
        break;
      end
    if (impulse < 0) begin
      fail("figure", "latency: the case holds no impulse");
      return;
    end
    first_kick = -1;
    for (int j = impulse; j < case_lines + 24; j++)
      if (seen_data[j] !== 64'd0) begin
        first_kick = j;
        break;
      end
    if (first_kick < 0) begin
      fail("figure", "latency: the impulse changed no kick");
      return;
    end
    $display("latency: impulse captured on line %0d, first changed kick launched on line %0d, N = %0d",
             impulse, first_kick, first_kick - impulse);
    $display("FIGURE latency_cycles %0d", first_kick - impulse + 2);
  endtask

  // ---------------------------------------------------------------
  // Arm race of the swap
  // ---------------------------------------------------------------

  coeff_set     shadow [4];
  coeff_set     active [4];
  // arms not yet seen in the kicks, oldest first
  coeff_set     arm_set [8][4];
  longint       arm_start_edge [8];
  longint       arm_done_edge [8];
  longint       arm_target_restart [8];
  int           arm_distance [8];
  int           arm_head;
  int           arm_tail;
  channel_model turn_start [4];
  int           turn_pairs;
  int           turn_slot [600];
  longint       turn_a [4][600];
  longint       turn_b [4][600];
  bit           turn_v [4][600];
  bit           turn_kick_valid [4][600];
  longint       turn_kick [4][600];
  longint       turn_first_pair;
  int           turns_checked;
  int           turns_swapped;
  int           race_outcome [64];
  int           race_count;

  // Pair into the current turn, judged at slot 511
  function automatic void model_pair(input longint pair);
    int index;
    int slot;
    logic [111:0] data_a;
    logic [111:0] data_b;
    index = ring_at(pair);
    if (!ring_slot_known[index]) begin
      fail("race_model", "slot of a pair unknown");
      return;
    end
    slot = ring_slot[index];
    if (turn_pairs == 0)
      turn_first_pair = pair;
    if (turn_pairs >= 600) begin
      fail("race_model", "turn longer than 600 pairs");
      turn_pairs = 0;
      return;
    end
    turn_slot[turn_pairs] = slot;
    for (int c = 0; c < 4; c++) begin
      int pa;
      int pb;
      pa = 2 * c;
      pb = 2 * c + 1;
      data_a = ring_data[ring_at(pair - 1 - model_align[pa])];
      data_b = ring_data[ring_at(pair - 1 - model_align[pb])];
      turn_a[c][turn_pairs] = signed14(pickup(data_a, pa));
      turn_b[c][turn_pairs] = signed14(pickup(data_b, pb));
      turn_v[c][turn_pairs] = ring_valid[ring_at(pair - 1 - model_align[pa])]
                              && ring_valid[ring_at(pair - 1 - model_align[pb])];
      turn_kick_valid[c][turn_pairs] = kick_valid[c];
      turn_kick[c][turn_pairs] = longint'($signed(kick_data[16 * c +: 16]));
    end
    turn_pairs++;
    if (slot == 511) begin
      judge_turn();
      turn_pairs = 0;
    end
  endfunction

  // Turn replayed on copies of the models
  function automatic int try_turn(input coeff_set sets [4], output channel_model result [4], output string first);
    int mismatches;
    bit kv;
    longint k;
    mismatches = 0;
    first = "";
    for (int c = 0; c < 4; c++) begin
      result[c] = turn_start[c].copy();
      for (int n = 0; n < turn_pairs; n++) begin
        result[c].step(sets[c], turn_slot[n], turn_a[c][n], turn_b[c][n], turn_v[c][n], kv, k);
        if (kv != turn_kick_valid[c][n] || k != turn_kick[c][n]) begin
          if (mismatches == 0)
            first = $sformatf("channel %0d slot %0d: kick %0d valid %0d, model %0d valid %0d", c, turn_slot[n],
                              turn_kick[c][n], turn_kick_valid[c][n], k, kv);
          mismatches++;
        end
      end
    end
    return mismatches;
  endfunction

  function automatic void judge_turn();
    longint restart;
    bit may_swap;
    bit must_swap;
    bit pending;
    int head;
    int old_mismatches;
    int new_mismatches;
    channel_model old_result [4];
    channel_model new_result [4];
    string old_first;
    string new_first;
    restart = turn_first_pair - 3;
    head = arm_head % 8;
    pending = arm_head != arm_tail;
    may_swap = pending && arm_start_edge[head] <= restart + 2;
    must_swap = pending && arm_done_edge[head] < restart - 2;
    old_mismatches = try_turn(active, old_result, old_first);
    new_mismatches = may_swap ? try_turn(arm_set[head], new_result, new_first) : -1;
    turns_checked++;
    if (may_swap && new_mismatches == 0) begin
      for (int c = 0; c < 4; c++) begin
        active[c] = arm_set[head][c].copy();
        turn_start[c] = new_result[c];
      end
      turns_swapped++;
      if (race_count < 64) begin
        race_outcome[race_count] = (restart == arm_target_restart[head]) ? 1
                                 : (restart == arm_target_restart[head] + 512) ? 0 : 2;
        if (race_outcome[race_count] == 2)
          fail("race", $sformatf("swap armed %0d cycles before the restart at edge %0d was taken at the restart at edge %0d",
                                 arm_distance[head], arm_target_restart[head], restart));
        race_count++;
      end
      arm_head++;
    end
    else if (old_mismatches == 0 && !must_swap) begin
      for (int c = 0; c < 4; c++)
        turn_start[c] = old_result[c];
    end
    else begin
      fail("race", $sformatf("turn from pair %0d matches no whole set%s: old set %0d mismatches (%s), armed set %0d (%s)",
                             turn_first_pair, must_swap ? " (swap due)" : "", old_mismatches, old_first, new_mismatches, new_first));
      if (may_swap && new_mismatches < old_mismatches) begin
        for (int c = 0; c < 4; c++) begin
          active[c] = arm_set[head][c].copy();
          turn_start[c] = new_result[c];
        end
        arm_head++;
      end
      else
        for (int c = 0; c < 4; c++)
          turn_start[c] = old_result[c];
    end
  endfunction

  // Write one shadow word and keep the mirror
  task automatic shadow_write(input int channel, input int offset, input logic [31:0] data, input bit expect_ok,
                              output logic error);
    bus_write(page(channel) + 14'(offset), data, error);
    if (!error)
      shadow[channel].set_word(offset, data);
    if (expect_ok && error)
      fail("register", $sformatf("shadow write to channel %0d offset 0x%03h got ERROR", channel, offset));
  endtask

  function automatic logic [15:0] random_weight();
    return 16'($signed($urandom_range(24576)) - 12288);
  endfunction

  // Random word for a field group, within the ranges the race needs
  function automatic logic [31:0] random_word(input int offset);
    if (offset < 'h080)
      return {random_weight(), random_weight()};
    if (offset < 'h0C0)
      return {11'd0, 5'($urandom_range(31)), 4'd0, 4'($urandom_range(15)), 5'd0, 3'($urandom_range(7))};
    if (offset < 'h200)
      return {16'd0, random_weight()};
    if (offset == 'h200)
      return {28'd0, 4'($urandom_range(15))};
    if (offset == 'h204)
      return {16'd0, 16'($signed($urandom_range(8192)) - 4096)};
    return {17'd0, 15'($urandom_range(32767, 4000))};
  endfunction

  // Words changed before each arm
  int race_words [4][8];
  int race_word_count [4];

  function automatic void choose_race_words();
    for (int c = 0; c < 4; c++) begin
      race_words[c][0] = 'h080;
      race_words[c][1] = 'h204;
      race_word_count[c] = 2;
      if (c == 0) begin
        race_words[c][2] = 'h000;
        race_words[c][3] = 'h040;
        race_words[c][4] = 'h100;
        race_words[c][5] = 'h200;
        race_words[c][6] = 'h208;
        race_word_count[c] = 7;
      end
    end
  endfunction

  task automatic race_load_next();
    logic error;
    logic [31:0] word;
    for (int c = 0; c < 4; c++)
      for (int w = 0; w < race_word_count[c]; w++) begin
        int offset;
        offset = race_words[c][w];
        if (offset == 'h100)
          offset = 'h100 + 4 * (8 * int'(shadow[c].phase[0]) + $urandom_range(taps - 1));
        do
          word = random_word(offset);
        while (word == active[c].get_word(offset));
        shadow_write(c, offset, word, 1'b1, error);
      end
  endtask

  // Full program of the race's starting set
  task automatic race_program_all();
    logic error;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 16; s++) begin
        shadow_write(c, 'h000 + 4 * s, random_word('h000), 1'b1, error);
        shadow_write(c, 'h040 + 4 * s, random_word('h040), 1'b1, error);
        shadow_write(c, 'h080 + 4 * s, random_word('h080), 1'b1, error);
      end
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < taps; k++)
          shadow_write(c, 'h100 + 4 * (8 * p + k), random_word('h100), 1'b1, error);
      shadow_write(c, 'h200, random_word('h200), 1'b1, error);
      shadow_write(c, 'h204, random_word('h204), 1'b1, error);
      shadow_write(c, 'h208, random_word('h208), 1'b1, error);
    end
  endtask

  // Place a clk_ahb rising edge exactly at the given time
  task automatic place_ahb_edge(input real target);
    real base;
    real offset;
    @(negedge clk_ahb);
    base = $realtime + AHB_PERIOD + AHB_PERIOD / 2.0;
    offset = target - base;
    offset = offset - AHB_PERIOD * $floor(offset / AHB_PERIOD);
    ahb_stretch = offset;
  endtask

  task automatic test_arm_race();
    logic error;
    logic [31:0] data;
    longint restart;
    longint slot0_pair;
    real target;
    int distance;
    int low;
    int high;
    longint start_edge;
    int round_trip;
    int refused;
    int accepted;
    int poison_channel;
    int poison_offset;
    logic [31:0] poison_value;
    int threshold;
    int covered;
    bit monotone;
    bit swapped;
    int arms;
    int late;

    $display("arm race: start");
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    read_taps();
    for (int c = 0; c < 4; c++) begin
      shadow[c] = new();
      active[c] = new();
    end
    choose_race_words();
    race_program_all();

    for (int p = 0; p < 8; p++)
      model_align[p] = (p * 3 + 1) % 4;
    data = '0;
    for (int p = 0; p < 8; p++)
      data[2 * p +: 2] = 2'(model_align[p]);
    reg_write(ADDR_ALIGN, data);
    reg_write(ADDR_CONTROL, 32'h1);
    poll_status(32'h1, 32'h0, 2200, "arm race: first swap", swapped);
    for (int c = 0; c < 4; c++)
      active[c] = shadow[c].copy();

    // bridge round trip, in sample cycles
    start_edge = edge_count;
    reg_read(ADDR_ALIGN, data);
    round_trip = int'(edge_count - start_edge);
    $display("arm race: bridge round trip about %0d sample cycles", round_trip);

    wait (edge_count >= smp_release_edge + 1100);
    for (int c = 0; c < 4; c++)
      turn_start[c] = new(taps);
    turn_pairs = 0;
    turns_checked = 0;
    turns_swapped = 0;
    race_count = 0;
    arm_head = 0;
    arm_tail = 0;
    random_range = 2048;
    random_invalid_percent = 0;

    // Marker line and line 0 as a case starts them. Lines 0 to 2 carry no
    // valid sample, because pairs of their samples precede line 0's marker.
    @(negedge clk_smp);
    marker_request = 1'b1;
    @(negedge clk_smp);
    marker_request = 1'b1;
    repeat (3) @(negedge clk_smp);
    slot0_pair = last_marker_edge + 4;
    model_first_pair = slot0_pair;
    model_running = 1'b1;
    pin_mode = PINS_RANDOM;

    // Arm sweep. An arm lands before its write completes, so the last
    // distance taken at the targeted restart is below the round trip. The
    // sweep starts 15 above it and stops once three arms have waited a turn.
    low = 0;
    high = round_trip + 15;
    arms = 0;
    for (distance = high; distance >= low; distance--) begin
      late = 0;
      for (int n = 0; n < race_count; n++)
        if (race_outcome[n] == 0)
          late++;
      if (late >= 3)
        break;
      arms++;
      race_load_next();

      // next restart far enough ahead
      restart = slot0_pair - 3;
      while (restart - distance < edge_count + 40)
        restart += 512;
      target = time_of_edge(restart - distance) + 0.3 * smp_period;
      place_ahb_edge(target);
      if (arm_tail - arm_head >= 8) begin
        fail("race", "more than eight arms not yet seen in the kicks");
        break;
      end
      for (int c = 0; c < 4; c++)
        arm_set[arm_tail % 8][c] = shadow[c].copy();
      arm_target_restart[arm_tail % 8] = restart;
      arm_distance[arm_tail % 8] = distance;
      arm_start_edge[arm_tail % 8] = restart - distance;
      arm_done_edge[arm_tail % 8] = restart + 1000;
      arm_tail++;
      master.acquire();
      master.clear();
      master.first_sample_ns = target;
      master.add(NONSEQ, 1'b1, ADDR_CONTROL, 32'h1);
      if (distance % 2 == 0)
        master.add(NONSEQ, 1'b1, ADDR_CONTROL, 32'h1);
      master.run();
      arm_done_edge[(arm_tail - 1) % 8] = edge_count;
      if (master.result_error[0] || (distance % 2 == 0 && master.result_error[1]))
        fail("race", "ARM_SWAP got ERROR");
      master.release_bus();

      // shadow writes until one is taken
      refused = 0;
      accepted = 0;
      poison_channel = distance % 4;
      while (accepted < 2) begin
        poison_offset = (refused + accepted) % 2 == 0 ? 'h204 : 'h080;
        poison_value = random_word(poison_offset);
        shadow_write(poison_channel, poison_offset, poison_value, 1'b0, error);
        if (error) begin
          refused++;
          if (accepted > 0)
            fail("race", "shadow write refused after one was taken");
        end
        else
          accepted++;
        if (refused > 200) begin
          fail("race", "SWAP_ARMED did not clear");
          break;
        end
      end
      reg_read(ADDR_STATUS, data);
      if (data[0] !== 1'b0)
        fail("race", $sformatf("SWAP_ARMED set after a shadow write was taken (STATUS 0x%08h)", data));

      // refused writes changed nothing
      for (int w = 0; w < 2; w++) begin
        poison_offset = w == 0 ? 'h204 : 'h080;
        reg_read(page(poison_channel) + 14'(poison_offset), data);
        if (data !== shadow[poison_channel].get_word(poison_offset))
          fail("race", $sformatf("channel %0d shadow offset 0x%03h reads 0x%08h, expected 0x%08h", poison_channel,
                                 poison_offset, data, shadow[poison_channel].get_word(poison_offset)));
      end
    end

    // last turns judged
    wait (arm_head == arm_tail || edge_count > arm_done_edge[(arm_tail - 1) % 8] + 1200);
    repeat (1100) @(negedge clk_smp);
    model_running = 1'b0;
    pin_mode = PINS_ZERO;

    // one change of outcome along the sweep
    threshold = -1;
    monotone = 1'b1;
    for (int n = 0; n < race_count; n++) begin
      int d;
      d = high - n;
      if (race_outcome[n] == 0 && threshold < 0)
        threshold = d + 1;
      if (race_outcome[n] == 1 && threshold >= 0)
        monotone = 1'b0;
    end
    covered = (threshold < 0) ? 0 : high - threshold + 1;
    $display("arm race: %0d arms from %0d to %0d cycles before the restart, %0d turns judged, %0d swaps",
             arms, high, high - arms + 1, turns_checked, turns_swapped);
    $display("arm race: arms %0d or more cycles ahead were taken at the targeted restart, %0d such arms", threshold, covered);
    if (race_count != arms)
      fail("race", $sformatf("%0d of %0d swaps seen", race_count, arms));
    if (!monotone)
      fail("race", "swap turn does not follow the arm time");
    if (threshold < 0)
      fail("race", "no arm was late enough to wait for the next turn");
    else if (covered < 16)
      fail("race", $sformatf("only %0d arm counts before the restart were covered", covered));
    $display("arm race: done");
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  // Idle bridge between the tests of one run
  // Each test starts as a run does, after the acknowledge of the previous
  // test's last bridge access has fallen.
  task automatic next_test();
    repeat (4) @(posedge clk_ahb);
  endtask

  string test_name;
  string case_option;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_option = "";
    void'($value$plusargs("case=%s", case_option));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    model_running = 1'b0;
    model_first_pair = 0;
    for (int p = 0; p < 8; p++)
      model_align[p] = 0;
    op_next = 0;
    ops_done = 1'b0;
    taps = 4;
    quiet_from_edge = 0;
    case_name = "";
    case_lines = 0;
    case_regs = 0;
    case_has_obs = 1'b0;
    case_first = 0;
    case_loaded = 1'b0;
    $display("test %s, clk_smp period %0.3f ns", test_name, smp_period);

    case (test_name)
      "workload": begin
        watchdog_ns = 1.2e6;
        play_case("workload", RESET_BOTH);
        if (case_loaded)
          figure_slices_per_cycle();
        play_case("latency", RESET_BOTH);
        if (case_loaded)
          figure_latency();
      end
      "latency": begin
        watchdog_ns = 0.6e6;
        play_case("latency", RESET_BOTH);
        if (case_loaded)
          figure_latency();
      end
      "swap": begin
        watchdog_ns = 3.0e6;
        play_case("swap", RESET_BOTH);
        test_arm_race();
      end
      "race": begin
        watchdog_ns = 3.0e6;
        test_arm_race();
      end
      "ahb":
        test_ahb();
      "reset_smp":
        test_reset_smp();
      "reset_ahb":
        test_reset_ahb();
      "stale_acknowledge":
        test_stale_acknowledge();
      "request_at_release":
        test_request_at_release();
      "ahb_power_up":
        test_ahb_power_up();
      "stale_restart":
        test_stale_restart();
      "reset_completion":
        test_reset_completion();
      "timeout_unblock":
        test_timeout_unblock();
      "stopped_completion":
        test_stopped_completion();
      "reset_sweep":
        test_reset_sweep();
      "refused_flush":
        test_refused_flush();
      "enable_register":
        test_enable_register();
      "enable_boundary":
        test_enable_boundary();
      "enable_wrap":
        test_enable_wrap();
      "enable_markers":
        test_enable_markers();
      "enable_observe":
        test_enable_observe();
      "enable_reset_ahb":
        test_enable_reset_ahb();
      "enable_reset_smp":
        test_enable_reset_smp();
      "power_up_ahb": begin
        test_ahb_power_up();
        next_test();
        test_ahb();
      end
      "reset_smp_bridge": begin
        test_reset_completion();
        next_test();
        test_request_at_release();
        next_test();
        test_reset_smp();
        next_test();
        test_stopped_completion();
        next_test();
        test_reset_sweep();
      end
      "reset_ahb_bridge": begin
        test_stale_restart();
        next_test();
        test_stale_acknowledge();
        next_test();
        test_reset_ahb();
        next_test();
        test_timeout_unblock();
        next_test();
        test_refused_flush();
      end
      "kick_enable": begin
        test_enable_register();
        next_test();
        test_enable_boundary();
        next_test();
        test_enable_wrap();
        next_test();
        test_enable_markers();
        next_test();
        test_enable_observe();
        next_test();
        test_enable_reset_ahb();
        next_test();
        test_enable_reset_smp();
      end
      "case": begin
        watchdog_ns = 2.0e6;
        play_case(case_option, RESET_BOTH);
      end
      default: begin
        watchdog_ns = 1.0e6;
        play_case(test_name, RESET_BOTH);
        if (case_option != "")
          play_case(case_option, RESET_BOTH);
      end
    endcase
    repeat (4) @(negedge clk_ahb);
    finish_bench();
  end

  // ---------------------------------------------------------------
  // Helpers of the register and reset tests
  // ---------------------------------------------------------------

  task automatic wait_pin_slot(input int slot);
    do
      @(posedge clk_smp);
    while (!(pin_slot_known && pin_slot == slot));
  endtask

  // Marker captured on the given edge
  task automatic marker_at(input longint edge_number);
    wait (edge_count >= edge_number - 1);
    marker_request = 1'b1;
    @(negedge clk_smp);
  endtask

  // Arm a capture in mid-turn at the pins, so that the emulated turn is known
  task automatic arm_capture(input string what);
    logic error;
    int slot_before;
    slot_before = pin_slot;
    capture_waiting = 1'b0;
    capture_complete = 1'b0;
    bus_write(ADDR_CONTROL, 32'h2, error);
    if (error)
      fail("capture", $sformatf("%s: ARM_CAPTURE got ERROR", what));
    if (!pin_slot_known || pin_slot < slot_before)
      fail("capture", $sformatf("%s: the pins passed slot 0 while ARM_CAPTURE was in flight", what));
    capture_arm_edge = edge_count;
    capture_waiting = 1'b1;
  endtask

  // First count words of each observation buffer against the pins
  task automatic check_capture(input string what, input int count);
    bit ok;
    int mismatches;
    int nonzero;
    poll_status(32'hC, 32'h8, 1800, $sformatf("%s: CAPTURE_DONE set and CAPTURE_BUSY clear", what), ok);
    if (!ok)
      return;
    if (!capture_complete) begin
      fail("capture", $sformatf("%s: CAPTURE_DONE before the turn at the pins ended", what));
      return;
    end
    mismatches = 0;
    nonzero = 0;
    for (int half = 0; half < 2; half++) begin
      read_block(half == 0 ? ADDR_OBS0 : ADDR_OBS1, count);
      if (block_errors > 0)
        fail("capture", $sformatf("%s: %0d OBS%0d reads got ERROR", what, block_errors, half));
      for (int s = 0; s < count; s++) begin
        if (block_data[s] !== capture_obs[512 * half + s]) begin
          mismatches++;
          fail("capture", $sformatf("%s: OBS%0d word %0d reads 0x%08h, the pins gave 0x%08h", what, half, s,
                                    block_data[s], capture_obs[512 * half + s]));
        end
        if (capture_obs[512 * half + s] != 0)
          nonzero++;
      end
    end
    if (nonzero < count / 2)
      fail("capture", $sformatf("%s: only %0d captured words hold kicks, too few to judge", what, nonzero));
    $display("%s: capture compared with the kick pins, %0d mismatches, %0d nonzero words", what, mismatches, nonzero);
  endtask

  // Page offsets that hold a field, and some that hold nothing
  int field_offsets [$];
  int hole_offsets [$];

  function automatic void list_offsets();
    field_offsets.delete();
    hole_offsets.delete();
    for (int offset = 0; offset < 'h0C0; offset += 4)
      field_offsets.push_back(offset);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 8; k++)
        if (k < taps)
          field_offsets.push_back('h100 + 4 * (8 * p + k));
        else
          hole_offsets.push_back('h100 + 4 * (8 * p + k));
    field_offsets.push_back('h200);
    field_offsets.push_back('h204);
    field_offsets.push_back('h208);
    hole_offsets.push_back('h0C0);
    hole_offsets.push_back('h0C4);
    hole_offsets.push_back('h0FC);
    hole_offsets.push_back('h20C);
    hole_offsets.push_back('h210);
    hole_offsets.push_back('h2FC);
    hole_offsets.push_back('h300);
    hole_offsets.push_back('h3FC);
  endfunction

  // Holes checked in every page: all but the tap holes of phases 1 to 7,
  // which are checked in channel 0's page
  function automatic bit c_all_holes(input int offset);
    return offset < 'h100 || offset >= 'h200 || offset < 'h100 + 4 * 8;
  endfunction

  // Every field word of every page against a mirror
  task automatic check_pages(input coeff_set expected [4], input string what);
    master.acquire();
    for (int c = 0; c < 4; c++) begin
      master.clear();
      foreach (field_offsets[i])
        master.add(NONSEQ, 1'b0, page(c) + 14'(field_offsets[i]), '0);
      master.run();
      foreach (field_offsets[i]) begin
        if (master.result_error[i] || master.result_aborted[i])
          fail("register", $sformatf("%s: read of channel %0d offset 0x%03h got ERROR", what, c, field_offsets[i]));
        else if (master.result_rdata[i] !== expected[c].get_word(field_offsets[i]))
          fail("register", $sformatf("%s: channel %0d offset 0x%03h reads 0x%08h, expected 0x%08h", what, c,
                                     field_offsets[i], master.result_rdata[i], expected[c].get_word(field_offsets[i])));
      end
    end
    master.release_bus();
  endtask

  // Kicks after a release of rst_smp_n, with valid samples and no marker
  // The third edge after the release captures slot 0 and the first turn
  // primes, so the kick of its slot 511, 528 edges later, is the first valid.
  localparam int RESUME_EDGE = 531;

  task automatic check_resume(input longint release_edge, input string what, input bit zero_kicks);
    int early;
    int late;
    int nonzero;
    longint first_valid;
    early = 0;
    late = 0;
    nonzero = 0;
    first_valid = -1;
    while (edge_count < release_edge + 900) begin
      @(negedge clk_smp);
      if (first_valid < 0 && kick_valid !== 4'd0)
        first_valid = edge_count - release_edge;
      if (edge_count < release_edge + RESUME_EDGE && kick_valid !== 4'd0)
        early++;
      if (edge_count >= release_edge + RESUME_EDGE && kick_valid !== 4'hF)
        late++;
      if (zero_kicks && kick_data !== 64'd0)
        nonzero++;
    end
    $display("%s: first kick_valid %0d edges after the release", what, first_valid);
    if (early > 0)
      fail("priming", $sformatf("%s: kick_valid high on %0d edges before edge %0d after the release", what, early,
                                RESUME_EDGE));
    if (late > 0)
      fail("priming", $sformatf("%s: kick_valid low on %0d edges from edge %0d after the release on", what, late,
                                RESUME_EDGE));
    if (nonzero > 0)
      fail("priming", $sformatf("%s: kicks nonzero on %0d edges with zero coefficients", what, nonzero));
  endtask

  // Kicks zero as well, since both coefficient copies were cleared
  task automatic check_priming(input longint release_edge, input string what);
    check_resume(release_edge, what, 1'b1);
  endtask

  // ---------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------

  task automatic test_ahb();
    logic [31:0] data;
    logic error;
    bit ok;
    coeff_set mirror [4];
    coeff_set zero [4];
    logic [31:0] align_value;
    logic [13:0] bad_address [$];
    int count;
    longint first_marker;

    watchdog_ns = $realtime + 1.5e6;
    reset_both();
    random_invalid_percent = 10;
    pin_mode = PINS_RANDOM;

    // reset values
    count = 0;
    do begin
      bus_read(ADDR_LINK, data, error);
      count++;
    end while ((error || data != 0) && count < 20);
    if (error || data != 0)
      fail("register", $sformatf("LINK reads 0x%08h after reset", data));
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    read_taps();
    reg_expect(ADDR_CONFIG, 32'h40 | 32'(taps), "CONFIG");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_ALIGN, 32'h0, "ALIGN after reset");
    list_offsets();
    for (int c = 0; c < 4; c++) begin
      mirror[c] = new();
      zero[c] = new();
    end
    check_pages(zero, "reset value");

    // every field word written and read back
    master.acquire();
    for (int c = 0; c < 4; c++) begin
      master.clear();
      foreach (field_offsets[i]) begin
        data = $urandom();
        mirror[c].set_word(field_offsets[i], data);
        master.add(NONSEQ, 1'b1, page(c) + 14'(field_offsets[i]), data);
      end
      master.run();
      foreach (field_offsets[i])
        if (master.result_error[i] || master.result_aborted[i])
          fail("register", $sformatf("write to channel %0d offset 0x%03h got ERROR", c, field_offsets[i]));
    end
    master.release_bus();
    check_pages(mirror, "readback");
    reg_write(ADDR_ALIGN, 32'hFFFF_FFFF);
    reg_expect(ADDR_ALIGN, 32'h0000_FFFF, "ALIGN unlisted bits");
    align_value = 32'h0000_9C63;
    reg_write(ADDR_ALIGN, 32'hA5A5_0000 | align_value);
    reg_expect(ADDR_ALIGN, align_value, "ALIGN");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones without a fault");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing zero to CONTROL");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(1'b0, ADDR_ID, '0, 3'(size), "size");
      reg_expect_error(1'b0, ADDR_ALIGN, '0, 3'(size), "size");
      reg_expect_error(1'b0, page(1) + 14'h204, '0, 3'(size), "size");
      reg_expect_error(1'b0, ADDR_OBS0 + 14'h10, '0, 3'(size), "size");
      reg_expect_error(1'b1, ADDR_ALIGN, 32'h0000_1234, 3'(size), "size");
      reg_expect_error(1'b1, page(1) + 14'h204, 32'h0000_4321, 3'(size), "size");
      reg_expect_error(1'b1, page(2) + 14'h000, 32'h1111_2222, 3'(size), "size");
      reg_expect_error(1'b1, ADDR_CONTROL, 32'h3, 3'(size), "size");
      reg_expect_error(1'b1, ADDR_STATUS, 32'hF, 3'(size), "size");
    end

    // misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error(1'b0, ADDR_ID + 14'(offset), '0, 3'd2, "misaligned");
      reg_expect_error(1'b0, ADDR_ALIGN + 14'(offset), '0, 3'd2, "misaligned");
      reg_expect_error(1'b0, page(3) + 14'(offset), '0, 3'd2, "misaligned");
      reg_expect_error(1'b0, ADDR_OBS1 + 14'(4 + offset), '0, 3'd2, "misaligned");
      reg_expect_error(1'b1, ADDR_ALIGN + 14'(offset), 32'h0000_5555, 3'd2, "misaligned");
      reg_expect_error(1'b1, page(3) + 14'h204 + 14'(offset), 32'h0000_7777, 3'd2, "misaligned");
      reg_expect_error(1'b1, ADDR_CONTROL + 14'(offset), 32'h3, 3'd2, "misaligned");
      reg_expect_error(1'b0, 14'h0002, '0, 3'(offset - 1), "misaligned small");
    end

    // unmapped addresses and tap holes
    bad_address = '{14'h000C, 14'h0020, 14'h0024, 14'h0100, 14'h03FC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3FFC};
    foreach (hole_offsets[i])
      if (c_all_holes(hole_offsets[i]))
        for (int c = 0; c < 4; c++)
          bad_address.push_back(page(c) + 14'(hole_offsets[i]));
      else
        bad_address.push_back(page(0) + 14'(hole_offsets[i]));
    foreach (bad_address[i]) begin
      reg_expect_error(1'b0, bad_address[i], '0, 3'd2, "unmapped");
      reg_expect_error(1'b1, bad_address[i], 32'hFFFF_FFFF, 3'd2, "unmapped");
    end

    // writes to read-only locations
    reg_expect_error(1'b1, ADDR_ID, 32'h0, 3'd2, "read-only");
    reg_expect_error(1'b1, ADDR_CONFIG, 32'hFFFF_FFFF, 3'd2, "read-only");
    reg_expect_error(1'b1, ADDR_LINK, 32'hFFFF_FFFF, 3'd2, "read-only");
    reg_expect_error(1'b1, ADDR_OBS0, 32'hFFFF_FFFF, 3'd2, "read-only");
    reg_expect_error(1'b1, ADDR_OBS0 + 14'h4FC, 32'hFFFF_FFFF, 3'd2, "read-only");
    reg_expect_error(1'b1, ADDR_OBS1 + 14'h7FC, 32'hFFFF_FFFF, 3'd2, "read-only");

    // ERROR changed nothing
    reg_expect(ADDR_ID, ID_VALUE, "ID after refused writes");
    reg_expect(ADDR_CONFIG, 32'h40 | 32'(taps), "CONFIG after refused writes");
    reg_expect(ADDR_LINK, 32'h0, "LINK after refused writes");
    reg_expect(ADDR_ALIGN, align_value, "ALIGN after refused writes");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after refused writes");

    // IDLE, BUSY and HREADY low
    master.acquire();
    master.clear();
    master.add(IDLE, 1'b1, ADDR_ALIGN, 32'h0000_5555);
    master.add(BUSY, 1'b1, ADDR_ALIGN, 32'h0000_6666);
    master.add(NONSEQ, 1'b0, ADDR_ID, '0);
    master.add(BUSY, 1'b0, 14'h000C, '0, 3'd0);
    master.add(IDLE, 1'b0, 14'h3001, '0, 3'd1);
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    master.add(IDLE, 1'b1, page(0) + 14'h204, 32'h0000_0BAD);
    master.add(BUSY, 1'b1, ADDR_CONTROL, 32'h3);
    master.add(NONSEQ, 1'b0, page(0) + 14'h204, '0);
    master.add(NONSEQ, 1'b1, ADDR_ALIGN, 32'h0000_7777, 3'd2, 1'b0);
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    master.run();
    for (int i = 0; i < master.queue_count; i++)
      if (master.queue_trans[i][1] == 1'b0 && (master.result_error[i] || master.result_waits[i] != 0))
        fail("register", $sformatf("IDLE or BUSY transfer %0d: error %0b after %0d wait states", i,
                                   master.result_error[i], master.result_waits[i]));
    if (master.result_error[2] || master.result_rdata[2] !== ID_VALUE)
      fail("register", "ID read between IDLE and BUSY transfers");
    if (master.result_error[5] || master.result_rdata[5] !== align_value)
      fail("register", $sformatf("ALIGN reads 0x%08h after IDLE and BUSY writes", master.result_rdata[5]));
    if (master.result_error[8] || master.result_rdata[8] !== mirror[0].get_word('h204))
      fail("register", "gain changed by an IDLE write");
    if (master.result_error[10] || master.result_rdata[10] !== align_value)
      fail("register", "ALIGN written by a transfer that did not select the slave");
    master.clear();
    master.add(NONSEQ, 1'b1, 14'h000C, 32'h0);
    master.hold_cycles = 3;
    master.run();
    if (!master.result_error[0])
      fail("register", "unmapped write held by HREADY low got OKAY");
    master.clear();
    master.add(NONSEQ, 1'b1, ADDR_ALIGN, 32'h0000_3C3C);
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    master.hold_cycles = 4;
    master.run();
    if (master.result_error[0] || master.result_error[1] || master.result_rdata[1] !== 32'h0000_3C3C)
      fail("register", $sformatf("ALIGN reads 0x%08h after a write held by HREADY low", master.result_rdata[1]));
    master.release_bus();
    align_value = 32'h0000_3C3C;
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after IDLE and BUSY transfers");

    // back-to-back transfers
    for (int cancel = 0; cancel < 2; cancel++) begin
      logic [31:0] gain;
      logic [31:0] weights;
      gain = 32'($urandom_range(65535));
      weights = $urandom();
      master.acquire();
      master.clear();
      master.cancel_on_error = 1'(cancel);
      master.add(NONSEQ, 1'b1, ADDR_ALIGN, 32'h0000_1B1B);
      master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
      master.add(NONSEQ, 1'b0, ADDR_ID, '0);
      master.add(NONSEQ, 1'b1, page(1) + 14'h204, gain);
      master.add(NONSEQ, 1'b0, page(1) + 14'h204, '0);
      master.add(SEQ, 1'b0, page(1) + 14'h208, '0);
      master.add(NONSEQ, 1'b0, 14'h000C, '0);
      master.add(NONSEQ, 1'b0, ADDR_CONFIG, '0);
      master.add(NONSEQ, 1'b1, page(2) + 14'h010, weights);
      master.add(NONSEQ, 1'b0, page(2) + 14'h010, '0);
      master.add(NONSEQ, 1'b0, ADDR_OBS0 + 14'h8, '0);
      master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
      master.add(NONSEQ, 1'b1, ADDR_ID, 32'h0);
      master.add(NONSEQ, 1'b0, ADDR_ID, '0);
      master.add(NONSEQ, 1'b1, ADDR_ALIGN, 32'h0000_E4E4);
      master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
      master.run();
      master.cancel_on_error = 1'b0;
      mirror[1].set_word('h204, gain);
      mirror[2].set_word('h010, weights);
      begin
        logic [31:0] expected [16];
        bit expect_error [16];
        for (int i = 0; i < 16; i++) begin
          expected[i] = 32'h0;
          expect_error[i] = 1'b0;
        end
        expected[1] = 32'h0000_1B1B;
        expected[2] = ID_VALUE;
        expected[4] = mirror[1].get_word('h204);
        expected[5] = mirror[1].get_word('h208);
        expected[7] = 32'h40 | 32'(taps);
        expected[9] = mirror[2].get_word('h010);
        expected[11] = 32'h0000_1B1B;
        expected[13] = ID_VALUE;
        expected[15] = 32'h0000_E4E4;
        expect_error[6] = 1'b1;
        expect_error[12] = 1'b1;
        for (int i = 0; i < 16; i++) begin
          if (master.result_cancelled[i])
            continue;
          if (master.result_error[i] != expect_error[i] || master.result_aborted[i])
            fail("register", $sformatf("back-to-back transfer %0d (cancel %0d): ERROR %0b, expected %0b", i, cancel,
                                       master.result_error[i], expect_error[i]));
          else if (!master.queue_write[i] && !expect_error[i] && i != 10 && master.result_rdata[i] !== expected[i])
            fail("register", $sformatf("back-to-back transfer %0d (cancel %0d): read 0x%08h, expected 0x%08h", i, cancel,
                                       master.result_rdata[i], expected[i]));
        end
        if (cancel == 1 && !(master.result_cancelled[7] && master.result_cancelled[13]))
          fail("register", "transfers after an ERROR were not cancelled by the testbench");
      end
      master.release_bus();
    end
    align_value = 32'h0000_E4E4;
    check_pages(mirror, "pages after back-to-back transfers");

    // MARKER_FAULT set, kept and cleared
    @(negedge clk_smp);
    marker_request = 1'b1;
    repeat (100) @(negedge clk_smp);
    marker_request = 1'b1;
    repeat (20) @(negedge clk_smp);
    first_marker = last_marker_edge;
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after an early marker");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h2, "MARKER_FAULT after writing zero");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_expect(ADDR_STATUS, 32'h2, "MARKER_FAULT after writing ones elsewhere");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h0, "MARKER_FAULT after writing one");
    marker_at(first_marker + 512);
    marker_at(first_marker + 1024);
    repeat (20) @(negedge clk_smp);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after on-time markers");

    // swap arm and refused shadow write
    wait_pin_slot(64);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, "SWAP_ARMED after ARM_SWAP");
    bus_write(page(3) + 14'h000, 32'hDEAD_BEEF, error);
    if (!error)
      fail("register", "shadow write while SWAP_ARMED got OKAY");
    reg_expect(page(3) + 14'h000, mirror[3].get_word('h000), "shadow after a refused write");
    reg_write(ADDR_CONTROL, 32'h1);
    poll_status(32'h1, 32'h0, 1100, "SWAP_ARMED clears", ok);
    repeat (600) @(negedge clk_smp);
    reg_expect(ADDR_STATUS, 32'h0, "no second swap from ARM_SWAP while armed");
    reg_write(page(3) + 14'h000, mirror[3].get_word('h000));

    // observation of the swapped set
    wait_pin_slot(200);
    arm_capture("ahb capture");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS while a capture is armed");
    reg_write(ADDR_CONTROL, 32'h2);
    bus_read(ADDR_OBS0 + 14'h40, data, error);
    if (error)
      fail("register", "observation read during a capture got ERROR");
    check_capture("ahb capture", 512);
    wait_pin_slot(300);
    arm_capture("ahb second capture");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS while the second capture is armed");
    check_capture("ahb second capture", 64);
    pin_mode = PINS_ZERO;
  endtask

  // ---------------------------------------------------------------
  // Reset of the sample domain alone, and a stopped sample clock
  // ---------------------------------------------------------------

  // rst_smp_n pulsed alone, then markers on the given edge after the
  // release and 512 edges later. Returns MARKER_FAULT.
  task automatic first_marker_trial(input int offset, output bit fault);
    logic [31:0] data;
    @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b0;
    repeat (5) @(posedge clk_ahb);
    @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    smp_release_edge = edge_count;
    marker_at(smp_release_edge + offset);
    #1;
    if (last_marker_edge != smp_release_edge + offset)
      fail("testbench", $sformatf("marker placed on edge %0d after the release, not %0d",
                                  last_marker_edge - smp_release_edge, offset));
    marker_at(smp_release_edge + offset + 512);
    repeat (20) @(negedge clk_smp);
    reg_read(ADDR_STATUS, data);
    fault = data[1];
  endtask

  task automatic test_reset_smp();
    logic [31:0] data;
    logic error;
    logic in_flight_error;
    real start;
    int waits;
    int okay_reads;
    int okay_writes;
    logic [31:0] last_written;
    logic [31:0] gain_one;
    logic [31:0] gain_two;
    bit ok;
    bit fault;
    int on_time;

    watchdog_ns = $realtime + 2.5e6;
    reset_both();
    random_invalid_percent = 0;
    pin_mode = PINS_RANDOM;
    fork
      check_resume(smp_release_edge, "reset_smp after both resets", 1'b0);
    join_none
    repeat (4) @(posedge clk_ahb);
    read_taps();

    // small set for nonzero kicks
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 16; s += 5)
        reg_write(page(c) + 14'(4 * s), {16'd0, random_weight()});
      reg_write(page(c) + 14'h100, 32'h0000_4000);
      reg_write(page(c) + 14'h200, 32'h3);
      reg_write(page(c) + 14'h204, 32'h0000_1000);
      reg_write(page(c) + 14'h208, 32'h0000_7FFF);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    poll_status(32'h1, 32'h0, 1100, "reset_smp: swap", ok);
    repeat (650) @(negedge clk_smp);
    okay_reads = 0;
    repeat (32) begin
      @(negedge clk_smp);
      if (kick_valid === 4'hF && kick_data != 64'd0)
        okay_reads++;
    end
    if (okay_reads == 0)
      fail("reset_smp", "no valid nonzero kicks before the reset");

    // reset with a bridge write in flight
    fork
      bus_write(ADDR_ALIGN, 32'h0000_3333, in_flight_error);
      begin
        repeat (2) @(posedge clk_ahb);
        #3;
        rst_smp_n = 1'b0;
      end
    join

    // during reset
    okay_reads = 0;
    do begin
      bus_read(ADDR_LINK, data, error);
      okay_reads++;
    end while (data[0] !== 1'b1 && okay_reads < 10);
    if (data !== 32'h1)
      fail("reset_smp", $sformatf("LINK reads 0x%08h during rst_smp_n", data));
    reg_expect(ADDR_ID, ID_VALUE, "ID during rst_smp_n");
    reg_expect_error(1'b1, ADDR_ALIGN, 32'h0000_5555, 3'd2, "ALIGN write during rst_smp_n");
    reg_expect_error(1'b0, ADDR_STATUS, '0, 3'd2, "STATUS read during rst_smp_n");
    reg_expect_error(1'b1, page(0) + 14'h204, 32'h0000_1234, 3'd2, "shadow write during rst_smp_n");
    reg_expect_error(1'b1, ADDR_CONTROL, 32'h3, 3'd2, "CONTROL write during rst_smp_n");
    repeat (8) @(posedge clk_ahb);

    // release and first-cycle accesses
    // The priming check runs from the release on, so that a kick raised by
    // a slice left over from reset is seen in the first edges.
    @(posedge clk_ahb);
    start = $realtime;
    fork
      begin
        @(posedge clk_ahb);
        #3;
        rst_smp_n = 1'b1;
        smp_release_edge = edge_count;
        check_priming(smp_release_edge, "reset_smp");
      end
      begin
        master.acquire();
        master.clear();
        master.first_sample_ns = start + 2.0 * AHB_PERIOD;
        master.add(NONSEQ, 1'b0, ADDR_ID, '0);
        master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
        master.add(NONSEQ, 1'b0, ADDR_CONFIG, '0);
        master.run();
        if (master.result_error[0] || master.result_rdata[0] !== ID_VALUE)
          fail("reset_smp", "ID read in the first cycle after rst_smp_n not served");
        if (!master.result_error[1] && master.result_rdata[1] !== 32'h0)
          fail("reset_smp", $sformatf("ALIGN reads 0x%08h in the first cycle after rst_smp_n", master.result_rdata[1]));
        if (master.result_error[2] || master.result_rdata[2] !== 32'h40 + 32'(taps))
          fail("reset_smp", "CONFIG read after the first cycle after rst_smp_n not served");
        if (master.result_error[1])
          $display("reset_smp: bridge read in the first cycle after release got ERROR");
        else
          $display("reset_smp: bridge read in the first cycle after release got OKAY");
        master.release_bus();

        // refused writes not applied
        okay_reads = 0;
        do begin
          bus_read(ADDR_ALIGN, data, error);
          okay_reads++;
        end while (error && okay_reads < 40);
        if (error)
          fail("reset_smp", "bridge still refuses accesses 40 reads after rst_smp_n");
        else if (data !== 32'h0)
          fail("reset_smp", $sformatf("ALIGN reads 0x%08h after rst_smp_n: a write refused or in flight was applied", data));
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_smp_n");
        reg_expect(page(0) + 14'h204, 32'h0, "shadow gain after rst_smp_n");
        reg_expect(ADDR_LINK, 32'h0, "LINK after rst_smp_n");
      end
    join

    // stopped sample clock during a bridge write
    gain_one = 32'h0000_1357;
    reg_write(page(1) + 14'h204, gain_one);
    reg_expect(page(1) + 14'h204, gain_one, "gain before the clock stops");
    @(negedge clk_smp);
    smp_running = 1'b0;
    #50;
    master.acquire();
    master.clear();
    master.add(NONSEQ, 1'b1, page(0) + 14'h204, 32'h0000_2468);
    master.run();
    waits = master.result_waits[0];
    error = master.result_error[0];
    master.release_bus();
    $display("reset_smp: write with clk_smp stopped ended after %0d wait states with %0s", waits, error ? "ERROR" : "OKAY");
    if (!error || waits < 1020 || waits > 1040)
      fail("bridge", $sformatf("write with clk_smp stopped: %s after %0d wait states, expected ERROR after 1,024 cycles",
                               error ? "ERROR" : "OKAY", waits));
    reg_expect(ADDR_LINK, 32'h2, "BRIDGE_BLOCKED after the timeout");
    master.acquire();
    master.clear();
    master.add(NONSEQ, 1'b0, page(1) + 14'h204, '0);
    master.run();
    if (!master.result_error[0] || master.result_waits[0] > 4)
      fail("bridge", $sformatf("read while blocked: ERROR %0b after %0d wait states, expected an immediate ERROR",
                               master.result_error[0], master.result_waits[0]));
    master.release_bus();
    reg_expect(ADDR_ID, ID_VALUE, "ID while the bridge is blocked");

    // Restart the clock under a stream of accesses. The old access's
    // acknowledge must complete none of them.
    okay_reads = 0;
    okay_writes = 0;
    last_written = gain_one;
    gain_two = gain_one;
    fork
      begin
        repeat (3) @(posedge clk_ahb);
        #7;
        smp_running = 1'b1;
      end
      begin
        for (int i = 0; i < 300 && (okay_reads < 4 || okay_writes < 4); i++) begin
          if (i % 2 == 0) begin
            bus_read(page(1) + 14'h204, data, error);
            if (!error) begin
              okay_reads++;
              if (data !== gain_two)
                fail("bridge", $sformatf("read after the clock restarts returns 0x%08h, expected 0x%08h", data, gain_two));
            end
          end
          else begin
            data = 32'h0000_4000 + 32'(i);
            bus_write(page(2) + 14'h204, data, error);
            if (!error) begin
              okay_writes++;
              last_written = data;
            end
          end
        end
      end
    join
    if (okay_reads == 0 || okay_writes == 0)
      fail("bridge", "bridge did not recover after the clock restarted");
    reg_expect(page(2) + 14'h204, last_written, "gain written after the clock restarted");
    reg_expect(ADDR_LINK, 32'h0, "LINK after the clock restarted");
    reg_read(page(0) + 14'h204, data);
    $display("reset_smp: write that timed out was %0s", data == 32'h2468 ? "applied" : "not applied");
    if (data !== 32'h0 && data !== 32'h2468)
      fail("bridge", $sformatf("gain written with the clock stopped reads 0x%08h", data));

    // First marker after a release
    // Each candidate edge gets its own reset. The last edge whose marker is
    // on time is the first edge after reset, the third after the release.
    on_time = -1;
    for (int offset = 1; offset <= 6; offset++) begin
      first_marker_trial(offset, fault);
      if (!fault)
        on_time = offset;
      else if (on_time >= 0)
        break;
    end
    if (on_time < 0)
      fail("marker", "no marker 1 to 6 edges after the release of rst_smp_n was on time");
    else if (on_time != 3)
      fail("marker", $sformatf("the first edge after reset is edge %0d after the release, not the third", on_time));
    else
      $display("reset_smp: a marker %0d edges after the release of rst_smp_n is on time", on_time);

    // case after rst_smp_n alone
    pin_mode = PINS_ZERO;
    kick_errors = 0;
    play_case("observe", RESET_SMP);
  endtask

  // ---------------------------------------------------------------
  // Reset of the register domain alone
  // ---------------------------------------------------------------

  // rst_ahb_n pulse with an access in flight (kind 1 to 3), then accesses
  // in the first cycle after it
  task automatic ahb_reset_pulse(input int kind, input logic [31:0] align_value);
    logic [31:0] data;
    logic error;
    real start;
    fork
      begin
        case (kind)
          1: bus_write(ADDR_ALIGN, align_value, error);
          2: bus_read(ADDR_STATUS, data, error);
          3: read_block(ADDR_OBS0, 64);
          default: ;
        endcase
      end
      begin
        repeat (kind == 0 ? 1 : 2 + kind) @(posedge clk_ahb);
        start = $realtime;
        #3;
        rst_ahb_n = 1'b0;
      end
    join
    fork
      begin
        #(start + 5.0 * AHB_PERIOD + 3.0 - $realtime);
        rst_ahb_n = 1'b1;
      end
      begin
        master.acquire();
        master.clear();
        master.first_sample_ns = start + 6.0 * AHB_PERIOD;
        master.add(NONSEQ, 1'b0, kind % 2 == 0 ? ADDR_ALIGN : ADDR_ID, '0);
        master.add(NONSEQ, 1'b0, kind % 2 == 0 ? ADDR_ID : ADDR_ALIGN, '0);
        master.add(NONSEQ, 1'b0, ADDR_LINK, '0);
        master.run();
        for (int i = 0; i < 3; i++)
          if (master.result_error[i] || master.result_aborted[i])
            fail("reset_ahb", $sformatf("pulse %0d: transfer %0d after rst_ahb_n got ERROR", kind, i));
        if (master.result_rdata[kind % 2 == 0 ? 0 : 1] !== align_value)
          fail("reset_ahb", $sformatf("pulse %0d: ALIGN reads 0x%08h after rst_ahb_n", kind, master.result_rdata[kind % 2 == 0 ? 0 : 1]));
        if (master.result_rdata[kind % 2 == 0 ? 1 : 0] !== ID_VALUE)
          fail("reset_ahb", $sformatf("pulse %0d: ID reads 0x%08h after rst_ahb_n", kind, master.result_rdata[kind % 2 == 0 ? 1 : 0]));
        if (master.result_rdata[2] !== 32'h0)
          fail("reset_ahb", $sformatf("pulse %0d: LINK reads 0x%08h after rst_ahb_n", kind, master.result_rdata[2]));
        master.release_bus();
      end
    join
  endtask

  task automatic test_reset_ahb();
    logic [31:0] align_value;
    logic [31:0] data;
    watchdog_ns = $realtime + 2.0e6;
    start_case("workload", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (current_line >= 650);
    reg_read(ADDR_ALIGN, align_value);
    ahb_reset_pulse(0, align_value);
    ahb_reset_pulse(1, align_value);
    ahb_reset_pulse(2, align_value);

    // bridge after the pulses
    reg_write(page(3) + 14'h208, 32'h0000_0123);
    reg_expect(page(3) + 14'h208, 32'h0000_0123, "shadow after rst_ahb_n");

    // capture through a pulse
    wait_pin_slot(150);
    arm_capture("reset_ahb capture");
    reg_read(ADDR_STATUS, data);
    if ((data & 32'hC) != 32'h4)
      fail("capture", $sformatf("STATUS reads 0x%08h while a capture is armed", data));
    ahb_reset_pulse(3, align_value);
    check_capture("reset_ahb capture", 512);
    finish_case();
  endtask

  // ---------------------------------------------------------------
  // Bridge and slave corners
  // ---------------------------------------------------------------

  // Edge on which the slave takes the transfer now on the bus
  task automatic wait_transfer_taken();
    wait (ahb_hsel && ahb_htrans[1] && ahb_hready);
    @(posedge clk_ahb);
  endtask

  // Stale acknowledge after a stopped clk_smp and a rst_ahb_n pulse
  task automatic test_stale_acknowledge();
    logic [31:0] data;
    logic error;
    logic [31:0] gain_old;
    logic [31:0] gain_new;
    logic [31:0] align_value;
    int stale;
    int trials;
    string note;

    watchdog_ns = $realtime + 1.0e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    gain_old = 32'h0000_1357;
    gain_new = 32'h0000_2468;
    reg_write(page(1) + 14'h204, gain_old);
    reg_write(page(2) + 14'h204, gain_new);
    stale = 0;
    trials = 0;

    for (int stop = 0; stop < 16; stop++) begin
      for (int kind = 0; kind < 2; kind++) begin
        align_value = 32'h0000_4000 + 32'(16 * stop + kind);

        // old read, clock stopped after a chosen number of clk_smp edges
        fork
          bus_read(page(1) + 14'h204, data, error);
          begin
            wait_transfer_taken();
            repeat (stop) @(posedge clk_smp);
            smp_running = 1'b0;
            repeat (2) @(posedge clk_ahb);
            #3;
            rst_ahb_n = 1'b0;
            repeat (5) @(posedge clk_ahb);
            #3;
            rst_ahb_n = 1'b1;
          end
        join

        // new access, clock restarted under it
        fork
          if (kind == 0)
            bus_read(page(2) + 14'h204, data, error);
          else
            bus_write(ADDR_ALIGN, align_value, error);
          begin
            repeat (8) @(posedge clk_ahb);
            #5;
            smp_running = 1'b1;
          end
        join
        trials++;
        if (error) begin
          note = kind == 0 ? "read" : "write";
          fail("bridge", $sformatf("stop after %0d edges: %s after rst_ahb_n got ERROR", stop, note));
          continue;
        end
        if (kind == 0 && data !== gain_new) begin
          stale++;
          fail("bridge", $sformatf("stop after %0d edges: read of channel 2 gain returns 0x%08h, expected 0x%08h",
                                   stop, data, gain_new));
        end
        if (kind == 1) begin
          bus_read(ADDR_ALIGN, data, error);
          if (error || data !== align_value) begin
            stale++;
            note = error ? " (ERROR)" : "";
            fail("bridge", $sformatf("stop after %0d edges: ALIGN reads 0x%08h%s after a write of 0x%08h", stop, data,
                                     note, align_value));
          end
        end
      end
    end
    $display("stale_acknowledge: %0d of %0d accesses after rst_ahb_n took a stale result", stale, trials);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the trials");
  endtask

  // Request high at the release of rst_smp_n, with clk_ahb stopped
  task automatic test_request_at_release();
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    bit written;
    bit answered;
    int waits;
    bit ok;
    string note;

    watchdog_ns = $realtime + 1.0e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    reg_write(ADDR_ALIGN, 32'h0000_00E4);
    reg_expect(ADDR_ALIGN, 32'h0000_00E4, "ALIGN before the trial");

    fork
      begin
        master.acquire();
        master.clear();
        master.add(NONSEQ, 1'b1, ADDR_ALIGN, 32'h0000_1B1B);
        master.run();
        waits = master.result_waits[0];
        error = master.result_error[0];
        answered = master.result_done[0] && !master.result_aborted[0];
        master.release_bus();
      end
      begin
        // The request rises two edges after the transfer is taken, and
        // the low phase after that edge is stretched by 400 ns.
        wait_transfer_taken();
        repeat (2) @(posedge clk_ahb);
        #1;
        ahb_stretch = 400.0;
        @(negedge clk_ahb);
        #30;
        rst_smp_n = 1'b0;
        #120;
        rst_smp_n = 1'b1;
        smp_release_edge = edge_count;
      end
    join
    written = !error;
    note = error ? "ERROR" : "OKAY";
    $display("request_at_release: the access in flight ended after %0d wait states with %s", waits, note);
    if (waits > 64)
      fail("bridge", $sformatf("access in flight through rst_smp_n ended after %0d wait states", waits));
    if (!answered || $isunknown(error))
      fail("bridge", "access in flight through rst_smp_n ended without a response");

    // bridge served again
    ok = 1'b0;
    for (int i = 0; i < 4 && !ok; i++) begin
      bus_read(ADDR_LINK, data, error);
      ok = !error && data == 32'h0;
    end
    if (!ok)
      fail("bridge", $sformatf("LINK reads 0x%08h after rst_smp_n with clk_ahb stopped", data));
    // An OKAY write was performed after the reset, an ERROR one not at all
    expected = written ? 32'h0000_1B1B : 32'h0;
    bus_read(ADDR_ALIGN, data, error);
    note = error ? " (ERROR)" : "";
    if (error || data !== expected)
      fail("bridge", $sformatf("ALIGN reads 0x%08h%s after rst_smp_n with clk_ahb stopped, expected 0x%08h", data,
                               note, expected));
    reg_write(ADDR_ALIGN, 32'h0000_3C3C);
    reg_expect(ADDR_ALIGN, 32'h0000_3C3C, "ALIGN written after the trial");
  endtask

  // Slave outputs in the power-up reset, before any clk_ahb edge
  task automatic test_ahb_power_up();
    int samples;
    int first_edge_samples;

    watchdog_ns = 0.2e6;
    samples = 0;
    first_edge_samples = -1;
    #1.1;
    while (!rst_ahb_n || samples == 0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("power_up", $sformatf("hreadyout %b hresp %b while rst_ahb_n is asserted", ahb_hreadyout, ahb_hresp));
      if (first_edge_samples < 0 && clk_ahb)
        first_edge_samples = samples;
      samples++;
      if (samples == 700) begin
        rst_smp_n = 1'b1;
        rst_ahb_n = 1'b1;
      end
      #0.25;
    end
    $display("ahb_power_up: %0d samples in reset, %0d of them before the first clk_ahb edge", samples,
             first_edge_samples);
    repeat (4) @(posedge clk_ahb);
    reg_expect(ADDR_ID, ID_VALUE, "ID after power-up");
    reg_expect(ADDR_ALIGN, 32'h0, "ALIGN after power-up");
  endtask

  // ---------------------------------------------------------------
  // Bridge accesses cut by a reset
  // ---------------------------------------------------------------

  // Transfer taken 0.3 of a period after a clk_smp edge
  // Trials placed this way repeat with the same clock phases. The caller
  // holds the master.
  task automatic place_transfer(output real taken);
    taken = time_of_edge(edge_count + 9) + 0.3 * smp_period;
    place_ahb_edge(taken);
    master.clear();
    master.first_sample_ns = taken;
  endtask

  // Stale acknowledge trial
  // A page access of channel 1 is taken on edge T, and clk_smp is held low
  // from stop_ns after T. rst_ahb_n falls two clk_ahb edges later for five
  // cycles and rises 1 ns after an edge. A KICK_ENABLE access is presented
  // in the first cycle after the release, and clk_smp runs again restart_ns
  // after the release. The new access must end OKAY with the true result,
  // whatever became of the old one, and a write is read back.
  logic [3:0] restart_value;

  task automatic stale_restart_trial(input real stop_ns, input real restart_ns, input bit old_write,
                                     input bit new_write, output bit wrong);
    real taken;
    real release_edge;
    logic [3:0] next_value;
    logic [31:0] data;
    logic error;
    string old_kind;
    string new_kind;
    string what;

    old_kind = old_write ? "page write" : "page read";
    new_kind = new_write ? "write" : "read";
    what = $sformatf("%s stopped %0.1f ns after T, clk_smp restarted %0.2f ns after the release", old_kind, stop_ns,
                     restart_ns);
    next_value = restart_value == 4'h1 ? 4'h7 : restart_value == 4'h7 ? 4'hD : 4'h1;
    wrong = 1'b0;
    watchdog_ns = $realtime + 1.0e4;

    // Old access and the stop
    master.acquire();
    place_transfer(taken);
    master.add(NONSEQ, old_write, page(1) + 14'h01C, 32'h6A00_0000 + 32'($rtoi(10.0 * stop_ns)));
    fork
      master.run();
      begin
        #(taken + stop_ns - $realtime);
        smp_running = 1'b0;
        repeat (2) @(posedge clk_ahb);
        #1;
        rst_ahb_n = 1'b0;
        repeat (4) @(posedge clk_ahb);
      end
    join

    // New access and the restart
    release_edge = $realtime + AHB_PERIOD;
    master.clear();
    master.first_sample_ns = release_edge + AHB_PERIOD;
    master.add(NONSEQ, new_write, ADDR_KICK_ENABLE, {28'd0, next_value});
    fork
      master.run();
      begin
        @(posedge clk_ahb);
        #1;
        rst_ahb_n = 1'b1;
        #(restart_ns);
        smp_running = 1'b1;
      end
    join
    error = master.result_error[0] || master.result_aborted[0];
    data = master.result_rdata[0];
    if (error) begin
      wrong = 1'b1;
      fail("stale_restart", $sformatf("%s: KICK_ENABLE %s in the first cycle after rst_ahb_n got ERROR", what,
                                      new_kind));
    end
    else if (data !== {28'd0, restart_value}) begin
      wrong = 1'b1;
      fail("stale_restart", $sformatf("%s: KICK_ENABLE %s in the first cycle after rst_ahb_n returns 0x%08h, expected 0x%08h",
                                      what, new_kind, data, {28'd0, restart_value}));
    end

    // Read-back
    if (new_write) begin
      master.clear();
      master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
      master.run();
      error = master.result_error[0] || master.result_aborted[0];
      data = master.result_rdata[0];
      if (!error && data === {28'd0, next_value})
        restart_value = next_value;
      else begin
        wrong = 1'b1;
        fail("stale_restart", $sformatf("%s: KICK_ENABLE reads 0x%08h%s after a write of 0x%h", what, data,
                                        error ? " (ERROR)" : "", next_value));
      end
    end
    master.release_bus();

    // KICK_ENABLE known again
    if (wrong) begin
      reg_write(ADDR_KICK_ENABLE, {28'd0, restart_value});
      reg_expect(ADDR_KICK_ENABLE, {28'd0, restart_value}, "KICK_ENABLE after a wrong trial");
    end
  endtask

  // Stale acknowledge sweep
  // The stop moves across the page access in 1 ns steps, 0.5 ns off the
  // clk_ahb edges. clk_smp restarts on its next half period, so the restart
  // takes those 38 points from 0 to 8 clk_ahb cycles after the release. The
  // full product would take minutes. Each stop takes five restarts instead,
  // advanced by five from one stop to the next, so that the eight or nine
  // stops between two clk_smp edges meet every restart point. The old and
  // the new access go through the four pairs of read and write in turn (700
  // trials, 3.2 s of processor time in the sign-off build).
  localparam int RESTARTS_PER_STOP = 5;

  task automatic test_stale_restart();
    real taken;
    int stops;
    int restarts;
    int restart;
    int kind;
    int trials;
    int wrong_count [4];
    bit wrong;

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    reg_write(page(1) + 14'h01C, 32'h3C5A_0F96);
    restart_value = 4'h1;
    reg_write(ADDR_KICK_ENABLE, 32'h1);
    reg_write(ADDR_CONTROL, 32'h2);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS with a capture armed");

    // Length of a page access
    master.acquire();
    place_transfer(taken);
    master.add(NONSEQ, 1'b0, page(1) + 14'h01C, '0);
    master.run();
    stops = int'(AHB_PERIOD) * (master.result_waits[0] + 1);
    master.release_bus();
    restarts = $rtoi(8.0 * AHB_PERIOD / (smp_period / 2.0)) + 1;

    // Sweep
    trials = 0;
    for (int k = 0; k < 4; k++)
      wrong_count[k] = 0;
    for (int stop = 0; stop < stops; stop++)
      for (int j = 0; j < RESTARTS_PER_STOP; j++) begin
        restart = (RESTARTS_PER_STOP * stop + j) % restarts;
        kind = (stop + j) % 4;
        stale_restart_trial(real'(stop) + 0.5, real'(restart) * smp_period / 2.0, kind[1], kind[0], wrong);
        trials++;
        if (wrong)
          wrong_count[kind]++;
      end
    $display("stale_restart: %0d trials over %0d stops and %0d restarts, wrong results: read then read %0d, read then write %0d, write then read %0d, write then write %0d",
             trials, stops, restarts, wrong_count[0], wrong_count[1], wrong_count[2], wrong_count[3]);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the stale acknowledge sweep");
  endtask

  // Completion trial
  // rst_smp_n falls offset_ns after the start of the completing cycle of an
  // ALIGN access, which is placed so that it completes on the edge that an
  // access without reset took, and rises five clk_ahb cycles later. The
  // access may end OKAY or ERROR. HREADYOUT must be high within
  // COMPLETION_BOUND cycles of the fall (two synchronizer edges, the
  // slave's edge, the ERROR response and a spare cycle), and an OKAY result
  // holds ALIGN from before or after the reset. The next bridge access must
  // be served, with ERROR allowed only while LINK shows the synchronized
  // reset.
  localparam int COMPLETION_BOUND = 6;
  localparam logic [31:0] COMPLETION_ALIGN = 32'h0000_00E4;

  task automatic completion_trial(input real offset_ns, input bit write, input int completing, output bit bad,
                                  output string outcome);
    real taken;
    int low_cycles;
    logic [31:0] data;
    logic [31:0] link;
    logic error;
    bit must_serve;
    bit served;
    string kind;
    string what;

    kind = write ? "write" : "read";
    what = $sformatf("ALIGN %s, rst_smp_n %0.3f ns into the completing cycle", kind, offset_ns);
    bad = 1'b0;
    low_cycles = 0;
    watchdog_ns = $realtime + 1.0e4;

    // Access and the reset
    master.acquire();
    place_transfer(taken);
    master.add(NONSEQ, write, ADDR_ALIGN, 32'h0000_001B);
    fork
      master.run();
      begin
        #(taken + AHB_PERIOD * real'(completing - 1) + offset_ns - $realtime);
        rst_smp_n = 1'b0;
        fork
          begin
            #(5.0 * AHB_PERIOD);
            rst_smp_n = 1'b1;
            smp_release_edge = edge_count;
          end
          begin
            @(negedge clk_ahb);
            while (ahb_hreadyout !== 1'b1 && low_cycles <= COMPLETION_BOUND) begin
              low_cycles++;
              @(negedge clk_ahb);
            end
          end
        join
      end
    join
    error = master.result_error[0];
    data = master.result_rdata[0];
    if (low_cycles > COMPLETION_BOUND) begin
      bad = 1'b1;
      fail("reset_completion", $sformatf("%s: HREADYOUT low for more than %0d cycles after the fall", what,
                                         COMPLETION_BOUND));
    end
    if (master.result_aborted[0]) begin
      bad = 1'b1;
      fail("reset_completion", $sformatf("%s: no response", what));
    end
    else if (!error && data !== COMPLETION_ALIGN && data !== 32'h0) begin
      bad = 1'b1;
      fail("reset_completion", $sformatf("%s: OKAY with ahb_hrdata 0x%08h, expected 0x%08h or 0", what, data,
                                         COMPLETION_ALIGN));
    end
    outcome = master.result_aborted[0] ? "no response" : error ? "ERROR" : "OKAY";
    master.release_bus();

    // Next bridge access
    must_serve = 1'b0;
    served = 1'b0;
    for (int i = 0; i < 8 && !served && !bad; i++) begin
      bus_read(ADDR_ALIGN, data, error);
      if (!error) begin
        served = 1'b1;
        if (data !== 32'h0) begin
          bad = 1'b1;
          fail("reset_completion", $sformatf("%s: ALIGN reads 0x%08h after the reset", what, data));
        end
      end
      else if (must_serve) begin
        bad = 1'b1;
        fail("reset_completion", $sformatf("%s: ALIGN read got ERROR after LINK read 0x%08h", what, link));
      end
      else begin
        bus_read(ADDR_LINK, link, error);
        if (error || link[31:1] !== 31'd0) begin
          bad = 1'b1;
          fail("reset_completion", $sformatf("%s: LINK reads 0x%08h%s after the reset", what, link,
                                             error ? " (ERROR)" : ""));
        end
        must_serve = !link[0];
      end
    end
    if (!served && !bad) begin
      bad = 1'b1;
      fail("reset_completion", $sformatf("%s: no bridge access served after the reset", what));
    end
    reg_write(ADDR_ALIGN, COMPLETION_ALIGN);
  endtask

  // Completion sweep
  // Quarter nanosecond steps from 0.875 ns before the completing cycle to
  // 0.875 ns after it, off the clk_ahb edges, for a read and a write (176
  // trials, 0.6 s of processor time in the sign-off build)
  task automatic test_reset_completion();
    real taken;
    real offset;
    int completing;
    int trials;
    int bad_count [2];
    int errors [2];
    bit bad;
    string outcome;

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    reg_write(ADDR_ALIGN, COMPLETION_ALIGN);
    trials = 0;
    for (int write = 0; write < 2; write++) begin
      bad_count[write] = 0;
      errors[write] = 0;

      // Wait states without reset
      master.acquire();
      place_transfer(taken);
      master.add(NONSEQ, write[0], ADDR_ALIGN, COMPLETION_ALIGN);
      master.run();
      completing = master.result_waits[0];
      if (master.result_error[0] || completing < 2)
        fail("reset_completion", $sformatf("ALIGN access without reset: %0d wait states%s", completing,
                                           master.result_error[0] ? ", ERROR" : ""));
      master.release_bus();

      // Sweep
      for (int step = 0; step < 88; step++) begin
        offset = 0.25 * real'(step) - 0.875;
        completion_trial(offset, write[0], completing, bad, outcome);
        trials++;
        if (bad)
          bad_count[write]++;
        if (outcome == "ERROR")
          errors[write]++;
        $display("reset_completion point %0d: %s, rst_smp_n at %0.3f ns: %s%s", step, write ? "write" : "read", offset,
                 outcome, bad ? ", failed" : "");
      end
    end
    $display("reset_completion: %0d trials, read %0d ERROR and %0d failed, write %0d ERROR and %0d failed", trials,
             errors[0], bad_count[0], errors[1], bad_count[1]);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the completion sweep");
  endtask

  // ---------------------------------------------------------------
  // Bridge timeouts and refusals across stopped clocks
  // ---------------------------------------------------------------

  localparam int TIMEOUT_CYCLES = 1024;

  function automatic string failed_note(input bit bad);
    return bad ? ", failed" : "";
  endfunction

  function automatic string error_note(input logic error);
    return error ? " (ERROR)" : "";
  endfunction

  // Bridge served again after a trial
  // LINK is polled until it reads 0, and ALIGN must then be read with OKAY
  // and the given value.
  task automatic expect_served(input string test, input string what, input logic [31:0] align_value,
                               input real limit_ns, output bit bad);
    logic [31:0] link;
    logic [31:0] data;
    logic error;
    real deadline;

    bad = 1'b0;
    deadline = $realtime + limit_ns;
    bus_read(ADDR_LINK, link, error);
    while ((error || link !== 32'h0) && $realtime < deadline)
      bus_read(ADDR_LINK, link, error);
    if (error || link !== 32'h0) begin
      bad = 1'b1;
      fail(test, $sformatf("%s: LINK reads 0x%08h%s %0.0f ns after the trial", what, link, error_note(error),
                           limit_ns));
      return;
    end

    bus_read(ADDR_ALIGN, data, error);
    if (error || data !== align_value) begin
      bad = 1'b1;
      fail(test, $sformatf("%s: ALIGN reads 0x%08h%s with LINK at 0, expected 0x%08h", what, data,
                           error_note(error), align_value));
    end
  endtask

  // Timeout trial
  // A KICK_ENABLE write completes, and 0.5 ns after its completing edge
  // rst_ahb_n falls and clk_smp stops, so its acknowledge stays high. An
  // ALIGN read follows the release and waits for that acknowledge, and
  // clk_smp runs again restart_ns after the slave takes the read.
  localparam logic [31:0] TIMEOUT_ALIGN = 32'h0000_001B;

  task automatic timeout_trial(input real restart_ns, output bit bad, output string outcome);
    logic [31:0] data;
    logic error;
    string what;

    what = $sformatf("clk_smp restarted %0.3f ns after the ALIGN read was taken", restart_ns);
    bad = 1'b0;
    watchdog_ns = $realtime + 1.0e5;

    // Write, reset and stop
    master.acquire();
    master.clear();
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'h0000_0005);
    fork
      master.run();
      begin
        wait_transfer_taken();
        @(posedge ahb_hreadyout);
        #0.5;
        rst_ahb_n = 1'b0;
        smp_running = 1'b0;
      end
    join
    repeat (4) @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;

    // Read and restart
    master.clear();
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    fork
      master.run();
      begin
        wait_transfer_taken();
        #(restart_ns);
        smp_running = 1'b1;
      end
    join
    error = master.result_error[0];
    data = master.result_rdata[0];
    outcome = master.result_aborted[0] ? "no response" : error ? "ERROR" : "OKAY";
    master.release_bus();
    if (master.result_aborted[0]) begin
      bad = 1'b1;
      fail("timeout_unblock", $sformatf("%s: no response to the read", what));
    end
    else if (!error && data !== TIMEOUT_ALIGN) begin
      bad = 1'b1;
      fail("timeout_unblock", $sformatf("%s: read ends OKAY with 0x%08h, expected 0x%08h", what, data, TIMEOUT_ALIGN));
    end

    // Bridge served again
    if (!bad)
      expect_served("timeout_unblock", what, TIMEOUT_ALIGN, 1000.0, bad);

    // A blocked bridge is released by rst_ahb_n, so that the next trial
    // starts clean.
    if (bad) begin
      @(posedge clk_ahb);
      #1;
      rst_ahb_n = 1'b0;
      repeat (5) @(posedge clk_ahb);
      #1;
      rst_ahb_n = 1'b1;
      repeat (4) @(posedge clk_ahb);
      reg_expect(ADDR_ALIGN, TIMEOUT_ALIGN, "ALIGN after a failed trial");
    end
    repeat (4) @(posedge clk_ahb);
  endtask

  // Timeout sweep
  // The restart moves in 16 half periods of clk_smp from 80 ns before the
  // timeout. The acknowledge reaches the clk_ahb side about 55 ns after the
  // restart, so it falls from about one cycle before the timeout to two
  // after.
  task automatic test_timeout_unblock();
    real restart;
    int trials;
    int bad_count;
    int errors;
    bit bad;
    string outcome;

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    reg_write(ADDR_ALIGN, TIMEOUT_ALIGN);
    trials = 0;
    bad_count = 0;
    errors = 0;
    restart = real'(TIMEOUT_CYCLES) * AHB_PERIOD - 80.0;
    for (int step = 0; step < 16; step++) begin
      timeout_trial(restart, bad, outcome);
      trials++;
      if (bad)
        bad_count++;
      if (outcome == "ERROR")
        errors++;
      $display("timeout_unblock point %0d: restart %0.3f ns: %s%s", step, restart, outcome, failed_note(bad));
      restart += smp_period / 2.0;
    end
    $display("timeout_unblock: %0d trials, %0d ERROR, %0d failed", trials, errors, bad_count);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the timeout sweep");
  endtask

  // Stopped completion trial
  // rst_smp_n falls 0.5 ns after the clk_ahb edge on which the synchronized
  // acknowledge of an ALIGN read rises, and clk_ahb stops before its next
  // edge. rst_smp_n rises 0.3 of a period after the fifth clk_smp edge, and
  // clk_ahb restarts offset_ns from the fourth clk_smp edge after that,
  // the edge on which the clk_smp side acknowledges the still raised
  // request again.
  localparam logic [31:0] STOPPED_ALIGN = 32'h0000_00E4;

  task automatic stopped_completion_trial(input real offset_ns, input int completing, output bit bad,
                                          output string outcome);
    real taken;
    real restart;
    logic [31:0] data;
    logic error;
    string what;

    what = $sformatf("clk_ahb restarted %0.3f ns from the acknowledge after the reset", offset_ns);
    bad = 1'b0;
    watchdog_ns = $realtime + 1.0e4;

    // Read, reset and stop
    master.acquire();
    place_transfer(taken);
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    fork
      master.run();
      begin
        #(taken + AHB_PERIOD * real'(completing - 1) + 0.5 - $realtime);
        rst_smp_n = 1'b0;
        ahb_running = 1'b0;
        repeat (5) @(posedge clk_smp);
        #(0.3 * smp_period);
        rst_smp_n = 1'b1;
        smp_release_edge = edge_count;
        restart = time_of_edge(edge_count + 4) + offset_ns;
        #(restart - $realtime);
        ahb_running = 1'b1;
      end
    join
    error = master.result_error[0];
    data = master.result_rdata[0];
    outcome = master.result_aborted[0] ? "no response" : error ? "ERROR" : "OKAY";
    master.release_bus();
    if (master.result_aborted[0]) begin
      bad = 1'b1;
      fail("stopped_completion", $sformatf("%s: no response to the read", what));
    end
    else if (!error && data !== STOPPED_ALIGN) begin
      bad = 1'b1;
      fail("stopped_completion", $sformatf("%s: read ends OKAY with 0x%08h, expected 0x%08h", what, data,
                                           STOPPED_ALIGN));
    end

    // Bridge served again, with ALIGN at its reset value
    if (!bad)
      expect_served("stopped_completion", what, 32'h0, 1000.0, bad);
    reg_write(ADDR_ALIGN, STOPPED_ALIGN);
  endtask

  // Stopped completion sweep
  // Quarter nanosecond steps from 4 ns before the acknowledge edge to 4 ns
  // after it, kept 0.125 ns off that edge
  task automatic test_stopped_completion();
    real taken;
    int completing;
    int trials;
    int bad_count;
    int errors;
    bit bad;
    string outcome;

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    reg_write(ADDR_ALIGN, STOPPED_ALIGN);

    // Wait states without reset
    master.acquire();
    place_transfer(taken);
    master.add(NONSEQ, 1'b0, ADDR_ALIGN, '0);
    master.run();
    completing = master.result_waits[0];
    if (master.result_error[0] || completing < 2)
      fail("stopped_completion", $sformatf("ALIGN read without reset: %0d wait states%s", completing,
                                           master.result_error[0] ? ", ERROR" : ""));
    master.release_bus();

    // Sweep
    trials = 0;
    bad_count = 0;
    errors = 0;
    for (int step = 0; step < 32; step++) begin
      stopped_completion_trial(0.25 * real'(step) - 3.875, completing, bad, outcome);
      trials++;
      if (bad)
        bad_count++;
      if (outcome == "ERROR")
        errors++;
      $display("stopped_completion point %0d: restart %0.3f ns: %s%s", step, 0.25 * real'(step) - 3.875, outcome,
               failed_note(bad));
    end
    $display("stopped_completion: %0d trials, %0d ERROR, %0d failed", trials, errors, bad_count);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the stopped completion sweep");
  endtask

  // Refused flush trial
  // rst_ahb_n pulses with clk_smp stopped, so the flush handshake of the
  // next access times out and leaves its request raised. rst_smp_n then
  // falls 2 ns before a clk_ahb edge, clk_ahb stops after that edge, and
  // clk_smp runs again. rst_smp_n is held 110 ns, and clk_ahb restarts
  // offset_ns after the clk_smp side leaves reset, on the second clk_smp
  // edge after the release. An ALIGN write of 0xA5 is taken on the second
  // clk_ahb edge after the restart, the first that the slave can serve,
  // and is repeated while it gets ERROR.
  localparam logic [31:0] FLUSH_ALIGN = 32'h0000_00A5;

  task automatic refused_flush_trial(input real offset_ns, output bit bad, output string outcome);
    logic [31:0] data;
    logic [31:0] link;
    logic error;
    string what;

    what = $sformatf("clk_ahb restarted %0.3f ns after the clk_smp side left reset", offset_ns);
    bad = 1'b0;
    outcome = "";
    watchdog_ns = $realtime + 1.0e5;

    // Tag of the flush request
    // rst_smp_n clears the tag, and each raised request toggles it, so the
    // flush request takes tag 1. With tag 0 the refusal's acknowledge is
    // on the other line and the fault does not show.
    reset_smp_only(5);
    link = 32'h1;
    while (link !== 32'h0)
      bus_read(ADDR_LINK, link, error);
    repeat (8) @(posedge clk_ahb);

    // Flush handshake timed out
    smp_running = 1'b0;
    @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b0;
    repeat (5) @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;
    bus_read(ADDR_ALIGN, data, error);
    if (!error) begin
      bad = 1'b1;
      fail("refused_flush", $sformatf("%s: ALIGN read with clk_smp stopped got OKAY", what));
    end

    // rst_smp_n with clk_ahb stopped
    master.acquire();
    @(posedge clk_ahb);
    #(AHB_PERIOD - 2.0);
    rst_smp_n = 1'b0;
    @(posedge clk_ahb);
    #0.5;
    ahb_running = 1'b0;
    smp_running = 1'b1;
    #(107.5);
    rst_smp_n = 1'b1;
    smp_release_edge = edge_count;
    repeat (2) @(posedge clk_smp);

    // Write from the restart on
    master.clear();
    master.add(NONSEQ, 1'b1, ADDR_ALIGN, FLUSH_ALIGN);
    fork
      master.run();
      begin
        #(offset_ns);
        ahb_running = 1'b1;
      end
    join
    for (int attempt = 0; attempt < 8 && master.result_error[0] && !master.result_aborted[0]; attempt++) begin
      outcome = {outcome, "ERROR, "};
      master.run();
    end
    error = master.result_error[0];
    data = master.result_rdata[0];
    outcome = {outcome, master.result_aborted[0] ? "no response" : error ? "ERROR" : "OKAY"};
    master.release_bus();
    if (master.result_aborted[0] || error) begin
      bad = 1'b1;
      fail("refused_flush", $sformatf("%s: ALIGN write not served (%s)", what, outcome));
    end
    else if (data !== 32'h0) begin
      bad = 1'b1;
      fail("refused_flush", $sformatf("%s: ALIGN write of 0x%02h ends OKAY with ahb_hrdata 0x%08h, expected 0", what,
                                      FLUSH_ALIGN, data));
    end

    // Bridge served again, with the write in place
    if (!bad)
      expect_served("refused_flush", what, FLUSH_ALIGN, 1000.0, bad);
    if (bad) begin
      reg_write(ADDR_ALIGN, FLUSH_ALIGN);
      reg_expect(ADDR_ALIGN, FLUSH_ALIGN, "ALIGN after a failed trial");
    end
    repeat (8) @(posedge clk_ahb);
  endtask

  // Refused flush sweep
  // Half nanosecond steps from 10 to 21 ns
  task automatic test_refused_flush();
    real offset;
    int trials;
    int bad_count;
    bit bad;
    string outcome;

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    trials = 0;
    bad_count = 0;
    for (int step = 0; step < 23; step++) begin
      offset = 10.0 + 0.5 * real'(step);
      refused_flush_trial(offset, bad, outcome);
      trials++;
      if (bad)
        bad_count++;
      $display("refused_flush point %0d: restart %0.3f ns: %s%s", step, offset, outcome, failed_note(bad));
    end
    $display("refused_flush: %0d trials, %0d failed", trials, bad_count);
    reg_expect(ADDR_LINK, 32'h0, "LINK after the refused flush sweep");
  endtask

  // ---------------------------------------------------------------
  // Bridge accesses across rst_smp_n with stopped clocks
  // ---------------------------------------------------------------

  localparam int SWEEP_BOUND = 64;

  // Phases of the old access after a clk_smp edge
  // At 40 ns the first two put a clk_ahb rising edge less than half a
  // clk_ahb period after each clk_smp edge, and the third one more.
  real sweep_phases [3] = '{0.1, 0.7, 0.3};
  int  sweep_waits [3][3];

  // Registers of the sweep
  // Kinds 0 to 2 read ALIGN, KICK_ENABLE and a coefficient word of channel
  // 1, and kinds 3 to 5 write them.
  function automatic logic [13:0] sweep_address(input int register);
    case (register)
      0:       return ADDR_ALIGN;
      1:       return ADDR_KICK_ENABLE;
      default: return page(1) + 14'h014;
    endcase
  endfunction

  function automatic string sweep_name(input int register);
    case (register)
      0:       return "ALIGN";
      1:       return "KICK_ENABLE";
      default: return "coefficient word";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    if (kind >= 3)
      return {sweep_name(kind % 3), " write"};
    return {sweep_name(kind % 3), " read"};
  endfunction

  function automatic logic [31:0] sweep_reset_value(input int register);
    return register == 1 ? 32'hF : 32'h0;
  endfunction

  function automatic logic [31:0] sweep_before_value(input int register);
    case (register)
      0:       return 32'h0000_4B2D;
      1:       return 32'h0000_0007;
      default: return 32'h6C3A_91E5;
    endcase
  endfunction

  // Written values differ from the values above, between the old and the
  // new access, and from one trial to the next
  function automatic logic [31:0] sweep_write_value(input int register, input bit new_access, input int trial);
    case (register)
      0:       return (new_access ? 32'h2000 : 32'h1000) + 32'(trial % 4096);
      1:       return new_access ? 32'(8 + trial % 7) : 32'(1 + trial % 6);
      default: return (new_access ? 32'h7200_0000 : 32'h7100_0000) + 32'(trial);
    endcase
  endfunction

  // Values that each register may hold
  logic [31:0] sweep_allowed [3][3];
  int          sweep_allowed_count [3];

  function automatic void allow_only(input int register, input logic [31:0] value);
    sweep_allowed[register][0] = value;
    sweep_allowed_count[register] = 1;
  endfunction

  function automatic bit is_allowed(input int register, input logic [31:0] value);
    for (int i = 0; i < sweep_allowed_count[register]; i++)
      if (sweep_allowed[register][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void allow_also(input int register, input logic [31:0] value);
    if (!is_allowed(register, value) && sweep_allowed_count[register] < 3) begin
      sweep_allowed[register][sweep_allowed_count[register]] = value;
      sweep_allowed_count[register]++;
    end
  endfunction

  function automatic string allowed_text(input int register);
    string text;
    text = $sformatf("0x%08h", sweep_allowed[register][0]);
    for (int i = 1; i < sweep_allowed_count[register]; i++)
      text = {text, $sformatf(" or 0x%08h", sweep_allowed[register][i])};
    return text;
  endfunction

  // Transfer taken the given fraction of a period after a clk_smp edge
  // The wait lets the handshake of the last access return to zero first,
  // so that the bridge loads the transfer on the edge after it is taken.
  task automatic sweep_place(input real phase, output real taken);
    #(3.0 * smp_period + 40.0);
    taken = time_of_edge(edge_count + longint'($ceil(55.0 / smp_period)) + 1) + phase * smp_period;
    place_ahb_edge(taken);
    master.clear();
    master.first_sample_ns = taken;
  endtask

  // Failures of the current sweep by kind
  int sweep_failures [4];

  function automatic void sweep_fail(input string test, input int kind, input string text);
    string names [4] = '{"old access", "new access", "read-back", "service"};
    sweep_failures[kind]++;
    fail({test, " ", names[kind]}, text);
  endfunction

  // LINK at 0 within a microsecond
  task automatic sweep_link_clear(input string test, input string what, output bit bad);
    logic [31:0] link;
    logic error;
    real deadline;

    bad = 1'b0;
    deadline = $realtime + 1000.0;
    bus_read(ADDR_LINK, link, error);
    while ((error || link !== 32'h0) && $realtime < deadline)
      bus_read(ADDR_LINK, link, error);
    if (error || link !== 32'h0) begin
      bad = 1'b1;
      sweep_fail(test, 3, $sformatf("%s: LINK reads 0x%08h%s 1000 ns after the trial", what, link, error_note(error)));
    end
  endtask

  // Both resets after a failed trial, so that the next one starts clean
  task automatic sweep_recover(input string test);
    bit bad;
    ahb_running = 1'b1;
    smp_running = 1'b1;
    reset_both();
    repeat (4) @(posedge clk_ahb);
    sweep_link_clear(test, "recovery", bad);
  endtask

  // Reset trial
  // The old access is taken on edge T, placed at the phase of the given
  // index after a clk_smp edge, and clk_ahb is held low from the
  // falling edge after edge T + stop, before the slave ends the access.
  // rst_smp_n falls 0.3 of a period after the next clk_smp edge, for five
  // clk_smp periods. clk_ahb rises again ahb_offset from the clk_smp edge
  // on which that side leaves reset, the second after the release. With
  // pause set, clk_smp is held low after that edge and runs again
  // smp_offset after the restart of clk_ahb. The new access is presented in
  // the first cycle after the old one ends, or with gap clear during its
  // last cycle, so that the slave takes it on the edge that ends the old.
  bit sweep_finished;
  int sweep_trials;

  task automatic sweep_trial(input string test, input bit pause, input bit gap, input int phase, input int stop,
                             input real ahb_offset, input real smp_offset, input int old_kind, input int new_kind,
                             output bit bad, output bit old_error, output bit new_error);
    int old_register;
    int new_register;
    int new_index;
    bit old_write;
    bit new_write;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] data;
    logic error;
    real taken;
    real restart;
    real deadline;
    bit unserved;
    string what;

    old_register = old_kind % 3;
    new_register = new_kind % 3;
    old_write = old_kind >= 3;
    new_write = new_kind >= 3;
    old_value = sweep_write_value(old_register, 1'b0, sweep_trials);
    new_value = sweep_write_value(new_register, 1'b1, sweep_trials);
    sweep_trials++;
    what = $sformatf("%0.3f ns, %s then %s, T at %0.2f, stop after T + %0d, clk_ahb at %0.2f ns", smp_period,
                     kind_name(old_kind), kind_name(new_kind), sweep_phases[phase], stop, ahb_offset);
    if (pause)
      what = {what, $sformatf(", clk_smp %0.2f ns later", smp_offset)};
    if (!gap)
      what = {what, ", no idle cycle"};
    bad = 1'b0;
    old_error = 1'b0;
    new_error = 1'b0;
    watchdog_ns = $realtime + 5.0e4;

    // Old register's value before the reset
    bus_write(sweep_address(old_register), sweep_before_value(old_register), error);
    if (error) begin
      sweep_fail(test, 3, $sformatf("%s: %s write before the trial got ERROR", what, sweep_name(old_register)));
      bad = 1'b1;
      sweep_recover(test);
      return;
    end
    for (int r = 0; r < 3; r++)
      allow_only(r, sweep_reset_value(r));

    // Old and new access
    master.acquire();
    sweep_place(sweep_phases[phase], taken);
    master.add(NONSEQ, old_write, sweep_address(old_register), old_value);
    if (gap)
      master.add(IDLE, 1'b0, '0, '0, 3'd2, 1'b0);
    master.add(NONSEQ, new_write, sweep_address(new_register), new_value);
    new_index = gap ? 2 : 1;
    sweep_finished = 1'b0;
    fork
      begin
        master.run();
        sweep_finished = 1'b1;
      end
    join_none

    // Stop and reset
    #(taken + AHB_PERIOD * real'(stop) + 2.0 - $realtime);
    ahb_running = 1'b0;
    @(negedge clk_ahb);
    @(posedge clk_smp);
    #(0.3 * smp_period);
    rst_smp_n = 1'b0;
    #(5.0 * smp_period);
    rst_smp_n = 1'b1;
    smp_release_edge = edge_count;
    restart = time_of_edge(edge_count + 2) + ahb_offset;

    // Restarts
    fork
      begin
        #(restart - $realtime);
        ahb_running = 1'b1;
      end
      if (pause) begin
        repeat (2) @(posedge clk_smp);
        smp_running = 1'b0;
        #(restart + smp_offset - $realtime);
        smp_running = 1'b1;
      end
    join

    // Both transfers end
    deadline = $realtime + real'(SWEEP_BOUND) * AHB_PERIOD;
    while (!sweep_finished && $realtime < deadline)
      @(posedge clk_ahb);
    if (!sweep_finished) begin
      sweep_fail(test, 3, $sformatf("%s: transfers still open %0d cycles after the restart", what, SWEEP_BOUND));
      bad = 1'b1;
      reset_both();
      wait (sweep_finished);
      master.release_bus();
      repeat (4) @(posedge clk_ahb);
      sweep_link_clear(test, "recovery", unserved);
      return;
    end

    // Old access
    // The request rises on the second clk_ahb edge after T. A stop before
    // it leaves the old access to be performed after the reset.
    old_error = master.result_error[0] || master.result_aborted[0];
    data = master.result_rdata[0];
    if (!old_write) begin
      expected = stop >= 2 ? sweep_before_value(old_register) : sweep_reset_value(old_register);
      if (!old_error && data !== expected) begin
        bad = 1'b1;
        sweep_fail(test, 0, $sformatf("%s: old read ends OKAY with 0x%08h, expected 0x%08h", what, data, expected));
      end
    end
    else if (!old_error) begin
      if (stop < 2)
        allow_only(old_register, old_value);
    end
    else
      allow_also(old_register, old_value);

    // New access
    // An OKAY write leaves the value before it on ahb_hrdata, zero for a
    // coefficient word, whose page has not been read since the reset.
    new_error = master.result_error[new_index] || master.result_aborted[new_index];
    data = master.result_rdata[new_index];
    master.release_bus();
    if (!new_error && !new_write) begin
      if (is_allowed(new_register, data))
        allow_only(new_register, data);
      else begin
        bad = 1'b1;
        sweep_fail(test, 1, $sformatf("%s: new read ends OKAY with 0x%08h, expected %s", what, data,
                                      allowed_text(new_register)));
      end
    end
    else if (!new_error) begin
      if (new_register == 2 ? data !== 32'h0 : !is_allowed(new_register, data)) begin
        bad = 1'b1;
        sweep_fail(test, 1, $sformatf("%s: new write ends OKAY with ahb_hrdata 0x%08h, expected %s", what, data,
                                      new_register == 2 ? "0x00000000" : allowed_text(new_register)));
      end
      allow_only(new_register, new_value);
    end
    else if (new_write)
      allow_also(new_register, new_value);

    // Bridge served again, with every write in place once
    repeat (8) @(posedge clk_ahb);
    if (!bad) begin
      sweep_link_clear(test, what, bad);
      for (int r = 0; r < 3 && !bad; r++) begin
        bus_read(sweep_address(r), data, error);
        if (error || !is_allowed(r, data)) begin
          bad = 1'b1;
          sweep_fail(test, 2, $sformatf("%s: %s reads 0x%08h%s after the trial, expected %s", what, sweep_name(r),
                                        data, error_note(error), allowed_text(r)));
        end
      end
    end
    if (bad)
      sweep_recover(test);
  endtask

  // Wait states of each register and phase at the current period, without reset
  // Each read is made twice, so that the two request lines take it in
  // turn. Placed alike, both must take the same number of wait states.
  task automatic measure_waits(input string test);
    real taken;
    int waits [2];

    // The last handshake at the previous period returns to zero first
    repeat (4) @(posedge clk_smp);
    #(200.0);
    for (int phase = 0; phase < 3; phase++)
      for (int r = 0; r < 3; r++) begin
        for (int turn = 0; turn < 2; turn++) begin
          master.acquire();
          sweep_place(sweep_phases[phase], taken);
          master.add(NONSEQ, 1'b0, sweep_address(r), '0);
          master.run();
          waits[turn] = master.result_waits[0];
          if (master.result_error[0] || master.result_aborted[0] || waits[turn] < 2)
            fail(test, $sformatf("%0.3f ns: %s read at %0.2f without reset: %0d wait states%s", smp_period,
                                 sweep_name(r), sweep_phases[phase], waits[turn],
                                 error_note(master.result_error[0])));
          master.release_bus();
        end
        sweep_waits[phase][r] = waits[0];
        if (waits[1] != waits[0])
          fail(test, $sformatf("%0.3f ns: %s read at %0.2f without reset: %0d and then %0d wait states",
                               smp_period, sweep_name(r), sweep_phases[phase], waits[0], waits[1]));
      end
  endtask

  task automatic sweep_summary(input string test, input int trials, input int old_errors, input int new_errors,
                               input int failed);
    $display("%s: %0d trials, %0d old and %0d new accesses ended with ERROR, %0d trials failed (old access %0d, new access %0d, read-back %0d, service %0d)",
             test, trials, old_errors, new_errors, failed, sweep_failures[0], sweep_failures[1], sweep_failures[2],
             sweep_failures[3]);
    for (int k = 0; k < 4; k++)
      sweep_failures[k] = 0;
  endtask

  // Sweeps
  // Every stop from the taking edge to the slave's last wait state is
  // tried. The restart points and the kind of the new access rotate with
  // the stop, so that each old kind meets every new kind and most restart
  // points.
  real sweep_periods [5] = '{8.474, 14.0, 25.0, 40.0, 60.0};
  real fault_restarts [3] = '{3.9, -0.1, -6.1};

  task automatic test_reset_sweep();
    real period_given;
    int trials;
    int old_errors;
    int new_errors;
    int failed;
    int point;
    int phase;
    int last;
    bit bad;
    bit old_error;
    bit new_error;
    string test;

    watchdog_ns = $realtime + 0.2e6;
    period_given = smp_period;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);
    bus_untracked = 1'b1;
    sweep_trials = 0;

    // KICK_ENABLE read, then ALIGN read, at 40 ns
    // clk_ahb restarts 71.9 ns after rst_smp_n rises, and 4 and 10 ns
    // earlier, just before the release edge. At both phases the first
    // clk_ahb falling edge after the clk_smp side answers follows a rising
    // edge that took the answer. The new access is presented both ways.
    for (int k = 0; k < 4; k++)
      sweep_failures[k] = 0;
    test = "reset_sweep fault";
    trials = 0;
    old_errors = 0;
    new_errors = 0;
    failed = 0;
    smp_period = 40.0;
    measure_waits(test);
    for (int gap = 0; gap < 2; gap++)
      for (int phase = 0; phase < 2; phase++)
        for (int stop = 0; stop <= sweep_waits[phase][1]; stop++)
          for (int restart = 0; restart < 3; restart++) begin
            sweep_trial(test, 1'b0, gap[0], phase, stop, fault_restarts[restart], 0.0, 1, 0, bad, old_error,
                        new_error);
            trials++;
            old_errors += int'(old_error);
            new_errors += int'(new_error);
            failed += int'(bad);
          end
    sweep_summary(test, trials, old_errors, new_errors, failed);

    // clk_smp periods without pause
    // The restart moves in quarter periods from 0.75 of a period before the
    // release edge. Reads and writes of each register take alternate stops,
    // swapped from one period to the next.
    test = "reset_sweep periods";
    trials = 0;
    old_errors = 0;
    new_errors = 0;
    failed = 0;
    for (int p = 0; p < 5; p++) begin
      smp_period = sweep_periods[p];
      measure_waits(test);
      for (int register = 0; register < 3; register++)
        for (int stop = 0; stop <= sweep_waits[0][register]; stop++) begin
          phase = (stop + register + p) % 3;
          point = (3 * stop + register + 2 * p) % 8;
          last = sweep_waits[phase][register];
          sweep_trial(test, 1'b0, 1'(stop / 2 + p + register), phase, stop < last ? stop : last,
                      (real'(point) - 3.0) * smp_period / 4.0 + 3.9, 0.0, register + 3 * ((stop + p) % 2),
                      ((stop + p) / 2 + register) % 6, bad, old_error, new_error);
          trials++;
          old_errors += int'(old_error);
          new_errors += int'(new_error);
          failed += int'(bad);
        end
    end
    sweep_summary(test, trials, old_errors, new_errors, failed);

    // clk_smp at 8.474 ns held low after the release edge
    // The fault's own restart points come first, then clk_ahb from 6 ns
    // before the release edge to 8 ns after it and clk_smp from 16 to 48 ns
    // after clk_ahb.
    test = "reset_sweep pause";
    trials = 0;
    old_errors = 0;
    new_errors = 0;
    failed = 0;
    smp_period = 8.474;
    measure_waits(test);
    for (int phase = 0; phase < 3; phase++)
      for (int stop = 0; stop <= sweep_waits[phase][1]; stop++) begin
        sweep_trial(test, 1'b1, 1'(stop), phase, stop, 5.0, 36.0, 1, 0, bad, old_error, new_error);
        trials++;
        old_errors += int'(old_error);
        new_errors += int'(new_error);
        failed += int'(bad);
      end
    for (int old_kind = 0; old_kind < 6; old_kind++)
      for (int stop = 0; stop <= sweep_waits[0][old_kind % 3]; stop++) begin
        phase = (stop + old_kind) % 3;
        point = (7 * stop + 3 * old_kind) % 25;
        last = sweep_waits[phase][old_kind % 3];
        sweep_trial(test, 1'b1, 1'(stop / 2 + old_kind), phase, stop < last ? stop : last,
                    -6.0 + 3.5 * real'(point % 5), 16.0 + 8.0 * real'(point / 5), old_kind, (stop + old_kind) % 6, bad,
                    old_error, new_error);
        trials++;
        old_errors += int'(old_error);
        new_errors += int'(new_error);
        failed += int'(bad);
      end
    sweep_summary(test, trials, old_errors, new_errors, failed);

    // Back to the run's period, with the monitor tracking again
    smp_period = period_given;
    repeat (4) @(posedge clk_smp);
    for (int r = 0; r < 3; r++)
      bus_lost(sweep_address(r));
    bus_untracked = 1'b0;
    reg_expect(ADDR_LINK, 32'h0, "LINK after the reset sweep");
  endtask

  // ---------------------------------------------------------------
  // Kick enable
  // ---------------------------------------------------------------

  // Phase of a placed transfer after its clk_smp edge
  // The bridge loads the access on the clk_ahb edge after the transfer is
  // taken and raises the request on the next one. The phase puts that rise
  // half a clk_smp period from the nearest clk_smp edge.
  function automatic real access_phase();
    real phase;
    phase = 0.5 - 2.0 * AHB_PERIOD / smp_period;
    return phase - $floor(phase);
  endfunction

  // Edges from a placed transfer to the register side's edge
  // The two synchronizer stages take the request on the two clk_smp edges
  // after it rises, and the register side takes the access on the third.
  function automatic int access_lead();
    return int'($floor(access_phase() + 2.0 * AHB_PERIOD / smp_period)) + 3;
  endfunction

  // Falling edge after the given edge
  task automatic wait_edge(input longint edge_number);
    while (edge_count <= edge_number)
      @(negedge clk_smp);
  endtask

  // Edge B of the next turn at the pins
  function automatic longint next_turn_edge();
    return edge_count + 512 - pin_slot;
  endfunction

  // Edge B of the turn that the case's next marker from a line restarts
  function automatic longint marker_turn_edge(input int first_line);
    for (int i = first_line; i < case_lines; i++)
      if (stim_mem[i][113])
        return line0_edge + longint'(i) + 17;
    fail("case_file", $sformatf("%s: no marker from line %0d on", case_name, first_line));
    return line0_edge + longint'(case_lines) + 17;
  endfunction

  // A kick line tells two enable masks apart only where it holds a valid
  // computed kick in each channel that they set differently
  function automatic void check_line_decides(input longint edge_number, input logic [3:0] old_mask,
                                             input logic [3:0] new_mask, input string what);
    int j;
    j = int'(edge_number - line0_edge);
    for (int c = 0; c < 4; c++)
      if (old_mask[c] != new_mask[c] && kick_mem[j][64 + c] !== 1'b1)
        fail("testbench", $sformatf("%s: channel %0d has no valid kick on line %0d to tell 0x%h from 0x%h", what, c, j,
                                    old_mask, new_mask));
  endfunction

  // KICK_ENABLE written so that the register side takes it on the given edge
  // The bus is taken only shortly before the transfer, so that the case's
  // own program keeps its timing.
  task automatic enable_write_at(input longint edge_number, input logic [3:0] value, input string what);
    real target;
    logic [31:0] data;
    logic [3:0] previous;
    wait_edge(edge_number - access_lead() - 40);
    bus_reserved = 1'b1;
    master.acquire();
    if (edge_number - access_lead() < edge_count + 16) begin
      fail("testbench", $sformatf("%s: edge %0d is too close to place a write", what, edge_number));
      master.release_bus();
      bus_reserved = 1'b0;
      return;
    end
    data = {28'($urandom()), value};
    target = time_of_edge(edge_number - access_lead()) + access_phase() * smp_period;
    place_ahb_edge(target);
    master.clear();
    master.first_sample_ns = target;
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, data);
    previous = enable_written;
    enable_write_value = value;
    enable_write_edge = edge_number;
    master.run();
    if (master.result_error[0] || master.result_aborted[0])
      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE got ERROR", what));
    else if (master.result_rdata[0] !== {28'd0, previous})
      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE returns 0x%08h, expected the old value 0x%h", what,
                                    master.result_rdata[0], previous));
    $display("%s: 0x%08h written for edge %0d (kick line %0d), %0d wait states", what, data, edge_number,
             edge_number - line0_edge, master.result_waits[0]);
    master.release_bus();
    bus_reserved = 1'b0;
  endtask

  // KICK_ENABLE written well inside a turn at the pins
  task automatic enable_write_inside(input logic [3:0] value, input string what);
    logic [31:0] data;
    logic [3:0] previous;
    longint turn_end;
    wait_pin_slot(100);
    turn_end = next_turn_edge();
    data = {28'($urandom()), value};
    bus_reserved = 1'b1;
    master.acquire();
    master.clear();
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, data);
    previous = enable_written;
    master.run();
    if (!pin_slot_known || edge_count > turn_end - 16)
      fail("testbench", $sformatf("%s: write of KICK_ENABLE ended on edge %0d, too close to the turn at edge %0d", what,
                                  edge_count, turn_end));
    enable_written = value;
    if (master.result_error[0] || master.result_aborted[0])
      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE got ERROR", what));
    else if (master.result_rdata[0] !== {28'd0, previous})
      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE returns 0x%08h, expected the old value 0x%h", what,
                                    master.result_rdata[0], previous));
    $display("%s: 0x%08h written from slot 100 at the pins, done on kick line %0d", what, data, edge_count - line0_edge);
    master.release_bus();
    bus_reserved = 1'b0;
  endtask

  task automatic test_enable_register();
    logic [3:0] values [$];
    logic [3:0] previous;
    logic [31:0] data;
    logic [31:0] response;
    logic error;
    logic [31:0] expected [5];

    watchdog_ns = $realtime + 0.2e6;
    reset_both();
    pin_mode = PINS_ZERO;
    repeat (4) @(posedge clk_ahb);

    // reset value
    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after reset");

    // readback and write response
    values = '{4'h0, 4'h5, 4'hA, 4'h3, 4'hC, 4'h9, 4'h6, 4'h1, 4'h2, 4'h4, 4'h8, 4'hF};
    previous = 4'hF;
    foreach (values[i]) begin
      data = {28'($urandom()), values[i]};
      access(ACCESS_WRITE, ADDR_KICK_ENABLE, data, 3'd2, "KICK_ENABLE write", response, error);
      if (!error && response !== {28'd0, previous})
        fail("kick_enable", $sformatf("write of 0x%08h to KICK_ENABLE returns 0x%08h, expected the old value 0x%h", data,
                                      response, previous));
      reg_expect(ADDR_KICK_ENABLE, {28'd0, values[i]}, "KICK_ENABLE readback");
      previous = values[i];
    end

    // unlisted bits
    reg_write(ADDR_KICK_ENABLE, 32'hFFFF_FFF0);
    reg_expect(ADDR_KICK_ENABLE, 32'h0, "KICK_ENABLE after ones in the unlisted bits");
    reg_write(ADDR_KICK_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after all ones");

    // refused accesses
    reg_write(ADDR_KICK_ENABLE, 32'h6);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(1'b1, ADDR_KICK_ENABLE, 32'h9, 3'(size), "KICK_ENABLE size");
      reg_expect_error(1'b0, ADDR_KICK_ENABLE, '0, 3'(size), "KICK_ENABLE size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error(1'b1, ADDR_KICK_ENABLE + 14'(offset), 32'h9, 3'd2, "KICK_ENABLE misaligned");
      reg_expect_error(1'b0, ADDR_KICK_ENABLE + 14'(offset), '0, 3'd2, "KICK_ENABLE misaligned");
    end
    reg_expect(ADDR_KICK_ENABLE, 32'h6, "KICK_ENABLE after refused accesses");

    // neighbours
    reg_write(ADDR_ALIGN, 32'h0000_1B1B);
    reg_expect(ADDR_KICK_ENABLE, 32'h6, "KICK_ENABLE after an ALIGN write");
    reg_write(ADDR_KICK_ENABLE, 32'h9);
    reg_expect(ADDR_ALIGN, 32'h0000_1B1B, "ALIGN after a KICK_ENABLE write");
    reg_expect_error(1'b0, ADDR_KICK_ENABLE + 14'h4, '0, 3'd2, "word after KICK_ENABLE");
    reg_expect_error(1'b1, ADDR_KICK_ENABLE + 14'h4, 32'h0, 3'd2, "word after KICK_ENABLE");

    // back-to-back transfers
    master.acquire();
    master.clear();
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'hFFFF_FFF5);
    master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'h0000_000A);
    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'h0000_000F);
    master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
    master.run();
    expected = '{32'h9, 32'h5, 32'h5, 32'hA, 32'hF};
    for (int i = 0; i < 5; i++)
      if (master.result_error[i] || master.result_aborted[i])
        fail("kick_enable", $sformatf("back-to-back transfer %0d of KICK_ENABLE got ERROR", i));
      else if (master.result_rdata[i] !== expected[i])
        fail("kick_enable", $sformatf("back-to-back transfer %0d of KICK_ENABLE leaves 0x%08h, expected 0x%08h", i,
                                      master.result_rdata[i], expected[i]));
    master.release_bus();
  endtask

  // Writes placed on B - 3, B - 2, B - 1 and B of marker boundaries
  task automatic test_enable_boundary();
    longint turn [7];

    watchdog_ns = $realtime + 0.8e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("workload", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (pin_slot_known && current_line >= 600);
    turn[2] = next_turn_edge();
    for (int k = 3; k < 7; k++)
      turn[k] = turn[2] + 512 * (k - 2);

    // channel 0 off, taken on B - 3
    check_line_decides(turn[2] - 1, 4'hF, 4'hE, "W = B - 3");
    check_line_decides(turn[2], 4'hF, 4'hE, "W = B - 3");
    enable_write_at(turn[2] - 3, 4'hE, "enable_boundary, W = B - 3");

    // overwritten inside the turn, then taken on B - 2
    wait_edge(turn[2]);
    enable_write_inside(4'h0, "enable_boundary, inside the turn");
    check_line_decides(turn[3] - 1, 4'hE, 4'h5, "W = B - 2");
    check_line_decides(turn[3], 4'hE, 4'h5, "W = B - 2");
    enable_write_at(turn[3] - 2, 4'h5, "enable_boundary, W = B - 2");

    // every channel changes, taken on B - 1
    wait_edge(turn[3]);
    check_line_decides(turn[4] - 1, 4'h5, 4'hA, "W = B - 1");
    check_line_decides(turn[4], 4'h5, 4'hA, "W = B - 1");
    enable_write_at(turn[4] - 1, 4'hA, "enable_boundary, W = B - 1");

    // one write inside the turn, then one taken on B itself
    wait_edge(turn[4]);
    enable_write_inside(4'hC, "enable_boundary, inside the turn");
    check_line_decides(turn[5] - 1, 4'hA, 4'hC, "W = B");
    check_line_decides(turn[5], 4'hA, 4'hC, "W = B");
    check_line_decides(turn[5], 4'hC, 4'h3, "W = B");
    check_line_decides(turn[6] - 1, 4'hC, 4'h3, "W = B");
    check_line_decides(turn[6], 4'hC, 4'h3, "W = B");
    enable_write_at(turn[5], 4'h3, "enable_boundary, W = B");

    finish_case();
    reg_expect(ADDR_KICK_ENABLE, 32'h3, "KICK_ENABLE after the case");
    enable_trace = 1'b0;
  endtask

  // Writes placed around boundaries that the slot counter's wrap makes
  task automatic test_enable_wrap();
    longint turn [6];

    watchdog_ns = $realtime + 0.8e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("history", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (pin_slot_known && current_line >= 600);
    turn[2] = next_turn_edge();
    for (int k = 3; k < 6; k++)
      turn[k] = turn[2] + 512 * (k - 2);

    // channels 0 and 3 off, taken on B - 1 of a wrap
    check_line_decides(turn[2] - 1, 4'hF, 4'h6, "wrap, W = B - 1");
    check_line_decides(turn[2], 4'hF, 4'h6, "wrap, W = B - 1");
    enable_write_at(turn[2] - 1, 4'h6, "enable_wrap, W = B - 1");

    // taken on a wrap's B, so the next turn is the first with it
    wait_edge(turn[2]);
    check_line_decides(turn[3], 4'h6, 4'h9, "wrap, W = B");
    check_line_decides(turn[4] - 1, 4'h6, 4'h9, "wrap, W = B");
    check_line_decides(turn[4], 4'h6, 4'h9, "wrap, W = B");
    enable_write_at(turn[3], 4'h9, "enable_wrap, W = B");

    // channels 1 and 2 on again, taken on B - 2 of a wrap
    wait_edge(turn[4]);
    check_line_decides(turn[5] - 1, 4'h9, 4'hF, "wrap, W = B - 2");
    check_line_decides(turn[5], 4'h9, 4'hF, "wrap, W = B - 2");
    enable_write_at(turn[5] - 2, 4'hF, "enable_wrap, W = B - 2");

    finish_case();
    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after the case");
    enable_trace = 1'b0;
  endtask

  // Early markers, where B - 1 is not slot 511, and a short turn
  // A marker off time breaks the slot sequence, so the turn that it starts
  // primes and shows no kick. Its enables are judged on the last slot before
  // it and on the first valid turn after it.
  task automatic test_enable_markers();
    longint early;
    longint wrap;
    longint cut;
    longint last_turn;

    watchdog_ns = $realtime + 0.8e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("markers", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (pin_slot_known && current_line >= 1150);

    // taken on B - 1 of an early marker
    early = marker_turn_edge(1200);
    check_line_decides(early - 1, 4'hF, 4'h6, "early marker, W = B - 1");
    enable_write_at(early - 1, 4'h6, "enable_markers, early marker, W = B - 1");

    // taken on B - 1 of a wrap that an early marker cuts short
    wrap = marker_turn_edge(int'(early - line0_edge) - 16) + 512;
    cut = marker_turn_edge(int'(wrap - line0_edge) - 16);
    if (cut - wrap < 1 || cut - wrap > 16)
      fail("case_file", $sformatf("markers: the turn from kick line %0d lasts %0d slots, not a short turn",
                                  wrap - line0_edge, cut - wrap));
    wait_edge(wrap - 300);
    for (longint b = wrap - 1; b < cut; b++)
      check_line_decides(b, 4'h6, 4'h9, "short turn, W = B - 1");
    enable_write_at(wrap - 1, 4'h9, "enable_markers, short turn, W = B - 1");

    // inside a priming turn, for the first valid turn after it
    last_turn = marker_turn_edge(case_lines - 512);
    wait_edge(last_turn - 450);
    check_line_decides(last_turn, 4'h9, 4'h3, "after priming");
    enable_write_inside(4'h3, "enable_markers, inside a priming turn");

    finish_case();
    reg_expect(ADDR_KICK_ENABLE, 32'h3, "KICK_ENABLE after the case");
    enable_trace = 1'b0;
  endtask

  // Capture of a turn in which every channel is off at the pins
  task automatic test_enable_observe();
    longint turn;
    int first_line;
    int mismatches;
    int nonzero;

    watchdog_ns = $realtime + 0.8e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("observe", RESET_BOTH);
    if (!case_loaded)
      return;
    if (!case_has_obs) begin
      fail("case_file", "observe: no obs.hex");
      return;
    end
    wait (pin_slot_known && current_line >= 540);
    turn = next_turn_edge();
    first_line = int'(turn - line0_edge);

    // captured turn of the case
    mismatches = 0;
    nonzero = 0;
    for (int s = 0; s < 512; s++) begin
      if (obs_mem[s][31:0] !== kick_mem[first_line + s][31:0] || obs_mem[512 + s][31:0] !== kick_mem[first_line + s][63:32])
        mismatches++;
      if (kick_mem[first_line + s][63:0] != 64'd0)
        nonzero++;
    end
    if (mismatches > 0)
      fail("case_file", $sformatf("observe: %0d words of obs.hex differ from the kicks of lines %0d to %0d", mismatches,
                                  first_line, first_line + 511));
    if (nonzero < 256)
      fail("testbench", $sformatf("observe: only %0d nonzero kicks in the captured turn, too few to judge", nonzero));
    enable_write_inside(4'h0, "enable_observe, every channel off");
    if (edge_count >= turn)
      fail("testbench", "enable_observe: the write ended after the captured turn began");
    wait_edge(turn);
    enable_write_inside(4'hF, "enable_observe, every channel on");

    // obs.hex is compared by the case's own readback
    finish_case();
    $display("enable_observe: turn from kick line %0d captured with every channel off, %0d of 512 kicks nonzero",
             first_line, nonzero);
    enable_trace = 1'b0;
  endtask

  // rst_ahb_n pulsed alone, KICK_ENABLE read in the first cycle after it
  task automatic enable_reset_ahb_pulse(input logic [3:0] value, input string what);
    real start;
    @(posedge clk_ahb);
    start = $realtime;
    #3;
    rst_ahb_n = 1'b0;
    fork
      begin
        #(start + 5.0 * AHB_PERIOD + 3.0 - $realtime);
        rst_ahb_n = 1'b1;
      end
      begin
        master.acquire();
        master.clear();
        master.first_sample_ns = start + 6.0 * AHB_PERIOD;
        master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
        master.add(NONSEQ, 1'b0, ADDR_LINK, '0);
        master.run();
        if (master.result_error[0] || master.result_aborted[0])
          fail("kick_enable", $sformatf("%s: KICK_ENABLE read in the first cycle after rst_ahb_n got ERROR", what));
        else if (master.result_rdata[0] !== {28'd0, value})
          fail("kick_enable", $sformatf("%s: KICK_ENABLE reads 0x%08h in the first cycle after rst_ahb_n, expected 0x%h",
                                        what, master.result_rdata[0], value));
        else
          $display("%s: KICK_ENABLE reads 0x%h in the first cycle after rst_ahb_n", what, master.result_rdata[0]);
        if (master.result_error[1] || master.result_rdata[1] !== 32'h0)
          fail("kick_enable", $sformatf("%s: LINK reads 0x%08h after rst_ahb_n", what, master.result_rdata[1]));
        master.release_bus();
      end
    join
  endtask

  task automatic test_enable_reset_ahb();
    longint turn [5];

    watchdog_ns = $realtime + 0.8e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("saturation", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (pin_slot_known && current_line >= 540);
    turn[2] = next_turn_edge();
    for (int k = 3; k < 5; k++)
      turn[k] = turn[2] + 512 * (k - 2);

    // channels 1 and 3 off
    check_line_decides(turn[2] - 1, 4'hF, 4'h5, "reset_ahb");
    check_line_decides(turn[2], 4'hF, 4'h5, "reset_ahb");
    enable_write_inside(4'h5, "enable_reset_ahb, channels 1 and 3 off");

    // pulse in the first disabled turn
    wait_edge(turn[2]);
    wait_pin_slot(100);
    enable_reset_ahb_pulse(4'h5, "enable_reset_ahb");
    reg_expect(ADDR_KICK_ENABLE, 32'h5, "KICK_ENABLE after rst_ahb_n");

    // on again two turns later
    wait_edge(turn[3]);
    check_line_decides(turn[4] - 1, 4'h5, 4'hF, "reset_ahb");
    check_line_decides(turn[4], 4'h5, 4'hF, "reset_ahb");
    enable_write_inside(4'hF, "enable_reset_ahb, every channel on");
    finish_case();
    enable_trace = 1'b0;
  endtask

  task automatic test_enable_reset_smp();
    longint turn;
    real start;
    logic [31:0] data;
    logic error;
    int reads;

    watchdog_ns = $realtime + 0.6e6;
    kick_errors = 0;
    enable_trace = 1'b1;
    start_case("latency", RESET_BOTH);
    if (!case_loaded)
      return;
    wait (pin_slot_known && current_line >= 540);
    turn = next_turn_edge();
    check_line_decides(turn - 1, 4'hF, 4'h0, "reset_smp");
    check_line_decides(turn, 4'hF, 4'h0, "reset_smp");
    enable_write_inside(4'h0, "enable_reset_smp, every channel off");
    wait_edge(turn);
    wait_pin_slot(150);

    // Random valid samples from here, for the fixed resume edge. The case's
    // kicks are no longer compared.
    case_running = 1'b0;
    random_invalid_percent = 0;
    pin_mode = PINS_RANDOM;
    @(posedge clk_ahb);
    #3;
    rst_smp_n = 1'b0;
    repeat (8) @(posedge clk_ahb);

    // release and a read in the first cycle after it
    @(posedge clk_ahb);
    start = $realtime;
    fork
      begin
        @(posedge clk_ahb);
        #3;
        rst_smp_n = 1'b1;
        smp_release_edge = edge_count;
        check_priming(smp_release_edge, "enable_reset_smp");
      end
      begin
        master.acquire();
        master.clear();
        master.first_sample_ns = start + 2.0 * AHB_PERIOD;
        master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
        master.run();
        if (master.result_error[0])
          $display("enable_reset_smp: KICK_ENABLE read in the first cycle after rst_smp_n got ERROR");
        else if (master.result_rdata[0] !== 32'hF)
          fail("kick_enable", $sformatf("KICK_ENABLE reads 0x%08h in the first cycle after rst_smp_n", master.result_rdata[0]));
        else
          $display("enable_reset_smp: KICK_ENABLE reads 0xF in the first cycle after rst_smp_n");
        master.release_bus();
        reads = 0;
        do begin
          bus_read(ADDR_KICK_ENABLE, data, error);
          reads++;
        end while (error && reads < 40);
        if (error)
          fail("kick_enable", "bridge still refuses KICK_ENABLE reads 40 reads after rst_smp_n");
        else if (data !== 32'hF)
          fail("kick_enable", $sformatf("KICK_ENABLE reads 0x%08h after rst_smp_n", data));
      end
    join
    pin_mode = PINS_ZERO;
    enable_trace = 1'b0;
  endtask

endmodule

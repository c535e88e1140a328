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

  localparam logic [13:0] ADDR_ID      = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG  = 14'h0004;
  localparam logic [13:0] ADDR_LINK    = 14'h0008;
  localparam logic [13:0] ADDR_CONTROL = 14'h0010;
  localparam logic [13:0] ADDR_STATUS  = 14'h0014;
  localparam logic [13:0] ADDR_ALIGN   = 14'h0018;
  localparam logic [13:0] ADDR_OBS0    = 14'h2000;
  localparam logic [13:0] ADDR_OBS1    = 14'h2800;
  localparam logic [31:0] ID_VALUE     = 32'h1BFB_0100;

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
  // needs them.

  real smp_period;
  bit  smp_running;
  real ahb_stretch;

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
    clk_ahb = 1'b0;
    forever begin
      #(AHB_PERIOD / 2.0);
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
        else if ({kick_valid, kick_data} !== kick_mem[j][67:0]) begin
          kick_errors++;
          fail("kick", $sformatf("%s line %0d: kick_valid %h kick_data %h, expected %h %h", case_name, j,
                                 kick_valid, kick_data, kick_mem[j][67:64], kick_mem[j][63:0]));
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

  task automatic access(input access_kind_t kind, input logic [13:0] address, input logic [31:0] data,
                        input logic [2:0] size, input string what, output logic [31:0] read_data, output logic error);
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

  // Kicks zero, and invalid for the priming turn after a release of rst_smp_n
  task automatic check_priming(input longint release_edge, input string what);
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
      if (edge_count <= release_edge + 525 && kick_valid !== 4'd0)
        early++;
      if (edge_count >= release_edge + 560 && kick_valid !== 4'hF)
        late++;
      if (kick_data !== 64'd0)
        nonzero++;
    end
    $display("%s: first kick_valid %0d edges after the release", what, first_valid);
    if (early > 0)
      fail("priming", $sformatf("%s: kick_valid high on %0d edges of the priming turn", what, early));
    if (late > 0)
      fail("priming", $sformatf("%s: kick_valid low on %0d edges after the priming turn", what, late));
    if (nonzero > 0)
      fail("priming", $sformatf("%s: kicks nonzero on %0d edges with zero coefficients", what, nonzero));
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

    watchdog_ns = 1.5e6;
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
    bad_address = '{14'h000C, 14'h001C, 14'h0020, 14'h0100, 14'h03FC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3FFC};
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

    watchdog_ns = 2.5e6;
    reset_both();
    random_invalid_percent = 0;
    pin_mode = PINS_RANDOM;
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

    // First marker after a release. The synchronizer's latency is not
    // specified, so each candidate edge gets its own reset. The last edge
    // whose marker is on time is the first edge after reset, and a marker
    // on the edge after it must set MARKER_FAULT.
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
    else if (on_time == 6)
      fail("marker", "a marker 6 edges after the release was on time, beyond the edges tried");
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
    watchdog_ns = 2.0e6;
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

endmodule

diff --git a/tb/ibfb_tb.sv b/tb/ibfb_tb.sv
index 5b13ab4..1686548 100644
--- a/tb/ibfb_tb.sv
+++ b/tb/ibfb_tb.sv
@@ -15,15 +15,16 @@ module ibfb_tb;
   localparam int RING      = 64;
   localparam real AHB_PERIOD = 20.0;
 
-  localparam logic [13:0] ADDR_ID      = 14'h0000;
-  localparam logic [13:0] ADDR_CONFIG  = 14'h0004;
-  localparam logic [13:0] ADDR_LINK    = 14'h0008;
-  localparam logic [13:0] ADDR_CONTROL = 14'h0010;
-  localparam logic [13:0] ADDR_STATUS  = 14'h0014;
-  localparam logic [13:0] ADDR_ALIGN   = 14'h0018;
-  localparam logic [13:0] ADDR_OBS0    = 14'h2000;
-  localparam logic [13:0] ADDR_OBS1    = 14'h2800;
-  localparam logic [31:0] ID_VALUE     = 32'h1BFB_0100;
+  localparam logic [13:0] ADDR_ID          = 14'h0000;
+  localparam logic [13:0] ADDR_CONFIG      = 14'h0004;
+  localparam logic [13:0] ADDR_LINK        = 14'h0008;
+  localparam logic [13:0] ADDR_CONTROL     = 14'h0010;
+  localparam logic [13:0] ADDR_STATUS      = 14'h0014;
+  localparam logic [13:0] ADDR_ALIGN       = 14'h0018;
+  localparam logic [13:0] ADDR_KICK_ENABLE = 14'h001C;
+  localparam logic [13:0] ADDR_OBS0        = 14'h2000;
+  localparam logic [13:0] ADDR_OBS1        = 14'h2800;
+  localparam logic [31:0] ID_VALUE         = 32'h1BFB_0100;
 
   localparam logic [1:0] IDLE   = 2'b00;
   localparam logic [1:0] BUSY   = 2'b01;
@@ -541,6 +542,13 @@ module ibfb_tb;
   longint   smp_reset_edges;
   bit       smp_reset_seen;
 
+  // kick enables as the pins must show them
+  logic [3:0] enable_written;
+  logic [3:0] enable_in_force;
+  longint     enable_write_edge;
+  logic [3:0] enable_write_value;
+  bit         enable_trace;
+
   initial begin
     pin_mode = PINS_ZERO;
     marker_request = 1'b0;
@@ -557,6 +565,11 @@ module ibfb_tb;
     last_marker_edge = 0;
     smp_reset_edges = 0;
     smp_reset_seen = 1'b0;
+    enable_written = 4'hF;
+    enable_in_force = 4'hF;
+    enable_write_edge = -1;
+    enable_write_value = 4'hF;
+    enable_trace = 1'b0;
     for (int i = 0; i < RING; i++) begin
       ring_data[i] = '0;
       ring_valid[i] = 1'b0;
@@ -613,6 +626,7 @@ module ibfb_tb;
     logic [111:0] next_data;
     logic next_valid;
     logic next_marker;
+    logic [67:0] expected;
     e = edge_count;
 
     // reset of the sample domain
@@ -649,6 +663,33 @@ module ibfb_tb;
     pin_slot = ring_slot[ring_at(e - 13)];
     pin_slot_known = ring_slot_known[ring_at(e - 13)];
 
+    // kick enables
+    // A write placed on edge e is applied after the load of edge e, so that
+    // a write on a boundary edge governs the turn after it.
+    if (!rst_smp_n) begin
+      enable_written = 4'hF;
+      enable_in_force = 4'hF;
+    end
+    else begin
+      if (pin_slot_known && pin_slot == 0) begin
+        enable_in_force = enable_written;
+        if (case_running && enable_trace && e - line0_edge < case_lines + 24) begin
+          if (ring_marker[ring_at(e - 17)])
+            $display("%s: kick line %0d starts a turn after a marker, enables in force 0x%h", case_name, e - line0_edge,
+                     enable_in_force);
+          else
+            $display("%s: kick line %0d starts a turn after a wrap, enables in force 0x%h", case_name, e - line0_edge,
+                     enable_in_force);
+        end
+      end
+      if (e == enable_write_edge)
+        enable_written = enable_write_value;
+    end
+    for (int c = 0; c < 4; c++)
+      if (!enable_in_force[c] && (kick_valid[c] !== 1'b0 || kick_data[16 * c +: 16] !== 16'd0))
+        fail("kick_enable", $sformatf("channel %0d disabled, but kick_valid %b kick %h", c, kick_valid[c],
+                                      kick_data[16 * c +: 16]));
+
     // case kicks
     if (case_running) begin
       j = int'(e - line0_edge);
@@ -662,10 +703,18 @@ module ibfb_tb;
                                    case_name, j, kick_valid, kick_data));
           end
         end
-        else if ({kick_valid, kick_data} !== kick_mem[j][67:0]) begin
-          kick_errors++;
-          fail("kick", $sformatf("%s line %0d: kick_valid %h kick_data %h, expected %h %h", case_name, j,
-                                 kick_valid, kick_data, kick_mem[j][67:64], kick_mem[j][63:0]));
+        else begin
+          expected = kick_mem[j][67:0];
+          for (int c = 0; c < 4; c++)
+            if (!enable_in_force[c]) begin
+              expected[64 + c] = 1'b0;
+              expected[16 * c +: 16] = 16'd0;
+            end
+          if ({kick_valid, kick_data} !== expected) begin
+            kick_errors++;
+            fail("kick", $sformatf("%s line %0d: kick_valid %h kick_data %h, expected %h %h", case_name, j,
+                                   kick_valid, kick_data, expected[67:64], expected[63:0]));
+          end
         end
         if (j == case_lines + 23)
           case_kicks_done = 1'b1;
@@ -803,8 +852,16 @@ module ibfb_tb;
 
   initial access_request = 1'b0;
 
+  // A test that takes the master for its own transfer reserves the bus
+  // first, so that no single access starts meanwhile. The semaphores are
+  // not fair, and a process that polls STATUS would keep the master.
+  bit bus_reserved;
+
+  initial bus_reserved = 1'b0;
+
   task automatic access(input access_kind_t kind, input logic [13:0] address, input logic [31:0] data,
                         input logic [2:0] size, input string what, output logic [31:0] read_data, output logic error);
+    wait (!bus_reserved);
     access_lock.get(1);
     access_kind = kind;
     access_address = address;
@@ -934,9 +991,9 @@ module ibfb_tb;
   // ---------------------------------------------------------------
   // Read data bus
   // ---------------------------------------------------------------
-  // A page or ALIGN access that the bridge may still finish after its
-  // response, or one cut by rst_ahb_n, leaves the value that the next write
-  // there returns unknown until a read of it.
+  // A page, ALIGN or KICK_ENABLE access that the bridge may still finish
+  // after its response, or one cut by rst_ahb_n, leaves the value that the
+  // next write there returns unknown until a read of it.
 
   logic [31:0] bus_expected;
   int          bus_reset_edges;
@@ -949,6 +1006,8 @@ module ibfb_tb;
   bit          channel_last_known [4];
   logic [15:0] align_last;
   bit          align_known;
+  logic [3:0]  kick_enable_last;
+  bit          kick_enable_known;
 
   initial begin
     bus_expected = '0;
@@ -960,6 +1019,8 @@ module ibfb_tb;
     bus_waits = 0;
     align_last = '0;
     align_known = 1'b1;
+    kick_enable_last = 4'hF;
+    kick_enable_known = 1'b1;
     for (int c = 0; c < 4; c++) begin
       channel_last_read[c] = '0;
       channel_last_known[c] = 1'b1;
@@ -980,6 +1041,8 @@ module ibfb_tb;
       channel_last_known[c] = 1'b0;
     if (address == ADDR_ALIGN)
       align_known = 1'b0;
+    if (address == ADDR_KICK_ENABLE)
+      kick_enable_known = 1'b0;
   endfunction
 
   // Channels' read data cleared by rst_smp_n
@@ -989,6 +1052,8 @@ module ibfb_tb;
       channel_last_known[c] = 1'b1;
     end
     align_known = 1'b0;
+    kick_enable_last = 4'hF;
+    kick_enable_known = 1'b1;
   end
 
   // One check per clk_ahb cycle
@@ -1020,6 +1085,13 @@ module ibfb_tb;
             align_last = ahb_hrdata[15:0];
             align_known = 1'b1;
           end
+          if (bus_address == ADDR_KICK_ENABLE) begin
+            if (ahb_hrdata[31:4] !== 28'd0 || (kick_enable_known && ahb_hrdata[3:0] !== kick_enable_last))
+              fail("hrdata", $sformatf("KICK_ENABLE reads 0x%08h, last written 0x%h%s", ahb_hrdata, kick_enable_last,
+                                       kick_enable_known ? "" : " (not known)"));
+            kick_enable_last = ahb_hrdata[3:0];
+            kick_enable_known = 1'b1;
+          end
         end
         else begin
           known = 1'b1;
@@ -1034,6 +1106,12 @@ module ibfb_tb;
             align_last = ahb_hwdata[15:0];
             align_known = 1'b1;
           end
+          else if (bus_address == ADDR_KICK_ENABLE) begin
+            known = kick_enable_known;
+            expected = {28'd0, kick_enable_last};
+            kick_enable_last = ahb_hwdata[3:0];
+            kick_enable_known = 1'b1;
+          end
           else if (bus_address == ADDR_STATUS) begin
             known = 1'b0;
             if (ahb_hrdata[31:4] !== 28'd0)
@@ -1801,6 +1879,29 @@ module ibfb_tb;
         test_request_at_release();
       "ahb_power_up":
         test_ahb_power_up();
+      "enable_register":
+        test_enable_register();
+      "enable_boundary":
+        test_enable_boundary();
+      "enable_wrap":
+        test_enable_wrap();
+      "enable_markers":
+        test_enable_markers();
+      "enable_observe":
+        test_enable_observe();
+      "enable_reset_ahb":
+        test_enable_reset_ahb();
+      "enable_reset_smp":
+        test_enable_reset_smp();
+      "kick_enable": begin
+        test_enable_register();
+        test_enable_boundary();
+        test_enable_wrap();
+        test_enable_markers();
+        test_enable_observe();
+        test_enable_reset_ahb();
+        test_enable_reset_smp();
+      end
       "case": begin
         watchdog_ns = 2.0e6;
         play_case(case_option, RESET_BOTH);
@@ -2071,7 +2172,7 @@ module ibfb_tb;
     end
 
     // unmapped addresses and tap holes
-    bad_address = '{14'h000C, 14'h001C, 14'h0020, 14'h0100, 14'h03FC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3FFC};
+    bad_address = '{14'h000C, 14'h0020, 14'h0024, 14'h0100, 14'h03FC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3FFC};
     foreach (hole_offsets[i])
       if (c_all_holes(hole_offsets[i]))
         for (int c = 0; c < 4; c++)
@@ -2760,4 +2861,506 @@ module ibfb_tb;
     reg_expect(ADDR_ALIGN, 32'h0, "ALIGN after power-up");
   endtask
 
+  // ---------------------------------------------------------------
+  // Kick enable
+  // ---------------------------------------------------------------
+
+  // Edges from a placed transfer to the register side's edge
+  // A transfer taken 0.3 of a period after clk_smp edge X raises the request
+  // on the next clk_ahb edge. The two synchronizer stages take it on the
+  // next two clk_smp edges, and the register side takes the access on the
+  // third.
+  function automatic int access_lead();
+    return int'($floor((0.3 * smp_period + AHB_PERIOD) / smp_period)) + 3;
+  endfunction
+
+  // Falling edge after the given edge
+  task automatic wait_edge(input longint edge_number);
+    while (edge_count <= edge_number)
+      @(negedge clk_smp);
+  endtask
+
+  // Edge B of the next turn at the pins
+  function automatic longint next_turn_edge();
+    return edge_count + 512 - pin_slot;
+  endfunction
+
+  // Edge B of the turn that the case's next marker from a line restarts
+  function automatic longint marker_turn_edge(input int first_line);
+    for (int i = first_line; i < case_lines; i++)
+      if (stim_mem[i][113])
+        return line0_edge + longint'(i) + 17;
+    fail("case_file", $sformatf("%s: no marker from line %0d on", case_name, first_line));
+    return line0_edge + longint'(case_lines) + 17;
+  endfunction
+
+  // A kick line tells two enable masks apart only where it holds a valid
+  // computed kick in each channel that they set differently
+  function automatic void check_line_decides(input longint edge_number, input logic [3:0] old_mask,
+                                             input logic [3:0] new_mask, input string what);
+    int j;
+    j = int'(edge_number - line0_edge);
+    for (int c = 0; c < 4; c++)
+      if (old_mask[c] != new_mask[c] && kick_mem[j][64 + c] !== 1'b1)
+        fail("testbench", $sformatf("%s: channel %0d has no valid kick on line %0d to tell 0x%h from 0x%h", what, c, j,
+                                    old_mask, new_mask));
+  endfunction
+
+  // KICK_ENABLE written so that the register side takes it on the given edge
+  // The bus is taken only shortly before the transfer, so that the case's
+  // own program keeps its timing.
+  task automatic enable_write_at(input longint edge_number, input logic [3:0] value, input string what);
+    real target;
+    logic [31:0] data;
+    logic [3:0] previous;
+    wait_edge(edge_number - access_lead() - 40);
+    bus_reserved = 1'b1;
+    master.acquire();
+    if (edge_number - access_lead() < edge_count + 16) begin
+      fail("testbench", $sformatf("%s: edge %0d is too close to place a write", what, edge_number));
+      master.release_bus();
+      bus_reserved = 1'b0;
+      return;
+    end
+    data = {28'($urandom()), value};
+    target = time_of_edge(edge_number - access_lead()) + 0.3 * smp_period;
+    place_ahb_edge(target);
+    master.clear();
+    master.first_sample_ns = target;
+    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, data);
+    previous = enable_written;
+    enable_write_value = value;
+    enable_write_edge = edge_number;
+    master.run();
+    if (master.result_error[0] || master.result_aborted[0])
+      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE got ERROR", what));
+    else if (master.result_rdata[0] !== {28'd0, previous})
+      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE returns 0x%08h, expected the old value 0x%h", what,
+                                    master.result_rdata[0], previous));
+    $display("%s: 0x%08h written for edge %0d (kick line %0d), %0d wait states", what, data, edge_number,
+             edge_number - line0_edge, master.result_waits[0]);
+    master.release_bus();
+    bus_reserved = 1'b0;
+  endtask
+
+  // KICK_ENABLE written well inside a turn at the pins
+  task automatic enable_write_inside(input logic [3:0] value, input string what);
+    logic [31:0] data;
+    logic [3:0] previous;
+    longint turn_end;
+    wait_pin_slot(100);
+    turn_end = next_turn_edge();
+    data = {28'($urandom()), value};
+    bus_reserved = 1'b1;
+    master.acquire();
+    master.clear();
+    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, data);
+    previous = enable_written;
+    master.run();
+    if (!pin_slot_known || edge_count > turn_end - 16)
+      fail("testbench", $sformatf("%s: write of KICK_ENABLE ended on edge %0d, too close to the turn at edge %0d", what,
+                                  edge_count, turn_end));
+    enable_written = value;
+    if (master.result_error[0] || master.result_aborted[0])
+      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE got ERROR", what));
+    else if (master.result_rdata[0] !== {28'd0, previous})
+      fail("kick_enable", $sformatf("%s: write of KICK_ENABLE returns 0x%08h, expected the old value 0x%h", what,
+                                    master.result_rdata[0], previous));
+    $display("%s: 0x%08h written from slot 100 at the pins, done on kick line %0d", what, data, edge_count - line0_edge);
+    master.release_bus();
+    bus_reserved = 1'b0;
+  endtask
+
+  task automatic test_enable_register();
+    logic [3:0] values [$];
+    logic [3:0] previous;
+    logic [31:0] data;
+    logic [31:0] response;
+    logic error;
+    logic [31:0] expected [5];
+
+    watchdog_ns = $realtime + 0.2e6;
+    reset_both();
+    pin_mode = PINS_ZERO;
+    repeat (4) @(posedge clk_ahb);
+
+    // reset value
+    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after reset");
+
+    // readback and write response
+    values = '{4'h0, 4'h5, 4'hA, 4'h3, 4'hC, 4'h9, 4'h6, 4'h1, 4'h2, 4'h4, 4'h8, 4'hF};
+    previous = 4'hF;
+    foreach (values[i]) begin
+      data = {28'($urandom()), values[i]};
+      access(ACCESS_WRITE, ADDR_KICK_ENABLE, data, 3'd2, "KICK_ENABLE write", response, error);
+      if (!error && response !== {28'd0, previous})
+        fail("kick_enable", $sformatf("write of 0x%08h to KICK_ENABLE returns 0x%08h, expected the old value 0x%h", data,
+                                      response, previous));
+      reg_expect(ADDR_KICK_ENABLE, {28'd0, values[i]}, "KICK_ENABLE readback");
+      previous = values[i];
+    end
+
+    // unlisted bits
+    reg_write(ADDR_KICK_ENABLE, 32'hFFFF_FFF0);
+    reg_expect(ADDR_KICK_ENABLE, 32'h0, "KICK_ENABLE after ones in the unlisted bits");
+    reg_write(ADDR_KICK_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after all ones");
+
+    // refused accesses
+    reg_write(ADDR_KICK_ENABLE, 32'h6);
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      reg_expect_error(1'b1, ADDR_KICK_ENABLE, 32'h9, 3'(size), "KICK_ENABLE size");
+      reg_expect_error(1'b0, ADDR_KICK_ENABLE, '0, 3'(size), "KICK_ENABLE size");
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      reg_expect_error(1'b1, ADDR_KICK_ENABLE + 14'(offset), 32'h9, 3'd2, "KICK_ENABLE misaligned");
+      reg_expect_error(1'b0, ADDR_KICK_ENABLE + 14'(offset), '0, 3'd2, "KICK_ENABLE misaligned");
+    end
+    reg_expect(ADDR_KICK_ENABLE, 32'h6, "KICK_ENABLE after refused accesses");
+
+    // neighbours
+    reg_write(ADDR_ALIGN, 32'h0000_1B1B);
+    reg_expect(ADDR_KICK_ENABLE, 32'h6, "KICK_ENABLE after an ALIGN write");
+    reg_write(ADDR_KICK_ENABLE, 32'h9);
+    reg_expect(ADDR_ALIGN, 32'h0000_1B1B, "ALIGN after a KICK_ENABLE write");
+    reg_expect_error(1'b0, ADDR_KICK_ENABLE + 14'h4, '0, 3'd2, "word after KICK_ENABLE");
+    reg_expect_error(1'b1, ADDR_KICK_ENABLE + 14'h4, 32'h0, 3'd2, "word after KICK_ENABLE");
+
+    // back-to-back transfers
+    master.acquire();
+    master.clear();
+    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'hFFFF_FFF5);
+    master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
+    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'h0000_000A);
+    master.add(NONSEQ, 1'b1, ADDR_KICK_ENABLE, 32'h0000_000F);
+    master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
+    master.run();
+    expected = '{32'h9, 32'h5, 32'h5, 32'hA, 32'hF};
+    for (int i = 0; i < 5; i++)
+      if (master.result_error[i] || master.result_aborted[i])
+        fail("kick_enable", $sformatf("back-to-back transfer %0d of KICK_ENABLE got ERROR", i));
+      else if (master.result_rdata[i] !== expected[i])
+        fail("kick_enable", $sformatf("back-to-back transfer %0d of KICK_ENABLE leaves 0x%08h, expected 0x%08h", i,
+                                      master.result_rdata[i], expected[i]));
+    master.release_bus();
+  endtask
+
+  // Writes placed on B - 3, B - 2, B - 1 and B of marker boundaries
+  task automatic test_enable_boundary();
+    longint turn [7];
+
+    watchdog_ns = $realtime + 0.8e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("workload", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    wait (pin_slot_known && current_line >= 600);
+    turn[2] = next_turn_edge();
+    for (int k = 3; k < 7; k++)
+      turn[k] = turn[2] + 512 * (k - 2);
+
+    // channel 0 off, taken on B - 3
+    check_line_decides(turn[2] - 1, 4'hF, 4'hE, "W = B - 3");
+    check_line_decides(turn[2], 4'hF, 4'hE, "W = B - 3");
+    enable_write_at(turn[2] - 3, 4'hE, "enable_boundary, W = B - 3");
+
+    // overwritten inside the turn, then taken on B - 2
+    wait_edge(turn[2]);
+    enable_write_inside(4'h0, "enable_boundary, inside the turn");
+    check_line_decides(turn[3] - 1, 4'hE, 4'h5, "W = B - 2");
+    check_line_decides(turn[3], 4'hE, 4'h5, "W = B - 2");
+    enable_write_at(turn[3] - 2, 4'h5, "enable_boundary, W = B - 2");
+
+    // every channel changes, taken on B - 1
+    wait_edge(turn[3]);
+    check_line_decides(turn[4] - 1, 4'h5, 4'hA, "W = B - 1");
+    check_line_decides(turn[4], 4'h5, 4'hA, "W = B - 1");
+    enable_write_at(turn[4] - 1, 4'hA, "enable_boundary, W = B - 1");
+
+    // one write inside the turn, then one taken on B itself
+    wait_edge(turn[4]);
+    enable_write_inside(4'hC, "enable_boundary, inside the turn");
+    check_line_decides(turn[5] - 1, 4'hA, 4'hC, "W = B");
+    check_line_decides(turn[5], 4'hA, 4'hC, "W = B");
+    check_line_decides(turn[5], 4'hC, 4'h3, "W = B");
+    check_line_decides(turn[6] - 1, 4'hC, 4'h3, "W = B");
+    check_line_decides(turn[6], 4'hC, 4'h3, "W = B");
+    enable_write_at(turn[5], 4'h3, "enable_boundary, W = B");
+
+    finish_case();
+    reg_expect(ADDR_KICK_ENABLE, 32'h3, "KICK_ENABLE after the case");
+    enable_trace = 1'b0;
+  endtask
+
+  // Writes placed around boundaries that the slot counter's wrap makes
+  task automatic test_enable_wrap();
+    longint turn [6];
+
+    watchdog_ns = $realtime + 0.8e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("history", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    wait (pin_slot_known && current_line >= 600);
+    turn[2] = next_turn_edge();
+    for (int k = 3; k < 6; k++)
+      turn[k] = turn[2] + 512 * (k - 2);
+
+    // channels 0 and 3 off, taken on B - 1 of a wrap
+    check_line_decides(turn[2] - 1, 4'hF, 4'h6, "wrap, W = B - 1");
+    check_line_decides(turn[2], 4'hF, 4'h6, "wrap, W = B - 1");
+    enable_write_at(turn[2] - 1, 4'h6, "enable_wrap, W = B - 1");
+
+    // taken on a wrap's B, so the next turn is the first with it
+    wait_edge(turn[2]);
+    check_line_decides(turn[3], 4'h6, 4'h9, "wrap, W = B");
+    check_line_decides(turn[4] - 1, 4'h6, 4'h9, "wrap, W = B");
+    check_line_decides(turn[4], 4'h6, 4'h9, "wrap, W = B");
+    enable_write_at(turn[3], 4'h9, "enable_wrap, W = B");
+
+    // channels 1 and 2 on again, taken on B - 2 of a wrap
+    wait_edge(turn[4]);
+    check_line_decides(turn[5] - 1, 4'h9, 4'hF, "wrap, W = B - 2");
+    check_line_decides(turn[5], 4'h9, 4'hF, "wrap, W = B - 2");
+    enable_write_at(turn[5] - 2, 4'hF, "enable_wrap, W = B - 2");
+
+    finish_case();
+    reg_expect(ADDR_KICK_ENABLE, 32'hF, "KICK_ENABLE after the case");
+    enable_trace = 1'b0;
+  endtask
+
+  // Early markers, where B - 1 is not slot 511, and a short turn
+  // A marker off time breaks the slot sequence, so the turn that it starts
+  // primes and shows no kick. Its enables are judged on the last slot before
+  // it and on the first valid turn after it.
+  task automatic test_enable_markers();
+    longint early;
+    longint wrap;
+    longint cut;
+    longint last_turn;
+
+    watchdog_ns = $realtime + 0.8e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("markers", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    wait (pin_slot_known && current_line >= 1150);
+
+    // taken on B - 1 of an early marker
+    early = marker_turn_edge(1200);
+    check_line_decides(early - 1, 4'hF, 4'h6, "early marker, W = B - 1");
+    enable_write_at(early - 1, 4'h6, "enable_markers, early marker, W = B - 1");
+
+    // taken on B - 1 of a wrap that an early marker cuts short
+    wrap = marker_turn_edge(int'(early - line0_edge) - 16) + 512;
+    cut = marker_turn_edge(int'(wrap - line0_edge) - 16);
+    if (cut - wrap < 1 || cut - wrap > 16)
+      fail("case_file", $sformatf("markers: the turn from kick line %0d lasts %0d slots, not a short turn",
+                                  wrap - line0_edge, cut - wrap));
+    wait_edge(wrap - 300);
+    for (longint b = wrap - 1; b < cut; b++)
+      check_line_decides(b, 4'h6, 4'h9, "short turn, W = B - 1");
+    enable_write_at(wrap - 1, 4'h9, "enable_markers, short turn, W = B - 1");
+
+    // inside a priming turn, for the first valid turn after it
+    last_turn = marker_turn_edge(case_lines - 512);
+    wait_edge(last_turn - 450);
+    check_line_decides(last_turn, 4'h9, 4'h3, "after priming");
+    enable_write_inside(4'h3, "enable_markers, inside a priming turn");
+
+    finish_case();
+    reg_expect(ADDR_KICK_ENABLE, 32'h3, "KICK_ENABLE after the case");
+    enable_trace = 1'b0;
+  endtask
+
+  // Capture of a turn in which every channel is off at the pins
+  task automatic test_enable_observe();
+    longint turn;
+    int first_line;
+    int mismatches;
+    int nonzero;
+
+    watchdog_ns = $realtime + 0.8e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("observe", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    if (!case_has_obs) begin
+      fail("case_file", "observe: no obs.hex");
+      return;
+    end
+    wait (pin_slot_known && current_line >= 540);
+    turn = next_turn_edge();
+    first_line = int'(turn - line0_edge);
+
+    // captured turn of the case
+    mismatches = 0;
+    nonzero = 0;
+    for (int s = 0; s < 512; s++) begin
+      if (obs_mem[s][31:0] !== kick_mem[first_line + s][31:0] || obs_mem[512 + s][31:0] !== kick_mem[first_line + s][63:32])
+        mismatches++;
+      if (kick_mem[first_line + s][63:0] != 64'd0)
+        nonzero++;
+    end
+    if (mismatches > 0)
+      fail("case_file", $sformatf("observe: %0d words of obs.hex differ from the kicks of lines %0d to %0d", mismatches,
+                                  first_line, first_line + 511));
+    if (nonzero < 256)
+      fail("testbench", $sformatf("observe: only %0d nonzero kicks in the captured turn, too few to judge", nonzero));
+    enable_write_inside(4'h0, "enable_observe, every channel off");
+    if (edge_count >= turn)
+      fail("testbench", "enable_observe: the write ended after the captured turn began");
+    wait_edge(turn);
+    enable_write_inside(4'hF, "enable_observe, every channel on");
+
+    // obs.hex is compared by the case's own readback
+    finish_case();
+    $display("enable_observe: turn from kick line %0d captured with every channel off, %0d of 512 kicks nonzero",
+             first_line, nonzero);
+    enable_trace = 1'b0;
+  endtask
+
+  // rst_ahb_n pulsed alone, KICK_ENABLE read in the first cycle after it
+  task automatic enable_reset_ahb_pulse(input logic [3:0] value, input string what);
+    real start;
+    @(posedge clk_ahb);
+    start = $realtime;
+    #3;
+    rst_ahb_n = 1'b0;
+    fork
+      begin
+        #(start + 5.0 * AHB_PERIOD + 3.0 - $realtime);
+        rst_ahb_n = 1'b1;
+      end
+      begin
+        master.acquire();
+        master.clear();
+        master.first_sample_ns = start + 6.0 * AHB_PERIOD;
+        master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
+        master.add(NONSEQ, 1'b0, ADDR_LINK, '0);
+        master.run();
+        if (master.result_error[0] || master.result_aborted[0])
+          fail("kick_enable", $sformatf("%s: KICK_ENABLE read in the first cycle after rst_ahb_n got ERROR", what));
+        else if (master.result_rdata[0] !== {28'd0, value})
+          fail("kick_enable", $sformatf("%s: KICK_ENABLE reads 0x%08h in the first cycle after rst_ahb_n, expected 0x%h",
+                                        what, master.result_rdata[0], value));
+        else
+          $display("%s: KICK_ENABLE reads 0x%h in the first cycle after rst_ahb_n", what, master.result_rdata[0]);
+        if (master.result_error[1] || master.result_rdata[1] !== 32'h0)
+          fail("kick_enable", $sformatf("%s: LINK reads 0x%08h after rst_ahb_n", what, master.result_rdata[1]));
+        master.release_bus();
+      end
+    join
+  endtask
+
+  task automatic test_enable_reset_ahb();
+    longint turn [5];
+
+    watchdog_ns = $realtime + 0.8e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("saturation", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    wait (pin_slot_known && current_line >= 540);
+    turn[2] = next_turn_edge();
+    for (int k = 3; k < 5; k++)
+      turn[k] = turn[2] + 512 * (k - 2);
+
+    // channels 1 and 3 off
+    check_line_decides(turn[2] - 1, 4'hF, 4'h5, "reset_ahb");
+    check_line_decides(turn[2], 4'hF, 4'h5, "reset_ahb");
+    enable_write_inside(4'h5, "enable_reset_ahb, channels 1 and 3 off");
+
+    // pulse in the first disabled turn
+    wait_edge(turn[2]);
+    wait_pin_slot(100);
+    enable_reset_ahb_pulse(4'h5, "enable_reset_ahb");
+    reg_expect(ADDR_KICK_ENABLE, 32'h5, "KICK_ENABLE after rst_ahb_n");
+
+    // on again two turns later
+    wait_edge(turn[3]);
+    check_line_decides(turn[4] - 1, 4'h5, 4'hF, "reset_ahb");
+    check_line_decides(turn[4], 4'h5, 4'hF, "reset_ahb");
+    enable_write_inside(4'hF, "enable_reset_ahb, every channel on");
+    finish_case();
+    enable_trace = 1'b0;
+  endtask
+
+  task automatic test_enable_reset_smp();
+    longint turn;
+    real start;
+    logic [31:0] data;
+    logic error;
+    int reads;
+
+    watchdog_ns = $realtime + 0.6e6;
+    kick_errors = 0;
+    enable_trace = 1'b1;
+    start_case("latency", RESET_BOTH);
+    if (!case_loaded)
+      return;
+    wait (pin_slot_known && current_line >= 540);
+    turn = next_turn_edge();
+    check_line_decides(turn - 1, 4'hF, 4'h0, "reset_smp");
+    check_line_decides(turn, 4'hF, 4'h0, "reset_smp");
+    enable_write_inside(4'h0, "enable_reset_smp, every channel off");
+    wait_edge(turn);
+    wait_pin_slot(150);
+
+    // Random valid samples from here, for the fixed resume edge. The case's
+    // kicks are no longer compared.
+    case_running = 1'b0;
+    random_invalid_percent = 0;
+    pin_mode = PINS_RANDOM;
+    @(posedge clk_ahb);
+    #3;
+    rst_smp_n = 1'b0;
+    repeat (8) @(posedge clk_ahb);
+
+    // release and a read in the first cycle after it
+    @(posedge clk_ahb);
+    start = $realtime;
+    fork
+      begin
+        @(posedge clk_ahb);
+        #3;
+        rst_smp_n = 1'b1;
+        smp_release_edge = edge_count;
+        check_priming(smp_release_edge, "enable_reset_smp");
+      end
+      begin
+        master.acquire();
+        master.clear();
+        master.first_sample_ns = start + 2.0 * AHB_PERIOD;
+        master.add(NONSEQ, 1'b0, ADDR_KICK_ENABLE, '0);
+        master.run();
+        if (master.result_error[0])
+          $display("enable_reset_smp: KICK_ENABLE read in the first cycle after rst_smp_n got ERROR");
+        else if (master.result_rdata[0] !== 32'hF)
+          fail("kick_enable", $sformatf("KICK_ENABLE reads 0x%08h in the first cycle after rst_smp_n", master.result_rdata[0]));
+        else
+          $display("enable_reset_smp: KICK_ENABLE reads 0xF in the first cycle after rst_smp_n");
+        master.release_bus();
+        reads = 0;
+        do begin
+          bus_read(ADDR_KICK_ENABLE, data, error);
+          reads++;
+        end while (error && reads < 40);
+        if (error)
+          fail("kick_enable", "bridge still refuses KICK_ENABLE reads 40 reads after rst_smp_n");
+        else if (data !== 32'hF)
+          fail("kick_enable", $sformatf("KICK_ENABLE reads 0x%08h after rst_smp_n", data));
+      end
+    join
+    pin_mode = PINS_ZERO;
+    enable_trace = 1'b0;
+  endtask
+
 endmodule
diff --git a/tb/run.sh b/tb/run.sh
index 8dcad8a..67acba3 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -20,7 +20,9 @@ case $BENCH in
   top)
     BUILD=${BUILD:-build/tb}
     TOP=ibfb_tb
-    TESTS_ALL="workload latency align notch_offsets history swap markers invalid saturation ahb reset_smp reset_ahb stale_acknowledge request_at_release ahb_power_up"
+    TESTS_ALL="workload latency align notch_offsets history swap markers invalid saturation ahb reset_smp reset_ahb
+      stale_acknowledge request_at_release ahb_power_up enable_register enable_boundary enable_wrap enable_markers
+      enable_observe enable_reset_ahb enable_reset_smp"
     RTL="rtl/ibfb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ibfb_pkg.sv$')"
     SOURCES="tb/ahb_master.sv tb/ibfb_tb.sv"
     ;;

diff --git a/rtl/ibfb.sv b/rtl/ibfb.sv
index 9b3b7e4..7ccd125 100644
--- a/rtl/ibfb.sv
+++ b/rtl/ibfb.sv
@@ -72,6 +72,11 @@ module ibfb (
   // Kicks
   logic [3:0][15:0] channel_kick;
   logic [3:0]       channel_kick_valid;
+  logic [63:0]      computed_data;
+  logic [3:0]       computed_valid;
+  logic             kick_turn_start;
+  logic [3:0]       kick_enable;
+  logic             kick_enable_write;
 
   // Bridge
   logic             bridge_access;
@@ -242,6 +247,12 @@ module ibfb (
     .reset_n            (smp_reset_n),
     .channel_kick       (channel_kick),
     .channel_kick_valid (channel_kick_valid),
+    .turn_start         (kick_turn_start),
+    .enable_write       (kick_enable_write),
+    .enable_wdata       (align_wdata[3:0]),
+    .kick_enable        (kick_enable),
+    .computed_data      (computed_data),
+    .computed_valid     (computed_valid),
     .kick_data          (kick_data),
     .kick_valid         (kick_valid)
   );
@@ -301,6 +312,8 @@ module ibfb (
     .clear_marker_fault (clear_marker_fault),
     .align_write        (align_write),
     .align_wdata        (align_wdata),
+    .kick_enable        (kick_enable),
+    .kick_enable_write  (kick_enable_write),
     .reg_sel            (reg_sel),
     .reg_write          (reg_write),
     .reg_addr           (reg_addr),
@@ -317,7 +330,8 @@ module ibfb (
     .arm_capture   (arm_capture),
     .marker        (marker),
     .counting      (counting),
-    .kick_data     (kick_data),
+    .kick_data     (computed_data),
+    .kick_turn_start (kick_turn_start),
     .capture_busy  (capture_busy),
     .capture_done  (capture_done),
     .write_enable  (observe_write_enable),
diff --git a/rtl/ibfb_ahb.sv b/rtl/ibfb_ahb.sv
index 02e9d22..c0fa534 100644
--- a/rtl/ibfb_ahb.sv
+++ b/rtl/ibfb_ahb.sv
@@ -109,7 +109,7 @@ module ibfb_ahb (
 
   assign size_error    = (size != 3'b010) | (address[1:0] != 2'b00);
   assign local_hit     = (word <= 12'h002);
-  assign register_hit  = (word >= 12'h004) & (word <= 12'h006);
+  assign register_hit  = (word >= 12'h004) & (word <= 12'h007);
   assign page_word_hit = (page_word <= 8'h2F)
                        | ((page_word[7:6] == 2'b01) & (int'(page_word[2:0]) < ibfb_pkg::TAPS))
                        | ((page_word >= 8'h80) & (page_word <= 8'h82));
diff --git a/rtl/ibfb_bridge.sv b/rtl/ibfb_bridge.sv
index 704daa0..34bcede 100644
--- a/rtl/ibfb_bridge.sv
+++ b/rtl/ibfb_bridge.sv
@@ -24,11 +24,13 @@ module ibfb_bridge (
   input  logic             capture_busy,
   input  logic             capture_done,
   input  logic [15:0]      align,
+  input  logic [3:0]       kick_enable,
   output logic             arm_swap,
   output logic             arm_capture,
   output logic             clear_marker_fault,
   output logic             align_write,
   output logic [15:0]      align_wdata,
+  output logic             kick_enable_write,
   output logic [3:0]       reg_sel,
   output logic             reg_write,
   output logic [7:0]       reg_addr,
@@ -69,6 +71,7 @@ module ibfb_bridge (
   logic             control_hit;
   logic             status_hit;
   logic             align_hit;
+  logic             kick_enable_hit;
   logic             page_hit;
   logic [1:0]       page_channel;
   logic             shadow_refused;
@@ -192,6 +195,7 @@ module ibfb_bridge (
   assign control_hit    = (held_word == 12'h004);
   assign status_hit     = (held_word == 12'h005);
   assign align_hit      = (held_word == 12'h006);
+  assign kick_enable_hit = (held_word == 12'h007);
   assign page_hit       = (held_word[11:8] >= 4'd1) & (held_word[11:8] <= 4'd4);
   assign page_channel   = 2'(held_word[11:8] - 4'd1);
   assign shadow_refused = page_hit & held_write & swap_armed;
@@ -202,6 +206,8 @@ module ibfb_bridge (
       direct_rdata = {28'd0, capture_done, capture_busy, marker_fault, swap_armed};
     end else if (align_hit) begin
       direct_rdata = {16'd0, align};
+    end else if (kick_enable_hit) begin
+      direct_rdata = {28'd0, kick_enable};
     end else begin
       direct_rdata = '0;
     end
@@ -213,6 +219,7 @@ module ibfb_bridge (
   assign clear_marker_fault = start & status_hit & held_write & held_wdata[1];
   assign align_write        = start & align_hit & held_write;
   assign align_wdata        = held_wdata[15:0];
+  assign kick_enable_write  = start & kick_enable_hit & held_write;
 
   // Access sequence
   // A channel access launches reg_sel for one cycle and captures reg_rdata
@@ -287,7 +294,7 @@ module ibfb_bridge (
       result_error <= 1'b1;
     end else if (start && !channel_access) begin
       result_rdata <= direct_rdata;
-      result_error <= shadow_refused | ~(control_hit | status_hit | align_hit);
+      result_error <= shadow_refused | ~(control_hit | status_hit | align_hit | kick_enable_hit);
     end else if (channel_capture) begin
       result_rdata <= reg_rdata[channel];
       result_error <= 1'b0;
diff --git a/rtl/ibfb_kick_out.sv b/rtl/ibfb_kick_out.sv
index dfc1793..3360ae6 100644
--- a/rtl/ibfb_kick_out.sv
+++ b/rtl/ibfb_kick_out.sv
@@ -1,5 +1,5 @@
 // ---------------------------------------------------------------
-// ibfb_kick_out.sv : kick transport and output registers
+// ibfb_kick_out.sv : kick transport, output registers and enables
 // ---------------------------------------------------------------
 
 module ibfb_kick_out (
@@ -7,12 +7,19 @@ module ibfb_kick_out (
   input  logic             reset_n,
   input  logic [3:0][15:0] channel_kick,
   input  logic [3:0]       channel_kick_valid,
+  input  logic             turn_start,
+  input  logic             enable_write,
+  input  logic [3:0]       enable_wdata,
+  output logic [3:0]       kick_enable,
+  output logic [63:0]      computed_data,
+  output logic [3:0]       computed_valid,
   output logic [63:0]      kick_data,
   output logic [3:0]       kick_valid
 );
 
   logic [3:0][15:0] transport_kick;
   logic [3:0]       transport_valid;
+  logic [3:0]       enable_in_force;
 
   // Transport register in the strip
   always_ff @(posedge clock or negedge reset_n) begin
@@ -28,12 +35,39 @@ module ibfb_kick_out (
   // Output register at the east edge
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      kick_data  <= '0;
-      kick_valid <= '0;
+      computed_data  <= '0;
+      computed_valid <= '0;
     end else begin
-      kick_data  <= transport_kick;
-      kick_valid <= transport_valid;
+      computed_data  <= transport_kick;
+      computed_valid <= transport_valid;
     end
   end
 
+  // KICK_ENABLE
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      kick_enable <= 4'hF;
+    end else if (enable_write) begin
+      kick_enable <= enable_wdata;
+    end
+  end
+
+  // Enables in force, taken with the kick of slot 0, so that a turn is
+  // kicked whole or not at all
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      enable_in_force <= 4'hF;
+    end else if (turn_start) begin
+      enable_in_force <= kick_enable;
+    end
+  end
+
+  // Pins
+  // The observation buffer reads the output register itself, so it records
+  // the kicks as computed.
+  for (genvar c = 0; c < 4; c++) begin : g_pin
+    assign kick_data[16*c +: 16] = computed_data[16*c +: 16] & {16{enable_in_force[c]}};
+    assign kick_valid[c]         = computed_valid[c] & enable_in_force[c];
+  end
+
 endmodule
diff --git a/rtl/ibfb_observe.sv b/rtl/ibfb_observe.sv
index 9cb3a72..986dccd 100644
--- a/rtl/ibfb_observe.sv
+++ b/rtl/ibfb_observe.sv
@@ -10,6 +10,7 @@ module ibfb_observe (
   input  logic        marker,
   input  logic        counting,
   input  logic [63:0] kick_data,
+  output logic        kick_turn_start,
   output logic        capture_busy,
   output logic        capture_done,
   output logic        write_enable,
@@ -61,6 +62,11 @@ module ibfb_observe (
     end
   end
 
+  // The kick registers take the kick of slot 0 on the next edge, after a
+  // marker or a wrap
+  assign kick_turn_start = marker_delay[KICK_DELAY-1]
+                         | (counting_delay[KICK_DELAY-1] & (kick_slot == 9'd511));
+
   // Capture control
   assign write_enable  = capture_busy & (capturing | (kick_slot == 9'd0));
   assign write_address = kick_slot;

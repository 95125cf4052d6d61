--- a/rtl/top/dn_register_file.sv
+++ b/rtl/top/dn_register_file.sv
@@ -26,7 +26,7 @@
     input  logic        verdict_empty
 );
 
-    localparam logic [31:0] ID_VALUE     = 32'h4E50_0100;
+    localparam logic [31:0] ID_VALUE     = 32'h4E50_0101;
     localparam logic [31:0] CONFIG_VALUE = {13'd0, 3'd4, 4'd0, 4'd12, 4'd0, 4'd4};
 
     localparam logic [9:0] ADDR_ID      = 10'h000;
@@ -54,11 +54,25 @@
     logic [31:0] rdata_q;
     logic [31:0] scratch_q;
     logic        clear_q;
+    logic        freeze_q;
     logic [31:0] read_value;
 
+    logic                control_selected;
+    logic                control_changed;
+    logic                control_write;
+    logic                control_boundary;
+    logic [COUNTERS-1:0] counter_selected;
+    logic [COUNTERS-1:0] counter_write;
+    logic [COUNTERS-1:0] load_counter;
+    logic                clear_counters;
+
     logic [3:0]  event_q [COUNTERS];
     logic [3:0]  event_now [COUNTERS];
     logic [31:0] count_q [COUNTERS];
+    logic [COUNTERS-1:0] upper_ones;
+    logic [COUNTERS-1:0] upper_carry;
+    logic [4:0]  low_sum [COUNTERS];
+    logic [31:0] count_next [COUNTERS];
 
     dn_sync u_request_sync (
         .clk     (clk),
@@ -68,17 +82,42 @@
     );
 
     // Serve a request once, then hold the acknowledge until it drops
-    // The held fields from reg_clk are stable while the request is seen.
+    // The held fields from reg_clk are stable while the request is seen, and
+    // also in the cycle after the access, because the request cannot drop
+    // before the acknowledge has crossed back. The counters load from them in
+    // that cycle.
     assign access = request_seen & ~ack_q;
 
+    // Decode CONTROL and the counters
+    assign control_selected = held_addr == ADDR_CONTROL;
+    assign control_write    = access & held_write & control_selected;
+
+    for (genvar c = 0; c < COUNTERS; c++) begin : g_select
+        assign counter_selected[c] = held_addr == ADDR_PAIRS + 10'(c);
+        assign counter_write[c]    = access & held_write & counter_selected[c];
+    end
+
+    // Find the CONTROL writes that set a boundary
+    // FREEZE is compared before the write loads it. A write that neither
+    // clears nor changes FREEZE must leave every counter as it is.
+    assign control_changed  = held_wdata[0] | (held_wdata[1] != freeze_q);
+    assign control_boundary = control_write & control_changed;
+
+    // Load FREEZE and SCRATCH, and mark each boundary
+    // clear_q is high in the cycle after the access of every clear, FREEZE
+    // change or counter write, not only of a clear.
     always_ff @(posedge clk) begin
         if (rst) begin
             ack_q     <= 1'b0;
             clear_q   <= 1'b0;
+            freeze_q  <= 1'b0;
             scratch_q <= 32'd0;
         end else begin
             ack_q   <= request_seen;
-            clear_q <= access & held_write & (held_addr == ADDR_CONTROL) & held_wdata[0];
+            clear_q <= control_boundary | (|counter_write);
+            if (control_write) begin
+                freeze_q <= held_wdata[1];
+            end
             if (access & held_write & (held_addr == ADDR_SCRATCH)) begin
                 scratch_q <= held_wdata;
             end
@@ -97,6 +136,7 @@
             ADDR_ID:      read_value = ID_VALUE;
             ADDR_CONFIG:  read_value = CONFIG_VALUE;
             ADDR_STATUS:  read_value = {26'd0, verdict_empty, lane_idle, intake_empty, entries_in_use};
+            ADDR_CONTROL: read_value = {30'd0, freeze_q, 1'b0};
             ADDR_PAIRS:   read_value = count_q[0];
             ADDR_FULL:    read_value = count_q[1];
             ADDR_REJECT:  read_value = count_q[2];
@@ -110,11 +150,19 @@
         endcase
     end
 
+    // Load or clear the counters in the cycle after the access
+    assign clear_counters = clear_q & control_selected & held_wdata[0];
+
+    for (genvar c = 0; c < COUNTERS; c++) begin : g_load
+        assign load_counter[c] = clear_q & counter_selected[c];
+    end
+
     // Register the events, then count them
-    // The clear takes effect a cycle after its access. An event that arrives
-    // in that cycle was at its port in the access cycle and is dropped, except
-    // a kill, which is taken from the kill port itself and so belongs to the
-    // cycle after the access.
+    // FREEZE holds the event stage from the cycle after the access, and the
+    // event of the access cycle itself is dropped there. A registered event
+    // reaches that stage a cycle after its port, so it is dropped while clear_q
+    // is high. A kill comes from the kill port itself and is dropped in the
+    // access cycle.
     assign event_now[0] = {3'd0, pair_accepted};
     assign event_now[1] = full_results;
     assign event_now[2] = reject_results;
@@ -125,19 +173,37 @@
     assign event_now[7] = cancel_results;
 
     for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
+        logic event_dropped;
+
+        if (REGISTERED_EVENT[c]) begin : g_registered
+            assign event_dropped = clear_q & (control_selected | counter_selected[c]);
+        end else begin : g_port
+            assign event_dropped = control_boundary | counter_write[c];
+        end
+
         always_ff @(posedge clk) begin
-            if (rst | (clear_q & REGISTERED_EVENT[c])) begin
+            if (rst | freeze_q | event_dropped) begin
                 event_q[c] <= 4'd0;
             end else begin
                 event_q[c] <= event_now[c];
             end
         end
 
+        // Add the events, saturating at all ones
+        // At most 12 events come in a cycle, so a count can overflow only
+        // while its upper 28 bits are all ones. The upper bits then hold and
+        // the low four saturate, which keeps the wide AND off the carry chain.
+        assign upper_ones[c]        = &count_q[c][31:4];
+        assign low_sum[c]           = {1'b0, count_q[c][3:0]} + {1'b0, event_q[c]};
+        assign upper_carry[c]       = low_sum[c][4] & ~upper_ones[c];
+        assign count_next[c][31:4]  = count_q[c][31:4] + {27'd0, upper_carry[c]};
+        assign count_next[c][3:0]   = (low_sum[c][4] & upper_ones[c]) ? 4'hF : low_sum[c][3:0];
+
         always_ff @(posedge clk) begin
-            if (rst | clear_q) begin
+            if (rst | clear_counters) begin
                 count_q[c] <= 32'd0;
             end else begin
-                count_q[c] <= count_q[c] + {28'd0, event_q[c]};
+                count_q[c] <= load_counter[c] ? held_wdata : count_next[c];
             end
         end
     end

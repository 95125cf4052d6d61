--- a/rtl/top/dn_register_file.sv
+++ b/rtl/top/dn_register_file.sv
@@ -211,4 +211,93 @@
     assign acknowledge = ack_q;
     assign core_rdata  = rdata_q;
 
+    // Result counters against their own count of the captures' totals
+    // The totals arrive a cycle after the tiles' result ports, so the total that arrives in the
+    // cycle after an access is the access cycle's own and is never counted. A count trails the
+    // totals by two cycles, as the counters' event and count stages do.
+    logic [3:0]  check_total [3];
+    logic [9:0]  check_address [3];
+    logic        check_control;
+    logic        check_changes;
+    logic        check_control_q;
+    logic        check_clear_q;
+    logic        check_freeze_q;
+    logic        check_frozen_q;
+    logic [2:0]  check_written_q;
+    logic [31:0] check_wdata_q;
+
+    assign check_total[0] = full_results;
+    assign check_total[1] = reject_results;
+    assign check_total[2] = cancel_results;
+    assign check_address[0] = 10'h005;
+    assign check_address[1] = 10'h006;
+    assign check_address[2] = 10'h00B;
+
+    // A CONTROL write acts when it clears or changes FREEZE
+    assign check_control = access & held_write & (held_addr == 10'h003);
+    assign check_changes = held_wdata[0] | (held_wdata[1] != check_frozen_q);
+
+    // Take the access into the cycle after it, where every boundary falls
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            check_control_q <= 1'b0;
+            check_written_q <= 3'd0;
+            check_frozen_q  <= 1'b0;
+        end else begin
+            check_control_q <= check_control & check_changes;
+            for (int r = 0; r < 3; r++) begin
+                check_written_q[r] <= access & held_write & (held_addr == check_address[r]);
+            end
+            if (check_control_q) begin
+                check_frozen_q <= check_freeze_q;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        check_clear_q  <= held_wdata[0];
+        check_freeze_q <= held_wdata[1];
+        check_wdata_q  <= held_wdata;
+    end
+
+    for (genvar r = 0; r < 3; r++) begin : g_result_check
+        localparam int COUNTER = (r == 0) ? 1 : (r == 1) ? 2 : 7;
+
+        logic        touched;
+        logic [3:0]  total_q;
+        logic [31:0] expected_q;
+        logic [32:0] sum;
+
+        assign touched = check_control_q | check_written_q[r];
+        assign sum = {1'b0, expected_q} + {29'd0, total_q};
+
+        // Drop the total of the access cycle
+        always_ff @(posedge clk) begin
+            if (rst | touched) begin
+                total_q <= 4'd0;
+            end else begin
+                total_q <= check_total[r];
+            end
+        end
+
+        // Count under the state before the boundary, then load, clear or hold
+        always_ff @(posedge clk) begin
+            if (rst) begin
+                expected_q <= 32'd0;
+            end else if (check_written_q[r]) begin
+                expected_q <= check_wdata_q;
+            end else if (check_control_q & check_clear_q) begin
+                expected_q <= 32'd0;
+            end else if (~check_frozen_q) begin
+                expected_q <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+            end
+        end
+
+        always @(posedge clk) begin
+            if (!rst) begin
+                result_count_exact : assert (count_q[COUNTER] == expected_q);
+            end
+        end
+    end
+
 endmodule

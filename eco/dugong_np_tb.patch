--- a/tb/top/dugong_np_tb.sv
+++ b/tb/top/dugong_np_tb.sv
@@ -61,9 +61,17 @@
     localparam logic [11:0] ADDR_CANCEL_COUNT  = 12'h02C;
     localparam logic [11:0] ADDR_SCRATCH       = 12'h030;
 
-    localparam logic [31:0] ID_VALUE    = 32'h4E50_0100;
     localparam logic [31:0] STATUS_IDLE = 32'h0000_0038;
 
+    // Release 1.2 identity (release 1.1 read 0x4E50_0100)
+    localparam logic [31:0] ID_VALUE = 32'h4E50_0101;
+
+    // Counter control
+    localparam logic [31:0] CONTROL_CLEAR  = 32'h0000_0001;
+    localparam logic [31:0] CONTROL_FREEZE = 32'h0000_0002;
+    localparam logic [31:0] COUNTER_MAX    = 32'hFFFF_FFFF;
+    localparam int          COUNTERS       = 8;
+
     // Random streams
     localparam int STREAM_PAIR = 0;
     localparam int STREAM_FILL = 1;
@@ -252,6 +260,7 @@
     int           prog_len;
     int           prog_query [COMMAND_MAX];
     int           prog_pair_ordinal [COMMAND_MAX];
+    int           prog_wait [COMMAND_MAX];
     int           prog_fills_before [COMMAND_MAX];
     int           prog_queries_before [COMMAND_MAX];
     logic [39:0]  prog_expect [QUERY_MAX];
@@ -276,6 +285,7 @@
     bit     pair_presenting;
     int     pair_present_index;
     int     pair_gap;
+    int     pair_wait_left;
     int     hold_query;
     int     hold_wait;
     int     fill_ptr;
@@ -325,6 +335,7 @@
     longint sum_full_miss;
     longint sum_reject_miss;
     bit     counters_exact;
+    logic [31:0] counter_base [COUNTERS];
     longint history_pair [$];
     longint history_fill [$];
     longint history_fill_error [$];
@@ -487,6 +498,7 @@
             return;
         end
         prog_cmd[prog_len] = command;
+        prog_wait[prog_len] = 0;
         prog_len++;
     endfunction
 
@@ -764,6 +776,7 @@
         pair_ptr = 0;
         pair_presenting = 1'b0;
         pair_gap = 0;
+        pair_wait_left = -1;
         hold_query = -1;
         hold_wait = 0;
         fill_ptr = 0;
@@ -812,6 +825,8 @@
         sum_full_miss = 0;
         sum_reject_miss = 0;
         verdict_saturated = 1'b0;
+        foreach (counter_base[k])
+            counter_base[k] = 32'd0;
         history_pair.delete();
         history_fill.delete();
         history_fill_error.delete();
@@ -1355,6 +1370,15 @@
             pair_ptr = prog_query_last[prog_query[pair_ptr]] + 1;
             return;
         end
+
+        // Hold a pair for the idle cycles that its program asks for
+        if (pair_wait_left < 0)
+            pair_wait_left = prog_wait[pair_ptr];
+        if (pair_wait_left > 0) begin
+            pair_wait_left--;
+            return;
+        end
+        pair_wait_left = -1;
         pair_valid = 1'b1;
         pair_data = prog_cmd[pair_ptr][167:0];
         pair_present_index = pair_ptr;
@@ -1658,6 +1682,16 @@
         reg_read(ADDR_FILL_COUNT, fill_count);
         reg_read(ADDR_FILL_ERRORS, fill_errors);
         reg_read(ADDR_CANCEL_COUNT, cancel_count);
+
+        // Take off the values that the counters were written with
+        pair_count -= counter_base[0];
+        full_count -= counter_base[1];
+        reject_count -= counter_base[2];
+        kill_count -= counter_base[3];
+        verdict_count -= counter_base[4];
+        fill_count -= counter_base[5];
+        fill_errors -= counter_base[6];
+        cancel_count -= counter_base[7];
         $display("[%0t] %s: counters pairs %0d full %0d reject %0d kills %0d verdicts %0d fills %0d fill errors %0d canceled %0d",
                  $realtime, what, pair_count, full_count, reject_count, kill_count, verdict_count, fill_count, fill_errors, cancel_count);
         if (!counters_exact) begin
@@ -2195,6 +2229,7 @@
         logic [31:0] config_value;
         logic [31:0] data;
         logic [11:0] read_only [12];
+        logic [31:0] written [12];
         logic [11:0] unmapped [10];
         logic [31:0] pairs_before;
         longint clear_first;
@@ -2246,20 +2281,26 @@
         reg_expect(ADDR_SCRATCH, 32'h0000_0000, "SCRATCH zeros");
         scratch_value = 32'h0000_0000;
 
-        // Writes to read-only registers are ignored
+        // Writes to read-only registers are ignored. Since release 1.2 a counter loads its write
+        // and CONTROL bit 1 is FREEZE, so the counters read back their writes, then a clear
+        // empties them, and the CONTROL write keeps bit 1 at 0.
         $display("[%0t] regs: read-only writes", $realtime);
         read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_FULL_COUNT, ADDR_REJECT_COUNT, ADDR_KILL_COUNT,
                       ADDR_VERDICT_COUNT, ADDR_FILL_COUNT, ADDR_FILL_ERRORS, ADDR_CANCEL_COUNT, ADDR_CONTROL};
         foreach (read_only[i]) begin
-            data = (read_only[i] == ADDR_CONTROL) ? (random_word(STREAM_TEST) & 32'hFFFF_FFFE) : random_word(STREAM_TEST);
+            data = (read_only[i] == ADDR_CONTROL) ? (random_word(STREAM_TEST) & 32'hFFFF_FFFC) : random_word(STREAM_TEST);
             reg_write_word(read_only[i], data);
+            written[i] = data;
         end
         reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
         reg_expect(ADDR_CONFIG, config_value, "CONFIG after a write");
         reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
         reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after a write");
+        for (int i = 3; i < 11; i++)
+            reg_expect(read_only[i], written[i], "counter after a write");
+        reg_write_word(ADDR_CONTROL, CONTROL_CLEAR);
         for (int a = 12'h010; a <= 12'h02C; a += 4)
-            reg_expect(12'(a), 32'd0, "counter after a write");
+            reg_expect(12'(a), 32'd0, "counter after a write and a clear");
         reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after read-only writes");
 
         // Traffic, then every counter against what the bench saw
@@ -2278,10 +2319,11 @@
         background_finish();
         check_counters("regs traffic");
 
-        // Read-only writes in traffic leave the counters counting
+        // A CONTROL write that does not clear leaves the counters counting. Release 1.2 loads a
+        // counter on a write and freezes on bit 1, so the write to PAIR_COUNT is left out and the
+        // CONTROL write keeps bit 1 at 0.
         reg_read(ADDR_PAIR_COUNT, pairs_before);
-        reg_write_word(ADDR_PAIR_COUNT, 32'd0);
-        reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
+        reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
         reg_expect(ADDR_PAIR_COUNT, pairs_before, "PAIR_COUNT after writes that do not clear");
 
         // Clear at idle
@@ -2307,7 +2349,8 @@
                 @(posedge clk);
             @(negedge reg_clk);
             clear_first = cycle;
-            reg_write_word(ADDR_CONTROL, 32'd1 | (random_word(STREAM_TEST) & 32'hFFFF_FFFE));
+            // Keep bit 1 at 0, since it sets FREEZE in release 1.2
+            reg_write_word(ADDR_CONTROL, 32'd1 | (random_word(STREAM_TEST) & 32'hFFFF_FFFC));
             clear_last = cycle;
             wait_session_done();
             wait_cycles(64);
@@ -2364,6 +2407,857 @@
         session_start(1'b0);
         wait_session_done();
         check_counters("regs after clear");
+
+        // Counter control of release 1.2
+        run_counter_control();
+    endtask
+
+    // Counter control: freeze, unfreeze, clear and writes, against the events at the ports
+
+    // Counter k sits at 0x010 + 4k
+    function automatic logic [11:0] counter_address(int counter);
+        return 12'(12'h010 + 4 * counter);
+    endfunction
+
+    function automatic string counter_name(int counter);
+        case (counter)
+            0: return "PAIR_COUNT";
+            1: return "FULL_COUNT";
+            2: return "REJECT_COUNT";
+            3: return "KILL_COUNT";
+            4: return "VERDICT_COUNT";
+            5: return "FILL_COUNT";
+            6: return "FILL_ERRORS";
+            default: return "CANCEL_COUNT";
+        endcase
+    endfunction
+
+    // Counters whose events show at a port
+    function automatic bit port_counter(int counter);
+        return counter == 0 || (counter >= 3 && counter <= 6);
+    endfunction
+
+    function automatic int events_between(input longint history [$], input longint after_edge, input longint before_edge);
+        int n;
+        n = 0;
+        foreach (history[i])
+            if (history[i] > after_edge && history[i] < before_edge)
+                n++;
+        return n;
+    endfunction
+
+    localparam longint EDGE_NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
+
+    function automatic int port_events(int counter, longint after_edge, longint before_edge);
+        case (counter)
+            0: return events_between(history_pair, after_edge, before_edge);
+            3: return events_between(history_kill, after_edge, before_edge);
+            4: return events_between(history_verdict, after_edge, before_edge);
+            5: return events_between(history_fill, after_edge, before_edge);
+            6: return events_between(history_fill_error, after_edge, before_edge);
+            default: return 0;
+        endcase
+    endfunction
+
+    function automatic logic [31:0] saturated(longint value);
+        return (value > longint'(COUNTER_MAX)) ? COUNTER_MAX : 32'(value);
+    endfunction
+
+    function automatic string register_name(logic [11:0] address);
+        if (address >= 12'h010 && address <= 12'h02C)
+            return counter_name(int'(address - 12'h010) / 4);
+        return (address == ADDR_CONTROL) ? "CONTROL" : (address == ADDR_ID) ? "ID" : $sformatf("register %h", address);
+    endfunction
+
+    // Register steps, queued and then run by one loop. Verilator copies a task into every
+    // place that calls it, and the register task is large, so the tests call it from few
+    // places.
+    logic [44:0] step_list [$];
+
+    function automatic void step_write(logic [11:0] address, logic [31:0] data);
+        step_list.push_back({1'b1, address, data});
+    endfunction
+
+    function automatic void step_expect(logic [11:0] address, logic [31:0] data);
+        step_list.push_back({1'b0, address, data});
+    endfunction
+
+    function automatic void step_write_counters(input logic [31:0] values [COUNTERS]);
+        for (int k = 0; k < COUNTERS; k++)
+            step_write(counter_address(k), values[k]);
+    endfunction
+
+    function automatic void step_expect_counters(input logic [31:0] values [COUNTERS]);
+        for (int k = 0; k < COUNTERS; k++)
+            step_expect(counter_address(k), values[k]);
+    endfunction
+
+    task automatic run_steps(string what);
+        logic [31:0] value;
+        logic [44:0] step;
+        while (step_list.size() > 0) begin
+            step = step_list.pop_front();
+            if (step[44]) begin
+                reg_write_word(step[43:32], step[31:0]);
+            end else begin
+                reg_read(step[43:32], value);
+                if (value !== step[31:0])
+                    report_error($sformatf("%s: %s reads %h, expected %h", what, register_name(step[43:32]), value, step[31:0]));
+            end
+        end
+    endtask
+
+    task automatic read_counters(output logic [31:0] values [COUNTERS]);
+        int order [$];
+        for (int k = 0; k < COUNTERS; k++)
+            order.push_back(k);
+        foreach (order[k])
+            reg_read(counter_address(order[k]), values[order[k]]);
+    endtask
+
+    // Model of one access for each port counter: from its base it counts the events after the
+    // access, the events before it, or every event since the bench's counts were cleared
+    localparam int FIT_AFTER  = 0;
+    localparam int FIT_BEFORE = 1;
+    localparam int FIT_ALL    = 2;
+
+    int     fit_mode [COUNTERS];
+    longint fit_base [COUNTERS];
+    longint fit_edge;
+    longint access_first;
+    longint access_last;
+
+    function automatic void fit_set(int mode, longint base);
+        for (int k = 0; k < COUNTERS; k++) begin
+            fit_mode[k] = mode;
+            fit_base[k] = base;
+        end
+    endfunction
+
+    function automatic logic [31:0] fit_expected(int counter, longint edge_index);
+        int events;
+        case (fit_mode[counter])
+            FIT_AFTER:  events = port_events(counter, edge_index, EDGE_NEVER);
+            FIT_BEFORE: events = port_events(counter, -1, edge_index);
+            default:    events = port_events(counter, -1, EDGE_NEVER);
+        endcase
+        return saturated(fit_base[counter] + longint'(events));
+    endfunction
+
+    function automatic bit fit_boundary(int counter);
+        return port_counter(counter) && fit_mode[counter] != FIT_ALL;
+    endfunction
+
+    // One access cycle between first and last must explain every port counter that the
+    // access touched, with the event of that cycle itself lost. Port counters that it did
+    // not touch must hold every event.
+    function automatic void check_access_fit(input logic [31:0] values [COUNTERS], input longint first, input longint last,
+                                             input string what);
+        int fitting;
+        bit all_fit;
+        int lost [COUNTERS];
+        int beside;
+        fitting = 0;
+        fit_edge = -1;
+        for (longint c = first; c <= last; c++) begin
+            all_fit = 1'b1;
+            for (int k = 0; k < COUNTERS; k++)
+                if (fit_boundary(k) && values[k] !== fit_expected(k, c))
+                    all_fit = 1'b0;
+            if (all_fit) begin
+                fitting++;
+                fit_edge = c;
+            end
+        end
+        for (int k = 0; k < COUNTERS; k++)
+            if (port_counter(k) && fit_mode[k] == FIT_ALL && values[k] !== fit_expected(k, 0))
+                report_error($sformatf("%s: %s reads %0d, expected all of its %0d events", what, counter_name(k), values[k],
+                                       fit_expected(k, 0)));
+        $display("[%0t] %s: pairs %0d kills %0d verdicts %0d fills %0d fill errors %0d, %0d access cycles fit", $realtime, what,
+                 values[0], values[3], values[4], values[5], values[6], fitting);
+        if (fitting == 0) begin
+            report_error($sformatf("%s: no access cycle between %0d and %0d explains the counters", what, first, last));
+            return;
+        end
+
+        // Show the events that the fitted cycle lost and those beside it
+        beside = 0;
+        for (int k = 0; k < COUNTERS; k++) begin
+            lost[k] = port_events(k, fit_edge - 1, fit_edge + 1);
+            if (fit_boundary(k))
+                beside += port_events(k, fit_edge - 3, fit_edge + 3) - lost[k];
+        end
+        $display("[%0t] %s: access cycle %0d cycles after the request began, lost pairs %0d kills %0d verdicts %0d fills %0d fill errors %0d, %0d events in the two cycles on each side",
+                 $realtime, what, fit_edge - first, lost[0], lost[3], lost[4], lost[5], lost[6], beside);
+        foreach (history_kill[i])
+            if (history_kill[i] > fit_edge - 8 && history_kill[i] < fit_edge + 8)
+                $display("[%0t] %s: kill %0d cycles from the access cycle", $realtime, what, history_kill[i] - fit_edge);
+    endfunction
+
+    // Robot triangle of the counter tests, with obstacles whose class against it is known
+    localparam logic [9:0] COUNTER_TRIANGLE = 10'd1023;
+    localparam logic [9:0] COUNTER_VERTEX   = 10'd1020;
+
+    function automatic logic [47:0] vertex_at(int x, int y, int z);
+        return {16'(z), 16'(y), 16'(x)};
+    endfunction
+
+    // Obstacles against the robot triangle (0, 0, 0), (1600, 0, 0), (0, 1600, 0): a sign
+    // rejection in a parallel plane, full tests across the plane x = 800 that miss and hit,
+    // coplanar triangles beside it and inside it, and three collinear points
+    localparam int OBSTACLE_REJECT       = 0;
+    localparam int OBSTACLE_MISS         = 1;
+    localparam int OBSTACLE_HIT          = 2;
+    localparam int OBSTACLE_COPLANAR     = 3;
+    localparam int OBSTACLE_COPLANAR_HIT = 4;
+    localparam int OBSTACLE_DEGENERATE   = 5;
+
+    function automatic logic [143:0] known_obstacle(int kind);
+        case (kind)
+            OBSTACLE_REJECT:       return {vertex_at(0, 1600, 100), vertex_at(1600, 0, 100), vertex_at(0, 0, 100)};
+            OBSTACLE_MISS:         return {vertex_at(800, 2500, 300), vertex_at(800, 3000, 100), vertex_at(800, 2000, -100)};
+            OBSTACLE_HIT:          return {vertex_at(800, 400, 300), vertex_at(800, 600, 100), vertex_at(800, 200, -100)};
+            OBSTACLE_COPLANAR:     return {vertex_at(3000, 4000, 0), vertex_at(4000, 3000, 0), vertex_at(3000, 3000, 0)};
+            OBSTACLE_COPLANAR_HIT: return {vertex_at(100, 500, 0), vertex_at(500, 100, 0), vertex_at(100, 100, 0)};
+            default:               return {vertex_at(200, 200, 200), vertex_at(100, 100, 100), vertex_at(0, 0, 0)};
+        endcase
+    endfunction
+
+    function automatic bit known_full(int kind);
+        return kind != OBSTACLE_REJECT && kind != OBSTACLE_DEGENERATE;
+    endfunction
+
+    function automatic bit known_hit(int kind);
+        return kind == OBSTACLE_HIT || kind == OBSTACLE_COPLANAR_HIT;
+    endfunction
+
+    // Fill words for the robot triangle of the counter tests, under the identity pose
+    function automatic void program_add_counter_robot();
+        program_push({KIND_FILL, 104'd0, OP_POSE, 60'd0});
+        program_push({KIND_FILL, 104'd0, 48'd0, 16'h4000});
+        program_push({KIND_FILL, 104'd0, 32'd0, 16'h4000, 16'd0});
+        program_push({KIND_FILL, 104'd0, 16'd0, 16'h4000, 32'd0});
+        program_push({KIND_FILL, 104'd0, OP_VERTEX, 2'd0, COUNTER_VERTEX, vertex_at(0, 0, 0)});
+        program_push({KIND_FILL, 104'd0, OP_VERTEX, 2'd0, COUNTER_VERTEX + 10'd1, vertex_at(1600, 0, 0)});
+        program_push({KIND_FILL, 104'd0, OP_VERTEX, 2'd0, COUNTER_VERTEX + 10'd2, vertex_at(0, 1600, 0)});
+        program_push({KIND_FILL, 104'd0, OP_TRIANGLE, 10'd0, COUNTER_TRIANGLE, 10'd0, COUNTER_VERTEX + 10'd2, COUNTER_VERTEX + 10'd1,
+                      COUNTER_VERTEX});
+        program_add_barrier();
+    endfunction
+
+    // One query of known obstacles, each pair held for its wait before it is presented
+    function automatic void program_add_known_query(input int kinds [$], input int waits [$]);
+        logic [12:0] id;
+        int full;
+        bit hit;
+        id = free_id(last_program_id(), last_program_id());
+        full = 0;
+        hit = 1'b0;
+        foreach (kinds[p]) begin
+            program_push({KIND_PAIR, id, COUNTER_TRIANGLE, 1'(p == kinds.size() - 1), known_obstacle(kinds[p])});
+            prog_wait[prog_len - 1] = (p < waits.size()) ? waits[p] : 0;
+            full += int'(known_full(kinds[p]));
+            hit |= known_hit(kinds[p]);
+        end
+        program_push_expect({id, hit, hit ? 13'd0 : 13'(kinds.size()), hit ? 13'd0 : 13'(full)});
+    endfunction
+
+    // Wait until every pair has returned its result, as STATUS shows it
+    task automatic wait_results();
+        logic [31:0] status;
+        int reads;
+        reads = 0;
+        status = '0;
+        while (status !== STATUS_IDLE && reads < 40) begin
+            wait_cycles(16);
+            reg_read(ADDR_STATUS, status);
+            reads++;
+        end
+        if (status !== STATUS_IDLE)
+            report_error($sformatf("STATUS %h long after the last verdict", status));
+    endtask
+
+    // Traffic around an access: pairs and fill words in nearly every cycle from one long
+    // degenerate query, verdicts on consecutive cycles once a closed sink opens, or four
+    // single-pair hits whose kills and verdicts leave on consecutive cycles, each with fill
+    // words in every cycle
+    localparam int TRAFFIC_PAIRS    = 0;
+    localparam int TRAFFIC_VERDICTS = 1;
+    localparam int TRAFFIC_KILLS    = 2;
+
+    // The four hits start this many clk cycles after a reg_clk edge, and the write starts
+    // KILL_ACCESS_WAIT reg_clk cycles after that edge, so that their kills meet its access
+    // cycle
+    localparam int KILL_BURST_LEAD  = 2;
+    localparam int KILL_ACCESS_WAIT = 7;
+
+    function automatic string traffic_name(int traffic);
+        return (traffic == TRAFFIC_PAIRS) ? "pairs" : (traffic == TRAFFIC_VERDICTS) ? "verdicts" : "kills";
+    endfunction
+
+    // Build the program of the traffic. Its session must start in the same time step, since
+    // the session before it is still active.
+    function automatic void start_traffic(int traffic, int pairs);
+        int kinds [$];
+        int waits [$];
+        noise_on = 1'b1;
+        noise_dense = 1'b1;
+        gaps_on = 1'b0;
+        program_clear();
+        case (traffic)
+            TRAFFIC_PAIRS: program_add_long_query(pairs);
+            TRAFFIC_VERDICTS: begin
+                sink_mode = 3;
+                sink_open = 1'b0;
+                program_add_degenerate(16, 13'h1FFF);
+            end
+            default: begin
+                kinds = '{OBSTACLE_HIT};
+                for (int q = 0; q < 4; q++)
+                    program_add_known_query(kinds, waits);
+            end
+        endcase
+        program_finalize();
+    endfunction
+
+    // Start the traffic and wait for the point at which the access is started
+    task automatic wait_access_point(int traffic, int round, int pairs);
+        if (traffic != TRAFFIC_KILLS) begin
+            start_traffic(traffic, pairs);
+            session_start(1'b0);
+        end
+        case (traffic)
+            TRAFFIC_PAIRS: begin
+                while (pairs_accepted < 150 + 23 * round && !session_done())
+                    @(posedge clk);
+            end
+            TRAFFIC_VERDICTS: begin
+                wait_cycles(120);
+                @(negedge reg_clk);
+                fork
+                    begin
+                        wait_ns(real'(CLEAR_BURST_LEAD + 6 + round) * period_ns);
+                        sink_open = 1'b1;
+                    end
+                join_none
+            end
+            default: begin
+                @(negedge reg_clk);
+                fork
+                    begin
+                        wait_ns(real'(KILL_BURST_LEAD + round) * period_ns);
+                        start_traffic(traffic, pairs);
+                        session_start(1'b0);
+                    end
+                join_none
+                repeat (KILL_ACCESS_WAIT - 1)
+                    @(negedge reg_clk);
+            end
+        endcase
+    endtask
+
+    task automatic finish_traffic();
+        sink_open = 1'b1;
+        wait_session_done();
+        wait_results();
+        noise_on = 1'b0;
+        noise_dense = 1'b0;
+        gaps_on = 1'b1;
+        sink_mode = 1;
+    endtask
+
+    // Accesses under test in traffic
+    localparam int ACCESS_FREEZE         = 0;
+    localparam int ACCESS_UNFREEZE       = 1;
+    localparam int ACCESS_CLEAR_FREEZE   = 2;
+    localparam int ACCESS_CLEAR_FROZEN   = 3;
+    localparam int ACCESS_CLEAR_UNFREEZE = 4;
+    localparam int ACCESS_CLEAR          = 5;
+    localparam int ACCESS_WRITE          = 6;
+
+    function automatic string access_name(int access, int counter);
+        case (access)
+            ACCESS_FREEZE:         return "freeze";
+            ACCESS_UNFREEZE:       return "unfreeze";
+            ACCESS_CLEAR_FREEZE:   return "clear and freeze";
+            ACCESS_CLEAR_FROZEN:   return "clear while frozen";
+            ACCESS_CLEAR_UNFREEZE: return "clear and unfreeze";
+            ACCESS_CLEAR:          return "clear";
+            default:               return $sformatf("write of %s", counter_name(counter));
+        endcase
+    endfunction
+
+    // One access in traffic, with the counters checked against the events at the ports. A
+    // freeze must leave every counter held across two runs of reads, the first in traffic,
+    // with the port counters holding the events before its access cycle. A clear that
+    // freezes leaves every counter at 0 the same way. An unfreeze, a clear and a counter write
+    // leave the port counters with their base and the events after the access cycle, and a
+    // write leaves every other port counter with every event.
+    task automatic access_in_traffic_check(int access, int traffic, int round, int counter);
+        logic [31:0] start [COUNTERS];
+        logic [31:0] values [COUNTERS];
+        logic [31:0] reads [3][COUNTERS];
+        logic [31:0] control;
+        logic [31:0] data;
+        logic [11:0] address;
+        bit frozen_after;
+        int in_traffic;
+        string what;
+        what = $sformatf("%s in %s traffic, round %0d", access_name(access, counter), traffic_name(traffic), round);
+
+        // Start cleared, or frozen at written values
+        foreach (start[k])
+            start[k] = 32'd0;
+        step_write(ADDR_CONTROL, CONTROL_CLEAR);
+        if (access == ACCESS_UNFREEZE || access == ACCESS_CLEAR_FROZEN || access == ACCESS_CLEAR_UNFREEZE) begin
+            foreach (start[k])
+                start[k] = random_word(STREAM_TEST) >> 2;
+            step_write_counters(start);
+            step_write(ADDR_CONTROL, CONTROL_FREEZE);
+        end
+        run_steps(what);
+        counters_clear();
+
+        // Access under test
+        address = ADDR_CONTROL;
+        case (access)
+            ACCESS_FREEZE:         data = CONTROL_FREEZE;
+            ACCESS_UNFREEZE:       data = 32'd0;
+            ACCESS_CLEAR_FREEZE:   data = CONTROL_CLEAR | CONTROL_FREEZE;
+            ACCESS_CLEAR_FROZEN:   data = CONTROL_CLEAR | CONTROL_FREEZE;
+            ACCESS_CLEAR_UNFREEZE: data = CONTROL_CLEAR;
+            ACCESS_CLEAR:          data = CONTROL_CLEAR;
+            default: begin
+                address = counter_address(counter);
+                data = random_word(STREAM_TEST) >> 1;
+            end
+        endcase
+        frozen_after = access == ACCESS_FREEZE || access == ACCESS_CLEAR_FREEZE || access == ACCESS_CLEAR_FROZEN;
+        wait_access_point(traffic, round, frozen_after ? 900 : 300);
+        @(negedge reg_clk);
+        access_first = cycle;
+        reg_write_word(address, data);
+        access_last = cycle;
+
+        // Frozen counters are read twice in traffic
+        in_traffic = frozen_after ? 1 : 0;
+        for (int pass = 0; pass <= in_traffic; pass++) begin
+            if (pass == in_traffic)
+                finish_traffic();
+            read_counters(values);
+            reads[pass] = values;
+        end
+        reg_read(ADDR_CONTROL, control);
+        if (control !== (frozen_after ? CONTROL_FREEZE : 32'd0))
+            report_error($sformatf("%s: CONTROL reads %h", what, control));
+
+        // Held values
+        if (frozen_after) begin
+            for (int pass = 1; pass <= in_traffic; pass++)
+                for (int k = 0; k < COUNTERS; k++)
+                    if (reads[pass][k] !== reads[0][k])
+                        report_error($sformatf("%s: %s moved from %0d to %0d while frozen", what, counter_name(k), reads[0][k],
+                                               reads[pass][k]));
+            for (int k = 0; k < COUNTERS; k++)
+                if (access != ACCESS_FREEZE && reads[0][k] !== 32'd0)
+                    report_error($sformatf("%s: %s reads %0d after the clear", what, counter_name(k), reads[0][k]));
+            $display("[%0t] %s: pairs %0d full %0d reject %0d kills %0d verdicts %0d fills %0d fill errors %0d canceled %0d, held over %0d reads",
+                     $realtime, what, reads[0][0], reads[0][1], reads[0][2], reads[0][3], reads[0][4], reads[0][5], reads[0][6],
+                     reads[0][7], 2 * COUNTERS);
+            if (access == ACCESS_FREEZE) begin
+                if (longint'(reads[0][1]) + reads[0][2] + reads[0][7] > longint'(reads[0][0]))
+                    report_error($sformatf("%s: %0d results held, more than the %0d pairs held", what,
+                                           longint'(reads[0][1]) + reads[0][2] + reads[0][7], reads[0][0]));
+                fit_set(FIT_BEFORE, 0);
+                check_access_fit(reads[0], access_first, access_last, what);
+            end
+            return;
+        end
+
+        // Counting after the access
+        if (access == ACCESS_WRITE) begin
+            fit_set(FIT_ALL, 0);
+            fit_mode[counter] = FIT_AFTER;
+            fit_base[counter] = data;
+        end else begin
+            fit_set(FIT_AFTER, 0);
+            if (access == ACCESS_UNFREEZE)
+                for (int k = 0; k < COUNTERS; k++)
+                    fit_base[k] = start[k];
+        end
+        check_access_fit(reads[0], access_first, access_last, what);
+    endtask
+
+    // CONTROL reads FREEZE back while its clear bit and bits 31:2 read 0, and every counter
+    // loads a write, frozen or not, and keeps it through traffic while frozen
+    task automatic counter_control_idle();
+        logic [31:0] values [COUNTERS];
+        logic [31:0] zero [COUNTERS];
+        $display("[%0t] regs: CONTROL and counter writes at idle", $realtime);
+        foreach (zero[k])
+            zero[k] = 32'd0;
+        step_expect(ADDR_ID, ID_VALUE);
+        step_write(ADDR_CONTROL, CONTROL_FREEZE);
+        step_expect(ADDR_CONTROL, CONTROL_FREEZE);
+        step_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+        step_expect(ADDR_CONTROL, CONTROL_FREEZE);
+        step_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+        step_expect(ADDR_CONTROL, 32'd0);
+
+        // Load every counter, then clear and freeze with a write of all ones
+        foreach (values[k])
+            values[k] = random_word(STREAM_TEST);
+        step_write_counters(values);
+        step_expect_counters(values);
+        step_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+        step_expect(ADDR_CONTROL, CONTROL_FREEZE);
+        step_expect_counters(zero);
+
+        // Load the frozen counters, then let traffic pass
+        foreach (values[k])
+            values[k] = ~random_word(STREAM_TEST);
+        step_write_counters(values);
+        step_expect_counters(values);
+        step_write(ADDR_CONTROL, CONTROL_FREEZE);
+        run_steps("CONTROL and counter writes at idle");
+        load_scenario("mixed");
+        session_query_limit = 12;
+        session_lead_query = 1'b1;
+        session_tail_queries = 4;
+        session_long_pairs = 0;
+        noise_on = 1'b1;
+        build_session_program();
+        session_start(1'b0);
+        wait_session_done();
+        noise_on = 1'b0;
+        $display("[%0t] regs: traffic while frozen, %0d pairs %0d kills %0d verdicts %0d fill words", $realtime, count_pairs,
+                 count_kills, count_verdicts, count_fills);
+
+        // The counters keep their writes, then a clear that also unfreezes empties them
+        step_expect_counters(values);
+        step_write(ADDR_CONTROL, CONTROL_CLEAR);
+        step_expect(ADDR_CONTROL, 32'd0);
+        step_expect_counters(zero);
+        run_steps("counters frozen through traffic");
+        counters_clear();
+    endtask
+
+    // Saturation of every counter from a written value near the top, holding there through
+    // more traffic, then a write and a clear that release it
+    task automatic counter_saturation_idle();
+        logic [31:0] values [COUNTERS];
+        logic [31:0] expected [COUNTERS];
+        string what;
+        int rounds [$];
+        int round;
+        $display("[%0t] regs: saturation from written values", $realtime);
+        load_scenario("mixed");
+        session_query_limit = 10;
+        session_lead_query = 1'b1;
+        session_tail_queries = 4;
+        session_long_pairs = 0;
+        noise_on = 1'b1;
+        rounds = '{0, 1, 2, 3};
+        foreach (rounds[r]) begin
+            round = rounds[r];
+            case (round)
+                0: what = "counter saturated from a written value";
+                1: what = "counter kept saturated";
+                2: what = "regs after a write of saturated counters";
+                default: what = "regs after a clear of saturated counters";
+            endcase
+
+            // Up to three below the top, so that a few events reach it. CANCEL_COUNT starts at the
+            // top. Then 2^31 below the top to count exactly after a write, or a clear.
+            if (round == 0) begin
+                step_write(ADDR_CONTROL, CONTROL_CLEAR);
+                for (int k = 0; k < COUNTERS; k++)
+                    values[k] = COUNTER_MAX - ((k == 7) ? 32'd0 : 32'(random_below(STREAM_TEST, 4)));
+                step_write_counters(values);
+            end else if (round == 2) begin
+                for (int k = 0; k < COUNTERS; k++)
+                    values[k] = 32'h8000_0000 + 32'(random_below(STREAM_TEST, 1000));
+                step_write_counters(values);
+            end else if (round == 3) begin
+                foreach (values[k])
+                    values[k] = COUNTER_MAX;
+                step_write_counters(values);
+                step_write(ADDR_CONTROL, CONTROL_CLEAR);
+            end
+            run_steps(what);
+            if (round != 1)
+                counters_clear();
+            if (round == 2)
+                counter_base = values;
+            build_session_program();
+            session_start(1'b0);
+            wait_session_done();
+            wait_results();
+            if (round >= 2) begin
+                check_counters(what);
+                continue;
+            end
+
+            // Every counter ends at the top, the result counters by their lower bounds
+            expected[0] = saturated(longint'(values[0]) + count_pairs);
+            expected[1] = saturated(longint'(values[1]) + sum_full_miss + count_hit_verdicts);
+            expected[2] = saturated(longint'(values[2]) + sum_reject_miss);
+            expected[3] = saturated(longint'(values[3]) + count_kills);
+            expected[4] = saturated(longint'(values[4]) + count_verdicts);
+            expected[5] = saturated(longint'(values[5]) + count_fills);
+            expected[6] = saturated(longint'(values[6]) + count_fill_errors);
+            expected[7] = COUNTER_MAX;
+            $display("[%0t] regs: %s, %0d pairs %0d kills %0d verdicts %0d fill words %0d reserved, %0d full and %0d rejected in misses, %0d hits",
+                     $realtime, what, count_pairs, count_kills, count_verdicts, count_fills, count_fill_errors, sum_full_miss,
+                     sum_reject_miss, count_hit_verdicts);
+            foreach (expected[k])
+                if (expected[k] !== COUNTER_MAX)
+                    report_error($sformatf("regs: too few events to bring %s to the top", counter_name(k)));
+            step_expect_counters(expected);
+            run_steps(what);
+        end
+        noise_on = 1'b0;
+    endtask
+
+    // Counter control of release 1.2, at idle and against the events at the ports
+    task automatic run_counter_control();
+        int saved_sink_mode;
+        logic [31:0] cases [$];
+        saved_sink_mode = sink_mode;
+        counter_control_idle();
+        counter_saturation_idle();
+
+        // Robot triangle of the kill traffic
+        program_clear();
+        program_add_counter_robot();
+        program_finalize();
+        session_start(1'b0);
+        wait_session_done();
+
+        // Cases of {access, traffic, round, counter}
+        for (int traffic = TRAFFIC_PAIRS; traffic <= TRAFFIC_KILLS; traffic++) begin
+            for (int round = 0; round < 2; round++) begin
+                cases.push_back({8'(ACCESS_FREEZE), 8'(traffic), 8'(round), 8'd0});
+                cases.push_back({8'(ACCESS_UNFREEZE), 8'(traffic), 8'(round), 8'd0});
+                cases.push_back({8'((round == 0) ? ACCESS_CLEAR_FREEZE : ACCESS_CLEAR_FROZEN), 8'(traffic), 8'(round), 8'd0});
+                cases.push_back({8'(ACCESS_CLEAR_UNFREEZE), 8'(traffic), 8'(round), 8'd0});
+            end
+        end
+        cases.push_back({8'(ACCESS_CLEAR), 8'(TRAFFIC_KILLS), 8'd0, 8'd0});
+        cases.push_back({8'(ACCESS_CLEAR), 8'(TRAFFIC_KILLS), 8'd1, 8'd0});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_PAIRS), 8'd0, 8'd0});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_PAIRS), 8'd1, 8'd5});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_PAIRS), 8'd2, 8'd6});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_VERDICTS), 8'd0, 8'd4});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_VERDICTS), 8'd1, 8'd5});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_KILLS), 8'd0, 8'd3});
+        cases.push_back({8'(ACCESS_WRITE), 8'(TRAFFIC_KILLS), 8'd1, 8'd3});
+        $display("[%0t] regs: %0d freezes, unfreezes, clears and writes in traffic", $realtime, cases.size());
+        foreach (cases[i])
+            access_in_traffic_check(int'(cases[i][31:24]), int'(cases[i][23:16]), int'(cases[i][15:8]), int'(cases[i][7:0]));
+        sink_mode = saved_sink_mode;
+
+        // Count one clean session exactly
+        step_write(ADDR_CONTROL, CONTROL_CLEAR);
+        run_steps("regs after counter control");
+        counters_clear();
+        load_scenario("mixed");
+        session_query_limit = 16;
+        session_lead_query = 1'b1;
+        session_tail_queries = 4;
+        session_long_pairs = 0;
+        build_session_program();
+        session_start(1'b0);
+        wait_session_done();
+        check_counters("regs after counter control");
+    endtask
+
+    // Result counters in bursts of up to 12 results a cycle
+
+    // A query of known obstacles from a string of letters (R rejection, F full-test miss, C
+    // coplanar miss, K coplanar hit, D degenerate) and a string of the idle cycles before each
+    // pair, one digit each
+    function automatic void program_add_letter_query(string letters, string waits);
+        int kinds [$];
+        int idle [$];
+        for (int i = 0; i < letters.len(); i++) begin
+            case (letters[i])
+                "R": kinds.push_back(OBSTACLE_REJECT);
+                "F": kinds.push_back(OBSTACLE_MISS);
+                "C": kinds.push_back(OBSTACLE_COPLANAR);
+                "K": kinds.push_back(OBSTACLE_COPLANAR_HIT);
+                default: kinds.push_back(OBSTACLE_DEGENERATE);
+            endcase
+            idle.push_back((i < waits.len()) ? int'(waits[i]) - 48 : 0);
+        end
+        program_add_known_query(kinds, idle);
+    endfunction
+
+    function automatic int letter_count(string letters, string wanted);
+        int n;
+        n = 0;
+        for (int i = 0; i < letters.len(); i++)
+            for (int j = 0; j < wanted.len(); j++)
+                if (letters[i] == wanted[j])
+                    n++;
+        return n;
+    endfunction
+
+    // Canceled results: a coplanar hit leads a query of coplanar misses on one robot triangle,
+    // and its kill cancels the rest of the query. Every tile skips at once a slot that waits
+    // behind a coplanar tail, so the first cycle of canceled results carries one result from
+    // each tile that holds such a slot. By the tiles' schedule these numbers of misses give 1
+    // to 12 canceled results in that first cycle.
+    localparam int CANCEL_BURST_MISSES [12] = '{11, 15, 16, 17, 19, 20, 21, 22, 23, 26, 27, 28};
+
+    // Full and rejected results: queries of misses whose results meet in one cycle on several
+    // tiles by the tiles' schedule. The queries of one counter share their waits and differ in
+    // the letters that feed the burst, which comes after five full or six rejected results of
+    // the query and holds 1 to 9 full or 1 to 6 rejected results. A burst of one is the query's
+    // first result.
+    localparam string FULL_BURST_WAITS   = "01331233200000010000004201900711";
+    localparam string REJECT_BURST_WAITS = "700050140212060001070000001";
+    localparam int    FULL_BURST_BEFORE   = 5;
+    localparam int    REJECT_BURST_BEFORE = 6;
+    localparam int    BURST_QUERIES       = 15;
+
+    function automatic string burst_letters(int index);
+        case (index)
+             0: return "RFCRDRCDRFCCFCCFDFFFFRDRFFRDFRRF";
+             1: return "RFCRDRCDRFCCRRRFDRRRRRDRFFRDFRRF";
+             2: return "RFCRDRCDRFCCRCRFDRRRRRDRFFRDFRRF";
+             3: return "RFCRDRCDRFCCFCRFDRRRRRDRFFRDFRRF";
+             4: return "RFCRDRCDRFCCFCCFDRRRRRDRFFRDFRRF";
+             5: return "RFCRDRCDRFCCFCCFDFRRRRDRFFRDFRRF";
+             6: return "RFCRDRCDRFCCFCCFDFFRRRDRFFRDFRRF";
+             7: return "RFCRDRCDRFCCFCCFDFFFRRDRFFRDFRRF";
+             8: return "RFCRDRCDRFCCFCCFDFFFFRDRFFRDFRRF";
+             9: return "CDFDFDFFCCFRCDFFRCCCRDDRRRD";
+            10: return "CDFDFDFFCCFRCDFFRCCCRDFFFFD";
+            11: return "CDFDFDFFCCFRCDFFRCCCRDDFFFD";
+            12: return "CDFDFDFFCCFRCDFFRCCCRDDRFFD";
+            13: return "CDFDFDFFCCFRCDFFRCCCRDDRRFD";
+            default: return "CDFDFDFFCCFRCDFFRCCCRDDRRRD";
+        endcase
+    endfunction
+
+    // Query, counter, burst size and the written distance below the top at which the burst
+    // passes the top by one
+    function automatic void burst_query(input int index, output string letters, output string waits, output int counter,
+                                        output int burst, output int distance);
+        bit full;
+        full = index < 9;
+        letters = burst_letters(index);
+        waits = full ? FULL_BURST_WAITS : REJECT_BURST_WAITS;
+        counter = full ? 1 : 2;
+        burst = full ? index + 1 : index - 8;
+        distance = (burst == 1) ? 0 : (full ? FULL_BURST_BEFORE : REJECT_BURST_BEFORE) + burst - 1;
+    endfunction
+
+    // Counter number of FULL_COUNT, REJECT_COUNT and CANCEL_COUNT
+    function automatic int result_counter(int index);
+        return (index == 0) ? 1 : (index == 1) ? 2 : 7;
+    endfunction
+
+    // Run one query with FULL_COUNT, REJECT_COUNT and CANCEL_COUNT written first, and read them
+    // once every pair has returned its result
+    task automatic result_burst_round(input string letters, input string waits, input logic [31:0] written [3],
+                                      output logic [31:0] values [3]);
+        logic [11:0] address [$];
+        address = '{ADDR_FULL_COUNT, ADDR_REJECT_COUNT, ADDR_CANCEL_COUNT};
+        for (int i = 0; i < 3; i++)
+            step_write(address[i], written[i]);
+        run_steps("result counters written");
+        program_clear();
+        program_add_letter_query(letters, waits);
+        program_finalize();
+        session_start(1'b0);
+        wait_session_done();
+        wait_results();
+        foreach (address[i])
+            reg_read(address[i], values[i]);
+    endtask
+
+    // Saturation of the result counters in bursts, each query first counted from values far
+    // from the top, then run again with the counter written just below the top
+    task automatic run_result_saturation();
+        logic [31:0] written [3];
+        logic [31:0] values [3];
+        longint counted [3];
+        string letters;
+        string waits;
+        int counter;
+        int burst;
+        int distance;
+        int pairs;
+        int q;
+        int queries [$];
+        $display("[%0t] saturate: result counters in bursts", $realtime);
+        gaps_on = 1'b0;
+        noise_on = 1'b0;
+
+        // Robot triangle in the robot-triangle cache, from fills and one miss
+        program_clear();
+        program_add_counter_robot();
+        program_add_letter_query("F", "0");
+        program_finalize();
+        session_start(1'b0);
+        wait_session_done();
+
+        // One query for each size of canceled burst, counted first from far below the top, then
+        // the full and rejected bursts, whose counts the letters give
+        for (int q = 0; q < 12 + BURST_QUERIES; q++)
+            queries.push_back(q);
+        foreach (queries[n]) begin
+            q = queries[n];
+            if (q < 12) begin
+                burst = q + 1;
+                letters = "K";
+                for (int p = 0; p < CANCEL_BURST_MISSES[q]; p++)
+                    letters = {letters, "C"};
+                waits = "";
+                counter = 2;
+
+                // 0xFFFF_FFF8 and nine canceled results, which wrap to 1 in a counter built for four
+                distance = (burst == 9) ? 7 : burst - 1;
+            end else begin
+                burst_query(q - 12, letters, waits, counter, burst, distance);
+                counter = counter - 1;
+                counted[0] = letter_count(letters, "FC");
+                counted[1] = letter_count(letters, "RD");
+                counted[2] = 0;
+            end
+            pairs = letters.len();
+            for (int phase = (q < 12) ? 0 : 1; phase < 2; phase++) begin
+                for (int i = 0; i < 3; i++)
+                    written[i] = 32'h4000_0000 + (random_word(STREAM_TEST) >> 4);
+                if (phase == 1)
+                    written[counter] = COUNTER_MAX - 32'(distance);
+                result_burst_round(letters, waits, written, values);
+
+                // Counted from far below the top: the results add up to the pairs
+                if (phase == 0) begin
+                    for (int i = 0; i < 3; i++)
+                        counted[i] = longint'(values[i] - written[i]);
+                    $display("[%0t] saturate: %0d pairs give %0d full, %0d rejected and %0d canceled results", $realtime, pairs,
+                             counted[0], counted[1], counted[2]);
+                    if (counted[0] + counted[1] + counted[2] != longint'(pairs))
+                        report_error($sformatf("saturate: %0d results for %0d pairs", counted[0] + counted[1] + counted[2], pairs));
+                    if (counted[2] < longint'(burst))
+                        report_error($sformatf("saturate: %0d canceled results, fewer than the burst of %0d", counted[2], burst));
+                    continue;
+                end
+
+                // Written below the top: that counter passes it in the burst and holds it
+                $display("[%0t] saturate: %s written %0d below the top, %0d results in the burst", $realtime,
+                         counter_name(result_counter(counter)), distance, burst);
+                for (int i = 0; i < 3; i++)
+                    if (values[i] !== saturated(longint'(written[i]) + counted[i]))
+                        report_error($sformatf("saturate: %s reads %h after a burst of %0d, written %h, expected %h",
+                                               counter_name(result_counter(i)), values[i], burst, written[i],
+                                               saturated(longint'(written[i]) + counted[i])));
+            end
+        end
     endtask
 
     // Register access during core and register resets
@@ -2932,6 +3826,7 @@
         pair_presenting = 1'b0;
         fill_presenting = 1'b0;
         pair_gap = 0;
+        pair_wait_left = -1;
         fill_gap = 0;
         pair_ptr = 0;
         fill_ptr = 0;
@@ -3014,7 +3909,7 @@
             end
             "resets": cycle_limit = 200000;
             "reset_random": cycle_limit = 200000;
-            "regs": ;
+            "regs": cycle_limit = 200000;
             default: begin
                 report_error($sformatf("unknown test %s", test_name));
                 finish_run();
@@ -3058,7 +3953,10 @@
             "extreme": run_scenario("extreme", 1'b0);
             "backpressure": run_backpressure();
             "short": run_short();
-            "saturate": run_scenario("saturate", 1'b0);
+            "saturate": begin
+                run_scenario("saturate", 1'b0);
+                run_result_saturation();
+            end
             "coplanar": run_coplanar();
             default: ;
         endcase

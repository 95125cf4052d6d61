// dugong_np top testbench

module dugong_np_tb;

    // Whole-picosecond delays, because Verilator truncates real delays
    timeunit 1ps;
    timeprecision 1ps;

    // Bench sizes
    localparam int COMMAND_MAX = 65536;
    localparam int QUERY_MAX   = 32768;
    localparam int ENTRY_COUNT = 1024;
    localparam int ERROR_PRINT = 25;
    localparam int ERROR_STOP  = 200;
    localparam int READ_MAX    = 1024;

    // Scenario command kinds
    localparam logic [3:0] KIND_FILL    = 4'd1;
    localparam logic [3:0] KIND_PAIR    = 4'd2;
    localparam logic [3:0] KIND_BARRIER = 4'd3;

    // Fill opcodes
    localparam logic [3:0] OP_NOP      = 4'h0;
    localparam logic [3:0] OP_POSE     = 4'h1;
    localparam logic [3:0] OP_VERTEX   = 4'h2;
    localparam logic [3:0] OP_TRIANGLE = 4'h3;

    // Protocol limits
    localparam int RESET_CYCLES       = 16;
    localparam int KILL_LATENCY_LIMIT = 5;
    localparam int REG_TIMEOUT        = 400;
    localparam int STALL_LIMIT        = 6000;
    localparam int HOLD_TIMEOUT       = 150;

    // Idle-unit latencies of the specification's schedule, in cycles: a pair's acceptance at
    // the pin to its issue at the tile port with the robot triangle in the cache, and the
    // issue to the hit on that tile's result port for a general and a coplanar full test.
    // A timed kill's latency is counted from the hit edge they give.
    localparam int ISSUE_LATENCY_CACHED    = 6;
    localparam int RESULT_LATENCY_FULL     = 40;
    localparam int RESULT_LATENCY_COPLANAR = 47;
    localparam int IDLE_HIT_LATENCY          = ISSUE_LATENCY_CACHED + RESULT_LATENCY_FULL;
    localparam int IDLE_HIT_LATENCY_COPLANAR = ISSUE_LATENCY_CACHED + RESULT_LATENCY_COPLANAR;

    // A timed hit needs the lane idle for this long, and fewer pairs behind it than tiles
    localparam int LANE_SETTLE = 16;
    localparam int TILE_COUNT  = 12;

    // Register map
    localparam logic [11:0] ADDR_ID            = 12'h000;
    localparam logic [11:0] ADDR_CONFIG        = 12'h004;
    localparam logic [11:0] ADDR_STATUS        = 12'h008;
    localparam logic [11:0] ADDR_CONTROL       = 12'h00C;
    localparam logic [11:0] ADDR_PAIR_COUNT    = 12'h010;
    localparam logic [11:0] ADDR_FULL_COUNT    = 12'h014;
    localparam logic [11:0] ADDR_REJECT_COUNT  = 12'h018;
    localparam logic [11:0] ADDR_KILL_COUNT    = 12'h01C;
    localparam logic [11:0] ADDR_VERDICT_COUNT = 12'h020;
    localparam logic [11:0] ADDR_FILL_COUNT    = 12'h024;
    localparam logic [11:0] ADDR_FILL_ERRORS   = 12'h028;
    localparam logic [11:0] ADDR_CANCEL_COUNT  = 12'h02C;
    localparam logic [11:0] ADDR_SCRATCH       = 12'h030;

    localparam logic [31:0] ID_VALUE    = 32'h4E50_0100;
    localparam logic [31:0] STATUS_IDLE = 32'h0000_0038;

    // Random streams
    localparam int STREAM_PAIR = 0;
    localparam int STREAM_FILL = 1;
    localparam int STREAM_SINK = 2;
    localparam int STREAM_REG  = 3;
    localparam int STREAM_TEST = 4;
    localparam int STREAM_DATA = 5;

    // Design ports
    logic         clk;
    logic         rst_n;
    logic         pair_valid;
    logic         pair_ready;
    logic [167:0] pair_data;
    logic         kill_valid;
    logic [12:0]  kill_query;
    logic         fill_valid;
    logic         fill_ready;
    logic [63:0]  fill_data;
    logic         verdict_valid;
    logic         verdict_ready;
    logic [39:0]  verdict_data;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_write;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    dugong_np dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_data    (pair_data),
        .kill_valid   (kill_valid),
        .kill_query   (kill_query),
        .fill_valid   (fill_valid),
        .fill_ready   (fill_ready),
        .fill_data    (fill_data),
        .verdict_valid(verdict_valid),
        .verdict_ready(verdict_ready),
        .verdict_data (verdict_data),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Run settings
    string       test_name;
    int          seed;
    real         period_ns;
    real         reg_period_ns;
    longint      cycle_limit;
    bit          configured = 1'b0;
    bit          gaps_on;
    int          gap_zero_percent;
    bit          garbage_on;
    bit          noise_on;
    bit          noise_dense;
    int          sink_mode;
    int          sink_percent;
    bit          kill_modes_on;
    int unsigned random_state [6];

    // Simulation time in ns as a real. Verilator reads $realtime as an integer inside an
    // integer cast, so every time calculation goes through this function.
    function automatic real now_ns();
        return $realtime / 1000.0;
    endfunction

    task automatic wait_ns(real delay);
        longint picoseconds;
        picoseconds = longint'(delay * 1000.0);
        #(picoseconds);
    endtask

    // Error count and run end
    int error_count;

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= ERROR_PRINT)
            $display("[%0t] ERROR %s", $realtime, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Random numbers, one stream per source so that streams do not shift each other
    function automatic int unsigned random_below(int stream, int unsigned range);
        int unsigned x;
        x = random_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state[stream] = x;
        if (range == 0)
            return x;
        return x % range;
    endfunction

    function automatic logic [31:0] random_word(int stream);
        return random_below(stream, 0);
    endfunction

    // Core clock with edges placed on whole picoseconds so that 16 cycles span exactly 15 ns
    longint clk_edges;

    initial begin : core_clock
        longint period_fs;
        longint now_ps;
        longint next_ps;
        clk = 1'b0;
        clk_edges = 0;
        wait (configured);
        period_fs = longint'(period_ns * 1.0e6);
        now_ps = 0;
        forever begin
            next_ps = ((clk_edges + 1) * period_fs / 2 + 500) / 1000;
            #(next_ps - now_ps);
            now_ps = next_ps;
            clk_edges++;
            clk = ~clk;
        end
    end

    // Register clock, asynchronous phase
    initial begin : register_clock
        reg_clk = 1'b0;
        wait (configured);
        wait_ns(1.1);
        forever begin
            wait_ns(reg_period_ns / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // Core-domain bench state
    longint cycle;
    int     core_low_edges;
    logic [2:0] rst_history;
    bit     core_checked;
    bit     core_reset_seen;
    bit     flush_pending;
    bit     session_active;
    bit     session_early;
    int     session_index;
    longint last_progress_cycle;
    longint last_fill_edge;
    longint last_pair_edge;
    logic [9:0] last_pair_triangle;

    // Scenario file contents
    logic [171:0] file_cmd [COMMAND_MAX];
    logic [39:0]  file_expect [QUERY_MAX];
    logic [31:0]  file_count [2];
    int           file_cmd_count;
    int           file_expect_count;
    bit           file_id_used [8192];
    int           file_triangle_first [ENTRY_COUNT];
    int           file_vertex_first [ENTRY_COUNT];

    // Program of the current session
    logic [171:0] prog_cmd [COMMAND_MAX];
    int           prog_len;
    int           prog_query [COMMAND_MAX];
    int           prog_pair_ordinal [COMMAND_MAX];
    int           prog_fills_before [COMMAND_MAX];
    int           prog_queries_before [COMMAND_MAX];
    logic [39:0]  prog_expect [QUERY_MAX];
    int           prog_expect_count;
    int           prog_query_count;
    int           prog_pair_total;
    int           prog_query_last [QUERY_MAX];
    int           prog_query_pairs [QUERY_MAX];
    logic [12:0]  prog_query_id [QUERY_MAX];
    bit           prog_query_hit [QUERY_MAX];
    int           prog_query_mode [QUERY_MAX];
    int           prog_hit_count;
    bit           prog_timed [COMMAND_MAX];
    int           prog_fill_need [COMMAND_MAX];
    int           triangle_last_user [ENTRY_COUNT];
    int           vertex_last_user [ENTRY_COUNT];
    logic [29:0]  index_planned [ENTRY_COUNT];
    bit           index_planned_known [ENTRY_COUNT];

    // Source state
    int     pair_ptr;
    bit     pair_presenting;
    int     pair_present_index;
    int     pair_gap;
    int     hold_query;
    int     hold_wait;
    int     fill_ptr;
    bit     fill_presenting;
    bit     fill_is_noise;
    int     fill_present_index;
    int     fill_gap;
    int     sink_count;
    bit     sink_level;
    bit     sink_open;

    // Session progress
    int     fills_accepted;
    int     pairs_accepted;
    int     queries_started;
    int     verdicts_accepted;
    bit     any_pair;
    bit     last_pair_flag;
    logic [12:0] last_pair_id;
    longint query_start_edge [QUERY_MAX];
    longint query_kill_edge [QUERY_MAX];
    bit     query_killed [QUERY_MAX];
    bit     query_timed [QUERY_MAX];
    longint query_hit_edge [QUERY_MAX];
    int     query_pairs_before [QUERY_MAX];
    logic [12:0] query_seen_id [QUERY_MAX];
    int     index_user [ENTRY_COUNT];
    int     vertex_user [ENTRY_COUNT];
    logic [29:0] index_shadow [ENTRY_COUNT];
    bit     index_known [ENTRY_COUNT];
    int     fill_rows_pending;
    logic signed [15:0] pose_rotation [3][3];
    logic signed [15:0] pose_translation [3];
    logic [47:0] vertex_shadow [ENTRY_COUNT];
    bit     vertex_known [ENTRY_COUNT];
    bit     query_coplanar [QUERY_MAX];
    bit     query_released [QUERY_MAX];
    bit     verdict_saturated;

    // Events since the last core reset, for the counters
    int     count_pairs;
    int     count_fills;
    int     count_fill_errors;
    int     count_verdicts;
    int     count_kills;
    int     count_hit_verdicts;
    longint sum_full_miss;
    longint sum_reject_miss;
    bit     counters_exact;
    longint history_pair [$];
    longint history_fill [$];
    longint history_fill_error [$];
    longint history_verdict [$];
    longint history_kill [$];

    // Run totals
    int     total_verdicts;
    int     total_kills;
    int     total_pairs;
    int     total_fills;
    int     kill_measured;
    int     kill_worst;
    int     kill_after_pairs;
    int     kill_stopped_queries;
    int     kill_cycle_last_pairs;
    int     kill_hold_timeouts;
    longint pair_idle_edges;
    int     intake_stall_run;
    int     intake_stall_longest;

    // Port history for the protocol checks
    bit           previous_pair_valid;
    bit           previous_pair_ready;
    logic [167:0] previous_pair_data;
    bit           previous_fill_valid;
    bit           previous_fill_ready;
    logic [63:0]  previous_fill_data;
    bit           previous_verdict_valid;
    bit           previous_verdict_ready;
    logic [39:0]  previous_verdict_data;

    // Register-domain bench state
    longint     reg_cycle;
    logic [2:0] reg_rst_history;
    bit         reg_checked;
    bit         reg_busy;
    bit         reg_previous_ack;
    bit         reg_previous_req;
    bit         reg_transfer_write;
    logic [44:0] reg_previous_fields;
    real        reg_request_time;
    real        reg_ack_time;
    real        core_reset_fall_time;
    real        core_reset_rise_time;
    logic [31:0] scratch_value;

    // Scenario loading
    task automatic load_scenario(string name);
        string base;
        int    fd;
        int    queries;
        bit    any;
        bit    previous_last;
        logic [12:0] previous_id;
        logic [3:0]  kind;
        int    rows;
        int    fills;
        logic [63:0] word;
        base = {"tests/cases/top_", name};
        foreach (file_id_used[i])
            file_id_used[i] = 1'b0;
        for (int i = 0; i < ENTRY_COUNT; i++) begin
            file_triangle_first[i] = COMMAND_MAX;
            file_vertex_first[i] = COMMAND_MAX;
        end

        // Check that every file is there
        fd = $fopen({base, ".count.hex"}, "r");
        if (fd == 0) begin
            report_error($sformatf("missing scenario file %s.count.hex", base));
            finish_run();
        end
        $fclose(fd);
        fd = $fopen({base, ".hex"}, "r");
        if (fd == 0) begin
            report_error($sformatf("missing scenario file %s.hex", base));
            finish_run();
        end
        $fclose(fd);
        fd = $fopen({base, "_expect.hex"}, "r");
        if (fd == 0) begin
            report_error($sformatf("missing scenario file %s_expect.hex", base));
            finish_run();
        end
        $fclose(fd);

        // Read counts, commands and verdicts
        file_count[0] = '1;
        file_count[1] = '1;
        $readmemh({base, ".count.hex"}, file_count);
        if (file_count[0] == 0 || file_count[0] > COMMAND_MAX || file_count[1] > QUERY_MAX) begin
            report_error($sformatf("%s.count.hex: unusable counts %0d, %0d", base, file_count[0], file_count[1]));
            finish_run();
        end
        file_cmd_count = file_count[0];
        file_expect_count = file_count[1];
        for (int i = 0; i < file_cmd_count; i++)
            file_cmd[i] = '1;
        for (int i = 0; i < file_expect_count; i++)
            file_expect[i] = '1;
        $readmemh({base, ".hex"}, file_cmd);
        $readmemh({base, "_expect.hex"}, file_expect);

        // Parse the commands
        queries = 0;
        any = 1'b0;
        previous_last = 1'b1;
        previous_id = '0;
        rows = 0;
        fills = 0;
        for (int i = 0; i < file_cmd_count; i++) begin
            kind = file_cmd[i][171:168];
            if (kind == KIND_PAIR) begin
                if (!any || previous_last || file_cmd[i][167:155] != previous_id)
                    queries++;
                any = 1'b1;
                previous_id = file_cmd[i][167:155];
                previous_last = file_cmd[i][144];
                file_id_used[previous_id] = 1'b1;
            end else if (kind == KIND_FILL) begin
                word = file_cmd[i][63:0];
                if (rows > 0)
                    rows--;
                else if (word[63:60] == OP_POSE)
                    rows = 3;
                else if (word[63:60] == OP_VERTEX && file_vertex_first[word[57:48]] > fills)
                    file_vertex_first[word[57:48]] = fills;
                else if (word[63:60] == OP_TRIANGLE && file_triangle_first[word[49:40]] > fills)
                    file_triangle_first[word[49:40]] = fills;
                fills++;
            end else if (kind != KIND_BARRIER) begin
                report_error($sformatf("%s.hex line %0d: unreadable command %h", base, i + 1, file_cmd[i]));
                finish_run();
            end
        end
        for (int i = 0; i < file_expect_count; i++) begin
            if (file_expect[i] === '1) begin
                report_error($sformatf("%s_expect.hex: line %0d missing", base, i + 1));
                finish_run();
            end
        end
        if (queries != file_expect_count) begin
            report_error($sformatf("%s: %0d queries in the commands, %0d verdicts expected", base, queries, file_expect_count));
            finish_run();
        end
        $display("[%0t] scenario %s: %0d commands, %0d verdicts", $realtime, name, file_cmd_count, file_expect_count);
    endtask

    // Program building
    function automatic void program_clear();
        prog_len = 0;
        prog_expect_count = 0;
        prog_query_count = 0;
    endfunction

    function automatic void program_push(logic [171:0] command);
        if (prog_len >= COMMAND_MAX) begin
            report_error("program longer than the bench holds");
            return;
        end
        prog_cmd[prog_len] = command;
        prog_len++;
    endfunction

    function automatic void program_push_expect(logic [39:0] verdict);
        if (prog_expect_count >= QUERY_MAX) begin
            report_error("program has more queries than the bench holds");
            return;
        end
        prog_expect[prog_expect_count] = verdict;
        prog_expect_count++;
    endfunction

    // Copy the scenario, cut after query_limit queries at a query that has ended (0 keeps all)
    function automatic void program_add_file(int query_limit);
        int cut;
        int queries;
        bit any;
        bit previous_last;
        logic [12:0] previous_id;
        cut = file_cmd_count;
        queries = 0;
        any = 1'b0;
        previous_last = 1'b1;
        previous_id = '0;
        for (int i = 0; i < file_cmd_count; i++) begin
            if (file_cmd[i][171:168] == KIND_PAIR) begin
                if (!any || previous_last || file_cmd[i][167:155] != previous_id) begin
                    if (query_limit > 0 && queries >= query_limit && previous_last) begin
                        cut = i;
                        break;
                    end
                    queries++;
                end
                any = 1'b1;
                previous_id = file_cmd[i][167:155];
                previous_last = file_cmd[i][144];
            end
        end
        for (int i = 0; i < cut; i++)
            program_push(file_cmd[i]);
        for (int i = 0; i < queries; i++)
            program_push_expect(file_expect[i]);
    endfunction

    function automatic void program_add_barrier();
        program_push({KIND_BARRIER, 168'd0});
    endfunction

    // Obstacle whose three vertices are collinear, so its normal is zero and every pair
    // with it is a degenerate miss whatever the robot triangle holds
    function automatic logic [143:0] degenerate_obstacle();
        logic signed [15:0] point [3];
        logic signed [15:0] step [3];
        logic [47:0] vertex [3];
        bit still;
        still = random_below(STREAM_DATA, 4) == 0;
        for (int k = 0; k < 3; k++) begin
            point[k] = 16'(int'(random_below(STREAM_DATA, 32001)) - 16000);
            step[k] = still ? 16'sd0 : 16'(int'(random_below(STREAM_DATA, 16001)) - 8000);
        end
        for (int j = 0; j < 3; j++)
            vertex[j] = {point[2] + 16'(j) * step[2], point[1] + 16'(j) * step[1], point[0] + 16'(j) * step[0]};
        return {vertex[2], vertex[1], vertex[0]};
    endfunction

    // Triangle whose index entry and known vertices the scenario rewrites latest, as a
    // count of fill words (COMMAND_MAX when never)
    int safe_triangle_margin;

    function automatic logic [9:0] safe_triangle();
        int best;
        int margin;
        best = 0;
        safe_triangle_margin = -1;
        for (int t = ENTRY_COUNT - 1; t >= 0; t--) begin
            margin = file_triangle_first[t];
            if (index_known[t])
                for (int j = 0; j < 3; j++)
                    if (file_vertex_first[index_shadow[t][10 * j +: 10]] < margin)
                        margin = file_vertex_first[index_shadow[t][10 * j +: 10]];
            if (margin > safe_triangle_margin) begin
                safe_triangle_margin = margin;
                best = t;
            end
        end
        return 10'(best);
    endfunction

    // Query ID that the scenario never uses and that differs from its neighbours
    int free_id_cursor;

    function automatic logic [12:0] free_id(logic [12:0] avoid_a, logic [12:0] avoid_b);
        logic [12:0] id;
        for (int n = 0; n < 8192; n++) begin
            id = 13'(8191 - ((free_id_cursor + n) % 8192));
            if (!file_id_used[id] && id != avoid_a && id != avoid_b) begin
                free_id_cursor = free_id_cursor + n + 1;
                return id;
            end
        end
        free_id_cursor++;
        return (avoid_a == 13'h1FFF || avoid_b == 13'h1FFF) ? 13'h1FFE : 13'h1FFF;
    endfunction

    function automatic logic [12:0] last_program_id();
        for (int c = prog_len - 1; c >= 0; c--)
            if (prog_cmd[c][171:168] == KIND_PAIR)
                return prog_cmd[c][167:155];
        return 13'h1FFF;
    endfunction

    function automatic logic [12:0] first_file_id();
        for (int c = 0; c < file_cmd_count; c++)
            if (file_cmd[c][171:168] == KIND_PAIR)
                return file_cmd[c][167:155];
        return 13'h1FFF;
    endfunction

    // Degenerate queries of one to three pairs, each ending with its last-pair flag
    function automatic void program_add_degenerate(int queries, logic [12:0] next_id);
        logic [12:0] id;
        logic [12:0] previous;
        logic [9:0]  triangle;
        int pairs;
        previous = last_program_id();
        for (int q = 0; q < queries; q++) begin
            id = free_id(previous, (q == queries - 1) ? next_id : previous);
            pairs = 1 + random_below(STREAM_DATA, 3);
            triangle = safe_triangle();
            for (int p = 0; p < pairs; p++)
                program_push({KIND_PAIR, id, triangle, 1'(p == pairs - 1), degenerate_obstacle()});
            program_push_expect({id, 1'b0, 13'(pairs), 13'd0});
            previous = id;
        end
    endfunction

    // One long degenerate query, which the intake can take in every cycle
    function automatic void program_add_long_query(int pairs);
        logic [12:0] id;
        logic [9:0]  triangle;
        id = free_id(last_program_id(), last_program_id());
        triangle = safe_triangle();
        for (int p = 0; p < pairs; p++)
            program_push({KIND_PAIR, id, triangle, 1'(p == pairs - 1), degenerate_obstacle()});
        program_push_expect({id, 1'b0, 13'(pairs), 13'd0});
    endfunction

    // Derived tables of the program
    function automatic void program_finalize();
        int fills;
        int queries;
        int multi_hits;
        bit any;
        bit previous_last;
        logic [12:0] previous_id;
        logic [3:0] kind;
        int q;
        fills = 0;
        queries = 0;
        multi_hits = 0;
        any = 1'b0;
        previous_last = 1'b1;
        previous_id = '0;
        prog_pair_total = 0;
        for (int c = 0; c < prog_len; c++) begin
            kind = prog_cmd[c][171:168];
            prog_fills_before[c] = fills;
            prog_queries_before[c] = queries;
            prog_query[c] = -1;
            prog_pair_ordinal[c] = 0;
            if (kind == KIND_FILL) begin
                fills++;
            end else if (kind == KIND_PAIR) begin
                if (!any || previous_last || prog_cmd[c][167:155] != previous_id) begin
                    q = queries;
                    queries++;
                    prog_query_id[q] = prog_cmd[c][167:155];
                    prog_query_pairs[q] = 0;
                end
                q = queries - 1;
                prog_query[c] = q;
                prog_pair_ordinal[c] = prog_query_pairs[q];
                prog_query_pairs[q]++;
                prog_query_last[q] = c;
                prog_pair_total++;
                any = 1'b1;
                previous_id = prog_cmd[c][167:155];
                previous_last = prog_cmd[c][144];
            end
        end
        prog_query_count = queries;
        program_plan_fills();
        if (queries != prog_expect_count)
            report_error($sformatf("program: %0d queries but %0d expected verdicts", queries, prog_expect_count));
        if (any && !previous_last)
            report_error("program: the last query has no last-pair flag and would never end");
        prog_hit_count = 0;
        for (int i = 0; i < queries && i < prog_expect_count; i++) begin
            prog_query_hit[i] = prog_expect[i][26];
            prog_query_mode[i] = -1;
            if (prog_expect[i][39:27] != prog_query_id[i])
                report_error($sformatf("expected verdict %0d carries ID %h, its query has %h", i, prog_expect[i][39:27], prog_query_id[i]));
            if (prog_query_hit[i]) begin
                prog_hit_count++;
                if (prog_expect[i][25:0] != 26'd0)
                    report_error($sformatf("expected hit verdict %0d has non-zero counts", i));
                if (prog_query_pairs[i] >= 2) begin
                    prog_query_mode[i] = multi_hits % 3;
                    multi_hits++;
                end
            end else begin
                if (prog_expect[i][25:13] != 13'((prog_query_pairs[i] > 8191) ? 8191 : prog_query_pairs[i]))
                    report_error($sformatf("expected miss verdict %0d counts %0d pairs, its query has %0d", i, prog_expect[i][25:13], prog_query_pairs[i]));
                if (prog_expect[i][12:0] > prog_expect[i][25:13])
                    report_error($sformatf("expected miss verdict %0d has more full tests than pairs", i));
            end
        end
    endfunction

    // Timed candidates and the last query that reads each entry ahead of every fill word.
    // A timed candidate is a single-pair hit whose robot triangle is the previous pair's,
    // with no fill word between them, so the triangle is in the cache.
    function automatic void program_plan_fills();
        int rows;
        int previous_pair;
        int q;
        logic [63:0] word;
        logic [9:0]  entry;
        rows = 0;
        previous_pair = -1;
        for (int e = 0; e < ENTRY_COUNT; e++) begin
            triangle_last_user[e] = -1;
            vertex_last_user[e] = -1;
            index_planned[e] = index_shadow[e];
            index_planned_known[e] = index_known[e];
        end
        for (int c = 0; c < prog_len; c++) begin
            prog_timed[c] = 1'b0;
            prog_fill_need[c] = -1;
            case (prog_cmd[c][171:168])
                KIND_PAIR: begin
                    q = prog_query[c];
                    entry = prog_cmd[c][154:145];
                    prog_timed[c] = q < prog_expect_count && prog_query_pairs[q] == 1 && prog_expect[q][26] &&
                                    previous_pair >= 0 && prog_cmd[previous_pair][154:145] == entry;
                    triangle_last_user[entry] = q;
                    if (index_planned_known[entry])
                        for (int j = 0; j < 3; j++)
                            vertex_last_user[index_planned[entry][10 * j +: 10]] = q;
                    previous_pair = c;
                end
                KIND_FILL: begin
                    word = prog_cmd[c][63:0];
                    previous_pair = -1;
                    if (rows > 0) begin
                        rows--;
                    end else if (word[63:60] == OP_POSE) begin
                        rows = 3;
                    end else if (word[63:60] == OP_VERTEX) begin
                        prog_fill_need[c] = vertex_last_user[word[57:48]];
                    end else if (word[63:60] == OP_TRIANGLE) begin
                        entry = word[49:40];
                        prog_fill_need[c] = triangle_last_user[entry];
                        index_planned[entry] = word[29:0];
                        index_planned_known[entry] = 1'b1;
                    end
                end
                default: ;
            endcase
        end
    endfunction

    // Sessions: one pass of the program between core resets
    function automatic void session_start(bit early);
        pair_ptr = 0;
        pair_presenting = 1'b0;
        pair_gap = 0;
        hold_query = -1;
        hold_wait = 0;
        fill_ptr = 0;
        fill_presenting = 1'b0;
        fill_is_noise = 1'b0;
        fill_gap = 0;
        fills_accepted = 0;
        pairs_accepted = 0;
        queries_started = 0;
        verdicts_accepted = 0;
        any_pair = 1'b0;
        last_pair_flag = 1'b1;
        last_pair_id = '0;
        for (int q = 0; q < prog_query_count; q++) begin
            query_killed[q] = 1'b0;
            query_kill_edge[q] = -1;
            query_start_edge[q] = -1;
            query_timed[q] = 1'b0;
            query_hit_edge[q] = -1;
            query_pairs_before[q] = 0;
            query_coplanar[q] = 1'b0;
            query_released[q] = 1'b0;
        end
        for (int e = 0; e < ENTRY_COUNT; e++) begin
            index_user[e] = -1;
            vertex_user[e] = -1;
        end
        session_index++;
        session_early = early;
        last_progress_cycle = cycle;
        session_active = 1'b1;
    endfunction

    function automatic bit session_done();
        return session_active && pair_ptr >= prog_len && fill_ptr >= prog_len &&
               !pair_presenting && !fill_presenting && verdicts_accepted == prog_query_count;
    endfunction

    function automatic void counters_clear();
        count_pairs = 0;
        count_fills = 0;
        count_fill_errors = 0;
        count_verdicts = 0;
        count_kills = 0;
        count_hit_verdicts = 0;
        sum_full_miss = 0;
        sum_reject_miss = 0;
        verdict_saturated = 1'b0;
        history_pair.delete();
        history_fill.delete();
        history_fill_error.delete();
        history_verdict.delete();
        history_kill.delete();
    endfunction

    // Drop the session once the core reset has taken hold
    function automatic void session_flush();
        if (session_active)
            $display("[%0t] core reset: session %0d dropped with %0d of %0d verdicts", $realtime, session_index,
                     verdicts_accepted, prog_query_count);
        session_active = 1'b0;
        pair_presenting = 1'b0;
        fill_presenting = 1'b0;
        fill_rows_pending = 0;
        pose_reset();
        counters_clear();
        counters_exact = 1'b1;
        flush_pending = 1'b0;
    endfunction

    function automatic bit entry_open(int user);
        return user >= 0 && user >= verdicts_accepted && user < queries_started;
    endfunction

    // Pose after reset
    function automatic void pose_reset();
        for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < 3; j++)
                pose_rotation[k][j] = (k == j) ? 16'sh4000 : 16'sh0000;
            pose_translation[k] = 16'sh0000;
        end
    endfunction

    // World coordinate k of a link-local vertex, rounded half away from zero and saturated
    function automatic logic [15:0] transform_row(int k, logic [47:0] local_vertex);
        longint acc;
        longint q;
        acc = longint'(pose_rotation[k][0]) * longint'($signed(local_vertex[15:0])) +
              longint'(pose_rotation[k][1]) * longint'($signed(local_vertex[31:16])) +
              longint'(pose_rotation[k][2]) * longint'($signed(local_vertex[47:32])) +
              longint'(pose_translation[k]) * 16384;
        if (acc >= 0)
            q = (acc + 8192) / 16384;
        else
            q = -((8192 - acc) / 16384);
        if (q > 32767)
            q = 32767;
        if (q < -32768)
            q = -32768;
        return 16'(q);
    endfunction

    function automatic longint coordinate(logic [47:0] vertex, int k);
        return longint'($signed(vertex[16 * k +: 16]));
    endfunction

    // A hit is coplanar when every robot vertex lies in the obstacle's plane
    function automatic bit pair_coplanar(logic [9:0] triangle, logic [143:0] obstacle);
        logic [47:0] robot [3];
        logic [47:0] other [3];
        longint u [3];
        longint v [3];
        longint normal [3];
        longint distance;
        if (!index_known[triangle])
            return 1'b0;
        for (int j = 0; j < 3; j++) begin
            if (!vertex_known[index_shadow[triangle][10 * j +: 10]])
                return 1'b0;
            robot[j] = vertex_shadow[index_shadow[triangle][10 * j +: 10]];
            other[j] = obstacle[48 * j +: 48];
        end
        for (int k = 0; k < 3; k++) begin
            u[k] = coordinate(other[0], k) - coordinate(other[2], k);
            v[k] = coordinate(other[1], k) - coordinate(other[2], k);
        end
        normal[0] = u[1] * v[2] - u[2] * v[1];
        normal[1] = u[2] * v[0] - u[0] * v[2];
        normal[2] = u[0] * v[1] - u[1] * v[0];
        if (normal[0] == 0 && normal[1] == 0 && normal[2] == 0)
            return 1'b0;
        for (int j = 0; j < 3; j++) begin
            distance = 0;
            for (int k = 0; k < 3; k++)
                distance += (coordinate(robot[j], k) - coordinate(other[2], k)) * normal[k];
            if (distance != 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Kill port
    function automatic void on_kill();
        int found;
        count_kills++;
        total_kills++;
        history_kill.push_back(cycle);
        last_progress_cycle = cycle;
        if (!session_active) begin
            report_error($sformatf("kill %h with no query outstanding", kill_query));
            return;
        end
        found = -1;
        for (int s = verdicts_accepted; s < queries_started; s++)
            if (query_seen_id[s] == kill_query)
                found = s;
        if (found < 0) begin
            report_error($sformatf("kill %h matches no open query", kill_query));
        end else if (!prog_query_hit[found]) begin
            report_error($sformatf("kill %h for query %0d whose verdict is a miss", kill_query, found));
        end else if (query_killed[found]) begin
            report_error($sformatf("second kill %h for query %0d", kill_query, found));
        end else begin
            query_killed[found] = 1'b1;
            query_kill_edge[found] = cycle;
            if (query_timed[found])
                time_kill(found);
        end
    endfunction

    // Latency of a timed kill from its hit edge, and the order of kills whose hits share an edge
    function automatic void time_kill(int found);
        int latency;
        int behind;
        longint previous_kill;
        string kind;
        kind = query_coplanar[found] ? "coplanar" : "general";
        behind = pairs_accepted - query_pairs_before[found] - 1;
        if (behind >= TILE_COUNT - 1) begin
            $display("[%0t] kill %h: %s hit not timed, %0d pairs were accepted behind it", $realtime, kill_query, kind, behind);
            return;
        end
        latency = int'(cycle - query_hit_edge[found]);
        $display("[%0t] kill %h: %0d cycles after its %s pair was accepted, latency %0d", $realtime, kill_query,
                 cycle - query_start_edge[found], kind, latency);
        if (kill_measured == 0 || latency > kill_worst)
            kill_worst = latency;
        kill_measured++;
        previous_kill = -1;
        for (int s = verdicts_accepted; s < found; s++) begin
            if (!query_timed[s] || query_hit_edge[s] != query_hit_edge[found])
                continue;
            if (!query_killed[s])
                report_error($sformatf("kill %h left ahead of the kill of older query %0d, whose hit came in the same cycle",
                                       kill_query, s));
            else if (query_kill_edge[s] > previous_kill)
                previous_kill = query_kill_edge[s];
        end
        if (previous_kill >= 0 && previous_kill != cycle - 1)
            report_error($sformatf("kill %h left %0d cycles after the kill of an older query whose hit came in the same cycle",
                                   kill_query, cycle - previous_kill));
    endfunction

    // A candidate is timed when the lane has settled, its robot triangle came with the
    // previous pair after the last fill word, and every open query is a timed single pair
    function automatic bit timed_now(int index, logic [9:0] triangle);
        if (!prog_timed[index] || !any_pair || last_pair_triangle != triangle)
            return 1'b0;
        if (last_fill_edge >= last_pair_edge || cycle - last_fill_edge < LANE_SETTLE)
            return 1'b0;
        // The new query is already counted in queries_started
        for (int s = verdicts_accepted; s < queries_started - 1; s++)
            if (!query_timed[s])
                return 1'b0;
        return 1'b1;
    endfunction

    // Pair port
    function automatic void on_pair();
        logic [12:0] id;
        logic [9:0]  triangle;
        bit          last;
        bit          new_query;
        int          seq;
        string       kind;
        id = pair_data[167:155];
        triangle = pair_data[154:145];
        last = pair_data[144];
        last_progress_cycle = cycle;
        count_pairs++;
        total_pairs++;
        history_pair.push_back(cycle);
        if (!session_active || !pair_presenting) begin
            report_error("pair accepted while the bench presented none");
            return;
        end
        new_query = !any_pair || last_pair_flag || id != last_pair_id;
        if (new_query) begin
            if (any_pair && id == last_pair_id)
                report_error($sformatf("source rule: consecutive queries carry ID %h", id));
            for (int s = verdicts_accepted; s < queries_started; s++)
                if (query_seen_id[s] == id)
                    report_error($sformatf("source rule: ID %h reused before the verdict of query %0d was accepted", id, s));
            seq = queries_started;
            queries_started++;
            if (prog_query[pair_present_index] != seq)
                report_error($sformatf("bench: pair %0d belongs to query %0d, intake counts %0d", pair_present_index,
                                       prog_query[pair_present_index], seq));
            query_seen_id[seq] = id;
            query_start_edge[seq] = cycle;
            query_pairs_before[seq] = pairs_accepted;
            query_timed[seq] = timed_now(pair_present_index, triangle);
            query_coplanar[seq] = query_timed[seq] && pair_coplanar(triangle, pair_data[143:0]);
            if (query_timed[seq]) begin
                query_hit_edge[seq] = cycle + (query_coplanar[seq] ? IDLE_HIT_LATENCY_COPLANAR : IDLE_HIT_LATENCY);
                kind = query_coplanar[seq] ? "coplanar" : "general";
                $display("[%0t] hit %h to be timed: robot triangle %0d in the cache, %s, %0d open queries ahead of it", $realtime,
                         id, triangle, kind, seq - verdicts_accepted);
            end
        end
        last_pair_edge = cycle;
        last_pair_triangle = triangle;
        seq = queries_started - 1;
        if (query_killed[seq]) begin
            if (cycle > query_kill_edge[seq])
                kill_after_pairs++;
            if (cycle == query_kill_edge[seq] && last)
                kill_cycle_last_pairs++;
        end

        // Entries in use until the verdict is accepted
        index_user[triangle] = seq;
        if (index_known[triangle]) begin
            vertex_user[index_shadow[triangle][9:0]] = seq;
            vertex_user[index_shadow[triangle][19:10]] = seq;
            vertex_user[index_shadow[triangle][29:20]] = seq;
        end

        any_pair = 1'b1;
        last_pair_id = id;
        last_pair_flag = last;
        pairs_accepted++;
        pair_presenting = 1'b0;
        pair_ptr = pair_present_index + 1;
        pair_gap = draw_gap(STREAM_PAIR);
        if (kill_modes_on && next_pair_timed(pair_ptr))
            pair_gap = 0;
    endfunction

    function automatic bit next_pair_timed(int from);
        for (int c = from; c < prog_len; c++)
            if (prog_cmd[c][171:168] == KIND_PAIR)
                return prog_timed[c];
        return 1'b0;
    endfunction

    // Fill port
    function automatic void on_fill();
        logic [63:0] word;
        logic [9:0]  entry;
        word = fill_data;
        last_progress_cycle = cycle;
        last_fill_edge = cycle;
        count_fills++;
        total_fills++;
        history_fill.push_back(cycle);
        if (fill_rows_pending > 0) begin
            pose_rotation[3 - fill_rows_pending][0] = word[15:0];
            pose_rotation[3 - fill_rows_pending][1] = word[31:16];
            pose_rotation[3 - fill_rows_pending][2] = word[47:32];
            pose_translation[3 - fill_rows_pending] = word[63:48];
            fill_rows_pending--;
        end else begin
            case (word[63:60])
                OP_NOP: ;
                OP_POSE: fill_rows_pending = 3;
                OP_VERTEX: begin
                    entry = word[57:48];
                    if (entry_open(vertex_user[entry]))
                        report_error($sformatf("source rule: vertex %0d rewritten while query %0d uses it", entry, vertex_user[entry]));
                    vertex_shadow[entry] = {transform_row(2, word[47:0]), transform_row(1, word[47:0]), transform_row(0, word[47:0])};
                    vertex_known[entry] = 1'b1;
                end
                OP_TRIANGLE: begin
                    entry = word[49:40];
                    if (entry_open(index_user[entry]))
                        report_error($sformatf("source rule: triangle %0d rewritten while query %0d uses it", entry, index_user[entry]));
                    index_shadow[entry] = word[29:0];
                    index_known[entry] = 1'b1;
                end
                default: begin
                    count_fill_errors++;
                    history_fill_error.push_back(cycle);
                end
            endcase
        end
        if (!session_active || !fill_presenting) begin
            report_error("fill word accepted while the bench presented none");
            return;
        end
        if (!fill_is_noise) begin
            if (prog_fill_need[fill_present_index] >= verdicts_accepted)
                report_error($sformatf("source rule: fill word %0d rewrites an entry that query %0d reads, before its verdict was accepted",
                                       fill_present_index, prog_fill_need[fill_present_index]));
            fills_accepted++;
            fill_ptr = fill_present_index + 1;
        end
        fill_presenting = 1'b0;
        fill_gap = draw_gap(STREAM_FILL);
    endfunction

    // Verdict port
    function automatic void on_verdict();
        int s;
        logic [39:0] expected;
        count_verdicts++;
        total_verdicts++;
        history_verdict.push_back(cycle);
        last_progress_cycle = cycle;
        if (!session_active) begin
            report_error($sformatf("verdict %h with no query outstanding", verdict_data));
            return;
        end
        if (verdicts_accepted >= queries_started) begin
            report_error($sformatf("verdict %h before its query's first pair was accepted", verdict_data));
            return;
        end
        s = verdicts_accepted;
        expected = prog_expect[s];
        if (verdict_data !== expected)
            report_error($sformatf("verdict %0d: got %h (ID %h hit %0d pairs %0d full %0d), expected %h (ID %h hit %0d pairs %0d full %0d)",
                                   s, verdict_data, verdict_data[39:27], verdict_data[26], verdict_data[25:13], verdict_data[12:0],
                                   expected, expected[39:27], expected[26], expected[25:13], expected[12:0]));
        if (prog_query_hit[s]) begin
            count_hit_verdicts++;
            if (!query_killed[s])
                report_error($sformatf("hit verdict %0d (ID %h) left with no kill before it", s, expected[39:27]));
            else if (query_kill_edge[s] >= cycle)
                report_error($sformatf("hit verdict %0d (ID %h) left in the cycle of its kill", s, expected[39:27]));
        end else begin
            if (expected[25:13] == 13'h1FFF)
                verdict_saturated = 1'b1;
            verdict_full_sum += expected[12:0];
            sum_full_miss += expected[12:0];
            sum_reject_miss += expected[25:13] - expected[12:0];
        end
        verdicts_accepted++;
        if (verdicts_accepted % 2000 == 0)
            $display("[%0t] %0d verdicts of %0d checked", $realtime, verdicts_accepted, prog_query_count);
    endfunction

    // Core-domain checks, once per rising edge with the values before the edge
    task automatic core_sample();
        bit in_reset;
        bit reset_near;
        cycle++;
        in_reset = !rst_history[2];
        reset_near = !rst_n || rst_history != 3'b111;
        if (flush_pending && in_reset)
            session_flush();

        // Outputs stay low while the core is in reset
        if (in_reset && (pair_ready || fill_ready || verdict_valid || kill_valid))
            report_error($sformatf("core in reset but pair_ready %b fill_ready %b verdict_valid %b kill_valid %b",
                                   pair_ready, fill_ready, verdict_valid, kill_valid));

        // Outputs known once the core has been reset
        if (core_checked && $isunknown({pair_ready, fill_ready, kill_valid, kill_query, verdict_valid, verdict_data, scan_out}))
            report_error("unknown value on a core-domain output");

        // Own sources hold valid and data until accepted
        if (!reset_near) begin
            if (previous_pair_valid && !previous_pair_ready && (!pair_valid || pair_data !== previous_pair_data))
                report_error("pair source dropped or changed a word before it was accepted");
            if (previous_fill_valid && !previous_fill_ready && (!fill_valid || fill_data !== previous_fill_data))
                report_error("fill source dropped or changed a word before it was accepted");
            if (previous_verdict_valid && !previous_verdict_ready && (!verdict_valid || verdict_data !== previous_verdict_data))
                report_error("verdict port dropped or changed a verdict before it was accepted");
        end

        // Transfers, once the core has been seen in reset, since the outputs are
        // not defined before the reset reaches the core after power-up
        if (in_reset)
            core_reset_seen = 1'b1;
        if (!in_reset && core_reset_seen) begin
            if (kill_valid)
                on_kill();
            if (pair_valid && pair_ready)
                on_pair();
            if (fill_valid && fill_ready)
                on_fill();
            if (verdict_valid && verdict_ready)
                on_verdict();
        end

        // Intake stalls and idle source cycles
        if (session_active && pair_valid && !pair_ready && !in_reset) begin
            intake_stall_run++;
            if (intake_stall_run > intake_stall_longest)
                intake_stall_longest = intake_stall_run;
        end else begin
            intake_stall_run = 0;
        end
        if (session_active && !pair_valid)
            pair_idle_edges++;

        // Progress watchdog
        if (session_active && !session_done() && cycle - last_progress_cycle > STALL_LIMIT) begin
            report_error($sformatf("no transfer for %0d cycles: pair %0d/%0d fill %0d/%0d verdicts %0d/%0d queries started %0d pair_valid %b pair_ready %b",
                                   STALL_LIMIT, pair_ptr, prog_len, fill_ptr, prog_len, verdicts_accepted, prog_query_count,
                                   queries_started, pair_valid, pair_ready));
            finish_run();
        end
        if (error_count >= ERROR_STOP)
            finish_run();

        previous_pair_valid = pair_valid;
        previous_pair_ready = pair_ready;
        previous_pair_data = pair_data;
        previous_fill_valid = fill_valid;
        previous_fill_ready = fill_ready;
        previous_fill_data = fill_data;
        previous_verdict_valid = verdict_valid;
        previous_verdict_ready = verdict_ready;
        previous_verdict_data = verdict_data;
        if (!rst_n)
            core_low_edges++;
        rst_history = {rst_history[1:0], rst_n};
    endtask

    // Gaps between transfers
    function automatic int draw_gap(int stream);
        int unsigned r;
        if (!gaps_on)
            return 0;
        r = random_below(stream, 100);
        if (r < gap_zero_percent)
            return 0;
        if (r < 97)
            return 1 + random_below(stream, 4);
        return 10 + random_below(stream, 40);
    endfunction

    function automatic bit barrier_passed(int index);
        return fills_accepted >= prog_fills_before[index] && verdicts_accepted >= prog_queries_before[index];
    endfunction

    // Kill run: hold the tail of a hitting query until its kill, then send, stop or
    // send the last pair in the kill's own cycle, by the query's mode
    localparam int HOLD_PRESENT = 0;
    localparam int HOLD_WAIT    = 1;
    localparam int HOLD_SKIP    = 2;

    function automatic int hold_decision(int index);
        int q;
        int pairs;
        int hold_from;
        int next;
        q = prog_query[index];
        if (!kill_modes_on || prog_query_mode[q] < 0)
            return HOLD_PRESENT;
        pairs = prog_query_pairs[q];
        hold_from = (prog_query_mode[q] == 2) ? pairs - 1 : pairs - ((pairs - 1 < 3) ? pairs - 1 : 3);
        if (prog_pair_ordinal[index] < hold_from)
            return HOLD_PRESENT;
        if (query_killed[q]) begin
            if (prog_query_mode[q] == 1) begin
                next = prog_query_last[q] + 1;
                for (int c = index; c < next; c++)
                    if (prog_cmd[c][171:168] != KIND_PAIR)
                        return HOLD_PRESENT;
                if (next < prog_len && prog_cmd[next][171:168] == KIND_PAIR && prog_query[next] == q + 1)
                    return HOLD_SKIP;
            end
            return HOLD_PRESENT;
        end
        if (prog_query_mode[q] == 2 && kill_valid && kill_query == prog_query_id[q])
            return HOLD_PRESENT;
        if (query_released[q])
            return HOLD_PRESENT;
        if (hold_query != index) begin
            hold_query = index;
            hold_wait = 0;
        end
        hold_wait++;
        if (hold_wait > HOLD_TIMEOUT) begin
            kill_hold_timeouts++;
            query_released[q] = 1'b1;
            return HOLD_PRESENT;
        end
        return HOLD_WAIT;
    endfunction

    function automatic bit timed_aligned(int index);
        longint first_hit;
        longint hit_edge;
        first_hit = -1;
        for (int s = verdicts_accepted; s < queries_started; s++)
            if (query_timed[s] && !query_killed[s] && (first_hit < 0 || query_hit_edge[s] < first_hit))
                first_hit = query_hit_edge[s];
        if (first_hit < 0)
            return 1'b1;
        hit_edge = cycle + 1 + (pair_coplanar(prog_cmd[index][154:145], prog_cmd[index][143:0]) ? IDLE_HIT_LATENCY_COPLANAR
                                                                                              : IDLE_HIT_LATENCY);
        return hit_edge >= first_hit;
    endfunction

    function automatic logic [167:0] garbage_pair();
        logic [191:0] bits;
        bits = {random_word(STREAM_DATA), random_word(STREAM_DATA), random_word(STREAM_DATA), random_word(STREAM_DATA),
                random_word(STREAM_DATA), random_word(STREAM_DATA)};
        return bits[167:0];
    endfunction

    task automatic drive_pair_port();
        int decision;
        if (!session_active || (!rst_n && !session_early)) begin
            pair_valid = 1'b0;
            pair_presenting = 1'b0;
            return;
        end
        if (pair_presenting)
            return;
        pair_valid = 1'b0;
        if (garbage_on)
            pair_data = garbage_pair();
        if (pair_gap > 0) begin
            pair_gap--;
            return;
        end
        while (pair_ptr < prog_len && prog_cmd[pair_ptr][171:168] != KIND_PAIR) begin
            if (prog_cmd[pair_ptr][171:168] == KIND_BARRIER && !barrier_passed(pair_ptr))
                return;
            pair_ptr++;
        end
        if (pair_ptr >= prog_len || fills_accepted < prog_fills_before[pair_ptr])
            return;
        // Let the lane settle before a timed hit, and hold a timed hit until its own hit edge
        // would come no earlier than the first open timed hit, so that their kills queue
        if (kill_modes_on && prog_timed[pair_ptr] && (cycle - last_fill_edge < LANE_SETTLE || !timed_aligned(pair_ptr)))
            return;
        decision = hold_decision(pair_ptr);
        if (decision == HOLD_WAIT)
            return;
        if (decision == HOLD_SKIP) begin
            $display("[%0t] query %h killed: %0d remaining pairs not sent, next query follows with no flag", $realtime,
                     prog_query_id[prog_query[pair_ptr]], prog_query_last[prog_query[pair_ptr]] + 1 - pair_ptr);
            kill_stopped_queries++;
            pair_ptr = prog_query_last[prog_query[pair_ptr]] + 1;
            return;
        end
        pair_valid = 1'b1;
        pair_data = prog_cmd[pair_ptr][167:0];
        pair_present_index = pair_ptr;
        pair_presenting = 1'b1;
    endtask

    function automatic logic [63:0] noise_word();
        logic [3:0] opcode;
        logic [31:0] upper;
        opcode = (random_below(STREAM_FILL, 4) == 0) ? 4'(4 + random_below(STREAM_FILL, 12)) : OP_NOP;
        upper = random_word(STREAM_DATA);
        return {opcode, upper[27:0], random_word(STREAM_DATA)};
    endfunction

    task automatic drive_fill_port();
        bit program_busy;
        if (!session_active || (!rst_n && !session_early)) begin
            fill_valid = 1'b0;
            fill_presenting = 1'b0;
            return;
        end
        if (fill_presenting)
            return;
        fill_valid = 1'b0;
        if (garbage_on)
            fill_data = {random_word(STREAM_DATA), random_word(STREAM_DATA)};
        if (fill_gap > 0) begin
            fill_gap--;
            return;
        end
        while (fill_ptr < prog_len && prog_cmd[fill_ptr][171:168] != KIND_FILL) begin
            if (prog_cmd[fill_ptr][171:168] == KIND_BARRIER && !(pair_ptr > fill_ptr && barrier_passed(fill_ptr)))
                break;
            fill_ptr++;
        end
        if (fill_ptr < prog_len && prog_cmd[fill_ptr][171:168] == KIND_FILL) begin
            fill_valid = 1'b1;
            fill_data = prog_cmd[fill_ptr][63:0];
            fill_present_index = fill_ptr;
            fill_is_noise = 1'b0;
            fill_presenting = 1'b1;
            return;
        end

        // Filler words only between pose groups and while the program runs
        program_busy = fill_ptr < prog_len || verdicts_accepted < prog_query_count;
        if (noise_on && program_busy && fill_rows_pending == 0 && (noise_dense || random_below(STREAM_FILL, 8) == 0)) begin
            fill_valid = 1'b1;
            fill_data = noise_word();
            fill_is_noise = 1'b1;
            fill_presenting = 1'b1;
        end
    endtask

    task automatic drive_sink();
        case (sink_mode)
            0: verdict_ready = 1'b1;
            1: verdict_ready = random_below(STREAM_SINK, 100) < sink_percent;
            3: verdict_ready = sink_open;
            default: begin
                if (sink_count == 0) begin
                    sink_level = !sink_level;
                    sink_count = sink_level ? 20 + random_below(STREAM_SINK, 180) : 300 + random_below(STREAM_SINK, 600);
                end
                sink_count--;
                verdict_ready = sink_level;
            end
        endcase
    endtask

    // Core-domain engine: check on the rising edge, drive on the falling edge
    initial begin : core_engine
        wait (configured);
        forever begin
            @(posedge clk);
            core_sample();
            @(negedge clk);
            drive_pair_port();
            drive_fill_port();
            drive_sink();
        end
    end

    // Register-domain checks
    initial begin : register_monitor
        bit in_reset;
        bit reset_near;
        wait (configured);
        forever begin
            @(posedge reg_clk);
            reg_cycle++;
            in_reset = !reg_rst_history[2];
            reset_near = !reg_rst_n || reg_rst_history != 3'b111;
            if (in_reset && reg_ack)
                report_error("reg_ack high while the register side is in reset");
            if (reg_checked && $isunknown({reg_ack, reg_rdata}))
                report_error("unknown value on reg_ack or reg_rdata");
            if (reg_checked && !reset_near) begin
                if (reg_ack && !reg_previous_ack && !reg_req)
                    report_error("reg_ack rose while reg_req was low");
                if (!reg_ack && reg_previous_ack && reg_previous_req)
                    report_error("reg_ack fell while reg_req was still high");
                if (reg_ack && reg_transfer_write && reg_rdata != 32'd0)
                    report_error($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
                if (reg_previous_req && reg_req && {reg_write, reg_addr, reg_wdata} != reg_previous_fields)
                    report_error("requester changed a field while reg_req was high");
                if (reg_previous_req && !reg_req && !reg_previous_ack)
                    report_error("requester dropped reg_req before reg_ack");
                if (!reg_previous_req && reg_req && reg_previous_ack)
                    report_error("requester raised reg_req while reg_ack was high");
            end
            if (reg_req && !reg_previous_req)
                reg_transfer_write = reg_write;
            reg_previous_ack = reg_ack;
            reg_previous_req = reg_req;
            reg_previous_fields = {reg_write, reg_addr, reg_wdata};
            reg_rst_history = {reg_rst_history[1:0], reg_rst_n};
        end
    end

    // Four-phase register access; completed is 0 when a register reset cut it short.
    // With aligned set the caller stands on a falling reg_clk edge and the request rises at once.
    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result, output bit completed, input bit aligned = 1'b0);
        int  waited;
        bit  acknowledged;
        bit  sampled_ack;
        logic [31:0] sampled_data;
        real edge_time;
        real previous_edge_time;
        while (reg_busy)
            @(negedge reg_clk);
        reg_busy = 1'b1;
        completed = 1'b0;
        result = '0;
        if (!aligned)
            @(negedge reg_clk);
        if (reg_rst_n) begin
            reg_write = write;
            reg_addr = address;
            reg_wdata = write ? data : (garbage_on ? random_word(STREAM_REG) : 32'd0);
            reg_req = 1'b1;
            reg_request_time = now_ns();
            previous_edge_time = now_ns();
            acknowledged = 1'b0;
            waited = 0;
            forever begin
                @(posedge reg_clk);
                sampled_ack = reg_ack;
                sampled_data = reg_rdata;
                edge_time = now_ns();
                @(negedge reg_clk);
                if (!reg_rst_n) begin
                    reg_req = 1'b0;
                    break;
                end
                if (!acknowledged) begin
                    if (sampled_ack) begin
                        acknowledged = 1'b1;
                        result = sampled_data;
                        reg_ack_time = previous_edge_time;
                        reg_req = 1'b0;
                        waited = 0;
                        if (garbage_on) begin
                            reg_addr = 12'(random_below(STREAM_REG, 4096));
                            reg_wdata = random_word(STREAM_REG);
                            reg_write = 1'(random_below(STREAM_REG, 2));
                        end
                    end
                end else if (!sampled_ack) begin
                    completed = 1'b1;
                    break;
                end
                previous_edge_time = edge_time;
                waited++;
                if (waited > REG_TIMEOUT) begin
                    report_error($sformatf("register %s of %h: no %s for %0d reg_clk cycles", write ? "write" : "read", address,
                                           acknowledged ? "reg_ack fall" : "reg_ack", REG_TIMEOUT));
                    reg_req = 1'b0;
                    break;
                end
            end
        end
        reg_busy = 1'b0;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] result);
        bit completed;
        reg_access(1'b0, address, 32'd0, result, completed);
        if (!completed)
            report_error($sformatf("register read of %h did not complete", address));
    endtask

    task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] result;
        bit completed;
        reg_access(1'b1, address, data, result, completed);
        if (!completed)
            report_error($sformatf("register write of %h did not complete", address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Resets, each held low for a whole number of its own clock's rising edges
    task automatic reg_reset_pulse(int edges);
        reg_rst_n = 1'b0;
        repeat (edges) @(posedge reg_clk);
        wait_ns(reg_period_ns * 0.3);
        reg_rst_n = 1'b1;
    endtask

    // Program of a session for the current run
    int session_query_limit;
    bit session_lead_query;
    int session_tail_queries;
    int session_long_pairs;

    function automatic void build_session_program();
        program_clear();

        // Lead query, fenced off when the scenario rewrites its entries within its first fill words
        if (session_lead_query) begin
            program_add_degenerate(1, first_file_id());
            if (safe_triangle_margin < 256)
                program_add_barrier();
        end
        program_add_file(session_query_limit);
        if (session_tail_queries > 0) begin
            program_add_barrier();
            program_add_degenerate(session_tail_queries, 13'h1FFF);
        end
        if (session_long_pairs > 0) begin
            program_add_barrier();
            program_add_long_query(session_long_pairs);
        end
        program_finalize();
    endfunction

    // Core reset from now with a new session after it. With early set the sources present
    // while the reset is still low, otherwise they start in the first cycle after it.
    task automatic core_reset_session(bit early, int low_cycles = RESET_CYCLES);
        core_low_edges = 0;
        rst_n = 1'b0;
        core_reset_fall_time = now_ns();
        flush_pending = 1'b1;
        wait (!flush_pending);
        build_session_program();
        if (early)
            session_start(1'b1);
        while (core_low_edges < low_cycles) begin
            @(posedge clk);
            wait_ns(period_ns * 0.3);
        end
        rst_n = 1'b1;
        core_reset_rise_time = now_ns();
        if (!early)
            session_start(1'b0);
    endtask

    // Core reset at a random phase of clk
    task automatic core_reset_with_session(bit early);
        @(posedge clk);
        wait_ns(period_ns * (0.1 + 0.08 * real'(random_below(STREAM_TEST, 4))));
        core_reset_session(early);
    endtask

    task automatic wait_session_done();
        while (!session_done())
            @(posedge clk);
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Counters and status against what the bench saw, with the unit drained
    task automatic check_counters(string what);
        logic [31:0] pair_count;
        logic [31:0] full_count;
        logic [31:0] reject_count;
        logic [31:0] kill_count;
        logic [31:0] verdict_count;
        logic [31:0] fill_count;
        logic [31:0] fill_errors;
        logic [31:0] cancel_count;
        logic [31:0] status;
        wait_cycles(64);
        reg_read(ADDR_STATUS, status);
        if (status !== STATUS_IDLE)
            report_error($sformatf("%s: STATUS %h with the unit drained, expected %h", what, status, STATUS_IDLE));
        reg_read(ADDR_PAIR_COUNT, pair_count);
        reg_read(ADDR_FULL_COUNT, full_count);
        reg_read(ADDR_REJECT_COUNT, reject_count);
        reg_read(ADDR_KILL_COUNT, kill_count);
        reg_read(ADDR_VERDICT_COUNT, verdict_count);
        reg_read(ADDR_FILL_COUNT, fill_count);
        reg_read(ADDR_FILL_ERRORS, fill_errors);
        reg_read(ADDR_CANCEL_COUNT, cancel_count);
        $display("[%0t] %s: counters pairs %0d full %0d reject %0d kills %0d verdicts %0d fills %0d fill errors %0d canceled %0d",
                 $realtime, what, pair_count, full_count, reject_count, kill_count, verdict_count, fill_count, fill_errors, cancel_count);
        if (!counters_exact) begin
            $display("[%0t] %s: counters were cleared in traffic, exact comparison left out", $realtime, what);
            return;
        end
        if (pair_count != 32'(count_pairs))
            report_error($sformatf("%s: PAIR_COUNT %0d, bench accepted %0d", what, pair_count, count_pairs));
        if (kill_count != 32'(count_kills))
            report_error($sformatf("%s: KILL_COUNT %0d, bench saw %0d", what, kill_count, count_kills));
        if (verdict_count != 32'(count_verdicts))
            report_error($sformatf("%s: VERDICT_COUNT %0d, bench accepted %0d", what, verdict_count, count_verdicts));
        if (fill_count != 32'(count_fills))
            report_error($sformatf("%s: FILL_COUNT %0d, bench accepted %0d", what, fill_count, count_fills));
        if (fill_errors != 32'(count_fill_errors))
            report_error($sformatf("%s: FILL_ERRORS %0d, bench sent %0d reserved words", what, fill_errors, count_fill_errors));
        if (count_kills == 0) begin
            if (cancel_count != 0)
                report_error($sformatf("%s: CANCEL_COUNT %0d with no kill", what, cancel_count));
            if (full_count + reject_count != pair_count)
                report_error($sformatf("%s: FULL_COUNT %0d + REJECT_COUNT %0d differ from PAIR_COUNT %0d with no kill", what,
                                       full_count, reject_count, pair_count));
            if (longint'(full_count) != sum_full_miss && !verdict_saturated)
                report_error($sformatf("%s: FULL_COUNT %0d, verdicts add up to %0d", what, full_count, sum_full_miss));
            if (longint'(full_count) < sum_full_miss)
                report_error($sformatf("%s: FULL_COUNT %0d below the verdicts' %0d", what, full_count, sum_full_miss));
        end else begin
            if (longint'(full_count) + longint'(reject_count) + longint'(cancel_count) > longint'(pair_count))
                report_error($sformatf("%s: more results (%0d) than pairs (%0d)", what,
                                       longint'(full_count) + reject_count + cancel_count, pair_count));
            if (longint'(full_count) < sum_full_miss)
                report_error($sformatf("%s: FULL_COUNT %0d below the misses' %0d", what, full_count, sum_full_miss));
            if (longint'(reject_count) < sum_reject_miss && !verdict_saturated)
                report_error($sformatf("%s: REJECT_COUNT %0d below the misses' %0d", what, reject_count, sum_reject_miss));
        end
    endtask

    // Quiet ports after a drained session
    task automatic check_quiet(string what);
        wait_cycles(32);
        if (verdict_valid || kill_valid)
            report_error($sformatf("%s: verdict_valid %b kill_valid %b with nothing outstanding", what, verdict_valid, kill_valid));
    endtask

    // Background register traffic while a session runs
    bit background_stop;
    bit background_running;

    task automatic background_registers();
        logic [31:0] value;
        logic [31:0] previous_pairs;
        logic [31:0] data;
        int choice;
        background_running = 1'b1;
        previous_pairs = 0;
        while (!background_stop) begin
            choice = random_below(STREAM_REG, 6);
            case (choice)
                0: reg_expect(ADDR_ID, ID_VALUE, "background");
                1: begin
                    reg_read(ADDR_STATUS, value);
                    if (value[31:6] != 0 || value[2:0] > 4)
                        report_error($sformatf("STATUS %h out of range in traffic", value));
                end
                2: begin
                    reg_read(ADDR_PAIR_COUNT, value);
                    if (value < previous_pairs)
                        report_error($sformatf("PAIR_COUNT went back from %0d to %0d", previous_pairs, value));
                    if (value > 32'(count_pairs))
                        report_error($sformatf("PAIR_COUNT %0d ahead of the %0d pairs accepted", value, count_pairs));
                    previous_pairs = value;
                end
                3: begin
                    data = random_word(STREAM_REG);
                    reg_write_word(ADDR_SCRATCH, data);
                    scratch_value = data;
                end
                4: reg_expect(ADDR_SCRATCH, scratch_value, "background");
                default: begin
                    reg_read(ADDR_CONFIG, value);
                    if (value[11:8] != 4'd12 || value[18:16] != 3'd4)
                        report_error($sformatf("CONFIG %h in traffic", value));
                end
            endcase
            repeat (random_below(STREAM_REG, 6)) @(negedge reg_clk);
        end
        background_running = 1'b0;
    endtask

    task automatic background_finish();
        background_stop = 1'b1;
        wait (!background_running);
        background_stop = 1'b0;
    endtask

    // Sustained workload and its full-test rate
    int     read_count;
    real    read_start [READ_MAX];
    logic [31:0] read_value [READ_MAX];
    int     read_kills_before [READ_MAX];
    int     read_kills_after [READ_MAX];
    int     read_fills_before [READ_MAX];
    int     read_fills_after [READ_MAX];
    longint read_idle_before [READ_MAX];
    longint read_idle_after [READ_MAX];
    int     read_pairs_left [READ_MAX];
    longint read_full_sum_before [READ_MAX];
    longint verdict_full_sum;
    bit     measure_done;

    task automatic measure_workload();
        real start;
        int  cycles_in;
        logic [31:0] value;
        bit completed;
        read_count = 0;

        // Skip the start until verdicts flow
        while (verdicts_accepted < 4 && !session_done())
            @(posedge clk);
        wait_cycles(200);

        // Read FULL_COUNT every third reg_clk cycle, 15 ns apart, so the core samples
        // every request at the same clk phase and the windows span whole 16-cycle groups
        @(negedge reg_clk);
        start = now_ns();
        while (read_count < READ_MAX && pairs_accepted < prog_pair_total && !session_done()) begin
            read_start[read_count] = now_ns();
            read_kills_before[read_count] = total_kills;
            read_fills_before[read_count] = total_fills;
            read_idle_before[read_count] = pair_idle_edges;
            read_full_sum_before[read_count] = verdict_full_sum;
            reg_access(1'b0, ADDR_FULL_COUNT, 32'd0, value, completed, 1'b1);
            if (!completed)
                report_error("FULL_COUNT read did not complete");
            read_value[read_count] = value;
            read_kills_after[read_count] = total_kills;
            read_fills_after[read_count] = total_fills;
            read_idle_after[read_count] = pair_idle_edges;
            read_pairs_left[read_count] = prog_pair_total - pairs_accepted;
            read_count++;
            cycles_in = int'((now_ns() - start) / reg_period_ns);
            while (cycles_in % 3 != 0) begin
                @(negedge reg_clk);
                cycles_in = int'((now_ns() - start) / reg_period_ns);
            end
        end
        measure_done = 1'b1;
    endtask

    task automatic run_workload();
        int  best_first;
        int  best_last;
        real window_ns;
        real window_cycles;
        real rate;
        real verdict_rate;
        real groups;
        logic [31:0] delta;
        load_scenario("workload");
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        build_session_program();
        verdict_full_sum = 0;
        measure_done = 1'b0;
        session_start(1'b0);
        fork
            measure_workload();
        join_none
        wait_session_done();
        wait (measure_done);
        $display("[%0t] workload: %0d verdicts, %0d FULL_COUNT reads", $realtime, verdicts_accepted, read_count);

        // Longest window with the source busy, no kill and no fill word
        best_first = -1;
        best_last = -1;
        for (int i = 0; i < read_count; i++)
            for (int j = read_count - 1; j > i; j--)
                if (read_pairs_left[j] > 0 && read_kills_after[j] == read_kills_before[i] &&
                    read_fills_after[j] == read_fills_before[i] && read_idle_after[j] == read_idle_before[i]) begin
                    if (best_first < 0 || j - i > best_last - best_first) begin
                        best_first = i;
                        best_last = j;
                    end
                    break;
                end
        if (best_first < 0) begin
            report_error("workload: no window with a busy source and no kill or fill");
        end else begin
            window_ns = read_start[best_last] - read_start[best_first];
            window_cycles = window_ns / period_ns;
            delta = read_value[best_last] - read_value[best_first];
            rate = real'(delta) / window_ns;
            verdict_rate = real'(read_full_sum_before[best_last] - read_full_sum_before[best_first]) / window_ns;
            $display("[%0t] workload: window %0.1f ns, %0.2f cycles (%0.2f groups of 16), %0d full tests", $realtime,
                     window_ns, window_cycles, window_cycles / 16.0, delta);
            $display("[%0t] workload: verdicts in the window give %0.3f full tests per ns", $realtime, verdict_rate);
            if (window_cycles < 1024.0)
                report_error($sformatf("workload: window of %0.0f cycles is under 64 groups of 16", window_cycles));
            groups = window_cycles / 16.0;
            if (groups - real'(longint'(groups)) > 1.0e-6 || real'(longint'(groups)) - groups > 1.0e-6)
                $display("[%0t] workload: note, the window is not a whole number of 16-cycle groups at this period", $realtime);
            $display("FIGURE full_tests_per_ns %0.3f", rate);
            if (rate < 0.8)
                report_error($sformatf("workload: %0.4f full tests per ns, below 0.8", rate));
        end
        check_quiet("workload");
        check_counters("workload");
    endtask

    // Kill latency and the tails of killed queries
    task automatic run_kill();
        load_scenario("kill");
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        kill_modes_on = 1'b1;
        build_session_program();
        $display("[%0t] kill: %0d hitting queries", $realtime, prog_hit_count);
        session_start(1'b0);
        wait_session_done();
        $display("[%0t] kill: %0d kills, %0d timed, hit edge taken as acceptance + %0d, or + %0d when coplanar",
                 $realtime, total_kills, kill_measured, IDLE_HIT_LATENCY, IDLE_HIT_LATENCY_COPLANAR);
        $display("[%0t] kill: %0d pairs sent after their query's kill, %0d queries stopped without flag, %0d last pairs in the kill cycle, %0d hold time-outs",
                 $realtime, kill_after_pairs, kill_stopped_queries, kill_cycle_last_pairs, kill_hold_timeouts);
        if (kill_measured == 0) begin
            report_error("kill: no timed hit to measure");
        end else begin
            $display("FIGURE kill_latency_cycles %0d", kill_worst);
            if (kill_worst > KILL_LATENCY_LIMIT)
                report_error($sformatf("kill: latency %0d cycles, over %0d", kill_worst, KILL_LATENCY_LIMIT));
            if (kill_worst < 2)
                report_error($sformatf("kill: latency %0d cycles is below the two-flop minimum, so the hit cycle is misplaced", kill_worst));
        end
        if (kill_after_pairs == 0)
            report_error("kill: no pair of a killed query was sent after its kill");
        if (kill_stopped_queries == 0)
            report_error("kill: no killed query was ended by the next query's first pair");
        if (kill_cycle_last_pairs == 0)
            report_error("kill: no last pair was accepted in the cycle of its query's kill");
        check_quiet("kill");
        check_counters("kill");
    endtask

    // Plain scenario runs
    task automatic run_scenario(string name, bit with_registers);
        load_scenario(name);
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        build_session_program();
        session_start(1'b0);
        if (with_registers)
            fork
                background_registers();
            join_none
        wait_session_done();
        if (with_registers)
            background_finish();
        $display("[%0t] %s: %0d verdicts, %0d kills, %0d fill words, longest intake stall %0d cycles", $realtime, name,
                 verdicts_accepted, total_kills, total_fills, intake_stall_longest);
        check_timed_kills(name);
        check_quiet(name);
        check_counters(name);
    endtask

    // Timed kills outside the kill run are held to the same bound
    function automatic void check_timed_kills(string name);
        if (kill_measured == 0)
            return;
        $display("[%0t] %s: %0d timed kills, worst latency %0d cycles", $realtime, name, kill_measured, kill_worst);
        if (kill_worst > KILL_LATENCY_LIMIT || kill_worst < 2)
            report_error($sformatf("%s: timed kill latency %0d cycles, outside 2 to %0d", name, kill_worst, KILL_LATENCY_LIMIT));
    endfunction

    // Every tile vector through the top, then counters against the verdicts. A hit query
    // cancels an exact number of pairs when it starts on idle tiles with a general hit
    // followed by coplanar pairs of the same robot triangle, because each coplanar pair
    // decides at least seven cycles after the hit and the cancel reaches every tile by then.
    localparam int CANCEL_EXACT_PAIRS = 24;

    function automatic int exact_cancels(int q);
        int first;
        int fills;
        int ordinal;
        logic [9:0] triangle;
        if (prog_query_pairs[q] == 1)
            return 0;
        if (prog_query_pairs[q] > CANCEL_EXACT_PAIRS)
            return -1;
        first = -1;
        fills = 0;
        for (int c = 0; c < prog_len; c++) begin
            if (prog_cmd[c][171:168] == KIND_FILL)
                fills++;
            if (first < 0 && prog_query[c] == q)
                first = c;
        end
        if (first < 1 || prog_cmd[first - 1][171:168] != KIND_BARRIER || prog_fills_before[first] != fills)
            return -1;
        triangle = prog_cmd[first][154:145];
        for (int c = first; c <= prog_query_last[q]; c++) begin
            if (prog_cmd[c][171:168] != KIND_PAIR || prog_cmd[c][154:145] != triangle)
                return -1;
            ordinal = prog_pair_ordinal[c];
            if (pair_coplanar(triangle, prog_cmd[c][143:0]) != (ordinal > 0))
                return -1;
        end
        return prog_query_pairs[q] - 1;
    endfunction

    task automatic run_tiles();
        logic [31:0] counts_before [4];
        logic [31:0] counts_after [4];
        longint full_before;
        longint reject_before;
        int after_kill_before;
        int expected_cancels;
        int cancel_limit;
        int hits;
        int cancels;
        bit exact;
        load_scenario("tiles");
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        build_session_program();

        // Read the counters at idle
        wait_cycles(64);
        reg_read(ADDR_PAIR_COUNT, counts_before[0]);
        reg_read(ADDR_FULL_COUNT, counts_before[1]);
        reg_read(ADDR_REJECT_COUNT, counts_before[2]);
        reg_read(ADDR_CANCEL_COUNT, counts_before[3]);
        full_before = sum_full_miss;
        reject_before = sum_reject_miss;
        after_kill_before = kill_after_pairs;

        session_start(1'b0);
        wait_session_done();
        $display("[%0t] tiles: %0d verdicts, %0d pairs, longest intake stall %0d cycles", $realtime, verdicts_accepted,
                 pairs_accepted, intake_stall_longest);

        // Cancels the program fixes, from the entries as written
        exact = 1'b1;
        expected_cancels = 0;
        cancel_limit = 0;
        hits = 0;
        for (int q = 0; q < prog_query_count; q++) begin
            if (!prog_query_hit[q])
                continue;
            hits++;
            cancels = exact_cancels(q);
            cancel_limit += prog_query_pairs[q] - 1;
            if (cancels < 0)
                exact = 1'b0;
            else
                expected_cancels += cancels;
        end
        if (kill_after_pairs != after_kill_before) begin
            report_error("tiles: pairs of a killed query came after its kill, so the canceled pairs are not fixed");
            exact = 1'b0;
        end

        wait_cycles(64);
        reg_read(ADDR_PAIR_COUNT, counts_after[0]);
        reg_read(ADDR_FULL_COUNT, counts_after[1]);
        reg_read(ADDR_REJECT_COUNT, counts_after[2]);
        reg_read(ADDR_CANCEL_COUNT, counts_after[3]);
        $display("[%0t] tiles: %0d hit queries, counters moved by pairs %0d full %0d reject %0d canceled %0d", $realtime, hits,
                 counts_after[0] - counts_before[0], counts_after[1] - counts_before[1], counts_after[2] - counts_before[2],
                 counts_after[3] - counts_before[3]);
        $display("[%0t] tiles: %0d cancels expected, %s", $realtime, expected_cancels, exact ? "exact" : "as a lower bound");
        if (counts_after[0] - counts_before[0] != 32'(pairs_accepted))
            report_error($sformatf("tiles: PAIR_COUNT moved by %0d for %0d pairs", counts_after[0] - counts_before[0], pairs_accepted));
        if (exact) begin
            if (counts_after[3] - counts_before[3] != 32'(expected_cancels))
                report_error($sformatf("tiles: CANCEL_COUNT moved by %0d, expected %0d", counts_after[3] - counts_before[3], expected_cancels));
            if (longint'(counts_after[1] - counts_before[1]) != sum_full_miss - full_before + hits)
                report_error($sformatf("tiles: FULL_COUNT moved by %0d, expected %0d", counts_after[1] - counts_before[1],
                                       sum_full_miss - full_before + hits));
            if (longint'(counts_after[2] - counts_before[2]) != sum_reject_miss - reject_before)
                report_error($sformatf("tiles: REJECT_COUNT moved by %0d, expected %0d", counts_after[2] - counts_before[2],
                                       sum_reject_miss - reject_before));
        end else begin
            if (counts_after[3] - counts_before[3] < 32'(expected_cancels) || counts_after[3] - counts_before[3] > 32'(cancel_limit))
                report_error($sformatf("tiles: CANCEL_COUNT moved by %0d, outside %0d to %0d", counts_after[3] - counts_before[3],
                                       expected_cancels, cancel_limit));
        end
        if (expected_cancels == 0)
            report_error("tiles: the program fixes no canceled pair");
        check_quiet("tiles");
        check_counters("tiles");
    endtask

    // Short queries, with the rate they reach
    task automatic run_short();
        longint first_edge;
        logic [31:0] pairs;
        logic [31:0] full;
        real span_ns;
        load_scenario("short");
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        build_session_program();
        session_start(1'b0);
        while (pairs_accepted == 0)
            @(posedge clk);
        first_edge = cycle;
        wait_session_done();
        span_ns = real'(cycle - first_edge) * period_ns;
        $display("[%0t] short: %0d verdicts, %0d kills, longest intake stall %0d cycles", $realtime, verdicts_accepted,
                 total_kills, intake_stall_longest);
        check_timed_kills("short");
        check_quiet("short");
        check_counters("short");
        reg_read(ADDR_PAIR_COUNT, pairs);
        reg_read(ADDR_FULL_COUNT, full);
        $display("[%0t] short: %0.3f pairs and %0.3f full tests per ns from the first pair to the last verdict", $realtime,
                 real'(pairs) / span_ns, real'(full) / span_ns);
    endtask

    // Coplanar near misses and touching pairs, with progress every 40 verdicts
    task automatic run_coplanar();
        int reported;
        load_scenario("coplanar");
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        build_session_program();
        $display("[%0t] coplanar: %0d pairs in %0d queries, %0d of them single-pair hits", $realtime, prog_pair_total,
                 prog_query_count, prog_hit_count);
        session_start(1'b0);
        reported = 0;
        while (!session_done()) begin
            @(posedge clk);
            if (verdicts_accepted >= reported + 40) begin
                reported = verdicts_accepted;
                $display("[%0t] coplanar: %0d of %0d verdicts checked, %0d errors", $realtime, verdicts_accepted,
                         prog_query_count, error_count);
            end
        end
        $display("[%0t] coplanar: %0d verdicts, %0d kills, %0d pairs, longest intake stall %0d cycles", $realtime,
                 verdicts_accepted, total_kills, pairs_accepted, intake_stall_longest);
        check_timed_kills("coplanar");
        check_quiet("coplanar");
        check_counters("coplanar");
    endtask

    // Backpressure: long verdict stalls fill the tracker and close the intake
    task automatic run_backpressure();
        logic [31:0] status;
        int full_seen;
        int status_reads;
        load_scenario("workload");
        session_query_limit = 120;
        session_lead_query = 1'b0;
        session_tail_queries = 48;
        session_long_pairs = 0;
        build_session_program();
        session_start(1'b0);
        full_seen = 0;
        status_reads = 0;
        while (!session_done()) begin
            @(posedge clk);
            if (intake_stall_run == 200 && verdict_valid && !verdict_ready) begin
                reg_read(ADDR_STATUS, status);
                status_reads++;
                $display("[%0t] backpressure: intake stalled, STATUS %h, %0d queries open", $realtime, status,
                         queries_started - verdicts_accepted);
                if (status[2:0] == 3'd4)
                    full_seen++;
                if (status[2:0] > 3'd4 || status[31:6] != 0)
                    report_error($sformatf("backpressure: STATUS %h out of range", status));
            end
        end
        $display("[%0t] backpressure: %0d verdicts, longest intake stall %0d cycles, tracker full in %0d of %0d STATUS reads",
                 $realtime, verdicts_accepted, intake_stall_longest, full_seen, status_reads);
        if (intake_stall_longest < 100)
            report_error("backpressure: pair_ready never stayed low for 100 cycles");
        if (full_seen == 0)
            report_error("backpressure: STATUS never showed four tracker entries in use");
        check_quiet("backpressure");
        check_counters("backpressure");
    endtask

    // Register map, reset values and counter clears
    function automatic int events_after(input longint history [$], input longint edge_index);
        int n;
        n = 0;
        foreach (history[i])
            if (history[i] > edge_index)
                n++;
        return n;
    endfunction

    // One clear edge between first and last must explain every counter read now
    localparam int CLEAR_BURST_ROUNDS = 4;
    localparam int CLEAR_BURST_LEAD   = 12;
    longint fitted_edge;

    task automatic check_clear_edge(longint clear_first, longint clear_last);
        logic [31:0] counts [5];
        int fitting_edges;
        reg_read(ADDR_PAIR_COUNT, counts[0]);
        reg_read(ADDR_FILL_COUNT, counts[1]);
        reg_read(ADDR_VERDICT_COUNT, counts[2]);
        reg_read(ADDR_KILL_COUNT, counts[3]);
        reg_read(ADDR_FILL_ERRORS, counts[4]);
        fitting_edges = 0;
        fitted_edge = -1;
        for (longint c = clear_first; c <= clear_last; c++) begin
            if (counts[0] == 32'(events_after(history_pair, c)) && counts[1] == 32'(events_after(history_fill, c)) &&
                counts[2] == 32'(events_after(history_verdict, c)) && counts[3] == 32'(events_after(history_kill, c)) &&
                counts[4] == 32'(events_after(history_fill_error, c))) begin
                fitting_edges++;
                fitted_edge = c;
            end
        end
        $display("[%0t] regs: after the clear pairs %0d fills %0d verdicts %0d kills %0d fill errors %0d, %0d clear edges fit",
                 $realtime, counts[0], counts[1], counts[2], counts[3], counts[4], fitting_edges);
        if (fitting_edges == 0)
            report_error($sformatf("regs: no clear edge between %0d and %0d explains the counters", clear_first, clear_last));
    endtask

    task automatic run_regs();
        logic [31:0] value;
        logic [31:0] config_value;
        logic [31:0] data;
        logic [11:0] read_only [12];
        logic [11:0] unmapped [10];
        logic [31:0] pairs_before;
        longint clear_first;
        longint clear_last;
        longint opened;
        int saved_sink_mode;

        // Reset values
        $display("[%0t] regs: reset values", $realtime);
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_read(ADDR_CONFIG, config_value);
        $display("[%0t] regs: CONFIG %h (MULTS %0d)", $realtime, config_value, config_value[3:0]);
        if (config_value[3:0] < 4'd3 || config_value[3:0] > 4'd6 || config_value[11:8] != 4'd12 ||
            config_value[18:16] != 3'd4 || config_value[31:19] != 0 || config_value[15:12] != 0 || config_value[7:4] != 0)
            report_error($sformatf("CONFIG reads %h", config_value));
        reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after reset");
        reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after reset");
        for (int a = 12'h010; a <= 12'h02C; a += 4)
            reg_expect(12'(a), 32'd0, "counter after reset");
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after reset");

        // Unmapped addresses read zero
        unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h130, 12'h430, 12'h830, 12'hFFC};
        foreach (unmapped[i])
            reg_expect(unmapped[i], 32'd0, "unmapped read");

        // SCRATCH patterns, byte offsets ignored
        $display("[%0t] regs: SCRATCH", $realtime);
        for (int b = 0; b < 32; b++) begin
            reg_write_word(ADDR_SCRATCH, 32'd1 << b);
            reg_expect(ADDR_SCRATCH, 32'd1 << b, "SCRATCH walking one");
        end
        foreach (unmapped[i]) begin
            data = random_word(STREAM_TEST);
            reg_write_word(ADDR_SCRATCH, data);
            reg_write_word(unmapped[i], ~data);
            reg_expect(ADDR_SCRATCH, data, "SCRATCH after an unmapped write");
            reg_expect(unmapped[i], 32'd0, "unmapped after a write");
        end
        for (int offset = 1; offset < 4; offset++) begin
            data = random_word(STREAM_TEST);
            reg_write_word(ADDR_SCRATCH + 12'(offset), data);
            reg_expect(ADDR_SCRATCH, data, "SCRATCH written with a byte offset");
            reg_expect(ADDR_SCRATCH + 12'(4 - offset), data, "SCRATCH read with a byte offset");
        end
        reg_write_word(ADDR_SCRATCH, 32'hFFFF_FFFF);
        reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
        reg_write_word(ADDR_SCRATCH, 32'h0000_0000);
        reg_expect(ADDR_SCRATCH, 32'h0000_0000, "SCRATCH zeros");
        scratch_value = 32'h0000_0000;

        // Writes to read-only registers are ignored
        $display("[%0t] regs: read-only writes", $realtime);
        read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_FULL_COUNT, ADDR_REJECT_COUNT, ADDR_KILL_COUNT,
                      ADDR_VERDICT_COUNT, ADDR_FILL_COUNT, ADDR_FILL_ERRORS, ADDR_CANCEL_COUNT, ADDR_CONTROL};
        foreach (read_only[i]) begin
            data = (read_only[i] == ADDR_CONTROL) ? (random_word(STREAM_TEST) & 32'hFFFF_FFFE) : random_word(STREAM_TEST);
            reg_write_word(read_only[i], data);
        end
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_expect(ADDR_CONFIG, config_value, "CONFIG after a write");
        reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
        reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after a write");
        for (int a = 12'h010; a <= 12'h02C; a += 4)
            reg_expect(12'(a), 32'd0, "counter after a write");
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after read-only writes");

        // Traffic, then every counter against what the bench saw
        $display("[%0t] regs: counters in traffic", $realtime);
        load_scenario("mixed");
        session_query_limit = 60;
        session_lead_query = 1'b1;
        session_tail_queries = 24;
        session_long_pairs = 0;
        build_session_program();
        session_start(1'b0);
        fork
            background_registers();
        join_none
        wait_session_done();
        background_finish();
        check_counters("regs traffic");

        // Read-only writes in traffic leave the counters counting
        reg_read(ADDR_PAIR_COUNT, pairs_before);
        reg_write_word(ADDR_PAIR_COUNT, 32'd0);
        reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
        reg_expect(ADDR_PAIR_COUNT, pairs_before, "PAIR_COUNT after writes that do not clear");

        // Clear at idle
        reg_write_word(ADDR_CONTROL, 32'd1);
        reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after a clear");
        for (int a = 12'h010; a <= 12'h02C; a += 4)
            reg_expect(12'(a), 32'd0, "counter after a clear at idle");
        reg_expect(ADDR_SCRATCH, scratch_value, "SCRATCH after a clear");
        counters_clear();

        // Clear meeting traffic: one clear edge must explain every counter. The clear lands in a
        // long degenerate query with both input ports running without gaps, so a pair and a
        // fill word arrive in nearly every cycle around it.
        $display("[%0t] regs: clear in traffic", $realtime);
        noise_on = 1'b1;
        noise_dense = 1'b1;
        gaps_on = 1'b0;
        session_long_pairs = 500;
        for (int round = 0; round < 3; round++) begin
            build_session_program();
            session_start(1'b0);
            while (pairs_accepted < prog_pair_total - 400 + round * 37 + int'(random_below(STREAM_TEST, 8)) && !session_done())
                @(posedge clk);
            @(negedge reg_clk);
            clear_first = cycle;
            reg_write_word(ADDR_CONTROL, 32'd1 | (random_word(STREAM_TEST) & 32'hFFFF_FFFE));
            clear_last = cycle;
            wait_session_done();
            wait_cycles(64);
            check_clear_edge(clear_first, clear_last);
            reg_read(ADDR_FULL_COUNT, value);
            reg_read(ADDR_REJECT_COUNT, data);
            if (longint'(value) + longint'(data) > longint'(pairs_accepted))
                report_error("regs: more results than pairs in the session with the clear");
            if (longint'(value) + longint'(data) < longint'(events_after(history_pair, clear_last)) - longint'(count_kills) * 64)
                report_error("regs: fewer results than pairs accepted after the clear");
        end

        // Clear meeting a burst of verdicts: short queries decide behind a closed sink, which
        // opens around the clear, so that the verdicts leave on consecutive cycles while the
        // access is performed. The fill words in every cycle fix the clear edge.
        $display("[%0t] regs: clear meeting verdicts", $realtime);
        saved_sink_mode = sink_mode;
        sink_mode = 3;
        for (int round = 0; round < CLEAR_BURST_ROUNDS; round++) begin
            sink_open = 1'b0;
            program_clear();
            program_add_degenerate(16, 13'h1FFF);
            program_finalize();
            session_start(1'b0);
            wait_cycles(120);
            @(negedge reg_clk);
            clear_first = cycle;
            fork
                reg_write_word(ADDR_CONTROL, 32'd1);
                begin
                    wait_ns(real'(CLEAR_BURST_LEAD + round) * period_ns);
                    sink_open = 1'b1;
                    opened = cycle;
                end
            join
            clear_last = cycle;
            wait_session_done();
            wait_cycles(64);
            check_clear_edge(clear_first, clear_last);
            if (fitted_edge >= 0)
                $display("[%0t] regs: sink opened %0d cycles and the clear edge %0d cycles after the request", $realtime,
                         opened - clear_first, fitted_edge - clear_first);
        end
        sink_mode = saved_sink_mode;
        noise_on = 1'b0;
        noise_dense = 1'b0;
        gaps_on = 1'b1;
        session_long_pairs = 0;

        // Clear again and count one clean session exactly
        reg_write_word(ADDR_CONTROL, 32'd1);
        counters_clear();
        build_session_program();
        session_start(1'b0);
        wait_session_done();
        check_counters("regs after clear");
    endtask

    // Register access during core and register resets
    bit  sweep_completed;
    logic [31:0] sweep_result;
    int  outcome_written;
    int  outcome_cleared;
    int  outcome_kept;
    int  reads_stood;

    // One transfer with a core reset placed offset clk cycles after the request rises
    task automatic core_reset_case(int offset, bit write);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] again;
        real request_time;
        real ack_time;
        real repeat_earliest;
        bit before_request;
        bit after_ack;
        bit stood;
        old_value = random_word(STREAM_TEST) | 32'h1;
        new_value = random_word(STREAM_TEST) | 32'h1;
        reg_write_word(ADDR_SCRATCH, old_value);
        @(negedge reg_clk);
        request_time = now_ns() + 2.0 * reg_period_ns;
        fork
            begin
                repeat (2) @(negedge reg_clk);
                reg_access(write, ADDR_SCRATCH, new_value, sweep_result, sweep_completed, 1'b1);
            end
            begin
                wait_ns(2.0 * reg_period_ns + real'(offset) * period_ns + 0.2 * period_ns);
                core_reset_session(1'b0);
            end
        join
        ack_time = reg_ack_time;
        before_request = core_reset_fall_time < request_time;
        after_ack = core_reset_fall_time > ack_time;

        // A repeat after the reset waits for the core to leave reset, for the request to pass
        // its synchronizer and for both acknowledge edges to cross back, so an earlier
        // reg_ack belongs to the access that stood
        repeat_earliest = core_reset_rise_time + 5.0 * period_ns + reg_period_ns;
        stood = sweep_completed && !before_request && ack_time < repeat_earliest;
        if (!sweep_completed)
            report_error($sformatf("core reset at %0d cycles: the register transfer did not complete", offset));
        wait_cycles(8);
        reg_read(ADDR_SCRATCH, value);
        reg_read(ADDR_SCRATCH, again);
        if (again !== value)
            report_error($sformatf("core reset at %0d cycles: SCRATCH changed from %h to %h with no write", offset, value, again));
        if (value === new_value && write)
            outcome_written++;
        if (value === 32'd0)
            outcome_cleared++;
        if (write) begin
            if (before_request && value !== new_value)
                report_error($sformatf("core reset before the write: SCRATCH %h, expected the write %h", value, new_value));
            else if (after_ack && value !== 32'd0)
                report_error($sformatf("core reset after the write's acknowledge: SCRATCH %h, expected 0", value));
            else if (value !== new_value && value !== 32'd0)
                report_error($sformatf("core reset %0d cycles into a write: SCRATCH %h, expected %h or 0", offset, value, new_value));
        end else begin
            if (value !== 32'd0)
                report_error($sformatf("core reset %0d cycles into a read: SCRATCH %h after the reset, expected 0", offset, value));
            if (before_request && sweep_result !== 32'd0)
                report_error($sformatf("core reset before the read: read %h, expected 0", sweep_result));
            else if (after_ack && sweep_result !== old_value)
                report_error($sformatf("core reset after the read's acknowledge: read %h, expected %h", sweep_result, old_value));
            else if (stood && sweep_result !== old_value)
                report_error($sformatf("core reset %0d cycles into a read that stood: read %h, expected %h", offset, sweep_result,
                                       old_value));
            else if (sweep_result !== old_value && sweep_result !== 32'd0)
                report_error($sformatf("core reset %0d cycles into a read: read %h, expected %h or 0", offset, sweep_result, old_value));
            if (stood)
                reads_stood++;
        end
        new_value = random_word(STREAM_TEST);
        reg_write_word(ADDR_SCRATCH, new_value);
        reg_expect(ADDR_SCRATCH, new_value, "SCRATCH after a core reset case");
        scratch_value = new_value;
    endtask

    // One transfer with a register reset (and the core reset too, when both is set) offset reg_clk cycles after the request
    task automatic reg_reset_case(int offset, bit both, bit write);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] again;
        real fall_time;
        bit after_ack;
        old_value = random_word(STREAM_TEST) | 32'h1;
        new_value = random_word(STREAM_TEST) | 32'h1;
        reg_write_word(ADDR_SCRATCH, old_value);
        @(negedge reg_clk);
        fork
            reg_access(write, ADDR_SCRATCH, new_value, sweep_result, sweep_completed, 1'b1);
            begin
                wait_ns(real'(offset) * reg_period_ns + 0.3);
                fall_time = now_ns();
                if (both) begin
                    fork
                        reg_reset_pulse(RESET_CYCLES);
                        core_reset_session(1'b0);
                    join
                end else begin
                    reg_reset_pulse(RESET_CYCLES);
                end
            end
        join
        after_ack = sweep_completed || (reg_ack_time > reg_request_time && fall_time > reg_ack_time);

        // First cycle after the release
        reg_read(ADDR_SCRATCH, value);
        reg_read(ADDR_SCRATCH, again);
        if (again !== value)
            report_error($sformatf("register reset at %0d: SCRATCH changed from %h to %h with no write", offset, value, again));

        // A read has no side effect, and one that completed returns the value before the reset
        if (!write) begin
            if (sweep_completed)
                reads_stood++;
            if (both) begin
                if (value !== 32'd0)
                    report_error($sformatf("both resets %0d cycles into a read: SCRATCH %h, expected 0", offset, value));
                if (sweep_completed && sweep_result !== old_value && sweep_result !== 32'd0)
                    report_error($sformatf("both resets %0d cycles into a read: read %h, expected %h or 0", offset, sweep_result,
                                           old_value));
            end else begin
                if (value !== old_value)
                    report_error($sformatf("register reset %0d cycles into a read: SCRATCH %h, expected %h", offset, value, old_value));
                if (sweep_completed && sweep_result !== old_value)
                    report_error($sformatf("register reset %0d cycles into a read: read %h, expected %h", offset, sweep_result,
                                           old_value));
            end
        end else begin
            if (value === new_value)
                outcome_written++;
            else if (value === old_value)
                outcome_kept++;
            else if (value === 32'd0)
                outcome_cleared++;
            if (both) begin
                if (value !== new_value && value !== 32'd0)
                    report_error($sformatf("both resets %0d cycles into a write: SCRATCH %h, expected %h or 0", offset, value,
                                           new_value));
            end else if (after_ack) begin
                if (value !== new_value)
                    report_error($sformatf("register reset after the write's acknowledge: SCRATCH %h, expected %h", value, new_value));
            end else if (value !== new_value && value !== old_value) begin
                report_error($sformatf("register reset %0d cycles into a write: SCRATCH %h, expected %h or %h", offset, value,
                                       old_value, new_value));
            end
        end
        new_value = random_word(STREAM_TEST);
        reg_write_word(ADDR_SCRATCH, new_value);
        reg_expect(ADDR_SCRATCH, new_value, "SCRATCH after a register reset case");
        scratch_value = new_value;
    endtask

    // A write waits at a core in reset, then a register reset cuts it and the requester
    // changes the write data. The held data must not follow, so SCRATCH ends with the
    // write or cleared, never with the changed data.
    localparam int HOLD_CORE_CYCLES = 40;

    task automatic reg_hold_case(int offset);
        logic [31:0] new_value;
        logic [31:0] changed_value;
        logic [31:0] value;
        real release_time;
        new_value = random_word(STREAM_TEST) | 32'h1;
        changed_value = new_value ^ 32'hFFFF_0000;
        reg_write_word(ADDR_SCRATCH, changed_value);
        while (reg_busy)
            @(negedge reg_clk);
        reg_busy = 1'b1;
        @(negedge clk);
        release_time = now_ns() + real'(HOLD_CORE_CYCLES) * period_ns;
        fork
            core_reset_session(1'b0, HOLD_CORE_CYCLES);
            begin
                @(negedge reg_clk);
                reg_write = 1'b1;
                reg_addr = ADDR_SCRATCH;
                reg_wdata = new_value;
                reg_req = 1'b1;
                wait_ns(release_time + real'(offset) * period_ns + 0.1 - now_ns());
                reg_rst_n = 1'b0;
                reg_req = 1'b0;
                reg_wdata = changed_value;
                repeat (RESET_CYCLES) @(posedge reg_clk);
                wait_ns(reg_period_ns * 0.3);
                reg_rst_n = 1'b1;
            end
        join
        reg_busy = 1'b0;
        reg_read(ADDR_SCRATCH, value);
        if (value === new_value)
            outcome_written++;
        else if (value === 32'd0)
            outcome_cleared++;
        else
            report_error($sformatf("register reset %0d cycles from the core's release: SCRATCH %h, expected %h or 0 (data changed to %h)",
                                   offset, value, new_value, changed_value));
        reg_write_word(ADDR_SCRATCH, scratch_value);
    endtask

    // Resets at random times and clock phases in traffic. Each is the core reset, the register
    // reset or both with a random overlap, held from the minimum length to half as long again,
    // with a register access to SCRATCH started at a random time around it. SCRATCH is read in
    // the first reg_clk cycle after the release and must hold a value that the outcomes of
    // each reset alone allow.
    localparam int RANDOM_RESETS       = 40;
    localparam int RANDOM_RESETS_SHORT = 8;
    localparam int RANDOM_SPREAD_PS    = 80000;

    task automatic random_resets(int count);
        int  kind;
        int  core_length;
        int  register_length;
        bit  write;
        bit  early;
        real access_delay;
        real core_delay;
        real register_delay;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        string name;
        for (int n = 0; n < count; n++) begin
            wait_cycles(50 + random_below(STREAM_TEST, 400));
            kind = random_below(STREAM_TEST, 3);
            write = random_below(STREAM_TEST, 2) == 1;
            early = random_below(STREAM_TEST, 2) == 1;
            core_length = RESET_CYCLES;
            if (random_below(STREAM_TEST, 2) == 1)
                core_length += random_below(STREAM_TEST, RESET_CYCLES / 2 + 1);
            register_length = RESET_CYCLES;
            if (random_below(STREAM_TEST, 2) == 1)
                register_length += random_below(STREAM_TEST, RESET_CYCLES / 2 + 1);
            access_delay = real'(random_below(STREAM_TEST, RANDOM_SPREAD_PS)) / 1000.0;
            core_delay = real'(random_below(STREAM_TEST, RANDOM_SPREAD_PS)) / 1000.0;
            register_delay = real'(random_below(STREAM_TEST, RANDOM_SPREAD_PS)) / 1000.0;
            name = (kind == 0) ? "core reset" : (kind == 1) ? "register reset" : "both resets";
            old_value = random_word(STREAM_TEST) | 32'h1;
            new_value = random_word(STREAM_TEST) | 32'h1;
            reg_write_word(ADDR_SCRATCH, old_value);
            $display("[%0t] resets: random case %0d, %s (clk %0d, reg_clk %0d cycles low), %s %0.3f ns in", $realtime, n, name,
                     core_length, register_length, write ? "write" : "read", access_delay);

            // Run the access and the resets side by side
            fork
                begin
                    wait_ns(access_delay);
                    reg_access(write, ADDR_SCRATCH, new_value, sweep_result, sweep_completed);
                end
                if (kind != 1) begin
                    wait_ns(core_delay);
                    core_reset_session(early, core_length);
                end
                if (kind != 0) begin
                    wait_ns(register_delay);
                    reg_reset_pulse(register_length);
                end
            join

            // First cycle after the release
            reg_read(ADDR_SCRATCH, value);
            if (kind == 1) begin
                if (write && value !== new_value && value !== old_value)
                    report_error($sformatf("random case %0d: SCRATCH %h after a write and a register reset, expected %h or %h", n,
                                           value, new_value, old_value));
                if (!write && value !== old_value)
                    report_error($sformatf("random case %0d: SCRATCH %h after a read and a register reset, expected %h", n, value,
                                           old_value));
                if (sweep_completed && write && value !== new_value)
                    report_error($sformatf("random case %0d: SCRATCH %h after a completed write, expected %h", n, value, new_value));
                if (sweep_completed && !write && sweep_result !== old_value)
                    report_error($sformatf("random case %0d: completed read returned %h, expected %h", n, sweep_result, old_value));
            end else begin
                if (write && value !== new_value && value !== 32'd0)
                    report_error($sformatf("random case %0d: SCRATCH %h after a write and a %s, expected %h or 0", n, value, name,
                                           new_value));
                if (!write && value !== 32'd0)
                    report_error($sformatf("random case %0d: SCRATCH %h after a read and a %s, expected 0", n, value, name));
                if (sweep_completed && !write && sweep_result !== old_value && sweep_result !== 32'd0)
                    report_error($sformatf("random case %0d: completed read returned %h, expected %h or 0", n, sweep_result,
                                           old_value));
                if (kind == 0 && !sweep_completed)
                    report_error($sformatf("random case %0d: the register access did not complete across a core reset", n));
            end
            new_value = random_word(STREAM_TEST);
            reg_write_word(ADDR_SCRATCH, new_value);
            reg_expect(ADDR_SCRATCH, new_value, "SCRATCH after a random reset case");
            scratch_value = new_value;
        end
    endtask

    // Random resets alone, after the power-up reset, which starts from a random state when the
    // simulator's variables start random
    task automatic run_reset_random();
        load_scenario("mixed");
        session_query_limit = 40;
        session_lead_query = 1'b1;
        session_tail_queries = 0;
        session_long_pairs = 0;
        noise_on = 1'b1;
        build_session_program();
        session_start(1'b0);
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after the power-up reset");
        random_resets(RANDOM_RESETS);
        wait_session_done();
        $display("[%0t] reset_random: last session complete, %0d verdicts", $realtime, verdicts_accepted);
        check_quiet("reset_random");
        check_counters("reset_random");
    endtask

    task automatic run_resets();
        logic [31:0] value;
        logic [31:0] data;
        bit completed;
        real start;
        int transfer_clk;
        int transfer_reg;

        load_scenario("mixed");
        session_query_limit = 40;
        session_lead_query = 1'b1;
        session_tail_queries = 0;
        noise_on = 1'b1;
        build_session_program();
        session_start(1'b0);

        // Core reset alone in traffic, sources presenting through it, a read waiting on it
        wait_cycles(200 + random_below(STREAM_TEST, 400));
        $display("[%0t] resets: core reset alone, sources presenting through it", $realtime);
        fork
            core_reset_with_session(1'b1);
            begin
                wait_cycles(4);
                reg_expect(ADDR_ID, ID_VALUE, "ID read across a core reset");
            end
        join
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a core reset");
        scratch_value = 32'd0;

        // Core reset alone, pair, fill and register access in the first cycle after it
        wait_cycles(200 + random_below(STREAM_TEST, 400));
        $display("[%0t] resets: core reset alone, accesses in the first cycle after it", $realtime);
        core_reset_with_session(1'b0);
        data = random_word(STREAM_TEST);
        reg_write_word(ADDR_SCRATCH, data);
        reg_expect(ADDR_SCRATCH, data, "SCRATCH written in the first cycle after a core reset");
        scratch_value = data;

        // Register reset alone in traffic, with a request that it must ignore
        wait_cycles(100 + random_below(STREAM_TEST, 300));
        $display("[%0t] resets: register reset alone", $realtime);
        fork
            reg_reset_pulse(RESET_CYCLES);
            begin
                repeat (5) @(negedge reg_clk);
                reg_busy = 1'b1;
                reg_write = 1'b1;
                reg_addr = ADDR_SCRATCH;
                reg_wdata = ~scratch_value;
                reg_req = 1'b1;
                repeat (4) @(negedge reg_clk);
                reg_req = 1'b0;
                reg_busy = 1'b0;
            end
        join
        reg_expect(ADDR_SCRATCH, scratch_value, "SCRATCH after a request made in register reset");
        reg_expect(ADDR_ID, ID_VALUE, "ID after a register reset");

        // Both resets, together and overlapping either way, first-cycle accesses after them
        for (int variant = 0; variant < 3; variant++) begin
            wait_cycles(100 + random_below(STREAM_TEST, 300));
            $display("[%0t] resets: both resets, variant %0d", $realtime, variant);
            fork
                begin
                    if (variant == 2)
                        wait_ns(reg_period_ns * 3.0);
                    core_reset_with_session(1'b0);
                end
                begin
                    if (variant == 1)
                        wait_ns(period_ns * 5.0);
                    reg_reset_pulse(RESET_CYCLES);
                end
            join
            reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");
            scratch_value = 32'd0;
            for (int a = 12'h010; a <= 12'h02C; a += 4) begin
                reg_read(12'(a), value);
                if (a == ADDR_PAIR_COUNT && value > 32'(count_pairs))
                    report_error($sformatf("PAIR_COUNT %0d after a reset, only %0d pairs since", value, count_pairs));
            end
        end

        // Length of an undisturbed write
        @(negedge reg_clk);
        start = now_ns();
        reg_access(1'b1, ADDR_SCRATCH, 32'h0123_4567, value, completed, 1'b1);
        transfer_clk = $rtoi((now_ns() - start) / period_ns) + 1;
        transfer_reg = $rtoi((now_ns() - start) / reg_period_ns) + 1;
        $display("[%0t] resets: a write takes %0d reg_clk cycles (%0d clk cycles)", $realtime, transfer_reg, transfer_clk);

        // Core reset in each clk cycle of a write and of a read
        $display("[%0t] resets: core reset in each cycle of a transfer", $realtime);
        outcome_written = 0;
        outcome_cleared = 0;
        outcome_kept = 0;
        reads_stood = 0;
        for (int offset = -3; offset <= transfer_clk + 2; offset++) begin
            core_reset_case(offset, 1'b1);
            core_reset_case(offset, 1'b0);
        end

        $display("[%0t] resets: after a core reset SCRATCH held the write in %0d cases and was cleared in %0d", $realtime,
                 outcome_written, outcome_cleared);
        $display("[%0t] resets: %0d reads acknowledged before a repeat could finish", $realtime, reads_stood);

        // Register reset, and both, in each reg_clk cycle of a write and of a read
        $display("[%0t] resets: register reset in each cycle of a transfer", $realtime);
        outcome_written = 0;
        outcome_cleared = 0;
        outcome_kept = 0;
        reads_stood = 0;
        for (int offset = 0; offset <= transfer_reg + 1; offset++) begin
            reg_reset_case(offset, 1'b0, 1'b1);
            reg_reset_case(offset, 1'b0, 1'b0);
        end
        $display("[%0t] resets: after a register reset the write was done in %0d cases and not done in %0d, %0d reads completed",
                 $realtime, outcome_written, outcome_kept, reads_stood);
        $display("[%0t] resets: both resets in each cycle of a transfer", $realtime);
        outcome_written = 0;
        outcome_cleared = 0;
        reads_stood = 0;
        for (int offset = 0; offset <= transfer_reg + 1; offset++) begin
            reg_reset_case(offset, 1'b1, 1'b1);
            reg_reset_case(offset, 1'b1, 1'b0);
        end
        $display("[%0t] resets: after both resets the write was done in %0d cases and cleared in %0d, %0d reads completed",
                 $realtime, outcome_written, outcome_cleared, reads_stood);

        // Register reset with changed write data around the release of a core reset
        outcome_written = 0;
        outcome_cleared = 0;
        for (int offset = -12; offset <= 4; offset++)
            reg_hold_case(offset);
        $display("[%0t] resets: with the write data changed in register reset the write was done in %0d cases and cleared in %0d",
                 $realtime, outcome_written, outcome_cleared);

        // A few resets at random times, phases and lengths
        $display("[%0t] resets: resets at random times", $realtime);
        random_resets(RANDOM_RESETS_SHORT);

        // Core reset alone after a finished write clears SCRATCH
        data = random_word(STREAM_TEST) | 32'h1;
        reg_write_word(ADDR_SCRATCH, data);
        core_reset_with_session(1'b0);
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a core reset that follows a write");
        scratch_value = 32'd0;

        // Last session runs out, then counters since the last core reset
        wait_session_done();
        $display("[%0t] resets: last session complete, %0d verdicts", $realtime, verdicts_accepted);
        check_quiet("resets");
        check_counters("resets");
    endtask

    // Release each reset after its minimum length. These run apart from the sequencer,
    // because Verilator's coverage build splits a fork there from its join.
    initial begin : core_reset_release
        wait (configured);
        repeat (RESET_CYCLES) @(posedge clk);
        wait_ns(period_ns * 0.3);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        core_checked = 1'b1;
    end

    initial begin : register_reset_release
        wait (configured);
        repeat (RESET_CYCLES) @(posedge reg_clk);
        wait_ns(reg_period_ns * 0.3);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        reg_checked = 1'b1;
    end

    // Settings by run
    initial begin : sequencer
        logic [31:0] seed_bits;
        error_count = 0;
        configured = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "mixed";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.9375;
        if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
            reg_period_ns = 5.0;
        for (int s = 0; s < 6; s++) begin
            seed_bits = 32'(seed) * 32'h9E37_79B9 + 32'(s + 1) * 32'h7F4A_7C15;
            random_state[s] = (seed_bits == 0) ? 32'h1 : seed_bits;
        end

        // Bench state
        cycle = 0;
        reg_cycle = 0;
        rst_history = 3'b111;
        reg_rst_history = 3'b111;
        core_low_edges = 0;
        core_checked = 1'b0;
        core_reset_seen = 1'b0;
        reg_checked = 1'b0;
        flush_pending = 1'b0;
        session_active = 1'b0;
        session_early = 1'b0;
        session_index = 0;
        last_progress_cycle = 0;
        last_fill_edge = 0;
        last_pair_edge = 0;
        last_pair_triangle = '0;
        prog_len = 0;
        prog_query_count = 0;
        prog_expect_count = 0;
        prog_pair_total = 0;
        free_id_cursor = 0;
        session_query_limit = 0;
        session_lead_query = 1'b0;
        session_tail_queries = 0;
        session_long_pairs = 0;
        fill_rows_pending = 0;
        for (int e = 0; e < ENTRY_COUNT; e++) begin
            index_known[e] = 1'b0;
            index_shadow[e] = '0;
            index_user[e] = -1;
            vertex_user[e] = -1;
        end
        counters_clear();
        counters_exact = 1'b1;
        pose_reset();
        for (int e = 0; e < ENTRY_COUNT; e++) begin
            vertex_known[e] = 1'b0;
            vertex_shadow[e] = '0;
        end
        total_verdicts = 0;
        total_kills = 0;
        total_pairs = 0;
        total_fills = 0;
        kill_measured = 0;
        kill_worst = 0;
        kill_after_pairs = 0;
        kill_stopped_queries = 0;
        kill_cycle_last_pairs = 0;
        kill_hold_timeouts = 0;
        pair_idle_edges = 0;
        intake_stall_run = 0;
        intake_stall_longest = 0;
        pair_presenting = 1'b0;
        fill_presenting = 1'b0;
        pair_gap = 0;
        fill_gap = 0;
        pair_ptr = 0;
        fill_ptr = 0;
        sink_count = 0;
        sink_level = 1'b0;
        sink_open = 1'b0;
        previous_pair_valid = 1'b0;
        previous_pair_ready = 1'b0;
        previous_pair_data = '0;
        previous_fill_valid = 1'b0;
        previous_fill_ready = 1'b0;
        previous_fill_data = '0;
        previous_verdict_valid = 1'b0;
        previous_verdict_ready = 1'b0;
        previous_verdict_data = '0;
        reg_busy = 1'b0;
        reg_previous_ack = 1'b0;
        reg_previous_req = 1'b0;
        reg_transfer_write = 1'b0;
        reg_previous_fields = '0;
        reg_request_time = 0.0;
        reg_ack_time = 0.0;
        scratch_value = 32'd0;
        background_stop = 1'b0;
        background_running = 1'b0;
        measure_done = 1'b0;
        verdict_full_sum = 0;
        kill_modes_on = 1'b0;

        // Settings by run
        gaps_on = 1'b1;
        gap_zero_percent = 60;
        garbage_on = 1'b1;
        noise_on = 1'b0;
        noise_dense = 1'b0;
        sink_mode = 1;
        sink_percent = 70;
        cycle_limit = 100000;
        case (test_name)
            "workload": begin
                gaps_on = 1'b0;
                garbage_on = 1'b0;
                sink_mode = 0;
            end
            "kill": begin
                gap_zero_percent = 85;
                sink_percent = 90;
            end
            "rewrite": begin
                gaps_on = 1'b0;
                sink_mode = 0;
            end
            "directed": begin
                gaps_on = 1'b0;
                sink_mode = 0;
                cycle_limit = 200000;
            end
            "mixed": begin
                noise_on = 1'b1;
                gap_zero_percent = (seed % 2 == 1) ? 70 : 40;
                sink_percent = (seed % 2 == 1) ? 80 : 45;
            end
            "extreme": ;
            "short": begin
                gap_zero_percent = 90;
                sink_percent = 90;
            end
            "saturate": begin
                gaps_on = 1'b0;
                sink_mode = 0;
            end
            // Send pairs back to back, so that the hits behind each miss query reach every tile
            "coplanar": begin
                gaps_on = 1'b0;
                sink_mode = 0;
            end
            "backpressure": begin
                gaps_on = 1'b0;
                sink_mode = 2;
            end
            "resets": cycle_limit = 200000;
            "reset_random": cycle_limit = 200000;
            "regs": ;
            default: begin
                report_error($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        $timeformat(-9, 1, "", 0);
        $display("[%0t] test %s, seed %0d, clk %0.4f ns, reg_clk %0.3f ns", $realtime, test_name, seed, period_ns, reg_period_ns);

        // Inputs idle, both resets low from the start
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        pair_valid = 1'b0;
        pair_data = '0;
        fill_valid = 1'b0;
        fill_data = '0;
        verdict_ready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        configured = 1'b1;

        // Wait for both resets at their minimum length
        wait (core_checked && reg_checked);

        case (test_name)
            "workload": run_workload();
            "kill": run_kill();
            "resets": run_resets();
            "reset_random": run_reset_random();
            "regs": run_regs();
            "rewrite": run_scenario("rewrite", 1'b0);
            "directed": begin
                run_scenario("directed", 1'b0);
                run_tiles();
                run_coplanar();
            end
            "mixed": run_scenario("mixed", 1'b1);
            "extreme": run_scenario("extreme", 1'b0);
            "backpressure": run_backpressure();
            "short": run_short();
            "saturate": run_scenario("saturate", 1'b0);
            "coplanar": run_coplanar();
            default: ;
        endcase
        $display("[%0t] %s done: %0d cycles, %0d pairs, %0d fill words, %0d verdicts, %0d kills", $realtime, test_name, cycle,
                 total_pairs, total_fills, total_verdicts, total_kills);
        finish_run();
    end

    // Watchdog
    initial begin : watchdog
        wait (configured);
        wait_ns(real'(cycle_limit) * period_ns);
        report_error($sformatf("watchdog: %0d cycles passed", cycle_limit));
        finish_run();
    end

endmodule

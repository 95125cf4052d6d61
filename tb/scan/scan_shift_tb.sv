// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_DUGONG_NP
    localparam int CHAINS = 16;
`else
    localparam int CHAINS = 1;
`endif
    localparam int MAX_SHIFTS = 1 << 16;
    localparam int MARGIN = 128;
    localparam int MIN_WINDOW = 64;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [511:0] noise = '0;

    int length [CHAINS];
    bit invert [CHAINS];
    bit on_reg_clk [CHAINS];
    int shifts [2];
    bit sent [CHAINS][MAX_SHIFTS];
    bit seen [CHAINS][MAX_SHIFTS];
    logic [31:0] prbs [CHAINS];
    int failures = 0;

    // Run both clocks at the shift period, reg_clk a quarter period later
    // With the offset, a flop of the other clock inside a chain passes data on
    // within the same period, so a chain that mixes clocks reads short. The
    // clocks start 10 ns after scan_en is set, as the scan enable rule needs.
    initial begin
        #10;
        forever #5 clk = ~clk;
    end

    initial begin
        #12.5;
        forever #5 reg_clk = ~reg_clk;
    end

    // Check the scan enable rule at every rising edge of either clock
    // Sign-off holds scan_en in each mode and the flow bounds it at ten core
    // cycles, so a flop clocked sooner after a change may take its scan or its
    // functional input. Setting scan_en at time 0 counts as a change.
    localparam real SCAN_EN_SETTLE_NS = 9.375;
    real scan_en_changed = 0.0;
    int  rule_edges = 0;
    int  rule_breaks = 0;

    // Take both edges by name, because Verilator runs a plain @(scan_en) block as logic, not at the change
    always @(posedge scan_en or negedge scan_en) scan_en_changed = $realtime;

    task automatic check_scan_en(string name);
        real settled = $realtime - scan_en_changed;
        rule_edges++;
        if (settled >= SCAN_EN_SETTLE_NS) return;
        rule_breaks++;
        if (rule_breaks <= 10) begin
            $display("scan_en rule: FAIL, %s rose at %0.3f ns, %0.3f ns after scan_en changed, under %0.3f ns",
                     name, $realtime, settled, SCAN_EN_SETTLE_NS);
        end
    endtask

    always @(posedge clk) check_scan_en("clk");
`ifdef SCAN_DUGONG_NP
    always @(posedge reg_clk) check_scan_en("reg_clk");
`endif

    // Pulse scan_en low when a bad case asks for it
    initial begin
        real low_at = -1.0;
        real low_for = 0.0;
        void'($value$plusargs("scan_en_low_ns=%f", low_at));
        void'($value$plusargs("scan_en_low_width_ns=%f", low_for));
        if (low_at >= 0.0) begin
            #(low_at);
            $display("scan shift: scan_en low for %0.3f ns from %0.3f ns", low_for, $realtime);
            scan_en = 1'b0;
            #(low_for);
            scan_en = 1'b1;
        end
    end

    // Toggle every functional input, which scan_en must keep away from the chains
    always @(negedge clk) begin
        for (int word = 0; word < 16; word++) begin
            noise[word * 32 +: 32] <= $urandom;
        end
    end

`ifdef SCAN_DUGONG_NP
    dugong_np dut (
        .clk          (clk),
        .rst_n        (noise[0]),
        .pair_valid   (noise[1]),
        .pair_ready   (),
        .pair_data    (noise[200:33]),
        .kill_valid   (),
        .kill_query   (),
        .fill_valid   (noise[2]),
        .fill_ready   (),
        .fill_data    (noise[264:201]),
        .verdict_valid(),
        .verdict_ready(noise[3]),
        .verdict_data (),
        .reg_clk      (reg_clk),
        .reg_rst_n    (noise[4]),
        .reg_req      (noise[5]),
        .reg_write    (noise[6]),
        .reg_addr     (noise[276:265]),
        .reg_wdata    (noise[308:277]),
        .reg_ack      (),
        .reg_rdata    (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    np_tile dut (
        .clk            (clk),
        .rst            (noise[0]),
        .load_valid     (noise[1]),
        .load_addr      (noise[20:16]),
        .load_data      (noise[127:32]),
        .issue_valid    (noise[2]),
        .issue_slot     (noise[5:4]),
        .issue_tag      (noise[7:6]),
        .cancel_valid   (noise[8]),
        .cancel_tag     (noise[10:9]),
        .result_valid   (),
        .result_slot    (),
        .result_tag     (),
        .result_hit     (),
        .result_full    (),
        .result_canceled(),
        .scan_en        (scan_en),
        .scan_in        (scan_in[0]),
        .scan_out       (scan_out[0])
    );
`endif

    // Step one chain's pseudo-random source (xorshift32)
    function automatic bit next_bit(int chain);
        logic [31:0] state = prbs[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        prbs[chain] = state;
        return state[0];
    endfunction

    function automatic bit reproduces(int chain, int lag, bit flip);
        for (int cycle = lag; cycle < shifts[on_reg_clk[chain]]; cycle++) begin
            if (seen[chain][cycle] != (sent[chain][cycle - lag] ^ flip)) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic int differences(int chain, int lag, bit flip);
        int count = 0;
        for (int cycle = lag; cycle < shifts[on_reg_clk[chain]]; cycle++) begin
            if (seen[chain][cycle] != (sent[chain][cycle - lag] ^ flip)) count++;
        end
        return count;
    endfunction

    function automatic string polarity(bit flip);
        string name = "true";
        if (flip) name = "inverted";
        return name;
    endfunction

    function automatic string clock_name(bit domain);
        string name = "clk";
        if (domain) name = "reg_clk";
        return name;
    endfunction

    // Shift every chain of one clock, sampling scan_out just before each new bit
    task automatic shift_domain(bit domain);
        string name = clock_name(domain);
        for (int cycle = 0; cycle < shifts[domain]; cycle++) begin
            if (domain) @(negedge reg_clk);
            else @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_reg_clk[chain] != domain) continue;
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = next_bit(chain);
                scan_in[chain] = sent[chain][cycle];
            end
            if ((cycle + 1) % 2000 == 0 || cycle + 1 == shifts[domain]) begin
                $display("scan shift: %s %0d of %0d shifts at %0t", name, cycle + 1, shifts[domain], $time);
            end
        end
    endtask

    // Judge one chain at its scan definition's length, then look for the length it has
    task automatic judge(int chain);
        int total = shifts[on_reg_clk[chain]];
        int found = -1;
        bit found_flip;
        if (reproduces(chain, length[chain], invert[chain])) begin
            $display("scan chain %0d: PASS, %0d flops on %s, scan_out repeats scan_in after exactly %0d shifts, %s, %0d bits compared",
                     chain, length[chain], clock_name(on_reg_clk[chain]), length[chain],
                     polarity(invert[chain]), total - length[chain]);
            return;
        end
        failures++;
        for (int lag = 0; lag <= total - MIN_WINDOW && found < 0; lag++) begin
            for (int flip = 0; flip < 2 && found < 0; flip++) begin
                if (reproduces(chain, lag, flip[0])) begin
                    found = lag;
                    found_flip = flip[0];
                end
            end
        end
        if (found >= 0) begin
            string direction = "late";
            if (found < length[chain]) direction = "early";
            $display("scan chain %0d: FAIL, the scan definition gives %0d flops (%s), but scan_out repeats scan_in after %0d shifts (%0d %s), %s",
                     chain, length[chain], polarity(invert[chain]), found,
                     found < length[chain] ? length[chain] - found : found - length[chain],
                     direction, polarity(found_flip));
        end else begin
            $display("scan chain %0d: FAIL, the scan definition gives %0d flops (%s), and scan_out never repeats scan_in (%0d of %0d bits differ at that length)",
                     chain, length[chain], polarity(invert[chain]),
                     differences(chain, length[chain], invert[chain]), total - length[chain]);
        end
    endtask

    initial begin
        int longest [2] = '{0, 0};
        $timeformat(-9, 0, " ns", 0);
`ifdef SCAN_DUGONG_NP
        on_reg_clk[15] = 1'b1;
`endif
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flops;
            int flip;
            string key;
            flops = 0;
            flip = -1;
            key = $sformatf("length%0d=%%d", chain);
            void'($value$plusargs(key, flops));
            key = $sformatf("invert%0d=%%d", chain);
            void'($value$plusargs(key, flip));
            if (flops < 1 || flip < 0) $fatal(1, "scan shift: no length or polarity for chain %0d", chain);
            length[chain] = flops;
            invert[chain] = flip[0];
            prbs[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            if (length[chain] > longest[on_reg_clk[chain]]) longest[on_reg_clk[chain]] = length[chain];
        end

        // Shift twice the longest chain, so that every chain passes a sequence longer than itself
        for (int domain = 0; domain < 2; domain++) begin
            shifts[domain] = longest[domain] ? 2 * longest[domain] + MARGIN : 0;
            if (shifts[domain] > MAX_SHIFTS) $fatal(1, "scan shift: %0d shifts exceed the bench's %0d", shifts[domain], MAX_SHIFTS);
        end
        $display("scan shift: %0d chains, scan_en high, %0d shifts on clk and %0d on reg_clk at 10 ns",
                 CHAINS, shifts[0], shifts[1]);

        fork
            shift_domain(1'b0);
            shift_domain(1'b1);
        join

        for (int chain = 0; chain < CHAINS; chain++) judge(chain);
        if (rule_breaks) begin
            $display("scan_en rule: FAIL, %0d of %0d clock edges came within %0.3f ns of a scan_en change",
                     rule_breaks, rule_edges, SCAN_EN_SETTLE_NS);
        end else begin
            $display("scan_en rule: PASS, all %0d clock edges came at least %0.3f ns after scan_en last changed",
                     rule_edges, SCAN_EN_SETTLE_NS);
        end
        if (failures) begin
            $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
        if (rule_breaks) begin
            $display("scan shift: FAIL, the stimulus broke the scan enable rule");
            $fatal(1, "scan shift failed");
        end
        $display("scan shift: PASS, %0d of %0d chains", CHAINS, CHAINS);
        $finish;
    end

endmodule
